# Clock pin of one clk_dma register taken off its tree and left open
# Expect: FAIL clock_sinks: 1 register
foreach inst [$block getInsts] {
    set pin [$inst findITerm CLK]
    if {$pin ne "NULL" && [string match u_dma/* [plain_name $inst]] && ![string match ICG* [[$inst getMaster] getName]]} break
}
$pin disconnect
puts "case: [plain_name $inst]/CLK disconnected"
