# Leaf buffer above the core reset synchronizer of clk_cfg disabled in the timer, so its sinks get no arrival
# Expect: FAIL insertion (func|shift|capture) clk_cfg: .* untimed
proc after_constraints {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_regs/u_core_reset_sync/stage* [plain_name $inst]]} break
    }
    set driver [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
    set_disable_timing [get_cells [$driver getName]]
    puts "case: timing arcs of [$driver getName] disabled"
}
