# Filler cells of rac_slice
source flow/load.tcl
set ::clock_tree_built 1
load_stage 12_route_repair

# Fill every gap in the rows, each with fillers of its neighbours' Vt
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supply_pins

# Count the router's markers with the fillers in place
detailed_route -check_only -output_drc $reports_dir/13_fill_drc.rpt -verbose 1
set channel [open $reports_dir/13_fill_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "routing violations with fillers: $violations"
save_stage 13_fill
