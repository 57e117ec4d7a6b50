# ----------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location
# ----------------------------------------------------------------------

set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Project rules where a level's settings give none
if {![info exists scan_chain_limit]} {
  set scan_chain_limit 2500
}
if {![info exists scan_band_height]} {
  set scan_band_height 10.8
}
if {![info exists sync_first_stage]} {
  set sync_first_stage {*first_stage*}
}

proc port_bits {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base bit] && $base eq $bus} {
      lappend bits [list $bit $bterm]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}
}

# Net on an output pin, made if the pin drives nothing yet
proc output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Clock root of a register: through clock gates and buffers to a port or
# to a pin that no such cell drives
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set master [[$driver getInst] getMaster]
    set input ""
    if {[string match ICG* [$master getName]]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} [$master getName]]} {
      set input A
    }
    if {$input eq ""} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return none
}

# Free chains: a scan input that reads nothing yet, and a scan output that
# only a constant drives. Chains through hardened blocks are wired in the
# RTL already, so an output whose net a block drives, through buffers or
# not, is never taken, even where the block's pin has no direction.
proc free_input {bterm} {
  set net [$bterm getNet]
  expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}
proc driven_by_block {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [[$iterm getMTerm] getIoType] ne "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}
proc constant_driven {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [expr {[llength [$net getBTerms]] > 0}]
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match TIE* $master]} {
    return 1
  }
  if {[regexp {^(BUF|INV)} $master]} {
    set input [[[$driver getInst] findITerm A] getNet]
    return [expr {$input ne "NULL" && [constant_driven $input]}]
  }
  return 0
}
proc free_output {bterm} {
  set net [$bterm getNet]
  expr {$net eq "NULL" || ([constant_driven $net] && ![driven_by_block $net])}
}

# Removes a net's constant driver, with the buffers and tie cells behind
# it, once nothing else reads them
proc remove_constant {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
  }
  set driver [$net getFirstOutput]
  set input "NULL"
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[$inst findITerm A] ne "NULL"} {
      set input [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  if {$input ne "NULL"} {
    remove_constant $input
  }
}

set scan_inputs  [lsearch -all -inline -not [lmap bterm [port_bits scan_in] {expr {[free_input $bterm] ? $bterm : ""}}] {}]
set scan_outputs [lsearch -all -inline -not [lmap bterm [port_bits scan_out] {expr {[free_output $bterm] ? $bterm : ""}}] {}]
set chain_count  [llength $scan_inputs]
if {$chain_count == 0 || $chain_count != [llength $scan_outputs]} {
  error "scan stitch: [llength $scan_inputs] free scan inputs and [llength $scan_outputs] free scan outputs"
}

# ----------------------------------------------------------------------
# Domains
# ----------------------------------------------------------------------

# One clock and one edge a chain
set domains {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF([HL])x} $master -> edge]} {
    dict lappend domains "[clock_root $inst] $edge" $inst
  }
}
if {[dict size $domains] > $chain_count} {
  error "scan stitch: [dict size $domains] clock domains for $chain_count chains"
}

# Chains shared out over the domains by flop count, one at least each
set flop_count 0
dict for {domain flops} $domains {
  incr flop_count [llength $flops]
}
set chains_left $chain_count
set domains_left [dict size $domains]
set shares {}
foreach domain [lsort -command {apply {{a b} {
    expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}}}} [dict keys $domains]] {
  set share [expr {max(1, min($chains_left - $domains_left + 1,
    round(double([llength [dict get $domains $domain]]) / $flop_count * $chain_count)))}]
  if {$domains_left == 1} {
    set share $chains_left
  }
  dict set shares $domain $share
  incr chains_left -$share
  incr domains_left -1
}

# ----------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------

# Each domain is cut into vertical stripes, one a chain, and a chain runs
# in bands from the north edge, where its ports are, west to east and back.
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set band [expr {round($scan_band_height * $micron)}]
set chains {}
dict for {domain share} $shares {
  set located [lmap inst [dict get $domains $domain] {concat $inst [centre $inst]}]
  set located [lsort -integer -index 1 $located]
  set per_chain [expr {int(ceil(double([llength $located]) / $share))}]
  for {set stripe 0} {$stripe < $share} {incr stripe} {
    set members [lrange $located [expr {$stripe * $per_chain}] [expr {($stripe + 1) * $per_chain - 1}]]
    set banded {}
    foreach member $members {
      lassign $member inst x y
      set row [expr {-($y / $band)}]
      lappend banded [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set banded [lsort -integer -index 1 $banded]
    set banded [lsort -integer -index 2 $banded]
    set order [lmap member $banded {lindex $member 0}]

    # A chain must not end on a synchronizer's first stage.
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
      if {![string match $sync_first_stage [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index >= 0 && $index != $last} {
      set keeper [lindex $order $index]
      set order [concat [lreplace $order $index $index] [list $keeper]]
    }
    lappend chains [list $domain $order]
  }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set report [open $flow_reports/4_place_scan_chains.txt w]
set listing [open [file rootname $::env(FLOW_OUTPUT)]_scan_chains.txt w]
foreach chain $chains scan_in $scan_inputs scan_out $scan_outputs {
  lassign $chain domain order

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  set wire 0
  set last_place {}
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net [$inst findITerm QN]]
    set place [centre $inst]
    if {$last_place ne {}} {
      set wire [expr {$wire + abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    }
    set last_place $place
    puts $listing "[$scan_in getName] [$inst getName]"
  }

  # The scan output leaves its constant for the chain's last flop.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    remove_constant $tied
  }
  $scan_out connect $previous

  puts $report [format "%-12s %-12s %-10s %6d flops %9.1f um" [$scan_in getName] [$scan_out getName] \
    [join $domain /] [llength $order] [expr {$wire / $micron}]]
  if {[llength $order] > $scan_chain_limit} {
    puts "scan stitch: chain [$scan_in getName] has [llength $order] flops, over $scan_chain_limit"
  }
}
close $listing
close $report
puts "scan stitch: $flop_count flops in $chain_count chains"
