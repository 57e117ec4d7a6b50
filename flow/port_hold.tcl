# ----------------------------------------------------------------------
# port_hold.tcl  Input hold on extracted wires, ahead of each fanout
# ----------------------------------------------------------------------

# The repair after the tree pads the cone of each input on placement
# estimates. On extracted wires that padding is too much for
# setup at some loads and too little for hold at others. It is taken out,
# and each input that then misses hold gets delay cells once, between
# the pin and its input buffer, where every register that it feeds
# shares them. Where the window is too narrow for both, the cells
# balance the two misses: a cell stays only while the worse of hold and
# setup (less its margin) improves.

set block [ord::get_db_block]
set hold_inputs [get_ports -quiet $eco_port_hold_ports -filter "direction == input"]

# Worst slack of the paths from a port, in ps
proc port_slack {port side} {
  set paths [find_timing_paths -from $port -path_delay $side]
  if {$paths eq {}} {
    return 1e9
  }
  get_property [lindex $paths 0] slack
}

# The one cell on a port's net, or NULL
proc port_load {port} {
  set net [$::block findNet [get_full_name [get_nets -of_objects $port]]]
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] == 1} {
    return [lindex $loads 0]
  }
  return NULL
}

proc is_hold_buffer {inst} {
  if {![string match $::eco_hold_buffer_names [$inst getName]]} {
    return 0
  }
  foreach pattern $::eco_hold_buffer_masters {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Hold buffers in the inputs' cones, up to the registers
set padding {}
foreach port $hold_inputs {
  foreach cell [get_fanout -from $port -only_cells] {
    set name [get_full_name $cell]
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [is_hold_buffer $inst]} {
      lappend padding $name
    }
  }
}
set padding [lsort -unique $padding]
puts "port hold: [llength $padding] hold buffers behind [llength $hold_inputs] inputs taken out"
# An empty list would take out every buffer in the design.
if {$padding ne {}} {
  remove_buffers [get_cells $padding]
}

# Delay cells in each input's buffer tree
# Hold repair also pads by sizing: it turns an input's own buffers into
# delay cells, which the step above does not see, since they keep their
# names. On host data inputs two such cells cost 295 ps at SS and left
# 144 ps of hold slack unused (run route-top-11). Every delay cell in the
# tree of buffers that carries only the input's own signal is made a
# plain buffer again, so that the padding below, which keeps its own
# cells from one round to the next, is the input's only one.
proc is_buffer_master {master} {
  foreach pattern $::eco_hold_buffer_masters {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}
proc input_buffer_tree {port} {
  set found {}
  set walk [list [$::block findNet [get_full_name [get_nets -of_objects $port]]]]
  while {$walk ne {}} {
    set walk [lassign $walk net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_buffer_master [[$inst getMaster] getName]]} {
        continue
      }
      lappend found $inst
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend walk [$output getNet]
      }
    }
  }
  return $found
}
if {![info exists eco_port_restore_masters]} {
  set eco_port_restore_masters {}
}
set restored 0
foreach port $hold_inputs {
  foreach inst [input_buffer_tree $port] {
    if {[string match port_hold* [$inst getName]]} {
      continue
    }
    foreach pattern $eco_port_restore_masters {
      if {[string match $pattern [[$inst getMaster] getName]]} {
        replace_cell [get_cells [$inst getName]] $eco_port_restore_buffer
        incr restored
        break
      }
    }
  }
}
puts "port hold: $restored delay cells in the inputs' buffer trees made $eco_port_restore_buffer"

# Delay ahead of each input buffer
set micron [$block getDbUnitsPerMicron]
set added 0
set ports_padded 0
set taken_back 0
foreach port $hold_inputs {
  set padded 0
  for {set step 0} {$step < $eco_port_hold_steps} {incr step} {
    set hold [port_slack $port min]
    if {$hold >= $eco_hold_margin} {
      break
    }
    set setup [port_slack $port max]
    set worse_side [expr {min($hold, $setup - $eco_setup_margin)}]

    # The larger cell first for a large miss, then the smaller one
    set cells [lindex $eco_port_hold_cells 0]
    if {$eco_hold_margin - $hold > $eco_port_hold_small} {
      set cells [lreverse $eco_port_hold_cells]
    }
    set kept 0
    foreach cell $cells {
      # A delay cell drives only the next cell of the chain, the input
      # buffer at first, which keeps the fanout.
      set load [port_load $port]
      if {$load ne "NULL"} {
        lassign [$load getAvgXY] ok x y
        set where [list -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]]
      } else {
        set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set pins [lmap iterm [[$block findNet [get_full_name [get_nets -of_objects $port]]] getITerms] {
          if {![$iterm isInputSignal]} continue
          get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        set where [list -load_pins $pins]
      }
      set inst [insert_buffer -buffer_cell $cell {*}$where \
                  -location [list [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
                  -buffer_name port_hold -net_name port_hold]
      if {min([port_slack $port min], [port_slack $port max] - $eco_setup_margin) > $worse_side} {
        set kept 1
        break
      }
      remove_buffers $inst
      incr taken_back
    }
    if {!$kept} {
      break
    }
    incr added
    set padded 1
  }
  incr ports_padded $padded
}
puts "port hold: $added delay cells behind $ports_padded inputs, $taken_back taken back for setup"
