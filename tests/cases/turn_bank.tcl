# ----------------------------------------------------------------------
# turn_bank.tcl  Deliberate fault: one buffer bank turned by 90 degrees
# ----------------------------------------------------------------------

set path [lindex $argv 0]
set file [open $path]
set layout [read $file]
close $file

set pattern {(fakeram_256x128 \+ (?:FIXED|FIRM|PLACED|COVER) \( -?[0-9]+ -?[0-9]+ \)) [A-Z]+ ;}
if {![regsub $pattern $layout {\1 W ;} layout]} {
  puts stderr "turn_bank: no buffer bank in $path"
  exit 1
}

set file [open $path w]
puts -nonewline $file $layout
close $file
