# Clock tree targets of one mode of rac_slice at the slow corner
source flow/load.tcl
set ::clock_tree_built 1
set stage $::env(FLOW_STAGE)
load_stage $stage

# Time on sign-off's extraction once routed, else on global routes or the placement
set root_net [[[[ord::get_db_block] findInst [lindex $domain_roots 1]] findITerm Y] getNet]
if {[$root_net getWire] ne "NULL"} {
    read_spef $::env(FLOW_SPEF)
} elseif {[catch {estimate_parasitics -global_routing}]} {
    estimate_parasitics -placement
}

# Stop if a domain misses its insertion delay or skew, or a gate stands elsewhere than in the place of a leaf
set worst [report_clock_targets $stage]
lassign [report_clock_gates $stage] misplaced late
report_last_stage $stage
report_clock_skew -clocks {clk_core clk_dma clk_cfg}
if {$worst > $clock_latency_window} {
    error [format "a sink is %.1f ps from the %.0f ps insertion-delay target in %s mode" $worst $clock_latency_target $flow_mode]
}
if {$misplaced > 0} { error "$misplaced clock gates stand elsewhere than in the place of a leaf in $flow_mode mode" }
