# scan_clk entry buffer as slow as a functional one, so shift reaches the controller outputs late
# Expect: FAIL clock_entry
set entry [[ord::get_db_block] findInst clock_entry_scan_clk]
$entry setDoNotTouch 0
$entry swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
