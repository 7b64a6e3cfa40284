# Insertion delay trim of rac_slice on extracted wires
source flow/load.tcl
set ::clock_tree_built 1
load_stage 10_route
set_thread_count $route_threads
set block [ord::get_db_block]
set db [ord::get_db]
set rules $platform_dir/rcx_patterns.rules

# Measure the routed trees
# Timing sees the extracted wires only with -for_timing. Read without them, the routed trees were 65 to 175 ps
# short, and the trim padded them far over the target.
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
report_clock_targets 11_clock_trim_before
set own_means [clock_means]

# Aim each domain so that sign-off's extraction finds it at the target
# The router's extraction reads the trees a few picoseconds early, by a different amount in each domain, so the
# gap is measured once on the routed wires, and the trim's own extractions aim at the target less that gap.
read_spef [reference_spef $results_dir/10_route.def $results_dir/10_route_reference.spef]
set reference_means [clock_means]
set aims [dict create]
dict for {clock own} $own_means {
    set gap [expr {[dict get $reference_means $clock] - $own}]
    dict set aims $clock [expr {$clock_latency_target - $gap}]
    puts [format "%s: mean insertion %.1f ps by the router's extraction, %.1f ps by sign-off's, aim %.1f ps" \
        $clock $own [dict get $reference_means $clock] [dict get $aims $clock]]
}
extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing

# Hold every routed cell in place, so that only the new pad buffers move when legalized
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}

# Rank a trial mean: at or above the aim by its excess, below it after every mean at or above
proc trim_cost {mean aim} {
    expr {$mean >= $aim - $::clock_trim_tolerance ? abs($mean - $aim) : 1000.0 + $aim - $mean}
}

# Lengthen each domain's pad chain at the controller output up to the target
global_route -start_incremental
set trim_index 0
foreach {clock root} $domain_roots {
    set root_inst [$block findInst $root]
    lassign [$root_inst getLocation] root_x root_y
    set insertion [clock_insertion $clock]
    set mean [expr {[tcl::mathop::+ {*}[dict values $insertion]] / [dict size $insertion]}]
    # A BUFx4 stage at the root adds about 31 ps. Stages are added until the mean reaches the aim, and the sizing
    # below takes the rest off, so that the chain always ends in two pads that can be sized.
    puts [format "%s: mean insertion %.1f ps routed" $clock $mean]
    set aim [dict get $aims $clock]
    while {$aim - $mean > $clock_trim_tolerance} {
        set net [[$root_inst findITerm Y] getNet]
        $root_inst setDoNotTouch 0
        insert_buffer -buffer_cell $clock_pad_buffer -net [get_nets [$net getName]] \
            -location [list [ord::dbu_to_microns $root_x] [ord::dbu_to_microns $root_y]] \
            -buffer_name clock_trim_$trim_index -net_name clock_trim_net_$trim_index
        $root_inst setDoNotTouch 1
        incr trim_index

        # Take the wires off the two nets that the new buffer splits, so that they are routed again
        set root_net [[$root_inst findITerm Y] getNet]
        set changed [list $root_net]
        foreach iterm [$root_net getITerms] {
            if {[$iterm isInputSignal]} { lappend changed [[[$iterm getInst] findITerm Y] getNet] }
        }
        foreach changed_net $changed {
            if {[$changed_net getWire] ne "NULL"} { odb::dbWire_destroy [$changed_net getWire] }
        }
        extract_parasitics -ext_model_file $rules -allow_connection_faults -for_timing
        set before $mean
        set insertion [clock_insertion $clock]
        set mean [expr {[tcl::mathop::+ {*}[dict values $insertion]] / [dict size $insertion]}]
        puts [format "%s: pad buffer added, mean insertion %.1f ps" $clock $mean]
    }

    # Size the last two pads of the chain so that the mean comes nearest the aim from above
    # The last pad drives the tree's root net, and its drive and threshold voltage move the mean in steps of 2 to
    # 24 ps; it keeps a BUFx4 or stronger, since a weaker one slows the root net's slew and spreads the sinks. The pad
    # before it drives that pad alone, which gives steps of a picosecond or two. The trials keep the extracted
    # wires, and a pad's two nets are routed again only if its cell changes. A mean left above the aim can still be
    # taken down by the threshold voltage swap after routing, which only speeds the pads up.
    if {abs($mean - $aim) <= $clock_trim_tolerance} continue
    set chain [pad_chain $root_inst]
    set best [list $mean {}]
    foreach pad [lreverse [lrange $chain end-1 end]] masters [list $clock_trim_root_masters $clock_trim_masters] {
        if {$pad eq ""} break
        set start [[$pad getMaster] getName]
        set chosen $start
        $pad setDoNotTouch 0
        foreach master $masters {
            $pad swapMaster [$db findMaster $master]
            set insertion [clock_insertion $clock]
            set trial [expr {[tcl::mathop::+ {*}[dict values $insertion]] / [dict size $insertion]}]
            if {[trim_cost $trial $aim] < [trim_cost [lindex $best 0] $aim]} {
                set best [list $trial $pad]
                set chosen $master
            }
        }
        $pad swapMaster [$db findMaster $chosen]
        $pad setDoNotTouch 1
        if {$chosen ne $start} {
            foreach pad_net [list [[$pad findITerm A] getNet] [[$pad findITerm Y] getNet]] {
                if {[$pad_net getWire] ne "NULL"} { odb::dbWire_destroy [$pad_net getWire] }
            }
            if {[$pad getPlacementStatus] eq "LOCKED"} { $pad setPlacementStatus PLACED }
        }
        puts [format "%s: %s sized from %s to %s, mean insertion %.1f ps" $clock [$pad getName] $start $chosen [lindex $best 0]]
    }
}
if {$trim_index > 0} { set_dont_touch [get_cells clock_trim_*] }

# Legalize the new buffers and route their nets
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports_dir/11_clock_trim_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $top_routing_layer -droute_end_iter 64 -verbose 1
set violations [finish_route]
puts "routing violations left: $violations"

# Swap the threshold voltage of the last two pads on sign-off's extraction of the routed trim
# Rerouting the pads' nets moves each mean by a few picoseconds. The flavors of a cell share its layout, so a swap
# needs no new routing, and the routed wires' parasitics stay valid.
write_def $results_dir/11_clock_trim_routed.def
read_spef [reference_spef $results_dir/11_clock_trim_routed.def $results_dir/11_clock_trim_reference.spef]
# The mean is aimed at the target unless the latest or earliest sink would then come within clock_trim_guard of the
# window, which the shift mode's entry and sign-off's own reading can take up.
foreach {clock root} $domain_roots {
    set chain [lrange [pad_chain [$block findInst $root]] end-1 end]
    set insertion [dict values [clock_insertion $clock]]
    set mean [expr {[tcl::mathop::+ {*}$insertion] / [llength $insertion]}]
    set upper [expr {$clock_latency_target + $clock_latency_window - $clock_trim_guard - ([tcl::mathfunc::max {*}$insertion] - $mean)}]
    set lower [expr {$clock_latency_target - $clock_latency_window + $clock_trim_guard + ($mean - [tcl::mathfunc::min {*}$insertion])}]
    set aim [expr {min(max($clock_latency_target, $lower), $upper)}]
    set best [list $mean [lmap pad $chain { [$pad getMaster] getName }]]
    puts [format "%s: mean insertion %.1f ps by sign-off's extraction after routing, sinks %.1f to %.1f ps, aim %.1f ps" \
        $clock $mean [tcl::mathfunc::min {*}$insertion] [tcl::mathfunc::max {*}$insertion] $aim]
    if {abs($mean - $aim) <= $clock_trim_tolerance} continue
    foreach pad $chain { $pad setDoNotTouch 0 }
    set trials [list {}]
    foreach pad $chain {
        set base [regsub {_ASAP7_75t_[A-Z]+$} [[$pad getMaster] getName] ""]
        set trials [concat {*}[lmap trial $trials { lmap flavor $clock_trim_flavors { concat $trial [list ${base}_ASAP7_75t_$flavor] } }]]
    }
    foreach trial $trials {
        foreach pad $chain master $trial { $pad swapMaster [$db findMaster $master] }
        set trial_mean [dict get [clock_means] $clock]
        if {abs($trial_mean - $aim) < abs([lindex $best 0] - $aim)} {
            set best [list $trial_mean $trial]
        }
    }
    foreach pad $chain master [lindex $best 1] {
        $pad swapMaster [$db findMaster $master]
        $pad setDoNotTouch 1
    }
    puts [format "%s: %s as %s, mean insertion %.1f ps" $clock [join [lmap pad $chain { $pad getName }] ", "] \
        [join [lindex $best 1] ", "] [lindex $best 0]]
}
save_stage 11_clock_trim
file delete $results_dir/11_clock_trim_routed.def
report_clock_targets 11_clock_trim
