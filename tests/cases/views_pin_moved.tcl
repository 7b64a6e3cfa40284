# Abstract with an arrival pin moved to the east edge
# Spoils: abstract
# Expect: pin arrival_tvalid: abstract on east, layout on west
set channel [open $lef_file]
set text [read $channel]
close $channel
regexp {SIZE\s+(\S+)\s+BY} $text -> width
set start [string first "PIN arrival_tvalid\n" $text]
set end [string first "END arrival_tvalid" $text $start]
set pin [string range $text $start $end]
regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $pin rect x0 y0 x1 y1
set moved [string map [list $rect "RECT [expr {$width - ($x1 - $x0)}] $y0 $width $y1 ;"] $pin]
set lef_file $work_dir/views_pin_moved.lef
set channel [open $lef_file w]
puts -nonewline $channel [string replace $text $start $end $moved]
close $channel
