# Timing repair of the routed rac_slice on extracted wires
source flow/load.tcl
set ::clock_tree_built 1
load_stage_all_modes 11_clock_trim
set_thread_count $route_threads
set rules $platform_dir/rcx_patterns.rules

# Free the scan enable tree in func and capture, and hold only the controllers' inputs at the mode's value
# Under case analysis the whole tree counts as constant: it is neither extracted nor repaired, and sign-off,
# which checks slew on it, found 0.6 ns at the scan enables. The controllers' selects and synchronizers keep
# the value, so that each mode's clocks stay as the constraints set them. Shift keeps the case analysis,
# since there scan_en has a port budget on clk_core that would time it into the other domains as a crossing.
set held [dict create 0 {} 1 {}]
set frontier [list [[[ord::get_db_block] findBTerm scan_en] getNet] 0]
while {[llength $frontier]} {
    set next {}
    foreach {net inverted} $frontier {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                lappend next [[$inst findITerm Y] getNet] $inverted
            } elseif {[string match INV* $master]} {
                lappend next [[$inst findITerm Y] getNet] [expr {!$inverted}]
            } elseif {$pin ne "SE" || !([string match SDFH* $master] || [string match ICG* $master])} {
                dict lappend held $inverted [get_pins [string map {[ \\[ ] \\]} "[plain_name $inst]/$pin"]]
            }
        }
    }
    set frontier $next
}
puts "scan enable tree freed, [llength [concat {*}[dict values $held]]] controller inputs held"
foreach {mode value} {func 0 capture 0} {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
    dict for {inverted pins} $held {
        if {[llength $pins]} { set_case_analysis [expr {$value ^ $inverted}] $pins }
    }
}
set_mode func

# Time every mode at both corners on extracted wires
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
report_scenes 12_route_repair_before

# Repair setup, hold and limits, routing and extracting again after each round
repair_routed_timing -rounds $route_repair_rounds -hold_margin 5 -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer M2 -top_routing_layer $top_routing_layer]

# Mend what the router left, and count it
set violations [finish_route]
puts "routing violations left: $violations"
save_stage 12_route_repair

# Check antennas, which the kit gives no rules for
check_antennas -report_file $reports_dir/12_route_repair_antennas.txt

# Report every mode and corner on extracted wires
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
report_timing_by_clock 12_route_repair
report_hold_by_clock 12_route_repair
report_scenes 12_route_repair
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/12_route_repair_limits.txt
report_design_area
report_vt_share 12_route_repair
