# Descriptor macro turned with its pins away from the channel
# Expect: FAIL macro_row
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_desc_lo/* [string map {\\ ""} [$inst getName]]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
