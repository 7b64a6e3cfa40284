# Half the registers of one clk_core register gate moved behind a buffer on the gate's output
# Expect: FAIL clock_tree clk_core: .* 1 buffers behind clock gates
set db [ord::get_db]
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || ![string match u_core/u_pages/* [plain_name $inst]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set loads [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] >= 2} break
}
set buffer [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_R] case_gated_buffer]
set behind [odb::dbNet_create $block case_gated_net]
[$buffer findITerm A] connect $gated
[$buffer findITerm Y] connect $behind
lassign [$inst getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
foreach iterm [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]] {
    $iterm disconnect
    $iterm connect $behind
}
puts "case: [expr {[llength $loads] / 2}] registers of [plain_name $inst] behind case_gated_buffer"
