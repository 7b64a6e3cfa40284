# Logic cells swapped to their SLVT twins until 40% of them are SLVT
# Expect: FAIL slvt_share
set db [ord::get_db]
set logic {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} continue
    lappend logic $inst
    if {[string match *_SL [$master getName]]} { incr slvt }
}
set goal [expr {int(0.4 * [llength $logic])}]
foreach inst $logic {
    if {$slvt >= $goal} break
    set twin [$db findMaster [regsub {_(R|L)$} [[$inst getMaster] getName] _SL]]
    if {$twin eq "NULL" || [string match *_SL [[$inst getMaster] getName]]} continue
    $inst swapMaster $twin
    incr slvt
}
puts "case: $slvt of [llength $logic] logic cells are SLVT"
