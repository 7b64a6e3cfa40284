# Descriptor macro with its VDD pin cut from the grid
# Expect: unconnected supply pins: 1
source flow/load.tcl
load_stage 2_power_grid
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_desc_lo/* [plain_name $inst]]} { [$inst findITerm VDD] disconnect }
}
check_supply_pins
