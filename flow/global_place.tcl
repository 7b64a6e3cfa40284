# Global placement of rac_slice
source flow/load.tcl
load_stage 3_scan_swap

# Place timing-driven, with room for routes
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_timing_by_clock 4_global_place
report_design_area
save_stage 4_global_place
