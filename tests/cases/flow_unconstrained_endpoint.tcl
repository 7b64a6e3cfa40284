# Placed design with one output's delay taken away
# Expect: constraints leave gaps
source flow/load.tcl
load_stage 6_place
unset_output_delay -clock clk_core [get_ports arrival_tready]
check_constraints case_unconstrained_endpoint
