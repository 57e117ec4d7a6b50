# ----------------------------------------------------------------------
# clock_level.tcl  Clock units levelled again on extracted wires
# ----------------------------------------------------------------------

# Sourced by eco.tcl on the extracted wires of the route, before the
# slice pins are levelled. The trunk levels its units (the registers of a
# tap, and each clock gate with its registers) on placement estimates,
# within 44 ps, but routed and extracted they spread over some 170 ps: a
# gated branch of the transmit crossbar came out 110 ps before the tap
# that launches into it, and the worst setup paths lost 125 to 150 ps to
# skew (run route-top-15). Every unit that now lies earlier than the
# target takes delay buffers at its head, as in the trunk's own step.
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set tree_cells [concat $clock_buffers $clock_root_buffer]

proc level_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
    error "clock level: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Register clock pins below a net, through tree buffers and gates
proc level_registers {net} {
  set pins {}
  set walk [list $net]
  while {$walk ne {}} {
    set walk [lassign $walk net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[regexp $::eco_unit_registers [$master getName]]} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend walk [$output getNet]
        }
      }
    }
  }
  return $pins
}

proc level_sample {pins} {
  set step [expr {max(1, [llength $pins] / $::eco_unit_samples)}]
  set sample {}
  for {set position 0} {$position < [llength $pins]} {incr position $step} {
    lappend sample [lindex $pins $position]
  }
  return $sample
}

proc unit_mean {unit} {
  set pins [lindex [dict get $::level_units $unit] 1]
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [level_arrival $pin $::flow_corner]}]
  }
  expr {$sum / [llength $pins]}
}

# ----------------------------------------------------------------------
# Units of the core clock
# ----------------------------------------------------------------------

# The registers of a tap are headed by their group buffer, and each gate
# below a tap by its own clock pin.
set level_units {}
foreach net [$block getNets] {
  if {![regexp $eco_unit_groups [$net getName] -> group kind]} {
    continue
  }
  if {$kind eq "registers"} {
    set pins [level_registers $net]
    if {$pins ne {}} {
      dict set level_units $group [list [[$block findInst $group] findITerm A] [level_sample $pins]]
    }
    continue
  }
  set walk [list $net]
  while {$walk ne {}} {
    set walk [lassign $walk branch]
    foreach iterm [$branch getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] in $tree_cells} {
        lappend walk [[$inst findITerm Y] getNet]
        continue
      }
      set pins {}
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[level_registers [$output getNet]]
        }
      }
      if {$pins ne {}} {
        dict set level_units [$inst getName] [list $iterm [level_sample $pins]]
      }
    }
  }
}
if {[dict size $level_units] == 0} {
  error "clock level: no units below nets matching $eco_unit_groups"
}

# ----------------------------------------------------------------------
# Levelling
# ----------------------------------------------------------------------

# The target is the unit mean that the given share of the units reach,
# so that one late unit does not delay the rest.
set level_means {}
dict for {unit entry} $level_units {
  dict set level_means $unit [unit_mean $unit]
}
set sorted [lsort -real [dict values $level_means]]
set level_target [lindex $sorted [expr {int($eco_unit_share * ([llength $sorted] - 1))}]]
puts [format "clock level: %d units from %.1f to %.1f ps, target %.1f ps" \
        [dict size $level_units] [lindex $sorted 0] [lindex $sorted end] $level_target]

set level_natural $level_means
set level_steps {}
set level_count {}
set level_index 0
for {set round 1} {$round <= 3} {incr round} {
  set added 0
  dict for {unit mean} $level_means {
    set step $eco_level_step
    if {[dict exists $level_steps $unit]} {
      set step [dict get $level_steps $unit]
    }
    set count [expr {round(($level_target - $mean) / $step)}]
    if {$level_target - $mean <= $eco_unit_tolerance || $count <= 0} {
      continue
    }
    set head [lindex [dict get $level_units $unit] 0]
    lassign [$head getAvgXY] - x y
    set x [expr {$x / double([$block getDbUnitsPerMicron])}]
    set y [expr {$y / double([$block getDbUnitsPerMicron])}]
    set pin [get_pins [[$head getInst] getName]/[[$head getMTerm] getName]]
    for {set n 0} {$n < $count} {incr n} {
      insert_buffer -buffer_cell $eco_level_buffer -load_pins $pin -location [list $x $y] \
        -buffer_name clock_unit_$level_index -net_name clock_unit_${level_index}_out
      incr level_index
    }
    dict incr level_count $unit $count
    incr added
  }
  if {$added == 0} {
    break
  }
  dict for {unit count} $level_count {
    dict set level_means $unit [unit_mean $unit]
    set step [expr {([dict get $level_means $unit] - [dict get $level_natural $unit]) / $count}]
    dict set level_steps $unit [expr {min(max($step, 0.5 * $eco_level_step), 2.0 * $eco_level_step)}]
  }
  set sorted [lsort -real [dict values $level_means]]
  puts [format "clock level: round %d, %d units delayed, units now from %.1f to %.1f ps" \
          $round $added [lindex $sorted 0] [lindex $sorted end]]
}
puts "clock level: $level_index delay buffers at [dict size $level_count] unit heads"
