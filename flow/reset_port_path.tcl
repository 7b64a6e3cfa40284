# The worst path from a reset port of rac_slice at SS, as the flow's timer reads it and with the launch clock's
# source latency added
# The reset ports are timed by set_max_delay -ignore_clock_latency alone. The flow's timer starts such a path at the
# input delay, while sign-off's timer starts it after the source latency of the generated launch clock: the path from
# the master's port through the controller to the output cell where the domain clock is created. This report gives
# the slack both ways on a routed stage, so that the flow's figure can be read against sign-off's.
source flow/load.tcl
set ::clock_tree_built 1
read_kit
read_db $results_dir/$::env(FLOW_STAGE).odb
read_timing
read_spef $::env(FLOW_SPEF)

set port $::env(RESET_PORT)
set clock [dict get {rst_core_n clk_core rst_dma_n clk_dma rst_cfg_n clk_cfg} $port]
set source_pin [dict get {clk_core u_ctrl_a/u_clk_out/Y clk_dma u_ctrl_b/u_clk_out/Y clk_cfg u_cfg_mux/u_clk_out/Y} $clock]

# The worst path from the port, as constrained
set worst ""
foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
}
if {$worst eq ""} { error "no path from $port" }
set slack [get_property $worst slack]
set end [get_full_name [get_property $worst endpoint]]
report_checks -from [get_ports $port] -to [get_property $worst endpoint] -path_delay max -format full -digits 1

# The launch clock's latest source latency: the arrival of its master at the pin where the clock is created
set latency [get_property [get_pins $source_pin] arrival_max_rise]
if {![string is double -strict $latency] || $latency <= 0 || $latency > 1000} {
    error "$clock: no source latency at $source_pin ($latency)"
}
puts [format "reset port path: %s to %s, slack %.1f ps as the flow times it; %s source latency %.1f ps at %s;\
slack %.1f ps with it" $port $end $slack $clock $latency $source_pin [expr {$slack - $latency}]]
