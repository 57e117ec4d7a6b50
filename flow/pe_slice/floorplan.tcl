# ----------------------------------------------------------------------
# floorplan.tcl  Slice outline, memories, pins and taps
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc snap {value step {rounding round}} {
  set steps [expr {$value / $step}]
  switch $rounding {
    ceil    {set steps [expr {ceil($steps - 1e-6)}]}
    floor   {set steps [expr {floor($steps + 1e-6)}]}
    default {set steps [expr {round($steps)}]}
  }
  format %.3f [expr {$steps * $step}]
}

# Memories of one master whose names fit one of the patterns
proc memories {master patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return [lsort -dictionary $found]
}

proc expect_count {what names count} {
  if {[llength $names] != $count} {
    error "floorplan: $count $what expected, found [llength $names]: $names"
  }
}

# A back-to-back pair: pins of the left member face west, of the right
# member east
proc place_pair {names x y width} {
  lassign $names left right
  place_macro -macro_name $left -location [list $x $y] -orientation R0 -exact
  if {$right ne ""} {
    place_macro -macro_name $right -location [list [expr {$x + $width}] $y] -orientation MY -exact
  }
}

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set core_right [expr {$die_width - $core_margin}]
set core_top   [expr {$die_height - $core_margin}]
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------
# Cell buffer row
# ----------------------------------------------------------------------

set banks [memories $bank_master {*}]
set links [memories $link_master {*}]
expect_count "buffer banks" $banks 8
expect_count "link memories" $links 2

set bank_lib   [[$block findInst [lindex $banks 0]] getMaster]
set bank_width [expr {[$bank_lib getWidth] / double($micron)}]
set bank_height [expr {[$bank_lib getHeight] / double($micron)}]
set link_lib   [[$block findInst [lindex $links 0]] getMaster]
set link_width [expr {[$link_lib getWidth] / double($micron)}]
set link_height [expr {[$link_lib getHeight] / double($micron)}]

# Four bank pairs with the link pair in the middle, channels between all
# units and the rest shared by the two outer edges
set pair_width  [expr {2 * $bank_width}]
set units       [list [lrange $banks 0 1] [lrange $banks 2 3] $links [lrange $banks 4 5] [lrange $banks 6 7]]
set unit_widths [list $pair_width $pair_width [expr {2 * $link_width}] $pair_width $pair_width]
set core_width  [expr {$core_right - $core_margin}]
set used_width  [expr {[tcl::mathop::+ {*}$unit_widths] + 4 * $bank_channel}]
set outer_width [expr {($core_width - $used_width) / 2}]
if {$outer_width < 2 * $macro_halo} {
  error "floorplan: the buffer row is [format %.3f $used_width] um wide, the core $core_width um"
}

set row_y   [snap [expr {($die_height - $bank_height) / 2}] $macro_step_y]
set row_top [expr {$row_y + $bank_height}]
set link_y  [snap [expr {$row_y + ($bank_height - $link_height) / 2}] $macro_step_y]

set x [expr {$core_margin + $outer_width}]
set unit_x {}
foreach unit $units width $unit_widths {
  set unit_left [snap $x $macro_step_x]
  lappend unit_x $unit_left
  if {$unit eq $links} {
    place_pair $unit $unit_left $link_y $link_width
  } else {
    place_pair $unit $unit_left $row_y $bank_width
  }
  set x [expr {$x + $width + $bank_channel}]
}

# ----------------------------------------------------------------------
# Memories near the control logic
# ----------------------------------------------------------------------

# The table and the transmit counters sit north of the row, next to the
# crossbar side, and the policers and receive counters south of it, next
# to the MAC side. Each pair stands over a bank pair, so that the pins of
# both face the same channels.
set table       [memories $entry_master $table_patterns]
set tx_policer  [memories $entry_master $tx_policer_patterns]
set rx_policer  [memories $entry_master $rx_policer_patterns]
set tx_counters [memories $entry_master $tx_counter_patterns]
set rx_counters [memories $entry_master $rx_counter_patterns]
expect_count "table memories" $table 2
expect_count "transmit policer memories" $tx_policer 1
expect_count "receive policer memories" $rx_policer 1
expect_count "transmit counter memories" $tx_counters 2
expect_count "receive counter memories" $rx_counters 2

set entry_lib    [[$block findInst [lindex $table 0]] getMaster]
set entry_width  [expr {[$entry_lib getWidth] / double($micron)}]
set entry_height [expr {[$entry_lib getHeight] / double($micron)}]
set north_y [snap [expr {$row_top + $entry_gap}] $macro_step_y ceil]
set south_y [snap [expr {$row_y - $entry_gap - $entry_height}] $macro_step_y floor]

place_pair $table                              [lindex $unit_x 1] $north_y $entry_width
place_pair $tx_counters                        [lindex $unit_x 3] $north_y $entry_width
place_pair [concat $tx_policer $rx_policer]    [lindex $unit_x 1] $south_y $entry_width
place_pair $rx_counters                        [lindex $unit_x 3] $south_y $entry_width

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Bits of each bus in ascending order, buses in the order given
proc ordered_ports {buses} {
  set names {}
  foreach bus $buses {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $bus} {
        lappend bits [list 0 $name]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base bit] && $base eq $bus} {
        lappend bits [list $bit $name]
      }
    }
    if {$bits eq {}} {
      error "floorplan: no port $bus"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

set north_ports [ordered_ports $north_pin_order]
set south_ports [ordered_ports $south_pin_order]
set placed_count [expr {[llength $north_ports] + [llength $south_ports]}]
set signal_ports [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]
if {$placed_count != [llength $signal_ports]} {
  error "floorplan: $placed_count of [llength $signal_ports] ports have an edge; name the rest in the settings"
}

# Each edge's pins centred on it, on M5 tracks
set pin_tech_layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [expr {[$pin_tech_layer getPitch] / double($micron)}]
set pin_width   [expr {[$pin_tech_layer getWidth] / double($micron)}]
foreach edge {north south} {
  set ports [set ${edge}_ports]
  set span  [expr {([llength $ports] - 1) * $pin_pitch}]
  if {$span > $core_width} {
    error "floorplan: [llength $ports] $edge pins need $span um"
  }
  set first [expr {$pin_track_offset + round(($die_width - $span) / 2 / $track_pitch) * $track_pitch}]
  set y [expr {$edge eq "north" ? $die_height - $pin_length / 2 : $pin_length / 2}]
  set index 0
  foreach port $ports {
    set pin_x [format %.3f [expr {$first + $index * $pin_pitch}]]
    place_pin -pin_name $port -layer $pin_layer -location [list $pin_x $y] -pin_size [list $pin_width $pin_length]
    incr index
  }
}

# ----------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $flow_reports/2_floorplan_macros.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] lx ly
    puts $report [format "%-48s %-18s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [expr {$lx / double($micron)}] [expr {$ly / double($micron)}]]
  }
}
close $report
