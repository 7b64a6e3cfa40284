# Timing ECO of the routed rac_slice
source flow/load.tcl
set ::clock_tree_built 1
load_stage_all_modes 13_fill
set_thread_count $route_threads
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Take the fillers out, to make room for new cells
remove_fillers

# Time every mode at both corners on the routed wires
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
report_scenes 14_eco_before
report_hold_by_clock 14_eco_before
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/14_eco_before_limits.txt

# Note each cell's master and place and each net's pins, to find what the repair changes
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Repair limits, setup and hold in every mode at both corners, on the routed wires
# Hold repair mends only the ends under the margin, so that the ECO stays small.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves

# Repair the limits again, since the delay cells of hold repair drive their loads slowly
repair_design

# Pad the ends that hold repair leaves, each with a delay cell of its own where setup has room for it
# Hold repair can leave a few ends in every round (RSZ-0064).
set hold_cell HB1xp67_ASAP7_75t_R
set padded 0
foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -unique_paths_to_endpoint] {
    set pin [get_property $end endpoint]
    if {[get_property $pin direction] ne "input"} continue
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    if {$setup ne "" && $setup < 60.0} {
        puts "hold at [get_full_name $pin] left: setup slack [format %.1f $setup] ps"
        continue
    }
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold -net_name eco_hold_net
    incr padded
}
puts "hold ends padded with a delay cell: $padded"

# Legalize only the new and resized cells
# Every cell that kept its master and place is locked, so that detailed placement leaves the routed cells alone.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Take the wires off every net whose pins changed, moved or were resized, so that they are routed again
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] ||
        [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set moved $name 1
    }
}
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            if {[dict exists $moved [[$iterm getInst] getName]]} { set changed 1; break }
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "cells changed or added: [dict size $moved], nets to route again: $rerouted"

# Route the changed nets
global_route -end_incremental -congestion_report_file $reports_dir/14_eco_congestion.rpt
detailed_route -output_drc $reports_dir/14_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1
set violations [finish_route]
puts "routing violations left: $violations"

# Count the cells before the fillers go back
report_design_area
report_vt_share 14_eco

# Fill again and check
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supply_pins
save_stage 14_eco

# Report every mode and corner on extracted wires
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
report_timing_by_clock 14_eco
report_hold_by_clock 14_eco
report_scenes 14_eco
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/14_eco_limits.txt

# Report limits with the test controls free, as sign-off checks them on held nets too
set_mode func
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/14_eco_limits_free.txt
set channel [open $reports_dir/14_eco_limits_free.txt]
set count [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "limits with the test controls free: $count pins over"
