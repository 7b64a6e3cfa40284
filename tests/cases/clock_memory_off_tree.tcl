# Clock pin of one payload memory taken off its tree and tied straight to the controller output
# Expect: FAIL skew (func|shift|capture) clk_core: [0-9.]+ ps
# It needs a layout with a clock tree: without one the check fails on the missing tree instead.
set root ""
set memory ""
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {$name eq "u_ctrl_a/u_clk_out"} { set root $inst }
    if {[string match *u_pay_b1_hi/u_macro $name]} { set memory $inst }
}
set root_net [[$root findITerm Y] getNet]
set pin [$memory findITerm clk]
$pin disconnect
$pin connect $root_net
puts "case: [string map {\\ ""} [$memory getName]]/clk on [$root_net getName]"
