# Start of an ECO on a routed database
# The caller sets stage and start_db, and adds cells with add_cell and add_in_front.

# Open the start in every mode at both corners
set own_results $results_dir
set results_dir [file dirname $start_db]
load_stage_all_modes [file rootname [file tail $start_db]]
set results_dir $own_results
set_thread_count $route_threads
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# Note each cell's master, place and status, and each net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before [dict create]
foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
}

# Take the fillers out, to make room beside the registers
remove_fillers
global_route -start_incremental

# Index the cells by name, and the registers by their RTL names
set cells [dict create]
set registers [dict create]
foreach inst [$block getInsts] {
    dict set cells [plain_name $inst] $inst
    if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain_name $inst] -> name]} {
        dict set registers $name $inst
    }
}
proc cell_named {name} {
    if {![dict exists $::cells $name]} { error "no cell $name in the start" }
    return [dict get $::cells $name]
}
proc register {name} {
    if {![dict exists $::registers $name]} { error "no register $name in the start" }
    return [dict get $::registers $name]
}
proc register_pin_net {name pin} {
    set net [[[register $name] findITerm $pin] getNet]
    if {$net eq "NULL"} { error "register $name has no net on $pin" }
    return $net
}

# Find each net of a reset tree, with its polarity, from the synchronizer's output
proc reset_nets {root_inst} {
    set start [[[cell_named $root_inst] findITerm Y] getNet]
    set found [list $start 0]
    set frontier [list $start 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net inverted} $frontier {
            foreach iterm [net_loads_of $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![regexp {^(BUF|INV)} $master]} continue
                set out [[$inst findITerm Y] getNet]
                if {$out eq "NULL"} continue
                set polarity [expr {[string match INV* $master] ? !$inverted : $inverted}]
                lappend found $out $polarity
                lappend next $out $polarity
            }
        }
        set frontier $next
    }
    return $found
}

# Pick the reset net of a polarity whose driver is nearest a point
# Weak drivers are passed by, since the reset already arrives late at the leaves of its tree.
proc reset_beside {root_inst x y inverted} {
    set best {}
    foreach {net polarity} [reset_nets $root_inst] {
        if {$polarity != $inverted} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [regexp {xp[0-9]+_} [[[$driver getInst] getMaster] getName]]} continue
        lassign [[$driver getInst] getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
    if {$best eq ""} { error "no reset net of polarity $inverted in the tree of $root_inst" }
    return [lindex $best 1]
}

# Net behind a port's input buffer
proc port_net {port} {
    set net [[$::block findBTerm $port] getNet]
    set loads [net_loads_of $net]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "port $port does not feed one buffer or delay cell"
    }
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# Join a pin to a net, where the net may be kept from change
proc join_pin {iterm net} {
    set inst [$iterm getInst]
    set inst_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    if {[$iterm getNet] ne "NULL"} {
        set old [$iterm getNet]
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
    }
    $iterm connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $inst_held
}

# Add a cell at a point, joined to the given nets, and return its output net
set added {}
set asked [dict create]
proc add_cell {master name x y inputs} {
    set cell [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} { error "cell $name of $master not created" }
    foreach {pin net} $inputs {
        if {$net eq "" || $net eq "NULL"} { error "cell $name: no net for pin $pin" }
        join_pin [$cell findITerm $pin] $net
    }
    set out [odb::dbNet_create $::block ${name}_net]
    [$cell findITerm Y] connect $out
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    dict set ::asked $name [list $x $y]
    lappend ::added $cell
    return $out
}

# Put a new cell between a pin and its net, the old net on the cell's pin old_pin
proc add_in_front {master name iterm old_pin inputs} {
    set old [$iterm getNet]
    lassign [[$iterm getInst] getLocation] x y
    set out [add_cell $master $name $x $y [concat [list $old_pin $old] $inputs]]
    join_pin $iterm $out
}

# Mean place of a list of instances
proc centre {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# Registers of a bus, by bit
proc register_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} { lappend bits [register "$name\[$bit\]"] }
    return $bits
}
