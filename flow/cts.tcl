# Clock tree synthesis of rac_slice
source flow/load.tcl
load_stage 6_place

set block [ord::get_db_block]
set db [ord::get_db]

# Estimate wires by the extraction rules, so that the insertion delay is padded to what extraction will find
set_extraction_rules_file $platform_dir/rcx_patterns.rules
estimate_parasitics -placement

# Split loads {iterm x y} into groups of 16 to 32 by place, as few as groups of 32 would make
# Each cut is taken across the axis and at the place that leaves the two sides the least spread, so that groups
# follow the clusters of a unit's registers rather than their count alone. A group that spreads wider than
# clock_gate_group_spread is cut in two again while both halves keep at least 16 registers.
proc split_by_place {loads} {
    global clock_gate_group_min clock_gate_group_max clock_gate_group_spread
    set count [llength $loads]
    set groups [group_count $count]
    if {$groups == 1} {
        set spread [expr {[lindex [spreads $loads] end] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$count < 2 * $clock_gate_group_min || $spread <= $clock_gate_group_spread} { return [list $loads] }
        set groups 2
    }
    lassign [cut_by_place $loads $clock_gate_group_min $groups] first second
    concat [split_by_place $first] [split_by_place $second]
}

# Cut loads {iterm x y} in two across the axis and at the place that leaves the sides the least spread, each side
# with at least least loads and the two together needing groups groups of at most 32
proc cut_by_place {loads least groups} {
    set count [llength $loads]
    set best {}
    foreach axis {1 2} {
        set sorted [lsort -integer -index $axis $loads]
        set before [spreads $sorted]
        set after [lreverse [spreads [lreverse $sorted]]]
        for {set cut $least} {$cut <= $count - $least} {incr cut} {
            if {[group_count $cut] + [group_count [expr {$count - $cut}]] != $groups} continue
            set cost [expr {[lindex $before [expr {$cut - 1}]] + [lindex $after $cut]}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $axis $cut] }
        }
    }
    lassign $best cost axis cut
    set sorted [lsort -integer -index $axis $loads]
    list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]
}

# Place a gate's copy at the centre of its loads {iterm x y}
proc place_at_centre {copy loads} {
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
    }
    set master [$copy getMaster]
    $copy setLocation [expr {$sum_x / [llength $loads] - [$master getWidth] / 2}] \
        [expr {$sum_y / [llength $loads] - [$master getHeight] / 2}]
    $copy setPlacementStatus PLACED
}

# Number of groups of at most 32 that a count of registers needs
proc group_count {count} {
    expr {($count + $::clock_gate_group_max - 1) / $::clock_gate_group_max}
}

# Half perimeter of the loads {iterm x y} up to each place in a list
proc spreads {loads} {
    lassign [lindex $loads 0] iterm x0 y0
    lassign [list $x0 $y0 $x0 $y0] low_x low_y high_x high_y
    lmap load $loads {
        lassign $load iterm x y
        set low_x [expr {min($low_x, $x)}]
        set low_y [expr {min($low_y, $y)}]
        set high_x [expr {max($high_x, $x)}]
        set high_y [expr {max($high_y, $y)}]
        expr {$high_x - $low_x + $high_y - $low_y}
    }
}

# Connect a pin to a net, where either net may be kept from change
proc reconnect {iterm net} {
    set nets [list $net]
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    set held [lmap each $nets { $each isDoNotTouch }]
    foreach each $nets { $each setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    foreach each $nets flag $held { $each setDoNotTouch $flag }
}

# Copy a clock gate with its enable and test pin onto a gated net of its own; copy 0 is the gate itself
proc copy_gate {gate index} {
    if {$index == 0} { return $gate }
    set block [ord::get_db_block]
    set name "[$gate getName]_$index"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set gated [odb::dbNet_create $block ${name}_gclk]
    $gated setSigType CLOCK
    [$copy findITerm GCLK] connect $gated
    foreach pin {ENA SE} { reconnect [$copy findITerm $pin] [[$gate findITerm $pin] getNet] }
    return $copy
}

# Tell whether a net carries a port's value uninverted, through buffers and inverters
proc carries_port {net port} {
    set inverted 0
    while {1} {
        foreach bterm [$net getBTerms] { return [expr {[$bterm getName] eq $port && !$inverted}] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} { return 0 }
        if {[string match INV* [[[$driver getInst] getMaster] getName]]} { set inverted [expr {!$inverted}] }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Scan enable net that most registers of a group are on, where it carries scan_en, else a fallback
proc scan_enable_net {iterms fallback} {
    set counts [dict create]
    foreach iterm $iterms {
        set pin [[$iterm getInst] findITerm SE]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { dict incr counts [$pin getNet] }
    }
    foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
        if {[carries_port $net scan_en]} { return $net }
    }
    return $fallback
}

# Give a driver the first master of a list under which its sinks arrive within a picosecond of a target, else
# the one that brings them nearest, and return the arrival and the master
proc choose_master {inst sinks target masters} {
    set db [ord::get_db]
    set best {}
    foreach master $masters {
        $inst swapMaster [$db findMaster $master]
        set arrival [mean_arrival $sinks]
        if {$best eq "" || abs($arrival - $target) < abs([lindex $best 0] - $target)} { set best [list $arrival $master] }
        if {abs($arrival - $target) <= 1.0} break
    }
    $inst swapMaster [$db findMaster [lindex $best 1]]
    return $best
}

# Take off a tree buffer that drives nothing, and each buffer above it left so, and return how many
proc take_off_unloaded {inst} {
    set count 0
    while {[clock_load_kind [$inst findITerm A]] eq "buffer" && ![$inst isDoNotTouch]} {
        set out [[$inst findITerm Y] getNet]
        if {[llength [net_loads_of $out]]} break
        set above [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        incr count
        set driver [$above getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
    }
    return $count
}

# Find the clock gates and the memory clock pins on the domain roots
set root_nets [dict create]
foreach {clock root} $domain_roots {
    dict set root_nets [[[$block findInst $root] findITerm Y] getNet] $clock
}
set register_gates {}
set macro_gates {}
set hung {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm CLK] getNet]
        if {[string match clock_entry_net_* [$net getName]]} continue
        if {![dict exists $root_nets $net]} { error "clock gate [plain_name $inst] is not on a domain root" }
        set sinks [net_loads_of [[$inst findITerm GCLK] getNet]]
        set kinds [lsort -unique [lmap iterm $sinks { clock_load_kind $iterm }]]
        if {$kinds eq "register"} {
            lappend register_gates [list $inst [dict get $root_nets $net] $sinks]
        } elseif {$kinds eq "macro"} {
            lappend macro_gates [list $inst [dict get $root_nets $net] $sinks]
        } else {
            error "clock gate [plain_name $inst] drives [join $kinds {, }], not registers or memory clock pins alone"
        }
        continue
    }
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $macro_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $root_nets $net]} continue
        lappend hung [list $iterm [dict get $root_nets $net] {}]
    }
}

# Split each register gate into copies of 16 to 32 registers by place, each at the centre of its registers
# Each copy drives its registers directly, about the load of a leaf. Copies spread over a whole unit, so each
# takes scan_en from the leaf of the scan enable tree that its own registers are on, rather than loading the
# gate's leaf with all of them.
set copies {}
foreach entry $register_gates {
    lassign $entry gate clock sinks
    set loads [lmap iterm $sinks { lassign [$iterm getAvgXY] ok x y; list $iterm $x $y }]
    set groups [split_by_place $loads]
    set index 0
    set sizes {}
    foreach group $groups {
        set copy [copy_gate $gate $index]
        incr index
        if {$copy ne $gate} { [$copy findITerm CLK] connect [[$gate findITerm CLK] getNet] }
        set gated [[$copy findITerm GCLK] getNet]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load iterm x y
            if {[$iterm getNet] ne $gated} {
                $iterm disconnect
                $iterm connect $gated
            }
            incr sum_x $x
            incr sum_y $y
        }
        reconnect [$copy findITerm SE] [scan_enable_net [lmap load $group { lindex $load 0 }] [[$gate findITerm SE] getNet]]
        $copy swapMaster [$db findMaster $clock_gate_tree_master]
        set master [$copy getMaster]
        $copy setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
            [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
        $copy setPlacementStatus PLACED
        lappend copies [list $copy $clock [lmap load $group { lindex $load 0 }]]
        lappend sizes [llength $group]
    }
    puts "[plain_name $gate]: [llength $sinks] registers in [llength $groups] copies of [join [lsort -integer -unique $sizes] {, }]"
}
puts "register gates: [llength $register_gates], split into [llength $copies] copies"

# Give each memory clock pin behind a gate a copy of that gate of its own, beside the pin
# The copies and the ungated memory clock pins are taken off the roots while the tree is built, since the builder
# gives memory clock pins a tree of their own, which arrives well before the registers. They are hung on the
# finished tree in the place of leaves.
foreach entry $macro_gates {
    lassign $entry gate clock sinks
    set index 0
    foreach iterm $sinks {
        set copy [copy_gate $gate $index]
        if {$copy ne $gate} { reconnect $iterm [[$copy findITerm GCLK] getNet] }
        incr index
        lassign [$iterm getAvgXY] ok x y
        $copy setPlacementStatus PLACED
        $copy setLocation [expr {$x - [[$copy getMaster] getWidth] / 2}] $y
        lappend hung [list $iterm $clock $copy]
    }
    [$gate findITerm CLK] disconnect
}
foreach entry $hung {
    lassign $entry iterm clock driver
    if {$driver eq ""} { $iterm disconnect }
}
puts "memory clock pins taken off the roots: [llength $hung], behind [llength $macro_gates] gates"

# Legalize the copies
detailed_placement
estimate_parasitics -placement

# Build the trees from the domain roots, and none behind the gates
# The builder counts each copy as a sink that passes its registers on after its own delay, and hangs it where a
# leaf buffer would stand. Built on every clock net instead, it gave most copies buffers of their own behind
# them and balanced the tree with those.
set clock_roots [lmap {clock root} $domain_roots { get_nets [[[[$block findInst $root] findITerm Y] getNet] getName] }]
clock_tree_synthesis -clk_nets $clock_roots -buf_list $cts_buffers -root_buf $cts_root_buffer -max_skew $cts_max_skew \
    -apply_ndr none

# Hang the controllers' flops on each clock entry net behind one buffer of their own
# The entry nets carry the controllers' gates and flops and get no tree, so that the functional and scan paths
# into one controller stay alike. Each entry net's flops get one buffer, so that the shared scan_clk entry
# carries as few loads beyond its gates as a functional entry does. A buffer found on an entry net is taken off.
set entry_flop_index 0
foreach name $clock_pin_order {
    set entry [$block findInst clock_entry_$name]
    set entry_net [[$entry findITerm Y] getNet]

    # Take off any buffer between the pin and the entry buffer
    set feed [[$entry findITerm A] getNet]
    while {[llength [$feed getBTerms]] == 0} {
        set root [[$feed getFirstOutput] getInst]
        if {[$root isDoNotTouch] || ![regexp {^BUF} [[$root getMaster] getName]]} {
            error "clock_entry_$name is fed from [plain_name $root], not from its pin"
        }
        set above [[$root findITerm A] getNet]
        $entry setDoNotTouch 0
        [$entry findITerm A] disconnect
        [$entry findITerm A] connect $above
        $entry setDoNotTouch 1
        odb::dbInst_destroy $root
        odb::dbNet_destroy $feed
        puts "$name: root buffer taken off between the pin and its entry buffer"
        set feed $above
    }
    set leaves {}
    set buffers {}
    set frontier [list $entry_net]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^BUF} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend buffers $inst
                lappend frontier [[$inst findITerm Y] getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    foreach iterm $leaves {
        set held [[$iterm getInst] isDoNotTouch]
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
        if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} { $iterm connect $entry_net }
        [$iterm getInst] setDoNotTouch $held
    }
    foreach inst $buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # Put the gates on the entry net, and its flops behind one buffer
    set gates 0
    set groups [dict create]
    foreach iterm $leaves {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            incr gates
        } else {
            dict lappend groups $name $iterm
        }
    }
    dict for {entry pins} $groups {
        set driver [odb::dbInst_create $block [$db findMaster $clock_entry_flop_buffer] clock_entry_flops_$entry_flop_index]
        set driven [odb::dbNet_create $block clock_entry_flops_net_$entry_flop_index]
        incr entry_flop_index
        $driven setSigType CLOCK
        [$driver findITerm A] connect $entry_net
        [$driver findITerm Y] connect $driven
        set sum_x 0
        set sum_y 0
        foreach iterm $pins {
            $iterm connect $driven
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        $driver setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
        $driver setPlacementStatus PLACED
        $driver setDoNotTouch 1
        puts "$name: [llength $pins] controller flops behind [$driver getName]"
    }
    puts "$name: [llength $buffers] tree buffers taken off the entry net, $gates gates on it"
}

# Take any buffer from behind the register gates' copies
set behind 0
foreach entry $copies {
    lassign $entry copy clock registers
    set gated [[$copy findITerm GCLK] getNet]
    set buffers {}
    set frontier [list $gated]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [net_loads_of $net] {
            if {[clock_load_kind $iterm] ne "buffer"} continue
            lappend buffers [$iterm getInst]
            lappend frontier [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    if {![llength $buffers]} continue
    foreach iterm $registers { $iterm disconnect }
    foreach inst $buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    foreach iterm $registers { $iterm connect $gated }
    incr behind [llength $buffers]
}
puts "tree buffers taken from behind the register gates' copies: $behind"

# Hang each copy that the builder put elsewhere than in the place of a leaf on the net above the leaves nearest it
# A copy is in the place of a leaf where its net holds no registers and it passes its registers through as many
# stages as the leaves beside it pass theirs.
set leaves [dict create]
foreach {clock root} $domain_roots {
    dict set leaves $clock [domain_leaves [[[$block findInst $root] findITerm Y] getNet]]
}
set stages [dict create]
foreach entry [tree_gates] { dict set stages [lindex $entry 0] [lindex $entry 2] }
set moved 0
set removed 0
foreach entry $copies {
    lassign $entry copy clock registers
    set feed [[$copy findITerm CLK] getNet]
    lassign [$copy getLocation] x y
    set depths [lsort -unique [lmap leaf [leaves_beside [dict get $leaves $clock] $feed $x $y] { lindex $leaf 4 }]]
    set kinds [lmap iterm [net_loads_of $feed] { clock_load_kind $iterm }]
    if {"register" ni $kinds && $depths eq [expr {[dict get $stages $copy] + 1}]} continue
    set leaf [lindex [leaves_beside [dict get $leaves $clock] NULL $x $y] 0]
    reconnect [$copy findITerm CLK] [lindex $leaf 3]
    incr moved
    set driver [$feed getFirstOutput]
    if {$driver ne "NULL"} { incr removed [take_off_unloaded [$driver getInst]] }
}
puts "register gates' copies hung again in the place of a leaf: $moved, tree buffers left without loads taken off: $removed"

# Split each copy whose registers spread far, beside the place it has in the tree
# Cut before the tree is built, such copies made the builder's branches up to 50 ps late (skew 71 to 104 ps on
# trial layouts). Cut here, each half hangs on the copy's own net and adds one sink to that leaf.
set split {}
set far 0
foreach entry $copies {
    lassign $entry copy clock registers
    set loads [lmap iterm $registers { lassign [$iterm getAvgXY] ok x y; list $iterm $x $y }]
    set spread [expr {[lindex [spreads $loads] end] / double([$block getDbUnitsPerMicron])}]
    if {$spread <= $clock_gate_group_far || [llength $loads] < 2 * $clock_gate_far_min} {
        lappend split $entry
        continue
    }
    lassign [cut_by_place $loads $clock_gate_far_min 2] first second
    set twin [copy_gate $copy far]
    [$twin findITerm CLK] connect [[$copy findITerm CLK] getNet]
    set gated [[$twin findITerm GCLK] getNet]
    foreach load $second {
        [lindex $load 0] disconnect
        [lindex $load 0] connect $gated
    }
    reconnect [$twin findITerm SE] [scan_enable_net [lmap load $second { lindex $load 0 }] [[$copy findITerm SE] getNet]]
    $copy setPlacementStatus PLACED
    place_at_centre $copy $first
    place_at_centre $twin $second
    lappend split [list $copy $clock [lmap load $first { lindex $load 0 }]] [list $twin $clock [lmap load $second { lindex $load 0 }]]
    incr far
    puts [format "%s: %d registers over %.0f um split into %d and %d" [plain_name $copy] [llength $loads] $spread \
        [llength $first] [llength $second]]
}
set copies $split
puts "register gates' copies split after the tree, their registers over $clock_gate_group_far um: $far"

# Size each register gate's copy so that its registers arrive nearest those of the leaves beside it
estimate_parasitics -placement
set misses 0
foreach entry $copies {
    lassign $entry copy clock registers
    lassign [$copy getLocation] x y
    set beside [leaves_beside [dict get $leaves $clock] [[$copy findITerm CLK] getNet] $x $y]
    set target [mean_arrival [concat {*}[lmap leaf $beside { lindex $leaf 5 }]]]
    lassign [choose_master $copy $registers $target [concat $clock_gate_masters $clock_gate_dc_masters]] arrival master
    if {abs($arrival - $target) > $clock_gate_tolerance} {
        incr misses
        puts [format "%s: %.1f ps against %.1f ps at the leaves beside it, as %s" [plain_name $copy] $arrival $target $master]
    }
}
puts "register gates' copies sized: $misses of [llength $copies] more than $clock_gate_tolerance ps from the leaves beside them"
# Hang each memory clock pin on the tree through a driver of its own: its gate's copy, or a buffer if ungated
# A memory clock pin loads a leaf as much as twenty registers do. Its driver is fed from the net above the leaf
# nearest the pin, and sized so that the pin arrives nearest the registers of the leaves beside it. A buffer may
# also be fed from one level higher.
estimate_parasitics -placement
set hang_index 0
set macro_copies {}
foreach entry $hung {
    lassign $entry iterm clock driver
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set pin_name "[plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]"
    set leaf [lindex [leaves_beside [dict get $leaves $clock] NULL $pin_x $pin_y] 0]
    if {$leaf eq ""} { error "no leaf of the $clock tree for $pin_name" }
    set feeds [list [lindex $leaf 3]]
    if {$driver eq ""} {
        set driver [odb::dbInst_create $block [$db findMaster [lindex $cts_buffers 0]] "clock_memory_$hang_index"]
        set driven [odb::dbNet_create $block "clock_memory_net_$hang_index"]
        $driven setSigType CLOCK
        incr hang_index
        [$driver findITerm Y] connect $driven
        $iterm connect $driven
        $driver setLocation $pin_x $pin_y
        $driver setPlacementStatus PLACED
        set input A
        set masters $cts_buffers
        set above [[lindex $feeds 0] getFirstOutput]
        if {$above ne "NULL" && [clock_load_kind [[$above getInst] findITerm A]] eq "buffer"} {
            lappend feeds [[[$above getInst] findITerm A] getNet]
        }
    } else {
        set input CLK
        set masters $clock_gate_dc_masters
        lappend macro_copies [list $driver $pin_x $pin_y $pin_name]
    }
    set choice {}
    foreach feed $feeds {
        [$driver findITerm $input] connect $feed
        estimate_parasitics -placement
        lassign [$driver getLocation] x y
        set target [mean_arrival [concat {*}[lmap beside [leaves_beside [dict get $leaves $clock] $feed $x $y] { lindex $beside 5 }]]]
        lassign [choose_master $driver [list $iterm] $target $masters] arrival master
        if {$choice eq "" || abs($arrival - $target) < abs([lindex $choice 0] - [lindex $choice 3])} {
            set choice [list $arrival $feed $master $target]
        }
    }
    lassign $choice arrival feed master target
    [$driver findITerm $input] connect $feed
    $driver swapMaster [$db findMaster $master]
    puts [format "hung %s on %s through %s %s: %.1f ps against %.1f ps at the leaves beside it" $pin_name [$feed getName] \
        [plain_name $driver] $master $arrival $target]
}

global_connect

# Take each domain's insertion delay from its clock pin up to the target, less what routing adds
# Each domain's root net gets a chain of buffers at the controller output, which delays every sink alike,
# so the chain is common to all paths of the domain and to every mode, and adds no skew. The trim after
# routing can only add delay, so the chain stops short of the target by the 2 to 23 ps that routing added
# on earlier layouts.
estimate_parasitics -placement
set pad_index 0
foreach {clock root} $domain_roots {
    set root_inst [$block findInst $root]
    lassign [$root_inst getLocation] root_x root_y
    set insertion [clock_insertion $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $insertion]] / [dict size $insertion]}]
    set step 25.0
    puts [format "%s: mean insertion %.1f ps before padding" $clock $mean]
    while {$clock_latency_target - $clock_route_allowance - $mean > $step / 2} {
        set net [[$root_inst findITerm Y] getNet]
        $root_inst setDoNotTouch 0
        set buffer [insert_buffer -buffer_cell $clock_pad_buffer -net [get_nets [$net getName]] \
            -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
            -buffer_name clock_pad_$pad_index -net_name clock_pad_net_$pad_index]
        $root_inst setDoNotTouch 1
        incr pad_index
        estimate_parasitics -placement
        set insertion [clock_insertion $clock]
        set before $mean
        set mean [expr {[tcl::mathop::+ {*}[dict values $insertion]] / [dict size $insertion]}]
        set step [expr {max(5.0, $mean - $before)}]
        puts [format "%s: pad buffer added, mean insertion %.1f ps" $clock $mean]
    }
}

# Keep the pad chains, the memory drivers and the gates through the repairs to come
if {$pad_index > 0} { set_dont_touch [get_cells clock_pad_*] }
if {$hang_index > 0} { set_dont_touch [get_cells clock_memory_*] }
foreach entry [tree_gates] { set_dont_touch [sta::db_to_sta_inst [lindex $entry 0]] }

# Legalize the tree cells, the gates' copies and the pad chains
detailed_placement
check_placement -verbose

# Fix each memory clock pin's copy of its gate where it was legalized, near the pin
foreach entry $macro_copies {
    lassign $entry copy pin_x pin_y pin_name
    lassign [$copy getLocation] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    if {$distance > $macro_gate_distance} {
        error [format "%s stands %.1f um from %s, over %.0f um" [plain_name $copy] $distance $pin_name $macro_gate_distance]
    }
    $copy setPlacementStatus FIRM
    puts [format "%s fixed %.1f um from %s" [plain_name $copy] $distance $pin_name]
}
estimate_parasitics -placement

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# Report the trees against their targets, the slack and the scan enable tree
report_clock_targets 7_cts
lassign [report_clock_gates 7_cts] misplaced late
if {$misplaced > 0} { error "$misplaced clock gates stand elsewhere than in the place of a leaf" }
report_clock_skew -clocks {clk_core clk_dma clk_cfg}
report_timing_by_clock 7_cts
set scan_en_loads [llength [[[$block findBTerm scan_en] getNet] getITerms]]
puts "scan_en port net drives $scan_en_loads pins"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/7_cts_limits.txt
report_design_area

save_stage 7_cts
