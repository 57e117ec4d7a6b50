# ----------------------------------------------------------------------
# scan_swap.tcl  Plain flops replaced by their scan twins
# ----------------------------------------------------------------------

# The layout tool has no scan commands, so each plain flop is rebuilt in
# place as its scan twin under the same name, with its scan enable on the
# scan_en port, in the placement group of the flop that it replaces.
# Scan inputs stay open until the chains are stitched after the first
# global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set plain_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF[HL]QNx[0-9]+_} [[$inst getMaster] getName]]} {
    lappend plain_flops $inst
  }
}

set swapped 0
foreach inst $plain_flops {
  set master [[$inst getMaster] getName]
  regexp {^DFF([HL])QN(x[0-9]+_.*)$} $master -> edge drive_and_kit
  set twin [$db findMaster SDF${edge}${drive_and_kit}]
  if {$twin eq "NULL"} {
    error "scan swap: $master has no scan twin"
  }

  set name  [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]] && ![$master isBlock]} {
    lappend unswapped "[$inst getName] ([$master getName])"
  }
}
puts "scan swap: $swapped flops swapped"
if {$unswapped ne {}} {
  error "scan swap: registers without a scan twin: [lrange $unswapped 0 9]"
}
