# ----------------------------------------------------------------------
# swap_ports.tcl  Deliberate fault: two MAC ports' pins exchanged
# ----------------------------------------------------------------------

# tclsh tests/cases/swap_ports.tcl LAYOUT.def COPY.def, where COPY may be LAYOUT
lassign $argv source copy

set input  [open $source]
file mkdir [file dirname $copy]
set output [open $copy.part w]
set in_pins 0
set swapped 0
while {[gets $input line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    set in_pins 0
  } elseif {$in_pins && [regexp {^\s*- mac[34]_} $line]} {
    set line [string map {mac3_ mac4_ mac4_ mac3_} $line]
    incr swapped
  }
  puts $output $line
}
close $input
close $output
file rename -force $copy.part $copy

if {$swapped == 0} {
  puts stderr "swap_ports: no pins of mac3 or mac4 in $source"
  exit 1
}
puts "swap_ports: $swapped pins of mac3 and mac4 exchanged in $copy"
