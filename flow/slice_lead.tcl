# ----------------------------------------------------------------------
# slice_lead.tcl  Slice clock pins levelled on the routed layout
# ----------------------------------------------------------------------

# Sourced by eco.tcl on the extracted wires of the route, before the
# repair. Each hardened block's clock pin must lead the level's register
# mean by the block's own mean register latency, so that the block's
# registers are clocked at that mean. The trunk aims at it on placement
# estimates, which put the slice pins 65 to 113 ps too late once routed
# and extracted (run extract-top-1).
#
# The slice pins came out 45 ps apart at SS and 37 ps at FF, and the slice
# registers up to 48.8 ps after the top's at FF (run route-top-15). Every
# slice pin is first delayed to the latest of them, and the register
# branch or the slices' branch then takes buffers at its head until the
# slice registers are at the register mean at SS.
source [file join [file dirname [info script]] clock_arrival.tcl]

set micron [expr {double([$block getDbUnitsPerMicron])}]

set lead_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $eco_slice_clock_pin]
    if {$iterm ne "NULL"} {
      lappend lead_pins $iterm
    }
  }
}
if {$lead_pins eq {}} {
  error "slice_lead: no block has a clock pin $eco_slice_clock_pin"
}

proc corner_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
    error "slice_lead: no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# Register mean on every nth register of the level
set lead_registers {}
set position 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[[[sta::sta_to_db_inst [get_property $pin instance]] getMaster] isBlock]} {
    continue
  }
  if {$position % $eco_lead_sample_step == 0} {
    lappend lead_registers $pin
  }
  incr position
}
proc register_mean {corner} {
  set sum 0.0
  foreach pin $::lead_registers {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  expr {$sum / [llength $::lead_registers]}
}

proc pin_arrival_of {iterm corner} {
  corner_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $corner
}

# Lateness of each slice's registers against the top's, in ps
proc slice_offsets {corner latency} {
  set mean [register_mean $corner]
  lmap iterm $::lead_pins { expr {[pin_arrival_of $iterm $corner] + $latency - $mean} }
}

proc report_offsets {when} {
  set slow [slice_offsets SS $::eco_slice_lead]
  set fast [slice_offsets FF $::eco_slice_lead_fast]
  puts [format "eco: slice registers %s, late by %.1f to %.1f ps at SS and %.1f to %.1f ps at FF" $when \
          [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
          [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
  list $slow $fast
}

proc delay_head {inst_name pin_name count name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] - x y
  for {set n 0} {$n < $count} {incr n} {
    insert_buffer -buffer_cell $::eco_level_buffer -load_pins [get_pins $inst_name/$pin_name] \
      -location [list [expr {$x / $::micron}] [expr {$y / $::micron}]] \
      -buffer_name ${name}_$::lead_count -net_name ${name}_${::lead_count}_out
    incr ::lead_count
  }
}

set lead_count 0
report_offsets before

# ----------------------------------------------------------------------
# Slice pins to the latest of them
# ----------------------------------------------------------------------

set lead_step $eco_level_step
for {set round 1} {$round <= 3} {incr round} {
  set arrivals [lmap iterm $lead_pins { pin_arrival_of $iterm SS }]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set added 0
  foreach iterm $lead_pins arrival $arrivals {
    set count [expr {round(($latest - $arrival) / $lead_step)}]
    if {$latest - $arrival > $eco_level_tolerance && $count > 0} {
      delay_head [[$iterm getInst] getName] [[$iterm getMTerm] getName] $count clock_slice_trim
      incr added $count
    }
  }
  if {$added == 0} {
    break
  }
  set spread [expr {[tcl::mathfunc::max {*}[lmap iterm $lead_pins { pin_arrival_of $iterm SS }]] - \
                    [tcl::mathfunc::min {*}[lmap iterm $lead_pins { pin_arrival_of $iterm SS }]]}]
  puts [format "eco: round %d, %d buffers at slice pins, slice pins now within %.1f ps at SS" $round $added $spread]
}

# ----------------------------------------------------------------------
# Slice registers at the register mean
# ----------------------------------------------------------------------

# A buffer at the register branch makes the slice registers earlier
# against the top's, and one at the slices' branch later. The mean is
# levelled at SS, where flat timing takes the port budgets from the
# registers of both levels.
set direction {}
for {set round 1} {$round <= 6} {incr round} {
  lassign [report_offsets "in round $round"] slow fast
  set offset [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]
  set side [expr {$offset > 0 ? "top" : "slices"}]
  if {abs($offset) <= $eco_level_tolerance || ($direction ne {} && $side ne $direction)} {
    break
  }
  set direction $side
  set count [expr {max(1, round(abs($offset) / $eco_level_step))}]
  if {$side eq "top"} {
    delay_head $eco_level_branch A $count clock_level
  } else {
    delay_head $eco_slice_branch A $count clock_level
  }
}
report_offsets after
puts "eco: $lead_count delay buffers in front of the slice pins and branches"
