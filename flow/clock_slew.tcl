# Clock slew of rac_slice at the typical corner
source flow/load.tcl
set ::clock_tree_built 1
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
foreach file [corner_libraries TT] {
    read_liberty $file
}
read_db $results_dir/$::env(FLOW_STAGE).odb
read_timing
read_spef $::env(FLOW_SPEF)
if {[info exists ::env(FLOW_CASE)] && $::env(FLOW_CASE) ne ""} {
    puts "case: $::env(FLOW_CASE)"
    source $::env(FLOW_CASE)
}

# Judge the rising slew at every register and memory clock pin
set pins [all_registers -edge_triggered -clock_pins]
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [string map {[ \\[ ] \\]} "[plain_name $inst]/[[$iterm getMTerm] getName]"]]
        }
    }
}
set over {}
set worst 0.0
set worst_pin ""
set measured 0
foreach pin $pins {
    set slew [get_property $pin slew_max_rise]
    if {![string is double -strict $slew] || abs($slew) > 1e6} continue
    incr measured
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $clock_slew_limit} { lappend over [list $slew [get_full_name $pin]] }
}
if {$measured < [llength $pins]} { error "[expr {[llength $pins] - $measured}] of [llength $pins] clock pins have no slew" }
puts [format "clock slew at TT: %d clock pins, worst %.1f ps at %s, %d over %.0f ps" $measured $worst $worst_pin \
    [llength $over] $clock_slew_limit]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 9] {
    puts [format "  %.1f ps %s" {*}$item]
}
if {[llength $over]} { error "[llength $over] clock pins over the $clock_slew_limit ps clock slew limit at TT" }
