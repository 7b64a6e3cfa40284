# Port budgets of rac_slice
# Budgets count from the mean clock arrival at the registers of each domain.
source /opt/signoff/sdc.tcl

set arrival_in [get_ports {arrival_tvalid arrival_tdata[*] arrival_tkeep[*] arrival_tlast arrival_tuser[*]}]
set arrival_out [get_ports arrival_tready]
set delivery_in [get_ports delivery_tready]
set delivery_out [get_ports {delivery_tvalid delivery_tdata[*] delivery_tkeep[*] delivery_tlast delivery_tuser[*]}]
set host_in [get_ports {host_awready host_wready host_bvalid host_bid[*] host_bresp[*] host_arready
    host_rvalid host_rdata[*] host_rid[*] host_rresp[*] host_rlast}]
set host_out [get_ports {host_awvalid host_awaddr[*] host_awid[*] host_awlen[*] host_awsize[*] host_awburst[*]
    host_wvalid host_wdata[*] host_wstrb[*] host_wlast host_bready host_arvalid host_araddr[*] host_arid[*]
    host_arlen[*] host_arsize[*] host_arburst[*] host_rready}]
set cfg_in [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set cfg_out [get_ports {cfg_ack cfg_rdata[*]}]

# Register port, in every mode
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 4000 $cfg_in
set_input_delay {*}$outside -min 0 $cfg_in
set_output_delay {*}$outside -max 4000 $cfg_out
set_output_delay {*}$outside -min 0 $cfg_out

source [file join [file dirname [info script]] rac_slice_scan_chains.tcl]
if {$rac_mode eq "shift"} {
    # Scan pins and streams on the domain clocks that scan_clk drives in shift
    # scan_clk itself reaches only the controllers' flops, so the budgets count from the mean arrival at the
    # registers of each port's own domain, as in the other modes.
    set shift_in [dict create clk_core [concat $arrival_in $delivery_in [get_ports scan_en]] clk_dma $host_in clk_cfg {}]
    set shift_out [dict create clk_core [concat $arrival_out $delivery_out] clk_dma $host_out clk_cfg {}]
    dict for {clock chains} $scan_chains {
        dict lappend shift_in $clock {*}[get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
        dict lappend shift_out $clock {*}[get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
    }
    foreach clock {clk_core clk_dma clk_cfg} {
        set outside [at_mean_arrival $clock]
        set_input_delay {*}$outside -max 4000 [dict get $shift_in $clock]
        set_input_delay {*}$outside -min 0 [dict get $shift_in $clock]
        set_output_delay {*}$outside -max 4000 [dict get $shift_out $clock]
        set_output_delay {*}$outside -min 0 [dict get $shift_out $clock]
    }
} else {
    # Scan pins on the clock of their chain
    dict for {clock chains} $scan_chains {
        set scan_in [get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
        set scan_out [get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
        set_input_delay 0 -clock $clock $scan_in
        set_output_delay 0 -clock $clock $scan_out
    }
    # Bound the scan inputs alone, since with scan_en low they carry nothing that the slice samples
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
    # Drop hold on the scan inputs, for the same reason
    set_false_path -hold -from [get_ports {scan_in[*]}]
    # Bound the scan outputs alone, since the tester reads them only in shift
    set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
    # Drop hold on the scan outputs, for the same reason
    set_false_path -hold -to [get_ports {scan_out[*]}]

    # Arrival stream
    set outside [at_mean_arrival clk_core]
    set_input_delay {*}$outside -max 450 $arrival_in
    set_input_delay {*}$outside -min 0 $arrival_in
    set_output_delay {*}$outside -max 450 $arrival_out
    set_output_delay {*}$outside -min 0 $arrival_out

    # Delivery stream
    set_input_delay {*}$outside -max 560 $delivery_in
    set_input_delay {*}$outside -min 0 $delivery_in
    set_output_delay {*}$outside -max 560 $delivery_out
    set_output_delay {*}$outside -min 0 $delivery_out

    # Host AXI master
    set outside [at_mean_arrival clk_dma]
    set_input_delay {*}$outside -max 500 $host_in
    set_input_delay {*}$outside -min 0 $host_in
    set_output_delay {*}$outside -max 500 $host_out
    set_output_delay {*}$outside -min 0 $host_out
}
