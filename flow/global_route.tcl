# Global routing of rac_slice
source flow/load.tcl
set ::clock_tree_built 1
load_stage_all_modes 8_cts_repair

# Route globally; overflow stops the flow here, ahead of detailed routing
global_route -congestion_report_file $reports_dir/9_global_route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_by_clock 9_global_route_before_repair

# Repair on the global routes, and route the changed nets again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/9_global_route_congestion.rpt

# Report both corners on the global routes
estimate_parasitics -global_routing
report_timing_by_clock 9_global_route
report_hold_by_clock 9_global_route
report_scenes 9_global_route
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/9_global_route_limits.txt
report_design_area
report_vt_share 9_global_route

save_stage 9_global_route
