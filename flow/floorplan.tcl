# Floorplan of rac_slice
source flow/load.tcl

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$flow_dir/synth/rac_slice.v"}]
read_kit
read_verilog $netlist
link_design rac_slice
read_timing
check_constraints 1_floorplan

# Size the die around a core of whole rows and sites
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
puts [format "core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

# Place the macro row from west to east, a channel inside each pair and a gap between pairs
set x [expr {$core_margin + $macro_row_x}]
set y [expr {$core_margin + $macro_row_y}]
set index 0
foreach entry $macro_row {
    lassign $entry master pattern orient
    set inst [find_instance $master $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set x [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + ($index % 2 == 0 ? $pair_channel : $pair_gap)}]
    incr index
}
set macro_row_top [ord::dbu_to_microns [[$inst getBBox] yMax]]

# Stack the tag macros in the west region
set tags {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $tag_master} { lappend tags [list [plain_name $inst] $inst] }
}
if {[llength $tags] != 4} { error "found [llength $tags] tag macros, expected 4" }
set y [expr {$core_margin + $tag_y}]
foreach entry [lsort -index 0 $tags] {
    set inst [lindex $entry 1]
    place_macro -macro_name [$inst getName] -location [list [expr {$core_margin + $tag_x}] $y] -orientation $tag_orient
    set y [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] + $tag_gap}]
}

# Move a mirrored macro west until no M5 track crosses the pins on its east edge
# There the router drops the pins' vias within the end-of-line spacing of the macro's own M4 supply stripes,
# which end just inside the edge, and cannot repair it (seen on a register file, 340 markers). With the track
# 12 nm or more outside the edge, it leaves the pin on M4 first.
proc clear_pin_tracks {inst} {
    set block [ord::get_db_block]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set clearance 11
    set edge [[$inst getBBox] xMax]
    set pin_reach 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        if {[$box xMax] == $edge} { set pin_reach [expr {max($pin_reach, [$box xMax] - [$box xMin])}] }
    }
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    for {set step 0} {$step < 48} {incr step} {
        set edge [[$inst getBBox] xMax]
        set crossed 0
        foreach track $tracks {
            if {$track > $edge - $pin_reach && $track <= $edge + $clearance} { set crossed 1; break }
        }
        if {!$crossed} break
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x - 1}] $y
    }
    $inst setPlacementStatus $status
    puts [format "%s moved %d nm west, clear of the M5 tracks" [plain_name $inst] $step]
}

# Line the FIFO macros up along the south side of the north band, centred
set fifo_width 0.0
set index 0
foreach entry $fifo_row {
    lassign $entry master pattern orient
    set inst [find_instance $master $pattern]
    set fifo_width [expr {$fifo_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
    if {$index < [llength $fifo_row] - 1} {
        set fifo_width [expr {$fifo_width + ($index % 2 == 0 ? $pair_channel : $pair_gap)}]
    }
    incr index
}
set x [expr {$die_width / 2 - $fifo_width / 2}]
set y [expr {$macro_row_top + $fifo_y_gap}]
set index 0
foreach entry $fifo_row {
    lassign $entry master pattern orient
    set inst [find_instance $master $pattern]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set x [expr {[ord::dbu_to_microns [[$inst getBBox] xMax]] + ($index % 2 == 0 ? $pair_channel : $pair_gap)}]
    if {$orient eq "MY"} { clear_pin_tracks $inst }
    incr index
}

# Stop on a macro outside the core or on another one with its keep-out
check_macros

# Place the clock pins in the middle of the south edge, two pitches apart, scan_clk on the middle
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]
set pin_width [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $pin_layer_vertical] getWidth]]
set scan_index [lsearch -exact $clock_pin_order scan_clk]
set clock_pin_x [dict create]
foreach name $clock_pin_order {
    set x [expr {$middle_x + 2 * ([lsearch -exact $clock_pin_order $name] - $scan_index) * $clock_pin_pitch}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x [expr {$clock_pin_depth / 2}]] \
        -pin_size [list $pin_width $clock_pin_depth] -force_to_die_boundary
    set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
    dict set clock_pin_x $name [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Place the other pins, each interface centred on its edge
set pin_groups [dict create west {} east {} north {} south {}]
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_pin_order} continue
    switch -glob $name {
        arrival_* { dict lappend pin_groups west $name }
        delivery_* { dict lappend pin_groups east $name }
        host_* { dict lappend pin_groups north $name }
        default { dict lappend pin_groups south $name }
    }
}
set_io_pin_constraint -pin_names [dict get $pin_groups west] \
    -region [format "left:%.2f-%.2f" [expr {$middle_y - $pin_span_west / 2}] [expr {$middle_y + $pin_span_west / 2}]]
set_io_pin_constraint -pin_names [dict get $pin_groups east] \
    -region [format "right:%.2f-%.2f" [expr {$middle_y - $pin_span_east / 2}] [expr {$middle_y + $pin_span_east / 2}]]
set_io_pin_constraint -pin_names [dict get $pin_groups north] \
    -region [format "top:%.2f-%.2f" [expr {$middle_x - $pin_span_north / 2}] [expr {$middle_x + $pin_span_north / 2}]]
set_io_pin_constraint -pin_names [dict get $pin_groups south] \
    -region [format "bottom:%.2f-%.2f" [expr {$middle_x - $pin_span_south / 2}] [expr {$middle_x + $pin_span_south / 2}]]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Cut rows around the macros and add taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fix each clock gate that feeds only macros beside their clock pins
foreach gate [macro_clock_gates] {
    lassign $gate inst x y
    place_beside $inst $x $y
}

# Buffer each clock pin at the core's edge, with one cell kind for every clock
set block [ord::get_db_block]
set db [ord::get_db]
lassign $clock_entry_rows buffer_row gate_row or_row
set entry_y [ord::microns_to_dbu [expr {$core_margin + $buffer_row * $row_height}]]
foreach name $clock_pin_order {
    set port_net [[$block findBTerm $name] getNet]
    set master [expr {$name eq "scan_clk" ? $clock_scan_entry_buffer : $clock_entry_buffer}]
    set buffer [odb::dbInst_create $block [$db findMaster $master] clock_entry_$name]
    set entry_net [odb::dbNet_create $block clock_entry_net_$name]
    $entry_net setSigType CLOCK
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $entry_net
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $entry_net
    set width [[$buffer getMaster] getWidth]
    place_beside $buffer [expr {[dict get $clock_pin_x $name] - $width / 2}] $entry_y
}

# Place each controller's two gates side by side, midway between its clock pin and scan_clk, and its output OR above
# The functional gate stands on the side of the functional pin, the scan gate on the side of scan_clk, so that
# each is as far from its entry buffer as the other.
set gate_y [ord::microns_to_dbu [expr {$core_margin + $gate_row * $row_height}]]
set or_y [ord::microns_to_dbu [expr {$core_margin + $or_row * $row_height}]]
set gate_gap [ord::microns_to_dbu [expr {2 * $site_width}]]
foreach {clock root} $domain_roots {
    set or_inst [$block findInst $root]
    lassign [controller_gates $or_inst] functional_gate scan_gate port
    set functional_x [dict get $clock_pin_x $port]
    set scan_x [dict get $clock_pin_x scan_clk]
    set middle [expr {($functional_x + $scan_x) / 2}]
    set side [expr {$functional_x < $scan_x ? -1 : 1}]
    foreach gate [list $functional_gate $scan_gate] direction [list $side [expr {-$side}]] {
        $gate swapMaster [$db findMaster $clock_entry_gate]
        set width [[$gate getMaster] getWidth]
        set centre [expr {$middle + $direction * ($width + $gate_gap) / 2}]
        place_beside $gate [expr {$centre - $width / 2}] $gate_y
    }
    $or_inst swapMaster [$db findMaster $clock_entry_or]
    place_beside $or_inst [expr {$middle - [[$or_inst getMaster] getWidth] / 2}] $or_y
    puts [format "%s: controller gates at %.2f um, between %s at %.2f um and scan_clk at %.2f um" $clock \
        [ord::dbu_to_microns $middle] $port [ord::dbu_to_microns $functional_x] [ord::dbu_to_microns $scan_x]]
    foreach inst [list $functional_gate $scan_gate $or_inst] { $inst setDoNotTouch 1 }
}
foreach name $clock_pin_order { [$block findInst clock_entry_$name] setDoNotTouch 1 }

report_design_area
save_stage 1_floorplan
