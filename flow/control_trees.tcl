# Buffer trees of the test controls, built by place

# Input pins of a net, with their places
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
    }
    return $loads
}

# Split loads into groups of at most fanout loads within a half perimeter of span, halving the longer side
proc split_loads {loads fanout span} {
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $fanout && $width + $height <= $span} { return [list $loads] }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_loads [lrange $sorted 0 $half-1] $fanout $span] \
        [split_loads [lrange $sorted $half end] $fanout $span]]
}

# Mean place of some loads, in microns
proc load_centre {loads} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 1 }]] / [llength $loads]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex $load 2 }]] / [llength $loads]}]
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Place of the driver of a net: its input port or its driving pin
proc driver_place {net} {
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] ok x y
            return [list $x $y]
        }
    }
    error "net [$net getName] has no driver"
}

# Buffers and inverters of a control cone, and the pins where it ends, each with its polarity
# Synthesis and repair may have buffered the net already. Cells that the RTL places by name end the cone.
proc control_cone {net} {
    set cells {}
    set leaves {}
    set frontier [list $net 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net inverted} $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {^(BUF|HB|INV)} $master] && ![string match */* [plain_name $inst]]} {
                    lappend cells $inst
                    set out [[$inst findITerm Y] getNet]
                    if {$out ne "NULL"} { lappend next $out [expr {$inverted ^ [string match INV* $master]}] }
                } else {
                    lappend leaves $iterm $inverted
                }
            }
        }
        set frontier $next
    }
    return [list $cells $leaves]
}

# Drive a group of loads through a new buffer at their mean place, and return its input as a load
# A load farther than tree_max_wire from that place is first reached through repeaters, each that far from the last.
proc drive_group {loads cell prefix} {
    global tree_branch_buffer tree_max_wire
    lassign [load_centre $loads] x y
    set reach [ord::microns_to_dbu $tree_max_wire]
    set centre_x [ord::microns_to_dbu $x]
    set centre_y [ord::microns_to_dbu $y]
    set near {}
    foreach load $loads {
        lassign $load iterm load_x load_y
        while {abs($load_x - $centre_x) + abs($load_y - $centre_y) > $reach} {
            set share [expr {double($reach) / (abs($load_x - $centre_x) + abs($load_y - $centre_y))}]
            set load_x [expr {round($load_x + ($centre_x - $load_x) * $share)}]
            set load_y [expr {round($load_y + ($centre_y - $load_y) * $share)}]
            set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $tree_branch_buffer \
                -load_pins [sta::db_to_sta_pin $iterm] \
                -location [list [ord::dbu_to_microns $load_x] [ord::dbu_to_microns $load_y]] \
                -buffer_name ${prefix}_repeater -net_name ${prefix}_repeater_net]]
            set iterm [$repeater findITerm A]
        }
        lappend near [list $iterm $load_x $load_y]
    }
    set pins [lmap load $near { sta::db_to_sta_pin [lindex $load 0] }]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
        -buffer_name ${prefix}_buffer -net_name ${prefix}_net]]
    return [list [$buffer findITerm A] $centre_x $centre_y]
}

# Build the tree of a group of loads by halving it, and return the input of its top buffer
# Each branch buffer stands midway between the two halves it drives, so that no wire of the tree is longer
# than about a quarter of the span above it.
proc grow_tree {loads prefix} {
    global tree_leaf_buffer tree_branch_buffer tree_leaf_fanout tree_leaf_span
    set groups [split_loads $loads $tree_leaf_fanout [ord::microns_to_dbu $tree_leaf_span]]
    if {[llength $groups] == 1} { return [drive_group $loads $tree_leaf_buffer $prefix] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set first [grow_tree [lrange $sorted 0 $half-1] $prefix]
    set second [grow_tree [lrange $sorted $half end] $prefix]
    return [drive_group [list $first $second] $tree_branch_buffer $prefix]
}

# Buffer a net as a tree by place, with a root chain from its driver
# The root chain starts beside the driver and steps at most tree_max_wire towards the tree, so that neither a
# port nor a small kit cell drives a long wire.
proc build_tree {net prefix} {
    global tree_branch_buffer tree_max_wire
    set loads [net_loads $net]
    set added 0
    if {[llength $loads] > 1} {
        set before [llength [[ord::get_db_block] getInsts]]
        grow_tree $loads $prefix
        set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
    }

    # Chain from the driver, inserted from the far end so that each new buffer drives the last
    set driver [lindex [concat [$net getBTerms] [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]] 0]
    lassign [driver_place $net] driver_x driver_y
    lassign [load_centre [net_loads $net]] centre_x centre_y
    set driver_x [ord::dbu_to_microns $driver_x]
    set driver_y [ord::dbu_to_microns $driver_y]
    set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
    set steps [expr {max(1, int(ceil($distance / $tree_max_wire)))}]
    for {set step [expr {$steps - 1}]} {$step >= 0} {incr step -1} {
        set x [expr {$driver_x + ($centre_x - $driver_x) * $step / $steps}]
        set y [expr {$driver_y + ($centre_y - $driver_y) * $step / $steps}]
        set pins [lmap load [net_loads [$driver getNet]] { sta::db_to_sta_pin [lindex $load 0] }]
        insert_buffer -buffer_cell $tree_branch_buffer -load_pins $pins -location [list $x $y] \
            -buffer_name ${prefix}_root -net_name ${prefix}_root_net
        incr added
    }
    return $added
}

# Rebuild the cone of a control net as trees, one for each polarity, and the cones behind kit cells it ends on
proc rebuild_control {net prefix} {
    lassign [control_cone $net] cells leaves
    set block [ord::get_db_block]
    foreach {iterm inverted} $leaves { $iterm disconnect }
    foreach inst $cells {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} { odb::dbNet_destroy $out }
    }

    # Drive the inverted leaves from one inverter beside the driver
    set inverted_net NULL
    foreach {iterm inverted} $leaves {
        if {!$inverted} {
            $iterm connect $net
            continue
        }
        if {$inverted_net eq "NULL"} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx3_ASAP7_75t_R] ${prefix}_invert]
            set inverted_net [odb::dbNet_create $block ${prefix}_inverted]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $inverted_net
            lassign [driver_place $net] x y
            $inverter setLocation $x $y
            $inverter setPlacementStatus PLACED
        }
        $iterm connect $inverted_net
    }
    set added [build_tree $net $prefix]
    if {$inverted_net ne "NULL"} { incr added [build_tree $inverted_net ${prefix}_inverted] }
    puts [format "%s: %d buffers and inverters taken out, %d pins, %d buffers in the new trees" \
        [$net getName] [llength $cells] [expr {[llength $leaves] / 2}] $added]

    # Keep the trees as built, and go on behind the kit buffers and inverters of the RTL
    # Both cells and nets are kept, since area recovery in setup repair would size the buffers down to delay cells.
    lassign [control_cone $net] cells leaves
    set_dont_touch [sta::db_to_sta_net $net]
    foreach inst $cells {
        set_dont_touch [sta::db_to_sta_inst $inst]
        set_dont_touch [sta::db_to_sta_net [[$inst findITerm Y] getNet]]
    }
    set index 0
    foreach {iterm inverted} $leaves {
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} continue
        rebuild_control $out ${prefix}_[incr index]
    }
}

# Move a pin to another net, where the cell or either net may be kept from change
proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set nets [list $net]
    if {[$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    set held [concat [$inst isDoNotTouch] [lmap each $nets { $each isDoNotTouch }]]
    foreach object [concat [list $inst] $nets] { $object setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    foreach object [concat [list $inst] $nets] flag $held { $object setDoNotTouch $flag }
}
