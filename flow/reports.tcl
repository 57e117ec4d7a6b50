# ----------------------------------------------------------------------
# reports.tcl  Timing, clock tree and area reports of a stage
# ----------------------------------------------------------------------

set prefix $flow_reports/$flow_stage
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
if {![info exists early_clock_masters]} {
  set early_clock_masters {}
}

# Slew or arrival at a pin, read from the timer's text at one corner
proc pin_slew {pin corner} {
  with_output_to_variable text {
    report_slews -corner $corner -digits 3 $pin
  }
  set worst 0.0
  foreach value [regexp -all -inline {[0-9]+\.[0-9]+} $text] {
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc pin_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 3 $pin
  }
  if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc is_early_memory {inst} {
  foreach pattern $::early_clock_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Timing at each corner
# ----------------------------------------------------------------------

set figures {}
foreach corner $flow_corners {
  report_checks -corner $corner -path_delay max -group_path_count 10 \
    -fields {slew capacitance fanout} > ${prefix}_setup_$corner.txt
  report_checks -corner $corner -path_delay min -group_path_count 10 \
    -fields {slew capacitance fanout} > ${prefix}_hold_$corner.txt
  dict set figures setup_wns_$corner [worst_slack -max -corner $corner]
  dict set figures setup_tns_$corner [total_negative_slack -max -corner $corner]
  dict set figures hold_wns_$corner  [worst_slack -min -corner $corner]
  dict set figures hold_tns_$corner  [total_negative_slack -min -corner $corner]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > ${prefix}_limits.txt

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# Every register is read in the final layout, where the clock pin slews
# are checked, and every tenth before it, since reading each pin of the
# top takes some three minutes a stage.
set clock_sample_step [expr {$flow_stage eq "6_final" ? 1 : 10}]

set clock_report [open ${prefix}_clock.txt w]
foreach corner $flow_corners {
  set registers 0
  set sampled 0
  set sum 0.0
  set earliest {}
  set latest {}
  set worst_slew 0.0
  set worst_slew_pin {}
  set memories {}
  set middles {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_property $pin instance]]
    if {![[$inst getMaster] isBlock]} {
      incr registers
      if {($registers - 1) % $clock_sample_step != 0} {
        continue
      }
    }
    lassign [pin_arrival $pin $corner] early late
    set slew [pin_slew $pin $corner]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_slew_pin [get_full_name $pin]
    }
    if {[[$inst getMaster] isBlock]} {
      lappend memories [list [get_full_name $pin] $late [is_early_memory $inst]]
      continue
    }
    incr sampled
    set sum [expr {$sum + $late}]
    lappend middles [expr {($early + $late) / 2}]
    set earliest [expr {$earliest eq {} ? $early : min($earliest, $early)}]
    set latest   [expr {$latest eq {} ? $late : max($latest, $late)}]
  }
  set mean [expr {$sum / $sampled}]
  set middle_mean [expr {[tcl::mathop::+ {*}$middles] / $sampled}]
  set middle_reach [expr {max([tcl::mathfunc::max {*}$middles] - $middle_mean, $middle_mean - [tcl::mathfunc::min {*}$middles])}]
  dict set figures mean_distance_$corner $middle_reach
  dict set figures latency_mean_$corner $mean
  dict set figures latency_spread_$corner [expr {$latest - $earliest}]
  dict set figures clock_pin_slew_$corner $worst_slew
  puts $clock_report "Corner $corner"
  puts $clock_report [format "  %-30s %10d" registers $registers]
  puts $clock_report [format "  %-30s %10d" "registers read" $sampled]
  puts $clock_report [format "  %-30s %10.1f ps" "mean latency" $mean]
  puts $clock_report [format "  %-30s %10.1f ps" "earliest early latency" $earliest]
  puts $clock_report [format "  %-30s %10.1f ps" "latest late latency" $latest]
  puts $clock_report [format "  %-30s %10.1f ps" "farthest from mean" $middle_reach]
  puts $clock_report [format "  %-30s %10.1f ps at %s" "worst clock pin slew" $worst_slew $worst_slew_pin]
  if {$memories ne {}} {
    puts $clock_report "  Memory clock pins, late arrival against the register mean"
    set leads {}
    foreach memory [lsort -index 0 $memories] {
      lassign $memory name late early
      set lead [expr {$mean - $late}]
      if {$early} {
        lappend leads $lead
      }
      puts $clock_report [format "    %-58s %8.1f ps %+8.1f ps" $name $late [expr {-$lead}]]
    }
    if {$leads ne {}} {
      dict set figures memory_lead_min_$corner [tcl::mathfunc::min {*}$leads]
      dict set figures memory_lead_max_$corner [tcl::mathfunc::max {*}$leads]
    }
  }
  puts $clock_report ""
}
close $clock_report
report_clock_skew   > ${prefix}_skew.txt
report_clock_skew -hold >> ${prefix}_skew.txt
report_clock_latency >> ${prefix}_skew.txt

# ----------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------

# Case analysis holds scan enable constant in this mode, so it is lifted
# while the tree's slews are read, and the constraints are read again.
if {[llength [get_ports -quiet scan_en]]} {
  unset_case_analysis [get_ports scan_en]
  set scan_report [open ${prefix}_scan_en.txt w]
  set nets [list [$block findNet [get_full_name [get_nets -of_objects [get_ports scan_en]]]]]
  set levels [dict create [lindex $nets 0] 0]
  set repeaters 0
  set loads 0
  set worst_fanout 0
  set worst_slew 0.0
  set worst_slew_pin {}
  set depth 0
  while {$nets ne {}} {
    set nets [lassign $nets net]
    set fanout 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr fanout
      set inst [$iterm getInst]
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      foreach corner $flow_corners {
        set slew [pin_slew $pin $corner]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_slew_pin "[get_full_name $pin] at $corner"
        }
      }
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr repeaters
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} {
          dict set levels $next [expr {[dict get $levels $net] + 1}]
          set depth [expr {max($depth, [dict get $levels $next])}]
          lappend nets $next
        }
      } else {
        incr loads
      }
    }
    set worst_fanout [expr {max($worst_fanout, $fanout)}]
  }
  puts $scan_report [format "%-24s %10d" repeaters $repeaters]
  puts $scan_report [format "%-24s %10d" loads $loads]
  puts $scan_report [format "%-24s %10d" levels $depth]
  puts $scan_report [format "%-24s %10d" "largest fanout" $worst_fanout]
  puts $scan_report [format "%-24s %10.1f ps at %s" "worst slew" $worst_slew $worst_slew_pin]
  close $scan_report
  dict set figures scan_en_fanout $worst_fanout
  dict set figures scan_en_slew $worst_slew
  read_sdc $::env(FLOW_SDC)
}

# ----------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------

if {[file exists ${prefix}_drc.rpt]} {
  set file [open ${prefix}_drc.rpt]
  dict set figures router_violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

report_cell_usage -verbose -file ${prefix}_cells.json > ${prefix}_cells.txt

set core [$block getCoreArea]
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
set fill_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller]} {
    incr fill_cells
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![string match TAPCELL* [$master getName]]} {
    incr logic_cells
    if {[string match *_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
set core_area [expr {[$core dx] * [$core dy] / $micron / $micron}]

set summary [open ${prefix}_summary.txt w]
puts $summary [format "%-24s %12d" instances [expr {[llength [$block getInsts]] - $fill_cells}]]
puts $summary [format "%-24s %12d" fill_cells $fill_cells]
puts $summary [format "%-24s %12.1f um2" cell_area $cell_area]
puts $summary [format "%-24s %12.1f um2" macro_area $macro_area]
puts $summary [format "%-24s %12.1f %%" utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "%-24s %12.1f %%" slvt_share [expr {100.0 * $slvt_cells / $logic_cells}]]
dict for {name value} $figures {
  if {[string match *tns* $name]} {
    puts $summary [format "%-24s %12.1f ps" $name $value]
  } elseif {$name in {scan_en_fanout router_violations}} {
    puts $summary [format "%-24s %12d" $name $value]
  } else {
    puts $summary [format "%-24s %12.1f ps" $name $value]
  }
}
close $summary
