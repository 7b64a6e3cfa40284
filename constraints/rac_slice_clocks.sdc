# Clocks of rac_slice

# Port clocks
create_clock -name clk_core_pll -period 1111 [get_ports clk_core_pll]
create_clock -name clk_dma_pll -period 1000 [get_ports clk_dma_pll]
create_clock -name clk_cfg_pin -period 10000 [get_ports clk_cfg]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Pick the masters of the domain clocks
set clock_port {clk_core_pll clk_core_pll clk_dma_pll clk_dma_pll clk_cfg_pin clk_cfg scan_clk scan_clk}
# The cfg test mux passes scan_clk whenever test_mode is high, so in capture too.
if {$rac_mode eq "shift"} {
    set core_master scan_clk
    set dma_master scan_clk
} else {
    set core_master clk_core_pll
    set dma_master clk_dma_pll
}
if {$rac_mode eq "func"} {
    set cfg_master clk_cfg_pin
} else {
    set cfg_master scan_clk
}

# Domain clocks at the controller outputs
# clk_core, clk_dma and clk_cfg start at the output cells of controllers A and B and of the cfg test mux,
# so that the insertion-delay and skew targets cover only the domains' own sinks.
create_generated_clock -name clk_core -source [get_ports [dict get $clock_port $core_master]] \
    -master_clock $core_master -divide_by 1 [get_pins u_ctrl_a/u_clk_out/Y]
# The same for controller B
create_generated_clock -name clk_dma -source [get_ports [dict get $clock_port $dma_master]] \
    -master_clock $dma_master -divide_by 1 [get_pins u_ctrl_b/u_clk_out/Y]
# The same for the cfg test mux
create_generated_clock -name clk_cfg -source [get_ports [dict get $clock_port $cfg_master]] \
    -master_clock $cfg_master -divide_by 1 [get_pins u_cfg_mux/u_clk_out/Y]

# Uncertainty, 3% of the period for setup
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 33.3 [get_clocks clk_core_pll]
set_clock_uncertainty -setup 30 [get_clocks clk_dma_pll]
set_clock_uncertainty -setup 300 [get_clocks {clk_cfg_pin scan_clk clk_cfg}]
if {$rac_mode eq "shift"} {
    set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_dma}]
} else {
    set_clock_uncertainty -setup 33.3 [get_clocks clk_core]
    set_clock_uncertainty -setup 30 [get_clocks clk_dma]
}
