# Scan gate of controller B moved onto the scan entry net of controller A
# Expect: FAIL clock_entry
set block [ord::get_db_block]
set shared [[[$block findInst clock_entry_scan_clk_core] findITerm Y] getNet]
foreach inst [$block getInsts] {
    if {[string map {\\ ""} [$inst getName]] ne "u_ctrl_b/u_scan_gate/u_icg"} continue
    set clock_pin [$inst findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $shared
}
