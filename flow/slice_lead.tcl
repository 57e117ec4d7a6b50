# ----------------------------------------------------------------------
# slice_lead.tcl  Slice clock pins levelled on the routed layout
# ----------------------------------------------------------------------

# Sourced by eco.tcl on the extracted wires of the route, before the
# repair. Each hardened block's clock pin must lead the level's register
# mean by the block's own mean register latency, so that the block's
# registers are clocked at that mean. The trunk aims at it on placement
# estimates, which put the slice pins 65 to 113 ps too late once routed
# and extracted (run extract-top-1). Where the mean lead falls short,
# delay buffers go in front of the register branch's head, which moves
# every register of the level alike and none of the blocks. A lead that
# is too long is only reported: the blocks' branch has no head of its
# own that could take buffers after routing without moving the others.
source [file join [file dirname [info script]] clock_arrival.tcl]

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

# Mean lead of the block pins against the register mean, and its span
proc slice_leads {} {
  set mean [mean_register_arrival]
  lmap iterm $::lead_pins { expr {$mean - [memory_arrival $iterm]} }
}
proc report_leads {leads when} {
  puts [format "eco: slice pins %s lead the register mean by %.1f ps (%.1f to %.1f), aim %.1f" \
          $when [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
          [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $::eco_slice_lead]
}

set leads [slice_leads]
report_leads $leads before
set lead_short [expr {$eco_slice_lead - [tcl::mathop::+ {*}$leads] / [llength $leads]}]
set lead_head [get_pins $eco_level_branch/A]
lassign [[[$block findInst $eco_level_branch] findITerm A] getAvgXY] - lead_x lead_y
set lead_x [expr {$lead_x / double([$block getDbUnitsPerMicron])}]
set lead_y [expr {$lead_y / double([$block getDbUnitsPerMicron])}]
set lead_count 0
set lead_step $eco_level_step
for {set lead_round 1} {$lead_round <= 3 && $lead_short > $eco_level_tolerance} {incr lead_round} {
  set lead_more [expr {max(1, round($lead_short / $lead_step))}]
  for {set n 0} {$n < $lead_more} {incr n} {
    insert_buffer -buffer_cell $eco_level_buffer -load_pins $lead_head \
      -location [list $lead_x $lead_y] \
      -buffer_name clock_level_$lead_count -net_name clock_level_${lead_count}_out
    incr lead_count
  }
  set previous [tcl::mathop::+ {*}$leads]
  set leads [slice_leads]
  report_leads $leads "after $lead_count buffers"
  set gained [expr {([tcl::mathop::+ {*}$leads] - $previous) / [llength $leads]}]
  if {$gained > 0} {
    set lead_step [expr {$gained / $lead_more}]
  }
  set lead_short [expr {$eco_slice_lead - [tcl::mathop::+ {*}$leads] / [llength $leads]}]
}
puts "eco: $lead_count delay buffers in front of $eco_level_branch"
