# Payload macro pushed onto its pair's channel neighbour
# Expect: overlaps
source flow/load.tcl
load_stage 1_floorplan
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_pay_b0_hi/* [plain_name $inst]]} { set moved $inst }
    if {[string match *u_pay_b0_lo/* [plain_name $inst]]} { set fixed $inst }
}
$moved setPlacementStatus PLACED
$moved setLocation [expr {[[$fixed getBBox] xMax] - 2000}] [[$moved getBBox] yMin]
$moved setPlacementStatus FIRM
check_macros
