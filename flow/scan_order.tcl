# ----------------------------------------------------------------------
# scan_order.tcl  Scan chains reordered along the clock tree's leaves
# ----------------------------------------------------------------------

# Chains stitched by location join flops of different leaf clocks, and
# every hop whose capture flop is clocked later than its launch flop needs
# hold buffers. Each chain keeps its flops, its first and its last flop,
# and takes its leaf groups one after another, nearest first, with a cost
# on every step to a later clock.

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set listing_in  [file rootname $::env(FLOW_INPUT)]_scan_chains.txt
set listing_out [file rootname $::env(FLOW_OUTPUT)]_scan_chains.txt

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Buffers left driving nothing once their scan input has moved
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return
  }
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_unloaded $input
  }
}

# ----------------------------------------------------------------------
# Chains as stitched
# ----------------------------------------------------------------------

set chain_ports {}
set chain_flops {}
set stream [open $listing_in]
while {[gets $stream line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)$} [string trim $line] -> port name]} {
    error "scan order: unreadable line in $listing_in: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan order: no flop $name of $port"
  }
  if {![dict exists $chain_flops $port]} {
    lappend chain_ports $port
  }
  dict lappend chain_flops $port $inst
}
close $stream

# ----------------------------------------------------------------------
# Leaf groups
# ----------------------------------------------------------------------

# A group is the flops on one clock net, timed by the arrival at the
# first of them.
array unset ::leaf_time
proc leaf_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan order: [$inst getName] has no clock"
  }
  set name [$net getName]
  if {![info exists ::leaf_time($name)]} {
    set ::leaf_time($name) [rise_arrival [get_pins [$inst getName]/CLK]]
  }
  return $name
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

set wire_before 0.0
set wire_after  0.0
set moved_inputs {}
set listing [open $listing_out w]
foreach port $chain_ports {
  set flops [dict get $chain_flops $port]
  set first [lindex $flops 0]
  set last  [lindex $flops end]
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set wire_before [expr {$wire_before + [distance [centre [lindex $flops $index-1]] [centre [lindex $flops $index]]]}]
  }

  # Middle flops by group
  set groups {}
  foreach inst [lrange $flops 1 end-1] {
    dict lappend groups [leaf_of $inst] [list $inst [centre $inst]]
  }

  set order [list $first]
  set here [centre $first]
  set arrival $::leaf_time([leaf_of $first])
  while {[dict size $groups] > 0} {
    set pick {}
    dict for {leaf members} $groups {
      set late [expr {max(0.0, $::leaf_time($leaf) - $arrival - $scan_order_skew)}]
      foreach member $members {
        set cost [expr {[distance $here [lindex $member 1]] / $micron + $scan_order_cost * $late}]
        if {$pick eq {} || $cost < [lindex $pick 0]} {
          set pick [list $cost $leaf]
        }
      }
    }
    set leaf [lindex $pick 1]
    set members [dict get $groups $leaf]
    dict unset groups $leaf
    set arrival $::leaf_time($leaf)

    # Nearest neighbour inside the group
    while {$members ne {}} {
      set best 0
      set best_distance {}
      for {set index 0} {$index < [llength $members]} {incr index} {
        set step [distance $here [lindex $members $index 1]]
        if {$best_distance eq {} || $step < $best_distance} {
          set best $index
          set best_distance $step
        }
      }
      lassign [lindex $members $best] inst here
      lappend order $inst
      set members [lreplace $members $best $best]
    }
  }
  if {$last ne $first} {
    lappend order $last
  }
  if {[llength $order] != [llength $flops]} {
    error "scan order: $port has [llength $flops] flops, reordered [llength $order]"
  }

  # Stitch the new order
  set previous {}
  foreach inst $order {
    if {$previous ne {}} {
      set input [$inst findITerm SI]
      set old [$input getNet]
      set new [output_net [$previous findITerm QN]]
      if {$old ne $new} {
        $input disconnect
        $input connect $new
        if {$old ne "NULL"} {
          lappend moved_inputs [$old getName]
        }
      }
      set wire_after [expr {$wire_after + [distance [centre $previous] [centre $inst]]}]
    }
    puts $listing "$port [$inst getName]"
    set previous $inst
  }
}
close $listing

foreach name [lsort -unique $moved_inputs] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}
puts [format "scan order: %d chains, %d leaf groups, hops %.0f um before, %.0f um after" \
  [llength $chain_ports] [array size ::leaf_time] [expr {$wire_before / $micron}] [expr {$wire_after / $micron}]]
