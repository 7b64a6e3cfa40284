# Boundary constraints of rac_slice
if {![info exists rac_slice_corner]} { set rac_slice_corner SS }
set here [file dirname [info script]]

# Read the mean clock arrival at the slice's registers
# The file comes with the views, one for each mode and corner, and gives ps from the slice's clock pin.
# rac_slice_latency_file can name another.
if {![info exists rac_slice_latency_file]} {
    set rac_slice_latency_file [file join $here rac_slice_${rac_mode}_${rac_slice_corner}_latency.tcl]
}
set rac_slice_latency [dict create]
source $rac_slice_latency_file

# Clocks at the slice's clock pins
create_clock -name clk_core_pll -period 1111 [get_ports clk_core_pll]
create_clock -name clk_dma_pll -period 1000 [get_ports clk_dma_pll]
create_clock -name clk_cfg_pin -period 10000 [get_ports clk_cfg]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Domain clocks inside, where the slice's netlist is read
# The model folds clk_core, clk_dma and clk_cfg into arcs from the clock pin that drives them in this mode.
# The cfg test mux passes scan_clk whenever test_mode is high, so in capture too.
if {$rac_mode eq "shift"} {
    set masters {clk_core scan_clk clk_dma scan_clk clk_cfg scan_clk}
} elseif {$rac_mode eq "capture"} {
    set masters {clk_core clk_core_pll clk_dma clk_dma_pll clk_cfg scan_clk}
} else {
    set masters {clk_core clk_core_pll clk_dma clk_dma_pll clk_cfg clk_cfg_pin}
}
set master_ports {clk_core_pll clk_core_pll clk_dma_pll clk_dma_pll clk_cfg_pin clk_cfg scan_clk scan_clk}
foreach {clock root} {clk_core u_ctrl_a/u_clk_out/Y clk_dma u_ctrl_b/u_clk_out/Y clk_cfg u_cfg_mux/u_clk_out/Y} {
    set master [dict get $masters $clock]
    set pin [get_pins -quiet $root]
    if {[llength $pin]} {
        create_generated_clock -name $clock -source [get_ports [dict get $master_ports $master]] \
            -master_clock $master -divide_by 1 $pin
    }
}

# Propagate the clocks from the slice's pins
# The model's checks and output arcs count from the clock at the pin, with the slice's own tree inside. On an
# ideal clock the timer takes that tree out again, as if the registers inside were clocked at the edge.
set_propagated_clock [all_clocks]

# Derate the slice's output arcs as its own cells
# The model's clock-to-output arcs are nominal, while its setup and hold checks already hold the slice's
# derates. Only cell delays are derated here, so the checks are not counted twice.
set models [get_cells -quiet -hierarchical -filter "ref_name == rac_slice"]
if {[llength $models]} {
    set_timing_derate -early 0.95 -cell_delay $models
    set_timing_derate -late 1.05 -cell_delay $models
}

# Uncertainty, as inside the slice
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_uncertainty -setup 300 [all_clocks]
if {$rac_mode ne "shift"} {
    set_clock_uncertainty -setup 33.3 [get_clocks -quiet {clk_core_pll clk_core}]
    set_clock_uncertainty -setup 30 [get_clocks -quiet {clk_dma_pll clk_dma}]
}

# Port groups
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

# Budget a group of ports against its domain
# The neighbours' registers are clocked at the mean arrival at the slice's registers, which is added to each
# input delay and taken from each output delay, since these count from the slice's pin. The late arrival
# counts against late data and the early one against early data, as the slice's own budgets count them.
proc budget_ports {clock inputs outputs budget} {
    global masters rac_slice_latency
    set master [dict get $masters $clock]
    set early [dict get $rac_slice_latency $clock early]
    set late [dict get $rac_slice_latency $clock late]
    if {[llength $inputs]} {
        set_input_delay -clock $master -max [expr {$budget + $late}] $inputs
        set_input_delay -clock $master -min $early $inputs
    }
    if {[llength $outputs]} {
        set_output_delay -clock $master -max [expr {$budget - $late}] $outputs
        set_output_delay -clock $master -min [expr {-$early}] $outputs
    }
}

# Register port, in every mode
budget_ports clk_cfg $cfg_in $cfg_out 4000

source [file join $here rac_slice_scan_chains.tcl]
if {$rac_mode eq "shift"} {
    # Scan pins and streams on the domain clocks that scan_clk drives in shift
    set shift_in [dict create clk_core [concat $arrival_in $delivery_in [get_ports scan_en]] clk_dma $host_in clk_cfg {}]
    set shift_out [dict create clk_core [concat $arrival_out $delivery_out] clk_dma $host_out clk_cfg {}]
    dict for {clock chains} $scan_chains {
        dict lappend shift_in $clock {*}[get_ports [lmap chain $chains { format {scan_in[%d]} $chain }]]
        dict lappend shift_out $clock {*}[get_ports [lmap chain $chains { format {scan_out[%d]} $chain }]]
    }
    foreach clock {clk_core clk_dma clk_cfg} {
        budget_ports $clock [dict get $shift_in $clock] [dict get $shift_out $clock] 4000
    }
} else {
    # Streams and host port
    budget_ports clk_core $arrival_in $arrival_out 450
    budget_ports clk_core $delivery_in $delivery_out 560
    budget_ports clk_dma $host_in $host_out 500

    # Leave the scan pins untimed outside shift
    # With scan_en low they carry nothing that the slice samples, and the tester reads scan_out only in
    # shift. The slice bounds their inner paths to 1.0 ns itself.
    set_false_path -from [get_ports {scan_in[*]}]
    # The same for the scan outputs
    set_false_path -to [get_ports {scan_out[*]}]
}

# Leave the resets untimed at the boundary
# Each is asserted asynchronously and released through the slice's own synchronizers, whose inner paths
# the slice bounds to 1.0 ns. In shift they are held high by case analysis instead.
if {$rac_mode ne "shift"} {
    set_false_path -from [get_ports {rst_core_n rst_dma_n rst_cfg_n}]
}
