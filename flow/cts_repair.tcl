# Timing repair behind the clock tree of rac_slice
source flow/load.tcl
set ::clock_tree_built 1
load_stage_all_modes 7_cts
source flow/control_trees.tcl
set block [ord::get_db_block]

# Enable the scan flops' shift with scan_en and test_mode together
# scan_en alone holds every clock gate open, and with test_mode low the slice must then run as in func (the
# specification, section Gated register groups), so the flops must shift only in test mode. The gate goes in at the
# root of the scan enable tree that placement built, and every other pin that tree reached moves to a new tree on
# scan_en, so that the placement and the clock tree stay as they were.
set scan_en_net [[$block findBTerm scan_en] getNet]
set test_mode_net [[$block findBTerm test_mode] getNet]
lassign [control_cone $scan_en_net] tree_cells leaves
set moved {}
set shifted 0
foreach {iterm inverted} $leaves {
    if {[[$iterm getMTerm] getName] eq "SE" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        if {$inverted} { error "scan flop [plain_name [$iterm getInst]] takes scan_en inverted" }
        incr shifted
        continue
    }
    if {$inverted} { error "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] takes scan_en inverted" }
    lappend moved $iterm
}
set shift_gate [odb::dbInst_create $block [[ord::get_db] findMaster $scan_shift_gate] scan_shift_gate]
set shift_net [odb::dbNet_create $block scan_shift_en]
lassign [driver_place $scan_en_net] x y
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isInputSignal]} { move_pin $iterm $shift_net }
}
move_pin [$shift_gate findITerm A] $scan_en_net
move_pin [$shift_gate findITerm B] $test_mode_net
move_pin [$shift_gate findITerm Y] $shift_net
$shift_gate setLocation $x $y
$shift_gate setPlacementStatus PLACED
foreach iterm $moved { move_pin $iterm $scan_en_net }

# Take off the buffers of the old tree that drive nothing now, and build the new tree
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst $tree_cells {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [llength [net_loads $out]] > 0} continue
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            $out setDoNotTouch 0
            odb::dbNet_destroy $out
        }
        set tree_cells [lsearch -all -inline -not -exact $tree_cells $inst]
        incr removed
        set again 1
        break
    }
}
$scan_en_net setDoNotTouch 0
set held [lmap load [net_loads $scan_en_net] { set inst [[lindex $load 0] getInst]; expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $held { $inst setDoNotTouch 0 }
set added [build_tree $scan_en_net scan_gate_tree]
foreach inst $held { $inst setDoNotTouch 1 }
set_dont_touch [sta::db_to_sta_inst $shift_gate]
set_dont_touch [sta::db_to_sta_net $shift_net]
set_dont_touch [sta::db_to_sta_net $scan_en_net]
foreach inst [lindex [control_cone $scan_en_net] 0] {
    set_dont_touch [sta::db_to_sta_inst $inst]
    set_dont_touch [sta::db_to_sta_net [[$inst findITerm Y] getNet]]
}
puts [format "scan shift gate: %d scan flops behind it, %d other pins moved to a new scan_en tree of %d buffers, %d old buffers taken off" \
    $shifted [llength $moved] $added $removed]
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
