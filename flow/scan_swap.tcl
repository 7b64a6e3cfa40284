# Scan flop swap of rac_slice
source flow/load.tcl
load_stage 2_power_grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} { error "scan_en drives nothing" }

# Collect the flops of each domain; the controllers' flops are on other clocks and stay as they are
set domain_flops [domain_registers]

# Swap each flop for its scan twin of the same drive and Vt, keeping name and connections
# scan_replace fails on this kit, so the swap is made in the database.
set swapped [dict create]
set kept 0
dict for {inst clock} $domain_flops {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base vt] || ![dict exists $scan_swap $base]} {
        incr kept
        continue
    }
    set scan_master [$db findMaster [dict get $scan_swap $base]_ASAP7_75t_$vt]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SE] connect $scan_en_net
    dict incr swapped $clock
}
global_connect
check_supply_pins

# Report the swap
set report [open $reports_dir/3_scan_swap.txt w]
dict for {clock count} $swapped {
    puts $report "$clock $count scan flops"
}
puts $report "not swapped (no scan twin) $kept"
close $report
puts "scan swap: $swapped, $kept without a scan twin"

save_stage 3_scan_swap
