# Placement repair and detailed placement of rac_slice
source flow/load.tcl
load_stage 5_scan_stitch

# Buffer the ports, so that no port meets logic directly
buffer_ports -inputs -outputs -buffer_cell $port_buffer

source flow/control_trees.tcl

# Build the trees of the test controls
# scan_en and test_mode are held by case analysis in every mode, so repair never sees their nets. Sign-off
# checks their slew all the same, so each gets a tree built by place, and is kept from later repair.
foreach port $control_ports {
    rebuild_control [[[ord::get_db_block] findBTerm $port] getNet] ${port}_tree
}

# Repair slew, load and fanout on estimated wires
estimate_parasitics -placement
repair_design

# Repair setup on estimated wires
repair_timing -setup

# Legalize
detailed_placement
check_placement -verbose
optimize_mirroring

# Time at the slow corner with the scan flops, clock gates, derates and uncertainty
estimate_parasitics -placement
check_constraints 6_place
report_timing_by_clock 6_place
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_place_limits.txt
report_design_area
report_vt_share 6_place

save_stage 6_place
write_verilog -remove_cells [list $tap_master] $results_dir/6_place.v

# Route globally to measure congestion
global_route -congestion_report_file $reports_dir/6_place_congestion.rpt -allow_congestion -verbose
