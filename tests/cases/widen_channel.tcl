# ----------------------------------------------------------------------
# widen_channel.tcl  Deliberate fault: the last slice 5 um further east
# ----------------------------------------------------------------------

# tclsh tests/cases/widen_channel.tcl LAYOUT.def COPY.def, where COPY may be LAYOUT
lassign $argv source copy

# Eastmost slice
set moved ""
set east -1
set input [open $source]
while {[gets $input line] >= 0} {
  if {[regexp {^\s*- (\S+) pe_slice \+ \S+ \( (-?[0-9]+) } $line -> name x] && $x > $east} {
    set east $x
    set moved $name
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  }
}
close $input
if {$moved eq ""} {
  puts stderr "widen_channel: no slice in $source"
  exit 1
}

# Copy with that slice 5 um (5,000 units) east
set input  [open $source]
file mkdir [file dirname $copy]
set output [open $copy.part w]
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*- (\S+) pe_slice \+ \S+ \( )(-?[0-9]+)( .*)$} $line -> head name x tail] && $name eq $moved} {
    set line "$head[expr {$x + 5000}]$tail"
  }
  puts $output $line
}
close $input
close $output
file rename -force $copy.part $copy
puts "widen_channel: $moved moved 5 um east in $copy"
