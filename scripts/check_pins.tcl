# ----------------------------------------------------------------------
# check_pins.tcl  Committed pin tables and the top's pin order
# ----------------------------------------------------------------------

# tclsh scripts/check_pins.tcl COMMITTED FRESH LAYOUT.def SLICE.lef
lassign $argv committed fresh layout slice_lef

set passed 0
set failed 0

proc judge {item title faults} {
  if {$faults eq {}} {
    puts "PASS check_pins/$item: $title"
    incr ::passed
  } else {
    puts "FAIL check_pins/$item: $title: [llength $faults] faults, first [join [lrange $faults 0 4] {; }]"
    incr ::failed
  }
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [string trimright [read $file] \n] \n]
  close $file
  return $lines
}

foreach {path kind} [list $layout layout $slice_lef "slice abstract"] {
  if {![file readable $path]} {
    puts "FAIL check_pins: no $kind $path"
    exit 1
  }
}

# ----------------------------------------------------------------------
# Committed tables
# ----------------------------------------------------------------------

set names [lsort [lmap path [glob -nocomplain -directory $fresh *.csv] {file tail $path}]]
set kept  [lsort [lmap path [glob -nocomplain -directory $committed *.csv] {file tail $path}]]
set faults {}
if {$names eq {}} {
  lappend faults "no fresh tables in $fresh"
}
foreach name $names {
  if {$name ni $kept} {
    lappend faults "$committed/$name missing"
    continue
  }
  set old [read_lines [file join $committed $name]]
  set new [read_lines [file join $fresh $name]]
  for {set index 0} {$index < max([llength $old], [llength $new])} {incr index} {
    if {[lindex $old $index] ne [lindex $new $index]} {
      lappend faults "$name line [expr {$index + 1}] is '[lindex $old $index]', now '[lindex $new $index]'"
      break
    }
  }
}
foreach name $kept {
  if {$name ni $names} {
    lappend faults "$committed/$name no longer exported"
  }
}
judge tables "committed tables equal a fresh export" $faults

# Fresh pins: group, then rows of name, direction, layer, x, y, edge
set pins {}
foreach name $names {
  foreach line [lrange [read_lines [file join $fresh $name]] 2 end] {
    dict lappend pins [file rootname $name] [split $line ,]
  }
}

# ----------------------------------------------------------------------
# Slice row
# ----------------------------------------------------------------------

set file [open $slice_lef]
regexp {SIZE\s+([0-9.]+)\s+BY} [read $file] -> slice_width
close $file

set slices {}
set units 0
set file [open $layout]
while {[gets $file line] >= 0} {
  regexp {^UNITS DISTANCE MICRONS ([0-9]+)} $line -> units
  if {[regexp {^\s*- (\S+) pe_slice \+ (?:FIXED|PLACED|COVER) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> instance x y]} {
    lappend slices [expr {double($x) / $units}]
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  }
}
close $file
set slices [lsort -real $slices]
if {[llength $slices] != 8 || ![info exists slice_width]} {
  puts "FAIL check_pins: [llength $slices] slices in $layout, width [expr {[info exists slice_width] ? $slice_width : {unknown}}]"
  exit 1
}
set row_west [lindex $slices 0]
set row_east [expr {[lindex $slices end] + $slice_width}]

# ----------------------------------------------------------------------
# MAC ports
# ----------------------------------------------------------------------

# Fields of the interface specification, section 3.1, with their widths
set mac_fields {
  tx_tdata 128 tx_tkeep 16 tx_tlast 1 tx_tuser 1 tx_tvalid 1 tx_tready 1
  rx_tdata 128 rx_tkeep 16 rx_tlast 1 rx_tuser 1 rx_tvalid 1 rx_tready 1
}
# Host streams put the receive fields in reverse order, so that the
# handshake pins of both directions meet in the middle of the stream.
set host_fields {
  tx_tdata 128 tx_tkeep 16 tx_tlast 1 tx_tuser 24 tx_tvalid 1 tx_tready 1
  rx_tready 1 rx_tvalid 1 rx_tuser 21 rx_tlast 1 rx_tkeep 16 rx_tdata 128
}

# Pin names of a port in the specification's order, bits upward
proc expected {prefix fields} {
  set names {}
  foreach {field width} $fields {
    if {$width == 1} {
      lappend names ${prefix}_$field
    } else {
      for {set bit 0} {$bit < $width} {incr bit} {
        lappend names "${prefix}_$field\[$bit\]"
      }
    }
  }
  return $names
}

proc span {rows} {
  set xs [lmap row $rows {lindex $row 3}]
  list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

set side_faults {}
set order_faults {}
set count_faults {}
set previous_east -1
for {set port 0} {$port < 8} {incr port} {
  set rows [expr {[dict exists $pins mac$port] ? [dict get $pins mac$port] : {}}]
  set want [expected mac$port $mac_fields]
  set have [lmap row $rows {lindex $row 0}]
  if {[lsort $have] ne [lsort $want]} {
    lappend count_faults "mac$port has [llength $have] of [llength $want] pins"
  }
  if {$rows eq {}} {
    continue
  }
  foreach row $rows {
    if {[lindex $row 5] ne "south"} {
      lappend side_faults "[lindex $row 0] on the [lindex $row 5] edge"
    }
  }
  lassign [span $rows] west east
  if {$west <= $previous_east} {
    lappend order_faults "mac$port starts at x $west, west of mac[expr {$port - 1}]"
  }
  set slice_west [lindex $slices $port]
  if {$west < $slice_west || $east > $slice_west + $slice_width} {
    lappend order_faults "mac$port spans x $west to $east, outside slice $port ($slice_west to [expr {$slice_west + $slice_width}])"
  }
  set previous_east $east
}
judge mac_pins "every MAC pin of the specification present" $count_faults
judge mac_side "MAC pins on the south edge" $side_faults
judge mac_order "MAC ports west to east in port order, each under its slice" $order_faults

# ----------------------------------------------------------------------
# Host streams
# ----------------------------------------------------------------------

set eighth [expr {($row_east - $row_west) / 8.0}]
set side_faults {}
set order_faults {}
set field_faults {}
set count_faults {}
for {set stream 0} {$stream < 8} {incr stream} {
  set rows [expr {[dict exists $pins host$stream] ? [dict get $pins host$stream] : {}}]
  set want [expected host$stream $host_fields]
  set have [lmap row $rows {lindex $row 0}]
  if {[lsort $have] ne [lsort $want]} {
    lappend count_faults "host$stream has [llength $have] of [llength $want] pins"
  }
  if {$rows eq {}} {
    continue
  }
  foreach row $rows {
    if {[lindex $row 5] ne "north"} {
      lappend side_faults "[lindex $row 0] on the [lindex $row 5] edge"
    }
  }
  lassign [span $rows] west east
  set low  [expr {$row_west + $stream * $eighth}]
  set high [expr {$low + $eighth}]
  if {$west < $low || $east > $high} {
    lappend order_faults [format "host%d spans x %.3f to %.3f, outside its eighth %.3f to %.3f" $stream $west $east $low $high]
  }

  # Tables list pins west to east, so the order must be the specification's.
  for {set index 0} {$index < min([llength $have], [llength $want])} {incr index} {
    if {[lindex $have $index] ne [lindex $want $index]} {
      lappend field_faults "host$stream pin [expr {$index + 1}] is [lindex $have $index], not [lindex $want $index]"
      break
    }
  }
}
judge host_pins "every host pin of the specification present" $count_faults
judge host_side "host pins on the north edge" $side_faults
judge host_order "host stream s in the s-th eighth of the north edge over the slice row" $order_faults
judge host_fields "transmit fields in the specification's order, then receive fields in reverse, bits upward" $field_faults

puts "check_pins: $passed passed, $failed failed"
exit [expr {$failed > 0}]
