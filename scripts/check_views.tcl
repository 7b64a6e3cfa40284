# Agreement of the hand-off views of rac_slice
source flow/settings.tcl
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_CHECK_DIR)
set step $::env(VIEWS_CHECK_STEP)
set lef_file $views_dir/rac_slice.lef
set def_file [expr {[info exists ::env(VIEWS_DEF)] ? $::env(VIEWS_DEF) : ""}]
set netlist_file $views_dir/rac_slice.v
set model_dir $views_dir/lib
file mkdir $work_dir

# Widest gap in ps between the model and the flat netlist, in each port class's worst setup and hold slack
set tolerance 10.0

# Port classes that carry a budget in each mode, with the edge of each class
set timed_classes {
    func {arrival_in arrival_out delivery_in delivery_out host_in host_out cfg_in cfg_out}
    capture {arrival_in arrival_out delivery_in delivery_out host_in host_out cfg_in cfg_out}
    shift {arrival_in arrival_out delivery_in delivery_out host_in host_out cfg_in cfg_out scan_in scan_out}
}
set class_edges {arrival west delivery east host north}

# Class of a port from its name and direction
proc port_class {name direction} {
    set suffix [dict get {input in output out inout inout} $direction]
    if {[regexp {^(arrival|delivery|host|cfg)_} $name -> group]} { return ${group}_$suffix }
    if {[regexp {^(scan_in|scan_out|scan_en|test_mode)(\[|$)} $name -> group]} { return $group }
    if {[regexp {^rst_} $name]} { return reset }
    return clock
}

# Edge that a class of ports must stand on
proc class_edge {class} {
    global class_edges
    set group [lindex [split $class _] 0]
    expr {[dict exists $class_edges $group] ? [dict get $class_edges $group] : "south"}
}

# Edge that a box touches in an outline, or none
proc box_edge {x0 y0 x1 y1 width height} {
    set edges {}
    if {$x0 <= 0} { lappend edges west }
    if {$x1 >= $width} { lappend edges east }
    if {$y0 <= 0} { lappend edges south }
    if {$y1 >= $height} { lappend edges north }
    expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}
}

# Ports of the netlist's top module, bit by bit, as a dict from name to direction
proc netlist_ports {file} {
    set channel [open $file]
    set ports [dict create]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+rac_slice\s*\(} $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*endmodule} $line]} break
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction high low name]} continue
        if {$high eq ""} {
            dict set ports $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        }
    }
    close $channel
    return $ports
}

set passed 0
set failed 0
proc verdict {name faults} {
    global passed failed
    if {[llength $faults] == 0} {
        puts "PASS $name"
        incr passed
    } else {
        puts "FAIL $name"
        foreach fault [lrange $faults 0 9] { puts "  $fault" }
        if {[llength $faults] > 10} { puts "  and [expr {[llength $faults] - 10}] more" }
        incr failed
    }
}

# Finish with the count of checks, and fail on any failed one
proc finish {} {
    global passed failed step
    puts "views $step: $passed passed, $failed failed"
    if {$failed} { exit 1 }
}

if {$step eq "pins"} {
    # Spoil a view for a test case, if one is given
    if {[info exists ::env(VIEWS_CASE)] && $::env(VIEWS_CASE) ne ""} {
        puts "case: $::env(VIEWS_CASE)"
        source $::env(VIEWS_CASE)
    }

    # Read the kit, the abstract and the routed layout
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
    read_lef $lef_file
    read_def $def_file
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster rac_slice]
    set ports [netlist_ports $netlist_file]
    puts "netlist $netlist_file: [dict size $ports] port bits"

    # Compare the abstract's outline with the layout's
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set faults {}
    if {abs($width - [ord::dbu_to_microns [$die dx]]) > 0.001 || abs($height - [ord::dbu_to_microns [$die dy]]) > 0.001} {
        lappend faults [format "abstract %.3f x %.3f um, layout %.3f x %.3f um" $width $height \
            [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
    }
    verdict [format "outline %.2f x %.2f um" $width $height] $faults

    # Collect the abstract's pins, with their edges, and its supply pins' layers
    set lef_pins [dict create]
    set supply_layers [dict create]
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set edges {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                if {[$mterm getSigType] in {POWER GROUND}} {
                    dict lappend supply_layers $name $layer
                    continue
                }
                lappend edges [box_edge [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $width $height]
            }
        }
        if {[$mterm getSigType] ni {POWER GROUND}} {
            dict set lef_pins $name [list [string tolower [$mterm getIoType]] [lsort -unique $edges]]
        }
    }

    # Match the abstract's pins with the netlist's ports
    set faults {}
    dict for {name direction} $ports {
        if {![dict exists $lef_pins $name]} {
            lappend faults "port $name has no pin in the abstract"
        } elseif {[lindex [dict get $lef_pins $name] 0] ne $direction} {
            lappend faults "pin $name is [lindex [dict get $lef_pins $name] 0] in the abstract, $direction in the netlist"
        }
    }
    dict for {name pin} $lef_pins {
        if {![dict exists $ports $name]} { lappend faults "abstract pin $name is no port of the netlist" }
    }
    verdict "abstract pins are the netlist's [dict size $ports] ports" $faults

    # Compare each pin's edge with the layout's and with its class's
    set die_width [ord::dbu_to_microns [$die dx]]
    set die_height [ord::dbu_to_microns [$die dy]]
    set faults {}
    set counts [dict create]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || ![dict exists $lef_pins $name]} continue
        set box [$bterm getBBox]
        set layout_edge [box_edge [ord::dbu_to_microns [expr {[$box xMin] - [$die xMin]}]] \
            [ord::dbu_to_microns [expr {[$box yMin] - [$die yMin]}]] \
            [ord::dbu_to_microns [expr {[$box xMax] - [$die xMin]}]] \
            [ord::dbu_to_microns [expr {[$box yMax] - [$die yMin]}]] $die_width $die_height]
        set lef_edge [lindex [dict get $lef_pins $name] 1]
        set class [port_class $name [lindex [dict get $lef_pins $name] 0]]
        set expected [class_edge $class]
        dict incr counts $expected
        if {$lef_edge ne $layout_edge} {
            lappend faults "pin $name: abstract on $lef_edge, layout on $layout_edge"
        } elseif {$lef_edge ne $expected} {
            lappend faults "pin $name ($class) on $lef_edge, must be on $expected"
        }
    }
    verdict "pin edges: [join [lmap {edge count} $counts { format {%s %d} $edge $count }] {, }]" $faults

    # Check the supply pins: VDD and VSS, on M7 alone
    set faults {}
    foreach net {VDD VSS} {
        if {![dict exists $supply_layers $net]} {
            lappend faults "no supply pin $net"
        } elseif {[lsort -unique [dict get $supply_layers $net]] ne "M7"} {
            lappend faults "$net has shapes on [lsort -unique [dict get $supply_layers $net]]"
        }
    }
    verdict "supply pins VDD and VSS on M7" $faults

    # Check the obstructions: every routing layer that the slice uses
    set blocked {}
    foreach box [$master getObstructions] { lappend blocked [[$box getTechLayer] getName] }
    set faults {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {$layer ni $blocked} { lappend faults "no obstruction on $layer" }
    }
    verdict "obstructions on M1 to M7" $faults
    finish
    exit 0
}

# Worst setup and hold slack of each port class, in ps, into a file
proc report_classes {file} {
    set classes [dict create]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set class [port_class $name [get_property $port direction]]
        if {$class eq "clock"} continue
        dict lappend classes $class $port
    }
    set channel [open $file w]
    dict for {class ports} $classes {
        set through [list [expr {[string match *out $class] ? "-to" : "-from"}] $ports]
        set worst {}
        foreach delay {max min} {
            set paths [find_timing_paths {*}$through -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
            set slack none
            foreach path $paths {
                set value [get_property $path slack]
                if {$slack eq "none" || $value < $slack} { set slack $value }
            }
            lappend worst $slack
        }
        puts $channel [list $class {*}$worst]
        puts [format "%-12s setup %10s  hold %10s" $class {*}[lmap value $worst {
            expr {$value eq "none" ? "none" : [format %.1f $value]}
        }]]
    }
    close $channel
}

if {$step in {flat model}} {
    set mode $::env(VIEWS_MODE)
    set corner $::env(VIEWS_CORNER)
}

if {$step eq "flat"} {
    # Read the flat netlist with its parasitics at this corner
    # The clock gates come from the flow's mended copies, as in the models, since the kit's own view passes no
    # rising edge through a gate whose test pin is held high, which leaves every gated register unclocked in shift.
    source flow/load.tcl
    foreach vt $vt_list {
        read_liberty [clock_gate_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
        foreach group {AO OA SIMPLE} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
    read_verilog $netlist_file
    link_design rac_slice
    read_spef $views_dir/spef/rac_slice_[dict get {SS max FF min} $corner].spef

    # Time it in the top's constraints, with the slice's derates and port loads
    set rac_slice_corner $corner
    read_sdc $views_dir/sdc/rac_slice_$mode.sdc
    read_sdc $views_dir/sdc_model/rac_slice_electrical.sdc

    # Measure the mean clock arrival at the registers, and read the constraints again with it
    # The budgets then count from the netlist's own arrivals, not from those that came with the views.
    set latency [open $work_dir/flat_${mode}_${corner}_latency.tcl w]
    foreach clock {clk_core clk_dma clk_cfg} {
        set early {}
        set late {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            if {[string match {fake*} [get_property [$pin instance] ref_name]]} continue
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
    set rac_slice_latency_file $work_dir/flat_${mode}_${corner}_latency.tcl
    read_sdc $views_dir/sdc/rac_slice_$mode.sdc
    read_sdc $views_dir/sdc_model/rac_slice_electrical.sdc
    report_classes $work_dir/flat_${mode}_$corner.txt
    exit 0
}

if {$step eq "model"} {
    # Wrap the model in a top with the slice's ports
    set ports [netlist_ports $netlist_file]
    set buses [dict create]
    dict for {name direction} $ports {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set wrapper $work_dir/rac_slice_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module rac_slice_wrapper ([join [dict keys $buses] {, }]);"
    dict for {name bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $channel "  [dict get $directions $name] $range$name;"
    }
    puts $channel "  rac_slice u_slice ([join [lmap name [dict keys $buses] { format {.%s(%s)} $name $name }] {, }]);"
    puts $channel "endmodule"
    close $channel

    # Time the model in the top's constraints, with the slice's port loads
    read_liberty $model_dir/rac_slice_${mode}_$corner.lib
    read_verilog $wrapper
    link_design rac_slice_wrapper
    set rac_slice_corner $corner
    read_sdc $views_dir/sdc/rac_slice_$mode.sdc
    set channel [open constraints/rac_slice_electrical.sdc]
    foreach line [split [read $channel] \n] {
        if {[string match set_load* $line]} { eval $line }
    }
    close $channel
    report_classes $work_dir/model_${mode}_$corner.txt
    exit 0
}

if {$step eq "compare"} {
    # Compare the model's figures with the flat netlist's, class by class
    foreach mode_corner $::env(VIEWS_SCENES) {
        lassign [split $mode_corner _] mode corner
        foreach side {flat model} {
            set channel [open $work_dir/${side}_$mode_corner.txt]
            set $side [dict create]
            foreach line [split [string trim [read $channel]] \n] {
                dict set $side [lindex $line 0] [lrange $line 1 2]
            }
            close $channel
        }
        set faults {}
        set widest 0.0
        foreach class [dict get $timed_classes $mode] {
            foreach check {setup hold} index {0 1} {
                set reference [expr {[dict exists $flat $class] ? [lindex [dict get $flat $class] $index] : "none"}]
                set figure [expr {[dict exists $model $class] ? [lindex [dict get $model $class] $index] : "none"}]
                if {$reference eq "none" && $figure eq "none"} continue
                if {$reference eq "none" || $figure eq "none"} {
                    lappend faults "$class $check: flat $reference, model $figure"
                    continue
                }
                set gap [expr {$figure - $reference}]
                set widest [expr {max($widest, abs($gap))}]
                puts [format "  %-8s %-12s %-5s flat %8.1f  model %8.1f  gap %6.1f" $mode_corner $class $check \
                    $reference $figure $gap]
                if {abs($gap) > $tolerance} {
                    lappend faults [format "%s %s: flat %.1f ps, model %.1f ps, %.1f ps apart" $class $check \
                        $reference $figure $gap]
                }
            }
        }
        verdict [format "model of %s within %.0f ps of the flat netlist, widest gap %.1f ps" $mode_corner $tolerance $widest] $faults
    }
    finish
    exit 0
}

error "unknown step $step"
