# Clock-tree figures of the layout
source flow/settings.tcl

# Read the layout
set def_file $::env(CLOCK_DEF)
set stage $::env(CLOCK_STAGE)
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $def_file
set block [ord::get_db_block]
puts "$stage: $def_file"

proc um {dbu} { ord::dbu_to_microns $dbu }
proc plain_name {object} { string map {\\ ""} [$object getName] }

# Tell physical cells (taps, fillers, decaps) from logic cells
proc physical {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]}
}

# Spoil the layout for a test case, if one is given
# A case can act in one session only by testing $stage, and can define after_constraints to act on the timer.
if {[info exists ::env(CLOCK_CASE)] && $::env(CLOCK_CASE) ne ""} {
    puts "case: $::env(CLOCK_CASE)"
    source $::env(CLOCK_CASE)
}

# Measure utilization: cells, taps and macros over the core, fillers and decaps left out
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]

# Stop here at the floorplan: the starting utilization alone
if {$stage eq "floorplan"} {
    puts [format "FIGURE utilization floorplan %.2f target %.1f tolerance %.1f core %.2f %.2f" \
        $utilization $target_utilization $utilization_tolerance [um [$core dx]] [um [$core dy]]]
    puts "FIGURE done floorplan"
    exit 0
}
puts [format "FIGURE utilization layout %.2f core %.2f %.2f" $utilization [um [$core dx]] [um [$core dy]]]

# Count SLVT logic cells
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} continue
    incr logic_cells
    if {[string match *_SL [$master getName]]} { incr slvt_cells }
}
puts "FIGURE slvt $slvt_cells cells $logic_cells limit $slvt_limit_pct"

# Walk each domain's clock network from the controller or mux output to the sinks
# Buffers, inverters and clock gates are passed; a flop's clock pin or a macro pin ends the walk. Each gate must
# drive its sinks directly, so buffers behind a gate are counted apart.
proc clock_network {root_name} {
    set root ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {[plain_name $inst] eq $root_name} { set root $inst }
    }
    if {$root eq ""} { error "clock root $root_name not found" }
    set output [lindex [lmap iterm [$root getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set frontier [list [$output getNet] 0]
    set seen [dict create]
    set sinks {}
    set macro_pins 0
    set buffers 0
    set gates 0
    set gated_buffers 0
    set gated_sinks 0
    set others {}
    set max_fanout 0
    set max_net ""
    while {[llength $frontier]} {
        set next {}
        foreach {net gated} $frontier {
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads] > $max_fanout} {
                set max_fanout [llength $loads]
                set max_net [plain_name $net]
            }
            foreach iterm $loads {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set pin [[$iterm getMTerm] getName]
                set outputs [lmap item [$inst getITerms] { expr {[$item isOutputSignal] ? $item : [continue]} }]
                if {[$master isBlock]} {
                    lappend sinks "[plain_name $inst]/$pin"
                    incr macro_pins
                    incr gated_sinks $gated
                } elseif {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                    incr gates
                    foreach item $outputs { lappend next [$item getNet] 1 }
                } elseif {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} [$master getName]] && [llength $outputs] == 1} {
                    incr buffers
                    incr gated_buffers $gated
                    lappend next [[lindex $outputs 0] getNet] $gated
                } elseif {$pin eq "CLK"} {
                    lappend sinks "[plain_name $inst]/$pin"
                    incr gated_sinks $gated
                } else {
                    lappend others "[plain_name $inst]/$pin"
                }
            }
        }
        set frontier $next
    }
    return [list $sinks $macro_pins $buffers $gates $gated_sinks $gated_buffers $max_fanout $max_net $others]
}

set networks [dict create]
set on_tree [dict create]
dict for {clock root} $domain_roots {
    lassign [clock_network $root] sinks macro_pins buffers gates gated_sinks gated_buffers max_fanout max_net others
    dict set networks $clock [list $root $sinks]
    foreach sink $sinks { dict set on_tree $sink $clock }
    puts "FIGURE network $clock root $root sinks [llength $sinks] macro_pins $macro_pins buffers $buffers gates $gates\
        gated_sinks $gated_sinks gated_buffers $gated_buffers max_fanout $max_fanout other_loads [llength $others]"
    puts "  largest fanout on $max_net"
    foreach other [lrange $others 0 4] { puts "  other load $other" }
}

# Find register and memory clock pins that no domain tree reaches
# The controllers' own flops run on the port clocks and stay outside the targets, so their hierarchies are skipped.
set controllers [lmap {clock root} $domain_roots { file dirname $root }]
set off_tree {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [plain_name $inst]
    if {[lsearch -exact $controllers [lindex [split $name /] 0]] >= 0} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$master isBlock]} {
            if {$pin ni $macro_clock_pins} continue
        } elseif {$pin ne "CLK" || [string match ICG* [$master getName]]} {
            continue
        }
        if {![dict exists $on_tree $name/$pin]} { lappend off_tree $name/$pin }
    }
}
puts "FIGURE off_tree [llength $off_tree]"
foreach pin [lrange $off_tree 0 4] { puts "  off tree $pin" }

# Stop here in the layout session, after extracting the routed wires once for the mode sessions
if {$stage eq "layout"} {
    set routed 0
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed && $::env(CLOCK_SPEF) eq ""} {
        source flow/via_resistance.tcl
        define_process_corner -ext_model_index 0 SS
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $::env(CLOCK_OUT)/layout.spef
        puts "parasitics: extracted to $::env(CLOCK_OUT)/layout.spef"
    }
    puts "FIGURE done layout"
    exit 0
}
set mode $stage
set insertion_target_ps $::env(CLOCK_INSERTION_PS)
set insertion_tolerance_ps $::env(CLOCK_INSERTION_TOLERANCE_PS)

# Read the slow corner and the mode's constraints
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
read_sdc constraints/rac_slice_$mode.sdc

# Take nominal delays of the slow corner
# The constraints' derates are timing margins for on-chip variation, not part of the insertion delay.
unset_timing_derate

# Free scan_en in shift
# OpenSTA passes no rising edge through a clock gate whose test pin is held at 1, so its registers would get
# no clock; the gate's clock arc is the same with the pin free.
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}

# Take parasitics from a SPEF once routed, else from the placement
# In-session extraction leaves the timer without wire parasitics, so routed wires reach it only through a SPEF.
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics: $::env(CLOCK_SPEF)"
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics: estimated from the placement"
}
set_propagated_clock [all_clocks]
if {[info procs after_constraints] ne ""} { after_constraints }

# Build the timing graph and its arrivals before any pin is queried
# get_property on a pin's arrival reads the graph without building it, and crashed the timer on a read SPEF.
report_clock_latency -clock [dict keys $domain_roots] -digits 1

# Take each sink's rising clock arrival from the edge at the clock pin, midway between early and late
# The controller or mux output's arrival is given beside it. Registers are also averaged alone, as sign-off does.
proc rise_arrival {pin} {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    foreach value [list $late $early] {
        if {![string is double -strict $value] || abs($value) > 1e6} { return "" }
    }
    expr {($late + $early) / 2}
}
dict for {clock entry} $networks {
    lassign $entry root sinks
    set root_arrival [rise_arrival [get_pins $root/Y]]
    if {$root_arrival eq ""} {
        puts "FIGURE insertion $mode $clock sinks 0 untimed [llength $sinks] root none"
        continue
    }
    set delays {}
    set untimed {}
    set register_total 0.0
    set register_count 0
    foreach sink $sinks {
        set arrival [rise_arrival [get_pins $sink]]
        if {$arrival eq ""} {
            lappend untimed $sink
            continue
        }
        lappend delays [list $arrival $sink]
        if {[file tail $sink] eq "CLK"} {
            set register_total [expr {$register_total + $arrival}]
            incr register_count
        }
    }
    set count [llength $delays]
    if {$count == 0 || $register_count == 0} {
        puts "FIGURE insertion $mode $clock sinks 0 untimed [llength $untimed] root $root_arrival"
        continue
    }
    set sorted [lsort -real -index 0 $delays]
    set total 0.0
    set outside 0
    foreach item $delays {
        set total [expr {$total + [lindex $item 0]}]
        if {abs([lindex $item 0] - $insertion_target_ps) > $insertion_tolerance_ps} { incr outside }
    }
    set earliest [lindex $sorted 0]
    set latest [lindex $sorted end]
    puts [format "FIGURE insertion %s %s sinks %d untimed %d mean %.1f registers %.1f min %.1f max %.1f outside %d root %.1f" \
        $mode $clock $count [llength $untimed] [expr {$total / $count}] [expr {$register_total / $register_count}] \
        [lindex $earliest 0] [lindex $latest 0] $outside $root_arrival]
    puts [format "  earliest %s %.1f ps, latest %s %.1f ps" \
        [lindex $earliest 1] [lindex $earliest 0] [lindex $latest 1] [lindex $latest 0]]
    foreach sink [lrange $untimed 0 4] { puts "  untimed $sink" }
}
puts "FIGURE done $mode"
