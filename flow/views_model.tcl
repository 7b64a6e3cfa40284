# Timing model of rac_slice at one mode and corner
source flow/load.tcl
set ::clock_tree_built 1
set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set rc [dict get {SS max FF min} $corner]
file mkdir $views_dir/lib $views_dir/sdc

# Read the kit at this corner alone
# The memories have only their typical view, which stands in at both corners.
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
foreach file [corner_libraries $corner] {
    read_liberty $file
}
read_db $results_dir/$::env(FLOW_FINAL).odb

# Time the routed wires in the mode's constraints
# The parasitics come first, so that the port budgets find the clock arrivals on extracted wires. The
# constraints are the copy without set_driving_cell, since the top drives the pins itself, and a driver on
# the clock pins would move every clock arrival below.
read_spef $views_dir/spef/rac_slice_$rc.spef
read_sdc $::env(VIEWS_SDC_DIR)/rac_slice_$mode.sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEWS_CASE)] && $::env(VIEWS_CASE) ne ""} {
    puts "case: $::env(VIEWS_CASE)"
    source $::env(VIEWS_CASE)
}

# Write the mean early and late clock arrival of each domain, which the top's port budgets count from
# Memories and clock gates are left out, as the slice's own budgets leave them out.
set latency [open $views_dir/sdc/rac_slice_${mode}_${corner}_latency.tcl w]
puts $latency "# Mean clock arrival at the registers of rac_slice in $mode mode at $corner, in ps from the clock pin"
foreach clock {clk_core clk_dma clk_cfg} {
    set early {}
    set late {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    set count [llength $early]
    set early [expr {[tcl::mathop::+ {*}$early] / $count}]
    set late [expr {[tcl::mathop::+ {*}$late] / $count}]
    puts $latency [format "dict set rac_slice_latency %s {early %.1f late %.1f}" $clock $early $late]
    puts [format "%s: %d registers, mean arrival from %.1f to %.1f ps" $clock $count $early $late]
}
close $latency

# Write the model
write_timing_model -library_name rac_slice_${mode}_$corner -cell_name rac_slice \
    $views_dir/lib/rac_slice_${mode}_$corner.lib
