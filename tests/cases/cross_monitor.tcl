# ----------------------------------------------------------------------
# cross_monitor.tcl  Deliberate fault: a cell and a wire in the monitor
# ----------------------------------------------------------------------

# tclsh tests/cases/cross_monitor.tcl LAYOUT.def COPY.def, where COPY may be LAYOUT
# One placed cell moves to the keep-out's centre, and the first net gets
# an M4 wire across it.
lassign $argv source copy

set input  [open $source]
file mkdir [file dirname $copy]
set output [open $copy.part w]
set moved ""
set routed ""
set centre {}
while {[gets $input line] >= 0} {
  if {[regexp {^DIEAREA \( (-?[0-9]+) (-?[0-9]+) \) \( (-?[0-9]+) (-?[0-9]+) \)} $line -> x0 y0 x1 y1]} {
    set centre [list [expr {$x0 + ($x1 - $x0) * 2 / 3}] [expr {$y0 + ($y1 - $y0) / 2 - 25000}]]
  }
  if {$moved eq "" && $centre ne {} && [regexp {^(\s*- (\S+) \S+ \+ PLACED \( )-?[0-9]+ -?[0-9]+( \).*)$} $line -> head name tail]} {
    set line "$head[join $centre { }]$tail"
    set moved $name
  }
  if {$routed eq "" && $centre ne {} && [regexp {^(\s*- (\S+) .*)(\+ USE SIGNAL ;)$} $line -> head name tail]} {
    lassign $centre x y
    set line "$head+ ROUTED M4 ( [expr {$x - 40000}] $y ) ( [expr {$x + 40000}] * ) $tail"
    set routed $name
  }
  puts $output $line
}
close $input
close $output
file rename -force $copy.part $copy

if {$moved eq "" || $routed eq ""} {
  puts stderr "cross_monitor: no placed cell or no net to change in $source"
  exit 1
}
puts "cross_monitor: $moved moved into the keep-out and $routed routed across it in $copy"
