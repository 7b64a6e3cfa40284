# Flow settings of rac_slice

# Kit
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set vt_list {RVT LVT SLVT}
set vt_tags {RVT R LVT L SLVT SL}
set macro_masters {fakeram_256x128 fakeram7_64x21 fakeregfile_128x64}
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Floorplan: core from the first synthesis at 56% utilization, 1.6:1
set core_sites 4160
set core_rows 514
set core_margin 2.16
set target_utilization 56.0
set utilization_tolerance 3.0

# Macro keep-outs
set macro_halo 2.16

# Macro row: six tall macros below mid-height, pairs mirrored to face a shared channel
set macro_row_y 14.04
set macro_row_x 38.88
set pair_channel 18.36
set pair_gap 4.32
set macro_row {
    {fakeram_256x128 *u_desc_lo/* MY}
    {fakeram_256x128 *u_desc_hi/* R0}
    {fakeram_256x128 *u_pay_b0_lo/* MY}
    {fakeram_256x128 *u_pay_b0_hi/* R0}
    {fakeram_256x128 *u_pay_b1_lo/* MY}
    {fakeram_256x128 *u_pay_b1_hi/* R0}
}

# Tag macros: one column in the west region, pins facing the arrival pins
set tag_master fakeram7_64x21
set tag_x 16.2
set tag_y 25.11
set tag_orient R0
# Gap between stacked tag macros: abutted, their M4 shapes at the shared edge break the spacing rule
set tag_gap 0.27
# Farthest that a tag macro's clock gate may stand from it
set tag_gate_distance 20.0

# FIFO macros: upright along the south side of the north band, pairs facing a channel
set fifo_y_gap 4.32
set fifo_row {
    {fakeregfile_128x64 *u_spill_fifo/*u_ram_lo* MY}
    {fakeregfile_128x64 *u_spill_fifo/*u_ram_hi* R0}
    {fakeregfile_128x64 *u_fill_fifo/*u_ram_lo* MY}
    {fakeregfile_128x64 *u_fill_fifo/*u_ram_hi* R0}
}

# Pins: arrival west, delivery east, host north, the rest south, each group centred on its edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_span_west 80.0
set pin_span_east 80.0
set pin_span_north 120.0
set pin_span_south 120.0

# Clock entry: the clock pins in the middle of the south edge, west to east, two pitches apart, scan_clk on the middle
# Each controller stands midway between its own clock pin and scan_clk, so that both of its gates are reached over
# equal wire from buffers of one kind at the pins.
set clock_pin_order {clk_cfg clk_core_pll scan_clk clk_dma_pll}
set clock_pin_pitch 4.32
set clock_pin_depth 0.384
set clock_entry_buffer BUFx12f_ASAP7_75t_R
# The scan_clk entry buffer drives the three controllers' scan gates and flop buffers where a functional one drives
# one of each. An LVT cell brings each controller output within 2 ps of its time in func; three entry buffers on
# the pin loaded its driving cell with three inputs and came 24 ps late.
set clock_scan_entry_buffer BUFx12f_ASAP7_75t_L
set clock_entry_gate ICGx2_ASAP7_75t_R
set clock_entry_or OR2x6_ASAP7_75t_R
# Largest difference between the wires from the two entry buffers to one controller's gates
set clock_entry_wire_tolerance 1.0
# Rows above the core's edge: entry buffers, then the gates, then the output OR
set clock_entry_rows {0 2 3}
# Buffer that clocks a controller's own flops from its entry net
set clock_entry_flop_buffer BUFx4_ASAP7_75t_R

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Power grid: rails on M1 and M2, straps on M5 and M6, supply pins on M7 straps
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513
# M6 over the macro row: one pair of straps in 21.6 um, to leave its tracks to the crossing signals
set m6_row_pitch 21.6
set m7_width 0.544
set m7_spacing 0.576
set m7_offset 5.0
# Macro grids end inside the row keep-out, so that the rails beside a macro keep their vias
set grid_halo 1.08
# V6 cuts must stand 45 nm apart
set m6_m7_cut_pitch 0.078

# Scan: flops to swap and their scan twins
set scan_swap {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}
set scan_chain_count 16
set scan_band_height 5.4
# Cell that enables the scan flops' shift from scan_en and test_mode
set scan_shift_gate AND2x2_ASAP7_75t_R
set scan_out_buffer BUFx2_ASAP7_75t_R
# Longest chain against the mean
set scan_chain_balance 1.25
# Output cells that start each domain's clock
set domain_roots {
    clk_core u_ctrl_a/u_clk_out
    clk_dma u_ctrl_b/u_clk_out
    clk_cfg u_cfg_mux/u_clk_out
}

# Global placement
set place_density 0.65

# Buffer trees of the test controls, which case analysis holds in every mode
set control_ports {scan_en test_mode}
set tree_leaf_buffer BUFx4_ASAP7_75t_R
set tree_branch_buffer BUFx6f_ASAP7_75t_R
# Loads of one leaf buffer, within a half perimeter of 20 um
set tree_leaf_fanout 24
set tree_leaf_span 20.0
# Longest wire from any driver of a tree to a load, repeaters added beyond it
set tree_max_wire 40.0

# Port buffers
set port_buffer BUFx2_ASAP7_75t_R

# Placement repair: the specification's limit on SLVT cells
set slvt_limit_pct 32.0

# Timing corners for hold repair and later stages: corner name and Liberty tag
set timing_corners {slow SS fast FF}

# Clock tree: insertion delay from each domain's clock pin to its sinks, in every mode at SS
set clock_latency_target 420.0
set clock_latency_window 40.0
# Delay that routing adds to the trees after their padding at the clock tree stage
set clock_route_allowance 25.0
# Trim after routing: how near the aim a domain's mean is left, the cells that the pad on the tree's root net and
# the pad before it are sized among, and the threshold voltages that the routed pads are swapped among
set clock_trim_tolerance 2.0
set clock_trim_root_masters {}
set clock_trim_masters {}
foreach vt {R L} {
    foreach size {4 5 6f 8 12f} { lappend clock_trim_root_masters BUFx${size}_ASAP7_75t_$vt }
    foreach size {2 3 4 5 6f 8 12f} { lappend clock_trim_masters BUFx${size}_ASAP7_75t_$vt }
}
set clock_trim_flavors {R L SL}
# Room that the trim leaves between the latest or earliest sink and the 420 +/- 40 ps window
set clock_trim_guard 5.0
set clock_skew_limit 80.0
# Sign-off's limit on the slew at a register or memory clock pin, at TT
set clock_slew_limit 60.0
# Skew that the tree builder aims at, leaving room for routing and for the memories hung on it later
set cts_max_skew 30.0
set cts_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts_root_buffer BUFx12f_ASAP7_75t_R
# Cell that pads each domain's root up to the insertion-delay target
set clock_pad_buffer BUFx4_ASAP7_75t_R
set macro_clock_pins {clk wclk rclk}
# Clock gates: the cell of a copy while the tree is built, about as fast as the builder's leaf buffer (BUFx12f)
set clock_gate_tree_master ICGx5_ASAP7_75t_SL
# Registers behind one copy of a register gate
set clock_gate_group_min 16
set clock_gate_group_max 32
# Widest half perimeter of a copy's registers, in um, above which a copy of 32 or more is split further
# A copy of 32 registers spread over 162 um drove them at 73 ps of slew at TT as ICGx8DC, the largest gate,
# where sign-off allows 60 ps at a clock pin.
set clock_gate_group_spread 60.0
# Half perimeter above which a copy is cut in two once the tree is built, down to clock_gate_far_min registers
# A copy of 26 registers spread over 163 um drove them at 71.2 ps at TT (the first layout of release 1.3).
set clock_gate_group_far 120.0
set clock_gate_far_min 8
# ICG cells that copies are sized from, RVT first
# A register gate's copy is taken first among the cells whose clock pin loads the net above as a leaf buffer
# does (2.1 fF), so that the tree above keeps the balance it was built with, and among the DC cells, whose clock
# pin takes 5.6 fF, only where none of those comes near enough. A memory clock pin's copy is a DC cell.
set clock_gate_masters {}
set clock_gate_dc_masters {}
foreach tag {R L SL} {
    foreach size {x2 x3 x4 x5} {
        lappend clock_gate_masters ICG${size}_ASAP7_75t_$tag
    }
    foreach size {x4DC x5p33DC x6p67DC x8DC} {
        lappend clock_gate_dc_masters ICG${size}_ASAP7_75t_$tag
    }
}
# Largest difference between the sinks of a copy and those of the leaves beside it, and later for a memory on clk_dma
set clock_gate_tolerance 5.0
set clock_gate_macro_tolerance 15.0
# Farthest that a memory clock pin's copy of its gate may stand from the pin
set macro_gate_distance 20.0

# Timing repair after the tree
set hold_margin 10.0
set setup_margin 0.0

# Routing, and repair on extracted wires
set route_threads 8
set route_repair_rounds 3
# Each Vt has its own fillers, since a gap takes the implant of the cells beside it
set filler_masters {}
foreach tag {R L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend filler_masters ${cell}_ASAP7_75t_$tag
    }
}

# Reports
set report_clocks {clk_core clk_dma clk_cfg clk_core_pll clk_dma_pll clk_cfg_pin scan_clk}
set report_path_count 5
