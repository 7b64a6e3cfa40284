# Scan stitching of rac_slice, by location after global placement
source flow/load.tcl
load_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]

# Collect the scan flops of each domain
set domain_of [domain_registers]
set flops [dict create]
dict for {inst clock} $domain_of {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict lappend flops $clock $inst }
}

# Tell whether a flop is the first stage of a synchronizer: the logic before its D reads a register
# of another domain
proc first_stage {inst} {
    global domain_of
    set clock [dict get $domain_of $inst]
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
                if {![dict exists $domain_of $source] || [dict get $domain_of $source] ne $clock} { return 1 }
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

# Net that a pin drives, made if it has none
proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Order the flops along rows of bands, west to east and back, so that each chain is one compact stretch
proc serpentine {insts} {
    global scan_band_height
    set band [ord::microns_to_dbu $scan_band_height]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Join the scan output port to the end of its chain through a buffer
proc join_scan_out {chain last} {
    global block db scan_out_buffer
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set last_net [[$last findITerm QN] getNet]
    set net [$bterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] eq "CORE"} {
        set buffer [$driver getInst]
        set inputs [lmap iterm [$buffer getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}
        }]
        if {[llength $inputs] == 1} {
            set tie_net [[lindex $inputs 0] getNet]
            [lindex $inputs 0] disconnect
            [lindex $inputs 0] connect $last_net
            remove_idle_tie $tie_net
            return $buffer
        }
    }
    if {$net ne "NULL"} {
        $bterm disconnect
        remove_idle_tie $net
    }
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [$db findMaster $scan_out_buffer] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $last_net
    [$buffer findITerm Y] connect $port_net
    lassign [$last getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Remove a tie cell, and its net, once nothing reads the net
proc remove_idle_tie {net} {
    if {$net eq "NULL"} return
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 0} return
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
}

# Stitch each domain's chains
set record [open $results_dir/scan_chains.txt w]
puts $record "# Each flop's QN feeds the next SI, so the shifted data inverts at every flop"
set summary [open $reports_dir/5_scan_chains.txt w]
puts $summary [format "%-6s %-10s %7s  %s" chain clock flops "first ... last"]
dict for {clock chains} $scan_chains {
    if {![dict exists $flops $clock]} { error "no scan flops on $clock" }
    set ordered [serpentine [dict get $flops $clock]]
    set count [llength $ordered]
    set chain_total [llength $chains]
    set start 0
    set index 0
    foreach chain $chains {
        set length [expr {$count / $chain_total + ($index < $count % $chain_total ? 1 : 0)}]
        set members [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        incr index

        # Move a synchronizer's first stage away from the end of the chain
        for {set at [expr {$length - 1}]} {$at >= 0 && [first_stage [lindex $members $at]]} {incr at -1} {}
        if {$at < 0} { error "chain $chain holds only first stages of synchronizers" }
        set members [concat [lreplace $members $at $at] [list [lindex $members $at]]]

        # Join scan_in, each flop's QN to the next SI, and the last QN to scan_out
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $bterm connect $net
        }
        set position 0
        foreach inst $members {
            [$inst findITerm SI] connect $net
            set net [output_net [$inst findITerm QN] "scan_chain_${chain}_[incr position]"]
        }
        join_scan_out $chain [lindex $members end]

        puts $record "chain $chain $clock $length"
        foreach inst $members { puts $record "  [plain_name $inst]" }
        puts $summary [format "%-6d %-10s %7d  %s ... %s" $chain $clock $length \
            [plain_name [lindex $members 0]] [plain_name [lindex $members end]]]
    }
}
close $record
close $summary
global_connect
check_supply_pins
check_constraints 5_scan_stitch

set channel [open $reports_dir/5_scan_chains.txt]
puts [read $channel]
close $channel
save_stage 5_scan_stitch
write_verilog -remove_cells [list $tap_master] $results_dir/5_scan_stitch.v
