# Timing repair behind the clock tree of rac_slice
source flow/load.tcl
set ::clock_tree_built 1
load_stage_all_modes 7_cts
estimate_parasitics -placement

# Repair slew and load around the new tree
repair_design

# Repair setup in every mode
repair_timing -setup -setup_margin $setup_margin

# Repair hold in every mode at both corners
repair_timing -hold -hold_margin $hold_margin

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report every mode and corner
report_timing_by_clock 8_cts_repair
report_hold_by_clock 8_cts_repair
report_scenes 8_cts_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/8_cts_repair_limits.txt
report_design_area
report_vt_share 8_cts_repair

save_stage 8_cts_repair
