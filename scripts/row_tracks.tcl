# M6 tracks across the macro row
source flow/settings.tcl
set stage [expr {[info exists ::env(ROW_TRACKS_STAGE)] ? $::env(ROW_TRACKS_STAGE) : "build/flow/results/9_global_route.odb"}]

# Read the global route, whose guides the database keeps
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_db $stage
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set row_master [lindex $macro_row 0 0]

proc um {dbu} {
    ord::dbu_to_microns $dbu
}

# Find the tall macros and the band that they share
set row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $row_master} { lappend row [$inst getBBox] }
}
set low [tcl::mathfunc::min {*}[lmap box $row { $box yMin }]]
set high [tcl::mathfunc::max {*}[lmap box $row { $box yMax }]]
puts [format "macro row: %d tall macros, M6 band %.2f to %.2f um" [llength $row] [um $low] [um $high]]

# Collect the M6 tracks in the band
set grid [$block findTrackGrid $layer]
set tracks [lmap y [$grid getGridY] { if {$y < $low || $y > $high} continue; set y }]

# Collect the M6 supply shapes, each widened by the layer's spacing
set spacing [$layer getSpacing]
set half [expr {[$layer getWidth] / 2}]
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend straps [list [$box xMin] [$box xMax] \
                [expr {[$box yMin] - $spacing - $half}] [expr {[$box yMax] + $spacing + $half}]]
        }
    }
}

# Count the free tracks and the global routes across a line through the middle of each macro
puts [format "%-28s %8s %8s %8s %8s %7s" macro x_um tracks free routed used_pct]
set total_free 0
set total_routed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $row_master} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set free 0
    foreach y $tracks {
        set blocked 0
        foreach strap $straps {
            lassign $strap x0 x1 y0 y1
            if {$x >= $x0 && $x <= $x1 && $y > $y0 && $y < $y1} { set blocked 1; break }
        }
        if {!$blocked} { incr free }
    }
    set routed 0
    foreach net [$block getNets] {
        foreach guide [$net getGuides] {
            if {[$guide getLayer] ne $layer} continue
            set gbox [$guide getBox]
            if {[$gbox xMin] < $x && [$gbox xMax] > $x && [$gbox yMax] > $low && [$gbox yMin] < $high} { incr routed; break }
        }
    }
    puts [format "%-28s %8.2f %8d %8d %8d %7.1f" [string map {\\ ""} [$inst getName]] [um $x] [llength $tracks] $free $routed \
        [expr {100.0 * $routed / max(1, $free)}]]
    incr total_free $free
    incr total_routed $routed
}
puts [format "row: %d free M6 tracks and %d routed nets over the six macros, %.1f%% used" $total_free $total_routed \
    [expr {100.0 * $total_routed / max(1, $total_free)}]]
