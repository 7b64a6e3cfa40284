# Design loading for the flow stages
source flow/settings.tcl
source constraints/rac_slice_scan_chains.tcl

set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set results_dir $flow_dir/results
set reports_dir $flow_dir/reports
set flow_mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : "func"}]
set flow_sdc constraints/rac_slice_$flow_mode.sdc
file mkdir $results_dir $reports_dir

if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}

# Read technology, cells and macros; SS alone, or the Liberty of every corner of timing_corners
proc read_kit {{all_corners 0}} {
    global lef_dir vt_list vt_tags macro_masters timing_corners corner_libraries
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_list {
        read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
    set corner_libraries [dict create]
    dict for {corner tag} $timing_corners {
        if {!$all_corners && $tag ne "SS"} continue
        dict set corner_libraries $corner [corner_libraries $tag]
        foreach file [dict get $corner_libraries $corner] {
            if {$tag eq "SS" || ![string match *fake* $file]} { read_liberty $file }
        }
    }
}

# Liberty files of one process corner, with the memories' only view
proc corner_libraries {tag} {
    global lib_dir vt_list macro_masters
    set files {}
    foreach vt $vt_list {
        lappend files [clock_gate_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
        foreach group {AO OA SIMPLE} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
        }
        lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    }
    foreach macro $macro_masters {
        lappend files $lib_dir/$macro.lib
    }
    return $files
}

# Copy a sequential Liberty file into the build folder with the open condition taken off each ICG cell's falling arc
# The kit gives the rising edge only in the unconditional arc, which the timer disables as the default of the
# pair once SE is held at 1, so in shift no register behind a gate would be clocked. Sign-off reads the cells
# without that condition, and so does the flow.
proc clock_gate_liberty {source} {
    global flow_dir
    set folder $flow_dir/liberty
    file mkdir $folder
    set channel [open $source]
    set text [read $channel]
    close $channel
    set cells [regexp -all {cell \(ICG[^)]*\)} $text]
    set arcs [regsub -all {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} $text {\1} text]
    if {$cells == 0 || $arcs != $cells} {
        error "[file tail $source]: $arcs ICG falling arcs changed for $cells ICG cells"
    }
    set copy $folder/[file tail $source]
    set channel [open $copy.[pid] w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $copy.[pid] $copy
    return $copy
}

# Read the constraints and the wire model
# Behind the clock tree the port budgets count from the tree's mean arrival, so clock_tree_built is set first,
# and estimates follow the extraction rules, which the platform's wire values overstate on clock trees.
proc read_timing {} {
    global flow_sdc platform_dir
    read_sdc $flow_sdc
    source $platform_dir/setRC.tcl
    foreach layer {V1 V2 V3 V4 V5 V6} {
        if {[[[ord::get_db_tech] findLayer $layer] getResistance] <= 0} { error "cut layer $layer has no resistance" }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
        set_extraction_rules_file $platform_dir/rcx_patterns.rules
    }
}

# Open the database of an earlier stage, timed in the flow's mode at SS
proc load_stage {stage} {
    global results_dir
    read_kit
    read_db $results_dir/$stage.odb
    read_timing
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Open the database of an earlier stage, timed in every mode at both corners
# Each mode's scenes are made before its constraints are read, so that the port budgets find the tree's
# arrivals in them. Commands act in func mode afterwards.
proc load_stage_all_modes {stage} {
    global results_dir corner_libraries platform_dir
    read_kit 1
    read_db $results_dir/$stage.odb
    set modes {func shift capture}
    foreach mode $modes {
        set_mode $mode
        dict for {corner files} $corner_libraries {
            define_scene ${mode}_$corner -mode $mode -liberty $files
        }
    }
    source $platform_dir/setRC.tcl
    foreach mode $modes {
        set_mode $mode
        read_sdc constraints/rac_slice_$mode.sdc
        if {[info exists ::clock_tree_built] && $::clock_tree_built} {
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_extraction_rules_file $platform_dir/rcx_patterns.rules
    }
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Save the database and DEF of a stage
proc save_stage {stage} {
    global results_dir
    write_db $results_dir/$stage.odb
    write_def $results_dir/$stage.def
    puts "saved $stage"
}

# Name of an instance without the escapes that flat hierarchical names carry
proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

# Find exactly one instance of a master whose name fits a pattern
proc find_instance {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "found [llength $found] instances of $master named $pattern, expected one"
    }
    return [lindex $found 0]
}

# Report worst paths and slack per clock
proc report_timing_by_clock {stage} {
    global reports_dir report_clocks report_path_count
    set summary [open $reports_dir/${stage}_slack.txt w]
    puts $summary [format "%-14s %10s %12s %10s" clock worst_ps tns_ps endpoints]
    foreach clock $report_clocks {
        if {[llength [get_clocks -quiet $clock]] == 0} continue
        report_checks -path_group $clock -group_path_count $report_path_count -path_delay max \
            -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
            > $reports_dir/${stage}_paths_$clock.txt
        set ends [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
            -unique_paths_to_endpoint -sort_by_slack]
        set wns [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
        set tns 0.0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack < $wns} { set wns $slack }
            if {$slack < 0} { set tns [expr {$tns + $slack}] }
        }
        puts $summary [format "%-14s %10.1f %12.1f %10d" $clock $wns $tns [llength $ends]]
    }
    with_output_to_variable text { report_worst_slack -max -digits 1 }
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> wns
    with_output_to_variable text { report_tns -max -digits 1 }
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns
    puts $summary [format "%-14s %10.1f %12.1f" "all groups" $wns $tns]
    close $summary
    set summary [open $reports_dir/${stage}_slack.txt]
    puts [read $summary]
    close $summary
}

# Stop on untimed endpoints, unclocked registers and inputs or outputs without a delay
proc check_constraints {stage} {
    global reports_dir
    set file $reports_dir/${stage}_check_setup.txt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
        -multiple_clock -no_clock -generated_clocks -loops > $file
    set channel [open $file]
    set text [string trim [read $channel]]
    close $channel
    if {$text ne ""} {
        puts $text
        error "constraints leave gaps, see $file"
    }
    puts "constraints: every endpoint timed"
}

# Stop on a macro outside the core, off the manufacturing grid, or on another one
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [plain_name $inst]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is [$inst getPlacementStatus], not fixed in place"
        }
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macro $name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    puts "macros: [expr {[llength $boxes] / 5}] placed inside the core, none overlapping"
}

# Stop on a supply pin of any cell or macro that no net joins
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 10} { puts "unconnected supply pin [plain_name $inst]/[[$iterm getMTerm] getName]" }
                incr open
            }
        }
    }
    if {$open > 0} { error "unconnected supply pins: $open" }
    puts "supply pins: all connected"
}

# Registers of each domain that the scan chains cover, as a dict from instance to clock
proc domain_registers {} {
    global scan_chains
    set found [dict create]
    foreach clock [dict keys $scan_chains] {
        foreach cell [all_registers -clock $clock -edge_triggered -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} continue
            if {[dict exists $found $inst]} {
                error "register [plain_name $inst] is clocked by both [dict get $found $inst] and $clock"
            }
            dict set found $inst $clock
        }
    }
    return $found
}

# Count cells by threshold voltage, and stop if SLVT exceeds its share
proc report_vt_share {stage} {
    global reports_dir slvt_limit_pct
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { dict incr counts $vt }
    }
    set total [tcl::mathop::+ {*}[dict values $counts]]
    set share [expr {100.0 * [dict get $counts SL] / $total}]
    set report [open $reports_dir/${stage}_vt.txt w]
    puts $report [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
    close $report
    puts [format "cells %d: RVT %d, LVT %d, SLVT %d (%.1f%%)" $total \
        [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share]
    if {$share > $slvt_limit_pct} { error [format "SLVT is %.1f%% of the cells, over %.0f%%" $share $slvt_limit_pct] }
}

# Clock gates whose loads are all macro clock pins, with the mean place of those pins
proc macro_clock_gates {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm GCLK] getNet]
        if {$net eq "NULL"} continue
        set pins [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $pins] == 0} continue
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            if {![[[$iterm getInst] getMaster] isBlock]} { set pins {}; break }
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        if {[llength $pins] == 0} continue
        lappend found [list $inst [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    }
    return $found
}

# Fix a cell on the free row site nearest a point, outside the macros' keep-outs
proc place_beside {inst x y} {
    set block [ord::get_db_block]
    set width [[$inst getMaster] getWidth]
    set rows [lsort -integer -index 0 [lmap row [$block getRows] {
        list [expr {abs([lindex [$row getOrigin] 1] - $y)}] $row
    }]]
    set taken {}
    foreach other [$block getInsts] {
        if {[$other getPlacementStatus] eq "NONE" || [[$other getMaster] isBlock]} continue
        set box [$other getBBox]
        lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set best {}
    foreach entry [lrange $rows 0 39] {
        set row [lindex $entry 1]
        set box [$row getBBox]
        set site [[$row getSite] getWidth]
        set row_y [[$row getBBox] yMin]
        set start [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
        for {set step 0} {$step < 400} {incr step} {
            set left [expr {$start + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * $site}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            if {[overlaps $taken $left $row_y [expr {$left + $width}] [$box yMax]]} continue
            set cost [expr {abs($left - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $left $row_y [$row getOrient]] }
            break
        }
    }
    if {$best eq ""} { error "no free site beside [plain_name $inst]" }
    lassign $best cost left bottom orient
    $inst setOrient $orient
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    puts [format "placed %s %.1f um from its place" [plain_name $inst] [ord::dbu_to_microns $cost]]
}

# Tell whether a box overlaps any of a list of boxes
proc overlaps {boxes x0 y0 x1 y1} {
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0} { return 1 }
    }
    return 0
}

# Clock port that a net is fed from, through buffers
proc net_source_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "net [$net getName] has no driver" }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
            error "net [$net getName] is driven by [plain_name [$driver getInst]], not from a port"
        }
        set net [$input getNet]
    }
}

# Gates of a controller, from its output OR: the functional gate, the scan gate and the functional clock port
proc controller_gates {or_inst} {
    set found [dict create]
    foreach pin {A B} {
        set gate [[[[$or_inst findITerm $pin] getNet] getFirstOutput] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "[plain_name $or_inst]/$pin is not driven by a clock gate"
        }
        dict set found [net_source_port [[$gate findITerm CLK] getNet]] $gate
    }
    if {![dict exists $found scan_clk] || [dict size $found] != 2} {
        error "[plain_name $or_inst] does not join scan_clk with one functional clock"
    }
    set port [lindex [dict keys [dict remove $found scan_clk]] 0]
    return [list [dict get $found $port] [dict get $found scan_clk] $port]
}

# Insertion delay of every sink of a domain clock, as a dict from pin name to ps
# It counts from the edge at the clock's pin, or from root_pin where one is named. Registers and memory clock
# pins count; clock gates do not, since the registers behind them do.
proc clock_insertion {clock {root_pin ""}} {
    set start [expr {$root_pin eq "" ? 0.0 : [clock_arrival $root_pin $clock]}]
    set sinks [all_registers -clock $clock -edge_triggered -clock_pins]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni $::macro_clock_pins || [$iterm getNet] eq "NULL"} continue
            set name [string map {[ \\[ ] \\]} "[plain_name $inst]/[[$iterm getMTerm] getName]"]
            set pin [get_pins $name]
            if {[lsearch -exact [get_property -quiet $pin clocks] [get_clocks $clock]] >= 0} { lappend sinks $pin }
        }
    }
    set found [dict create]
    foreach pin $sinks {
        set late [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$late eq "" || $early eq ""} continue
        dict set found [get_full_name $pin] [expr {($late + $early) / 2 - $start}]
    }
    return $found
}

# Pads of a domain's chain from its controller output, in order
proc pad_chain {root_inst} {
    set chain {}
    set net [[$root_inst findITerm Y] getNet]
    while {1} {
        set loads [net_loads_of $net]
        if {[llength $loads] != 1 || ![regexp {^clock_(pad|trim)_} [[[lindex $loads 0] getInst] getName]]} break
        set pad [[lindex $loads 0] getInst]
        lappend chain $pad
        set net [[$pad findITerm Y] getNet]
    }
    return $chain
}

# Mean insertion delay of each domain clock, as a dict from clock to ps
proc clock_means {} {
    set means [dict create]
    foreach {clock root} $::domain_roots {
        set insertion [clock_insertion $clock]
        dict set means $clock [expr {[tcl::mathop::+ {*}[dict values $insertion]] / [dict size $insertion]}]
    }
    return $means
}

# Extract a routed DEF by sign-off's extraction into a SPEF, in a session of the open tools
proc reference_spef {def spef} {
    set log [file rootname $spef].log
    if {[catch {exec env REFERENCE_DEF=$def REFERENCE_SPEF=$spef QT_QPA_PLATFORM=offscreen \
            openroad -exit -no_init -threads $::route_threads flow/reference_spef.tcl > $log 2>@1} message]} {
        error "reference extraction of $def failed: $message (see $log)"
    }
    if {![file exists $spef]} { error "reference extraction wrote no $spef (see $log)" }
    return $spef
}

# Arrival of one clock's rising edge at a pin, midway between early and late
# A controller output also carries the arrivals of the clocks that its muxes pass, so the clock is named.
proc clock_arrival {pin clock} {
    with_output_to_variable text { report_arrival [get_pins $pin] }
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at $pin"
    }
    return [expr {($early + $late) / 2}]
}

# Write the insertion delay and skew of each domain clock, and return the worst distance from the target
proc report_clock_targets {stage} {
    global reports_dir domain_roots clock_latency_target clock_latency_window clock_skew_limit flow_mode
    set report [open $reports_dir/${stage}_clock_tree_$flow_mode.txt w]
    puts $report "insertion delay from the clock pin; root_ps is the controller or mux output"
    set line [format "%-9s %6s %8s %8s %8s %8s %8s %7s  %s" clock sinks root_ps mean_ps min_ps max_ps skew_ps outside verdict]
    puts $report $line
    puts $line
    set worst 0.0
    foreach {clock root} $domain_roots {
        set insertion [clock_insertion $clock]
        set root_arrival [clock_arrival $root/Y $clock]
        set values [dict values $insertion]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set outside 0
        foreach value $values {
            if {abs($value - $clock_latency_target) > $clock_latency_window} { incr outside }
        }
        set skew [expr {$high - $low}]
        set verdict [expr {$outside == 0 && $skew <= $clock_skew_limit ? "PASS" : "FAIL"}]
        set line [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %7d  %s" $clock [llength $values] $root_arrival $mean $low $high \
            $skew $outside $verdict]
        puts $report $line
        puts $line
        set worst [expr {max($worst, abs($low - $clock_latency_target), abs($high - $clock_latency_target))}]
        set late [lrange [lsort -real -stride 2 -index 1 -decreasing $insertion] 0 5]
        set early [lrange [lsort -real -stride 2 -index 1 $insertion] 0 5]
        puts $report "  latest: $late"
        puts $report "  earliest: $early"
    }
    close $report
    return $worst
}

# Report worst hold slack per clock, over the corners loaded
proc report_hold_by_clock {stage} {
    global reports_dir report_clocks report_path_count
    set summary [open $reports_dir/${stage}_hold.txt w]
    puts $summary [format "%-14s %10s %12s %10s" clock worst_ps tns_ps endpoints]
    foreach clock $report_clocks {
        if {[llength [get_clocks -quiet $clock]] == 0} continue
        set ends [find_timing_paths -path_group $clock -path_delay min -group_path_count 100000 \
            -unique_paths_to_endpoint -sort_by_slack]
        set wns [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 0.0}]
        set tns 0.0
        foreach end $ends {
            set slack [get_property $end slack]
            if {$slack < $wns} { set wns $slack }
            if {$slack < 0} { set tns [expr {$tns + $slack}] }
        }
        puts $summary [format "%-14s %10.1f %12.1f %10d" $clock $wns $tns [llength $ends]]
    }
    with_output_to_variable text { report_worst_slack -min -digits 1 }
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> wns
    with_output_to_variable text { report_tns -min -digits 1 }
    regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns
    puts $summary [format "%-14s %10.1f %12.1f" "all groups" $wns $tns]
    close $summary
    report_checks -path_delay min -group_path_count $report_path_count -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $reports_dir/${stage}_hold_paths.txt
    set summary [open $reports_dir/${stage}_hold.txt]
    puts [read $summary]
    close $summary
}

# Write the worst setup and hold slack of each path group in every scene
proc report_scenes {stage} {
    global reports_dir
    set file $reports_dir/${stage}_scenes.txt
    set channel [open $file w]
    foreach mode {func shift capture} {
        foreach corner [dict keys $::corner_libraries] {
            foreach side {max min} {
                with_output_to_variable text {
                    report_checks -scenes ${mode}_$corner -path_delay $side -group_path_count 1 -format end -digits 1
                }
                puts $channel "== ${mode}_$corner $side"
                puts $channel $text
                report_checks -scenes ${mode}_$corner -path_delay $side -group_path_count 1 \
                    -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 \
                    > $reports_dir/${stage}_worst_${mode}_${corner}_$side.txt
            }
        }
    }
    close $channel
    puts "scene report: $file"
}

# Kind of a load on a clock net: register, macro, gate, buffer or other
proc clock_load_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} { return [expr {$pin in $::macro_clock_pins ? "macro" : "other"}] }
    set name [$master getName]
    if {[string match ICG* $name]} { return [expr {$pin eq "CLK" ? "gate" : "other"}] }
    if {[regexp {^(BUF|HB)} $name]} { return buffer }
    if {$pin eq "CLK"} { return register }
    return other
}

# Loads of a net, without its drivers
proc net_loads_of {net} {
    lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Ungated leaves of a domain's tree: for each leaf buffer, its place, input net, stages from the root and registers
# A leaf is a buffer that drives registers. The registers behind clock gates are not counted.
proc domain_leaves {root_net} {
    set leaves {}
    set frontier [list $root_net 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net depth} $frontier {
            set registers {}
            foreach iterm [net_loads_of $net] {
                switch [clock_load_kind $iterm] {
                    buffer {
                        set out [[[$iterm getInst] findITerm Y] getNet]
                        if {$out ne "NULL"} { lappend next $out [expr {$depth + 1}] }
                    }
                    register { lappend registers $iterm }
                }
            }
            if {[llength $registers] && $depth > 0} {
                set driver [[$net getFirstOutput] getInst]
                lassign [$driver getLocation] x y
                lappend leaves [list $driver $x $y [[$driver findITerm A] getNet] $depth $registers]
            }
        }
        set frontier $next
    }
    return $leaves
}

# Leaves beside a point, nearest first: those fed from the same net, else the three nearest
proc leaves_beside {leaves feed x y} {
    set ranked [lsort -integer -index 0 [lmap leaf $leaves {
        list [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}] $leaf
    }]]
    set same [lmap entry $ranked { expr {[lindex $entry 1 3] eq $feed ? [lindex $entry 1] : [continue]} }]
    if {[llength $same]} { return $same }
    lmap entry [lrange $ranked 0 2] { lindex $entry 1 }
}

# Mean clock arrival at pins, each midway between early and late
proc mean_arrival {iterms} {
    set sum 0.0
    foreach iterm $iterms {
        set pin [sta::db_to_sta_pin $iterm]
        set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    return [expr {$sum / [llength $iterms]}]
}

# Write the last stage before every register and macro clock pin of each domain: its driver's kind and cells, the
# pins it drives, and its delay from the driver's clock input to the sink, midway between early and late
proc report_last_stage {stage} {
    global reports_dir domain_roots macro_clock_pins flow_mode
    set groups [dict create]
    foreach {clock root} $domain_roots {
        foreach sink [dict keys [clock_insertion $clock]] {
            set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $sink]]]
            set driver [[$iterm getNet] getFirstOutput]
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            set sink_kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "macro clock pin" : "register"}]
            if {[string match ICG* $master]} {
                set kind gate
                set input [$inst findITerm CLK]
            } else {
                set kind [expr {$sink_kind eq "register" ? "leaf" : "memory driver"}]
                set input [$inst findITerm A]
            }
            set delay [expr {[mean_arrival [list $iterm]] - [mean_arrival [list $input]]}]
            set key [list $clock $sink_kind $kind]
            set fanout [llength [lmap item [[$iterm getNet] getITerms] { expr {[$item isInputSignal] ? $item : [continue]} }]]
            dict lappend groups $key [list [string map {_ASAP7_75t_ _} $master] $fanout $delay]
        }
    }
    set report [open $reports_dir/${stage}_clock_last_stage_$flow_mode.txt w]
    set line [format "%-9s %-16s %-14s %6s %8s %9s  %s" clock sink "last stage" pins fanout delay_ps cells]
    puts $report $line
    puts $line
    dict for {key items} $groups {
        lassign $key clock sink_kind kind
        set fanouts [lsort -integer -unique [lmap item $items { lindex $item 1 }]]
        set delays [lmap item $items { lindex $item 2 }]
        set masters [lsort -unique [lmap item $items { lindex $item 0 }]]
        set line [format "%-9s %-16s %-14s %6d %3d-%-4d %4.1f-%-4.1f  %s" $clock $sink_kind $kind [llength $items] \
            [lindex $fanouts 0] [lindex $fanouts end] [tcl::mathfunc::min {*}$delays] [tcl::mathfunc::max {*}$delays] \
            [join $masters " "]]
        puts $report $line
        puts $line
    }
    close $report
}

# Clock gates on the domain trees, each with its domain and the buffers between the domain root and its clock pin
# The controllers' gates are on the entry nets and are left out.
proc tree_gates {} {
    set roots [dict create]
    foreach {clock root} $::domain_roots {
        dict set roots [[[[ord::get_db_block] findInst $root] findITerm Y] getNet] $clock
    }
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        set stages 0
        while {$net ne "NULL" && ![dict exists $roots $net]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || [clock_load_kind [[$driver getInst] findITerm A]] ne "buffer"} { set net NULL; break }
            set net [[[$driver getInst] findITerm A] getNet]
            incr stages
        }
        if {$net ne "NULL"} { lappend found [list $inst [dict get $roots $net] $stages] }
    }
    return $found
}

# Write the place, loads and insertion delay of every tree gate against the leaves beside it
# It returns the number of gates out of place, with a load other than a sink behind them or another number of
# stages above their sinks than the leaves beside them, and the number whose sinks arrive further from those
# leaves than the specification allows.
proc report_clock_gates {stage} {
    global reports_dir domain_roots flow_mode clock_gate_tolerance clock_gate_macro_tolerance
    set block [ord::get_db_block]
    set file $reports_dir/${stage}_clock_gates_$flow_mode.txt
    set report [open $file w]
    puts $report [format "%-64s %-8s %-22s %5s %6s %6s %7s %7s %7s %7s %7s %7s %7s  %s" gate clock master sinks behind \
        stages dist_um span_um gate_ps min_ps mean_ps max_ps leaf_ps verdict]
    set leaves [dict create]
    foreach {clock root} $domain_roots {
        dict set leaves $clock [domain_leaves [[[$block findInst $root] findITerm Y] getNet]]
    }
    set misplaced 0
    set late 0
    set gated [dict create]
    foreach entry [tree_gates] {
        lassign $entry gate clock above
        set loads [net_loads_of [[$gate findITerm GCLK] getNet]]
        set sinks [lmap iterm $loads { expr {[clock_load_kind $iterm] in {register macro} ? $iterm : [continue]} }]
        set behind [expr {[llength $loads] - [llength $sinks]}]
        set macro [expr {[llength $sinks] && [clock_load_kind [lindex $sinks 0]] eq "macro"}]
        lassign [$gate getLocation] x y
        set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
        set ys [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]
        set distance 0.0
        set span 0.0
        if {[llength $sinks]} {
            set distance [ord::dbu_to_microns [expr {abs($x - [tcl::mathop::+ {*}$xs] / [llength $xs]) \
                + abs($y - [tcl::mathop::+ {*}$ys] / [llength $ys])}]]
            set span [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        }
        set beside [leaves_beside [dict get $leaves $clock] [[$gate findITerm CLK] getNet] $x $y]
        set leaf_stages [lsort -unique [lmap leaf $beside { lindex $leaf 4 }]]
        set leaf_arrival [mean_arrival [concat {*}[lmap leaf $beside { lindex $leaf 5 }]]]
        set values [lmap iterm $sinks {
            set pin [sta::db_to_sta_pin $iterm]
            expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
        }]
        if {![llength $values]} {
            puts $report [format "%-64s %-8s %-22s %5d %6d  no sinks, $behind loads behind" [plain_name $gate] $clock \
                [[$gate getMaster] getName] 0 $behind]
            incr misplaced
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set own [expr {[mean_arrival [list [$gate findITerm GCLK]]] - [mean_arrival [list [$gate findITerm CLK]]]}]
        set tolerance [expr {$macro && $clock eq "clk_dma" ? $clock_gate_macro_tolerance : $clock_gate_tolerance}]
        set verdict ok
        if {$behind > 0} {
            set verdict "$behind loads behind"
            incr misplaced
        } elseif {[llength $leaf_stages] != 1 || $above + 1 != $leaf_stages} {
            set verdict "[expr {$above + 1}] stages against [join $leaf_stages ,] at the leaves"
            incr misplaced
        } elseif {$mean - $leaf_arrival > $tolerance || $leaf_arrival - $mean > $clock_gate_tolerance} {
            set verdict [format "%+.1f ps from the leaves" [expr {$mean - $leaf_arrival}]]
            incr late
        }
        dict lappend gated $clock {*}$values
        puts $report [format "%-64s %-8s %-22s %5d %6d %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" [plain_name $gate] \
            $clock [[$gate getMaster] getName] [llength $sinks] $behind [expr {$above + 1}] $distance $span $own \
            [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $leaf_arrival $verdict]
    }

    # Gated and ungated sinks of each domain
    puts $report ""
    foreach {clock root} $domain_roots {
        set ungated [concat {*}[lmap leaf [dict get $leaves $clock] { lindex $leaf 5 }]]
        set ungated [lmap iterm $ungated {
            set pin [sta::db_to_sta_pin $iterm]
            expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
        }]
        foreach {label values} [list gated [expr {[dict exists $gated $clock] ? [dict get $gated $clock] : {}}] ungated $ungated] {
            if {![llength $values]} continue
            set line [format "%s %s sinks %d: mean %.1f, min %.1f, max %.1f ps" $clock $label [llength $values] \
                [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
                [tcl::mathfunc::max {*}$values]]
            puts $report $line
            puts $line
        }
    }
    close $report
    puts "clock gates: [llength [tree_gates]] on the trees, $misplaced out of place, $late off the leaves beside them, see $file"
    return [list $misplaced $late]
}
