# ----------------------------------------------------------------------
# pdn.tcl  Top power grid from the rails to M9
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE -pins {M9}

# Rails and cell straps for the top's own rows
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset

# Upper mesh
# M8 runs at twice the density over the slice row, which draws most of
# the current; M9 crosses both and stays dense throughout.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set row_bottom {}
set row_top    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set box [$inst getBBox]
    lappend row_bottom [expr {[$box yMin] / double($dbu)}]
    lappend row_top    [expr {[$box yMax] / double($dbu)}]
  }
}
set row_bottom [tcl::mathfunc::min {*}$row_bottom]
set row_top    [tcl::mathfunc::max {*}$row_top]
set core_y     [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set row_straps [expr {int(round(($row_top - $row_bottom) / $m8_row_pitch))}]
set field_y    [expr {$row_bottom + $row_straps * $m8_row_pitch}]

add_pdn_stripe -grid top -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_row_pitch \
  -offset [expr {$row_bottom - $core_y + $m8_offset}] -number_of_straps $row_straps
add_pdn_stripe -grid top -layer M8 -width $m8_width -pitch $m8_pitch \
  -offset [expr {$field_y - $core_y + $m8_offset}]
add_pdn_stripe -grid top -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $v8_cut_pitch

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------
# The slices bring their own grid up to M6; the top's M7 straps land on
# their M6 supply pins.
define_pdn_grid -name slice -macro -cells $slice_master -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch $v6_cut_pitch

pdngen

# ----------------------------------------------------------------------
# Bump source points
# ----------------------------------------------------------------------
# Bumps of both supplies alternate on a square array, VDD where column
# plus row is even, centred on the die. Each bump feeds the M9 straps of
# its net that lie whole under its pad, at several points along each.
set die   [$block getDieArea]
set die_width  [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

set bump_columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set bump_rows    [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x0      [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2.0}]
set bump_y0      [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2.0}]

foreach net_name [list $power_net $ground_net] {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  dict set strap_boxes $net_name $straps
}

set source_points {}
set bump_count    {}
for {set row 0} {$row < $bump_rows} {incr row} {
  for {set column 0} {$column < $bump_columns} {incr column} {
    set net_name [expr {($row + $column) % 2 ? $ground_net : $power_net}]
    set x  [expr {$bump_x0 + $column * $bump_pitch}]
    set y  [expr {$bump_y0 + $row * $bump_pitch}]
    set x1 [expr {round(($x - $bump_pad / 2.0) * $dbu)}]
    set x2 [expr {round(($x + $bump_pad / 2.0) * $dbu)}]
    set y1 [expr {round(($y - $bump_pad / 2.0) * $dbu)}]
    set y2 [expr {round(($y + $bump_pad / 2.0) * $dbu)}]
    set fed 0
    foreach strap [dict get $strap_boxes $net_name] {
      lassign $strap strap_x1 strap_x2 strap_y1 strap_y2
      if {$strap_x1 < $x1 || $strap_x2 > $x2 || $strap_y1 > $y1 || $strap_y2 < $y2} {
        continue
      }
      set strap_x [expr {($strap_x1 + $strap_x2) / 2.0 / $dbu}]
      for {set point 0} {$point < $bump_points} {incr point} {
        set point_y [expr {$y - $bump_pad / 2.0 + ($point + 0.5) * $bump_pad / $bump_points}]
        dict lappend source_points $net_name [list $strap_x $point_y]
      }
      incr fed
    }
    if {!$fed} {
      error [format "bump at %.3f %.3f has no %s strap under its pad" $x $y $net_name]
    }
    dict incr bump_count $net_name
  }
}

# One file of points a net for the drop analysis, and the rows of the
# sign-off configuration
set config [open $build_dir/power_sources.toml w]
dict for {net_name points} $source_points {
  set vsrc [open $build_dir/bumps_$net_name.vsrc w]
  foreach point $points {
    puts $vsrc [format "%.3f, %.3f, %.3f, %s" {*}$point 1.0 \
                  [expr {$net_name eq $power_net ? $supply_voltage : 0.0}]]
  }
  close $vsrc
  puts $config "sources.$net_name = \["
  puts $config [join [lmap point $points { format "  \[\"M9\", %.3f, %.3f\]" {*}$point }] ",\n"]
  puts $config "\]"
  puts [format "%s: %d bumps, %d source points" $net_name \
          [dict get $bump_count $net_name] [llength $points]]
}
close $config
