# End of an ECO: legalize, route and check the new cells, then save and report the stage

# List the new cells for the records and the picture
set listing [open $reports_dir/${stage}_cells.txt w]
foreach cell $added {
    lassign [$cell getLocation] x y
    puts $listing [format "%s %s %.3f %.3f" [plain_name $cell] [[$cell getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
close $listing

# Legalize the new cells alone
# Every start cell is locked, so that detailed placement puts the new ones in free sites beside them.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Stop if a start cell moved or changed
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} continue
    lassign [dict get $cells_before $name] master location orient status
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        puts "start cell [plain_name $inst] changed"
        incr moved
    }
}
if {$moved > 0} { error "$moved start cells moved or changed" }

# Report how far legalization took the new cells from the places asked for
set far 0
set sum 0
foreach cell $added {
    lassign [$cell getLocation] x y
    lassign [dict get $asked [$cell getName]] asked_x asked_y
    set distance [expr {abs($x - $asked_x) + abs($y - $asked_y)}]
    set far [expr {max($far, $distance)}]
    incr sum $distance
}
puts [format "new cells placed %.2f um from the places asked for on average, %.2f um at most" \
    [ord::dbu_to_microns [expr {$sum / [llength $added]}]] [ord::dbu_to_microns $far]]

# Take the wires off every net whose pins changed, so that they are routed again
set rerouted {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    lappend rerouted $name
}
set listing [open $reports_dir/${stage}_nets.txt w]
puts $listing [join [lsort $rerouted] \n]
close $listing
puts "cells added: [llength $added], nets to route: [llength $rerouted]"

# Route the changed nets
global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt
detailed_route -output_drc $reports_dir/${stage}_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1
set channel [open $reports_dir/${stage}_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "routing violations left: $violations"
if {$violations > 0} { error "routing left $violations violations" }

# Check antennas, and repair any
check_antennas -report_file $reports_dir/${stage}_antennas.txt
set channel [open $reports_dir/${stage}_antennas.txt]
set antenna_text [read $channel]
close $channel
if {[regexp {Found ([0-9]+) net violations} $antenna_text -> antenna_nets] && $antenna_nets > 0} {
    puts "antenna violations on $antenna_nets nets, repairing"
    repair_antennas
    detailed_route -output_drc $reports_dir/${stage}_drc_antennas.rpt -bottom_routing_layer M2 \
        -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1
    check_antennas -report_file $reports_dir/${stage}_antennas_repaired.txt
}

# Fill again and check
report_design_area
report_vt_share $stage
filler_placement $filler_masters
global_connect
check_placement -verbose
check_supply_pins
detailed_route -check_only -output_drc $reports_dir/${stage}_fill_drc.rpt -verbose 1
set channel [open $reports_dir/${stage}_fill_drc.rpt]
set violations [regexp -all {violation type:} [read $channel]]
close $channel
puts "routing violations with fillers: $violations"
if {$violations > 0} { error "fillers left $violations routing violations" }
save_stage $stage
write_verilog -remove_cells [concat [list $tap_master] $filler_masters] $results_dir/${stage}.v

# Report every mode and corner on extracted wires
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
report_timing_by_clock $stage
report_hold_by_clock $stage
report_scenes $stage
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${stage}_limits.txt
set channel [open $reports_dir/${stage}_limits.txt]
set over [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "limits: $over pins over their slew, capacitance or fanout limit"
if {$over > 0} { error "$over pins over their limits, see $reports_dir/${stage}_limits.txt" }

# Time the reset ports as sign-off does, from the source latency of their launch clocks
# The ports are timed by set_max_delay -ignore_clock_latency alone, and sign-off starts such a path after the
# source latency of the generated launch clock, which the flow's timer leaves out. Any repair would use this slack.
foreach {port source_pin} {rst_core_n u_ctrl_a/u_clk_out/Y rst_dma_n u_ctrl_b/u_clk_out/Y rst_cfg_n u_cfg_mux/u_clk_out/Y} {
    set paths [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} { error "no path from $port" }
    set slack [get_property [lindex $paths 0] slack]
    set latency [get_property [get_pins $source_pin] arrival_max_rise]
    if {![string is double -strict $latency] || $latency <= 0} { error "no source latency at $source_pin" }
    puts [format "reset port path: %s to %s, slack %.1f ps less the source latency %.1f ps: %.1f ps" $port \
        [get_full_name [get_property [lindex $paths 0] endpoint]] $slack $latency [expr {$slack - $latency}]]
    if {$slack - $latency < 0} { error "$port misses its bound once the source latency is counted" }
}

# Report the new paths
set new_pins {}
foreach cell $added { lappend new_pins [sta::db_to_sta_pin [$cell findITerm Y]] }
report_checks -through $new_pins -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports_dir/${stage}_new_paths_setup.txt
report_checks -through $new_pins -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $reports_dir/${stage}_new_paths_hold.txt
