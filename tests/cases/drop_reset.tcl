# ----------------------------------------------------------------------
# drop_reset.tcl  Deliberate fault: one register loses its reset
# ----------------------------------------------------------------------

# tclsh tests/cases/drop_reset.tcl SOURCE REGISTER COPY
# The copy is written outside rtl/, and the source stays as it is.
lassign $argv source register copy

set file [open $source]
set lines [split [read $file] \n]
close $file

# First assignment to the register inside a reset branch
set in_reset 0
set dropped -1
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {if \(!rst_n\) begin} $line]} {
    set in_reset 1
  } elseif {$in_reset && [regexp {^\s*end\M} $line]} {
    set in_reset 0
  } elseif {$in_reset && [regexp "^\\s*[string map {\[ \\\[ \] \\\]} $register]\\s*<=" $line]} {
    set dropped $index
    break
  }
}
if {$dropped < 0} {
  puts stderr "drop_reset: no reset of $register in $source"
  exit 1
}

file mkdir [file dirname $copy]
set file [open $copy w]
puts -nonewline $file [join [lreplace $lines $dropped $dropped] \n]
close $file
puts "drop_reset: [string trim [lindex $lines $dropped]] removed in $copy"
