# Floorplan and scan check of the placed design
source flow/settings.tcl
source constraints/rac_slice_scan_chains.tcl

set def_file $::env(FLOORPLAN_DEF)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]

# Spoil the design for a test case, if one is given
if {[info exists ::env(FLOORPLAN_CASE)]} {
    puts "case: $::env(FLOORPLAN_CASE)"
    source $::env(FLOORPLAN_CASE)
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

proc um {dbu} { ord::dbu_to_microns $dbu }
proc plain_name {object} { string map {\\ ""} [$object getName] }

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst } else { lappend cells $inst }
}

# Utilization: cells, taps and macros over the core, at the floorplan and as placed
# The specification's 56% is the starting utilization, so only the floorplan's figure is held to it.
proc def_utilization {def_file core_area} {
    set db [ord::get_db]
    set used 0.0
    set stream [open $def_file]
    set in_components 0
    while {[gets $stream line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set in_components 1
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {$in_components && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "floorplan check: no master $master_name in $def_file" }
            set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
        }
    }
    close $stream
    return [expr {100.0 * $used / $core_area}]
}

set start_def $::env(FLOORPLAN_START_DEF)
if {![file exists $start_def]} { error "floorplan check: no floorplan database $start_def" }
set start_utilization [def_utilization $start_def $core_area]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set faults {}
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
    lappend faults [format "utilization %.1f%% at the floorplan, target %.1f%% +/- %.1f" \
        $start_utilization $target_utilization $utilization_tolerance]
}
puts [format "utilization %.1f%% at the floorplan and %.1f%% as placed, of a core of %.1f x %.1f um" \
    $start_utilization $utilization [um [$core dx]] [um [$core dy]]]
verdict utilization $faults

# Aspect ratio of the outline, 1.6:1
set faults {}
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 1.6) > 0.03} { lappend faults [format "outline %.3f:1" $ratio] }
verdict aspect_ratio $faults

# Keep-outs: no cell within a macro's halo
set faults {}
set halo [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        if {[$inst getPlacementStatus] eq "NONE"} continue
        set cell [$inst getBBox]
        if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
            lappend faults "[plain_name $inst] inside the keep-out of [plain_name $macro]"
        }
    }
}
verdict keep_outs $faults

# Pin sides: each interface centred on its edge
set faults {}
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    switch -glob $name {
        arrival_* { set side west; set span $pin_span_west }
        delivery_* { set side east; set span $pin_span_east }
        host_* { set side north; set span $pin_span_north }
        default { set side south; set span $pin_span_south }
    }
    set half [expr {[ord::microns_to_dbu $span] / 2}]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend faults "$name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getName]
    set ok [switch $side {
        west { expr {[$box xMin] == [$die xMin] && abs($y - $middle_y) <= $half} }
        east { expr {[$box xMax] == [$die xMax] && abs($y - $middle_y) <= $half} }
        north { expr {[$box yMax] == [$die yMax] && abs($x - $middle_x) <= $half} }
        south { expr {[$box yMin] == [$die yMin] && abs($x - $middle_x) <= $half} }
    }]
    if {!$ok} { lappend faults [format "%s at (%.2f, %.2f) is off the middle of the %s edge" $name [um $x] [um $y] $side] }
    if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} { lappend faults "$name on $layer" }
}
verdict pin_sides $faults

# Macro row: order, orientation, channels, below mid-height
proc macro_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [plain_name $inst]]} { lappend found $inst }
    }
    return $found
}
set faults {}
set previous ""
set index 0
foreach entry $macro_row {
    lassign $entry master pattern orient
    set found [macro_of $master $pattern]
    if {[llength $found] != 1} {
        lappend faults "$pattern matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    if {[$inst getOrient] ne $orient} { lappend faults "[plain_name $inst] is [$inst getOrient], not $orient" }
    set box [$inst getBBox]
    if {$previous ne ""} {
        set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
        set want [expr {$index % 2 ? $pair_channel : $pair_gap}]
        if {abs($gap - $want) > 0.2} { lappend faults [format "%s stands %.2f um from its west neighbour, not %.2f" [plain_name $inst] $gap $want] }
    }
    if {([$box yMin] + [$box yMax]) / 2 >= ([$core yMin] + [$core yMax]) / 2} {
        lappend faults "[plain_name $inst] is not below mid-height"
    }
    set previous $inst
    incr index
}
set row_top [expr {$previous eq "" ? 0 : [[$previous getBBox] yMax]}]
verdict macro_row $faults

# Tags in the west region, FIFOs upright along the south side of the north band
set faults {}
set row_west [expr {[llength [macro_of [lindex $macro_row 0 0] [lindex $macro_row 0 1]]] ? [[[lindex [macro_of [lindex $macro_row 0 0] [lindex $macro_row 0 1]] 0] getBBox] xMin] : 0}]
set tags [macro_of $tag_master *]
if {[llength $tags] != 4} { lappend faults "[llength $tags] tag macros" }
foreach inst $tags {
    if {[$inst getOrient] ne $tag_orient} { lappend faults "[plain_name $inst] is [$inst getOrient], not $tag_orient" }
    if {[[$inst getBBox] xMax] > $row_west} { lappend faults "[plain_name $inst] is not west of the macro row" }
}
foreach entry $fifo_row {
    lassign $entry master pattern orient
    set found [macro_of $master $pattern]
    if {[llength $found] != 1} {
        lappend faults "$pattern matches [llength $found] macros"
        continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} { lappend faults "[plain_name $inst] is [$inst getOrient], not $orient" }
    if {[$box getDY] < [$box getDX]} { lappend faults "[plain_name $inst] is not upright" }
    if {[$box yMin] < $row_top || [um [expr {[$box yMin] - $row_top}]] > $fifo_y_gap + 0.5} {
        lappend faults "[plain_name $inst] is not along the south side of the north band"
    }
}
verdict macro_regions $faults

# Clock gates of the tag macros beside them
proc driver_inst {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "NULL" }
    set driver [$net getFirstOutput]
    expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}
}
set faults {}
foreach inst $tags {
    set gate [driver_inst [$inst findITerm clk]]
    while {$gate ne "NULL" && ![string match ICG* [[$gate getMaster] getName]] && [llength [$gate getITerms]] <= 4} {
        set input [lindex [lmap iterm [$gate getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        set gate [expr {$input eq "" ? "NULL" : [driver_inst $input]}]
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
        lappend faults "[plain_name $inst] has no clock gate"
        continue
    }
    lassign [[$inst findITerm clk] getAvgXY] ok pin_x pin_y
    set box [$gate getBBox]
    set distance [um [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]]
    if {$distance > $tag_gate_distance} {
        lappend faults [format "clock gate %s stands %.1f um from %s" [plain_name $gate] $distance [plain_name $inst]]
    }
}
verdict tag_clock_gates $faults

# Clock entry: pins in order in the middle of the south edge, each controller's gates as far from their entry buffers
set faults {}
set scan_index [lsearch -exact $clock_pin_order scan_clk]
foreach name $clock_pin_order {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set expected [expr {$middle_x + [ord::microns_to_dbu [expr {2 * ([lsearch -exact $clock_pin_order $name] - $scan_index) * $clock_pin_pitch}]]}]
    if {abs($x - $expected) > [ord::microns_to_dbu 0.1] || [$box yMin] != [$die yMin]} {
        lappend faults [format "%s at %.2f um, expected %.2f um on the south edge" $name [um $x] [um $expected]]
    }
    set entry [$block findInst clock_entry_$name]
    if {$entry eq "NULL" || [llength [[[$block findBTerm $name] getNet] getITerms]] != 1} {
        lappend faults "$name does not drive one entry buffer alone"
        continue
    }
    set master [expr {$name eq "scan_clk" ? $clock_scan_entry_buffer : $clock_entry_buffer}]
    if {[[$entry getMaster] getName] ne $master} {
        lappend faults "clock_entry_$name is [[$entry getMaster] getName], not $master"
    }
}
set plain_insts [dict create]
foreach inst [$block getInsts] { dict set plain_insts [plain_name $inst] $inst }
foreach {clock root} $domain_roots {
    if {![dict exists $plain_insts $root]} {
        lappend faults "no $root"
        continue
    }
    set or_inst [dict get $plain_insts $root]
    set wires {}
    foreach pin {A B} {
        set gate [driver_inst [$or_inst findITerm $pin]]
        set entry [expr {$gate eq "NULL" ? "NULL" : [driver_inst [$gate findITerm CLK]]}]
        if {$entry eq "NULL" || ![string match clock_entry_* [$entry getName]]} {
            lappend faults "$root/$pin is not a gate on an entry buffer"
            continue
        }
        lassign [[$gate findITerm CLK] getAvgXY] ok gate_x gate_y
        lassign [[$entry findITerm Y] getAvgXY] ok entry_x entry_y
        lappend wires [list [$entry getName] [um [expr {abs($gate_x - $entry_x) + abs($gate_y - $entry_y)}]]]
    }
    if {[llength $wires] == 2 && abs([lindex $wires 0 1] - [lindex $wires 1 1]) > $clock_entry_wire_tolerance} {
        lappend faults [format "%s: %.2f um from %s, %.2f um from %s" $clock [lindex $wires 0 1] [lindex $wires 0 0] \
            [lindex $wires 1 1] [lindex $wires 1 0]]
    }
}
verdict clock_entry $faults

# Routing layers within the specification's top layer
set faults {}
set limits [open signoff/rac_slice.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> limit_layer
close $limits
set top_level [[[ord::get_db_tech] findLayer $limit_layer] getRoutingLevel]
foreach layer [list [lindex [split $signal_layers -] end] [lindex [split $clock_layers -] end] $top_routing_layer \
        $pin_layer_horizontal $pin_layer_vertical] {
    if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_level} { lappend faults "setting uses $layer above $limit_layer" }
}
set channel [open $def_file]
set section ""
while {[gets $channel line] >= 0} {
    if {[regexp {^(SPECIALNETS|NETS) } $line -> section]} continue
    if {[regexp {^END (SPECIALNETS|NETS)} $line]} { set section ""; continue }
    if {$section eq ""} continue
    foreach {match layer} [regexp -all -inline {(?:ROUTED|FIXED|COVER|NEW) (\w+)} $line] {
        set tech_layer [[ord::get_db_tech] findLayer $layer]
        if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_level} {
            lappend faults "[string tolower $section] wires on $layer"
        }
    }
}
close $channel
verdict routing_layers [lsort -unique $faults]

# Scan chains: count, one domain each, every scan flop once, no synchronizer's first stage last
proc domain_of {flop} {
    global domain_roots
    set iterm [$flop findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set inst [driver_inst $iterm]
        if {$inst eq "NULL"} { return "" }
        dict for {clock root} $domain_roots {
            if {[plain_name $inst] eq $root} { return $clock }
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set iterm [$inst findITerm CLK]
            continue
        }
        set inputs [lmap input [$inst getITerms] { expr {[$input isInputSignal] && [$input getNet] ne "NULL" ? $input : [continue]} }]
        if {[llength $inputs] != 1} { return "" }
        set iterm [lindex $inputs 0]
    }
    return ""
}
proc clock_of {inst} {
    global clock_cache
    if {![info exists clock_cache($inst)]} { set clock_cache($inst) [domain_of $inst] }
    return $clock_cache($inst)
}
proc first_stage {inst} {
    set clock [clock_of $inst]
    set frontier [list [[$inst findITerm D] getNet]]
    set seen [dict create]
    for {set depth 0} {[llength $frontier] && $depth < 12 && [dict size $seen] < 4000} {incr depth} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set source [$driver getInst]
            if {[[$source getMaster] isBlock]} continue
            if {[$source findITerm CLK] ne "NULL" && ![string match ICG* [[$source getMaster] getName]]} {
                if {[clock_of $source] ne $clock} { return 1 }
                continue
            }
            foreach iterm [$source getITerms] {
                if {[$iterm isInputSignal]} { lappend next [$iterm getNet] }
            }
        }
        set frontier $next
    }
    return 0
}
# Next stop of a chain from a net: an SI pin, or the scan output, through buffer and inverter trees
proc next_stop {net} {
    set frontier [list $net]
    set seen [dict create]
    for {set depth 0} {[llength $frontier] && $depth < 32} {incr depth} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set frontier $next
    }
    return {}
}

set faults {}
set scan_flops [dict create]
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops $inst 0 }
}
set chain_total 0
set lengths {}
dict for {clock chains} $scan_chains {
    foreach chain $chains {
        incr chain_total
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            lappend faults "scan_in\[$chain\] drives nothing"
            continue
        }
        set stop [next_stop [$bterm getNet]]
        set members {}
        while {[lindex $stop 0] eq "flop"} {
            set inst [lindex $stop 1]
            if {[llength $members] > [dict size $scan_flops]} break
            lappend members $inst
            set stop [next_stop [[$inst findITerm QN] getNet]]
        }
        if {$stop ne [list port "scan_out\[$chain\]"]} {
            lappend faults "chain $chain does not end at scan_out\[$chain\] ($stop)"
        }
        foreach inst $members {
            if {![dict exists $scan_flops $inst]} continue
            if {[dict get $scan_flops $inst]} { lappend faults "[plain_name $inst] is in two chains" }
            dict set scan_flops $inst 1
            if {[clock_of $inst] ne $clock} { lappend faults "chain $chain on $clock holds [plain_name $inst] of [clock_of $inst]" }
        }
        if {[llength $members] && [first_stage [lindex $members end]]} {
            lappend faults "chain $chain ends on the synchronizer stage [plain_name [lindex $members end]]"
        }
        lappend lengths [llength $members]
        puts [format "chain %2d %-9s %5d flops" $chain $clock [llength $members]]
    }
}
if {$chain_total != $scan_chain_count} { lappend faults "$chain_total chains, not $scan_chain_count" }
dict for {inst seen} $scan_flops {
    if {!$seen} { lappend faults "[plain_name $inst] is in no chain" }
}
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
    if {$longest > $scan_chain_balance * $mean} {
        lappend faults [format "longest chain %d flops, %.2f times the mean" $longest [expr {$longest / $mean}]]
    }
}
verdict scan_chains $faults

puts "$passed passed, $failed failed"
if {$failed} { exit 1 }
