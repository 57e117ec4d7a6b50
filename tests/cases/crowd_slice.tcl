# ----------------------------------------------------------------------
# crowd_slice.tcl  Deliberate fault: SLVT cells and six extra banks
# ----------------------------------------------------------------------

# tclsh tests/cases/crowd_slice.tcl LAYOUT.def COPY.def, where COPY may be LAYOUT
# Every logic cell turns SLVT, and six more buffer banks (8,430 um2)
# stand on the first bank, so both the SLVT share and the utilization
# go over their limits.
lassign $argv source copy

set extra 6
set input  [open $source]
file mkdir [file dirname $copy]
set output [open $copy.part w]
set turned 0
set added 0
while {[gets $input line] >= 0} {
  if {[regexp {^COMPONENTS ([0-9]+) ;} $line -> count]} {
    set line "COMPONENTS [expr {$count + $extra}] ;"
  } elseif {[regexp {^(\s*- \S+ )(\S+)_ASAP7_75t_(?:R|L)( \+ .*)$} $line -> head cell tail]
            && ![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    set line "$head${cell}_ASAP7_75t_SL$tail"
    incr turned
  } elseif {$added == 0 && [regexp {^\s*- \S+ fakeram_256x128 \+ FIXED \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x y]} {
    for {set index 0} {$index < $extra} {incr index} {
      puts $output "    - extra_bank_$index fakeram_256x128 + FIXED ( $x $y ) N ;"
    }
    set added $extra
  }
  puts $output $line
}
close $input
close $output
file rename -force $copy.part $copy

if {$turned == 0 || $added == 0} {
  puts stderr "crowd_slice: no cells or no bank in $source"
  exit 1
}
puts "crowd_slice: $turned cells turned SLVT and $added banks added in $copy"
