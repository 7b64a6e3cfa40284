# Counter clear on the routed database of release 1.3
source flow/load.tcl
set ::clock_tree_built 1
set stage 15_functional_eco
set start_db $::env(ECO_START)
source flow/eco_start.tcl

# Decode a write to one address from the held command, with the access and the domain's reset
# The address bits enter inverted or not as the code asks, and the clear comes out in both polarities.
proc decode_clear {prefix code base address_true address_inverted x y} {
    set terms {}
    foreach bit {6 5 4 3 2} {
        lappend terms [expr {($code >> $bit) & 1 ? [dict get $address_true $bit] : [dict get $address_inverted $bit]}]
    }
    set high [add_cell AND3x1_ASAP7_75t_R ${prefix}_address $x $y [list A [lindex $terms 0] B [lindex $terms 1] \
        C [lindex $terms 2]]]
    set clear_n [add_cell NAND4xp75_ASAP7_75t_R ${prefix}_clear_n $x $y [list A $high B [lindex $terms 3] \
        C [lindex $terms 4] D $base]]
    set clear [add_cell INVx1_ASAP7_75t_R ${prefix}_clear $x $y [list A $clear_n]]
    set clear_n_buffered [add_cell BUFx4_ASAP7_75t_R ${prefix}_clear_buffer $x $y [list A $clear_n]]
    list $clear $clear_n_buffered
}

# Clear a counter: the bits of the cycle's increment take it, the others fall to zero
# The increment is held at zero in reset, so that a clear decoded during a reset loads nothing.
proc clear_counter {prefix bits clear clear_n increments reset_root} {
    set index 0
    foreach flop $bits {
        set d [$flop findITerm D]
        if {$index < [llength $increments]} {
            lassign [$flop getLocation] x y
            set increment [add_cell NOR2xp33_ASAP7_75t_R ${prefix}_increment$index $x $y \
                [list A [lindex $increments $index] B [reset_beside $reset_root $x $y 1]]]
            add_in_front AO22x1_ASAP7_75t_R ${prefix}_bit$index $d A1 [list A2 $clear_n B1 $increment B2 $clear]
        } else {
            add_in_front AND2x2_ASAP7_75t_R ${prefix}_bit$index $d A [list B $clear_n]
        }
        incr index
    }
}

# Open a gate, all its copies, in every access of its domain
proc open_on_access {gate_pattern access name} {
    set copies {}
    foreach inst [$::block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [string match $gate_pattern [plain_name $inst]]} {
            lappend copies $inst
        }
    }
    if {[llength $copies] == 0} { error "no clock gate $gate_pattern" }
    set enables [lsort -unique [lmap copy $copies { [[$copy findITerm ENA] getNet] getName }]]
    if {[llength $enables] != 1} { error "copies of $gate_pattern have enables $enables" }
    lassign [centre $copies] x y
    set enable [add_cell OR2x2_ASAP7_75t_R $name $x $y [list A [[[lindex $copies 0] findITerm ENA] getNet] B $access]]
    foreach copy $copies { join_pin [$copy findITerm ENA] $enable }
    puts "gate $gate_pattern: [llength $copies] copies open on the access"
}

# Held command of the register bridge
set write_inverted [register_pin_net u_regs/command_we_q QN]
set address_inverted [dict create]
foreach bit {2 3 4 5 6} {
    dict set address_inverted $bit [register_pin_net "u_regs/command_addr_q\[$bit\]" QN]
}

# Access term, write flag and address of one domain
# The held command drives one inverter a bit in each domain, and the decode reads local copies.
proc domain_command {prefix request_sync ack x y} {
    set request [add_cell INVx1_ASAP7_75t_R ${prefix}_request $x $y [list A [register_pin_net $request_sync QN]]]
    set access [add_cell AND2x2_ASAP7_75t_R ${prefix}_access $x $y [list A $request B [register_pin_net $ack QN]]]
    set write [add_cell INVx1_ASAP7_75t_R ${prefix}_write $x $y [list A $::write_inverted]]
    set base [add_cell AND2x4_ASAP7_75t_R ${prefix}_base $x $y [list A $access B $write]]
    set address_true [dict create]
    set address_inverted [dict create]
    foreach bit {2 3 4 5 6} {
        set true [add_cell INVx1_ASAP7_75t_R ${prefix}_address$bit $x $y [list A [dict get $::address_inverted $bit]]]
        dict set address_true $bit $true
        dict set address_inverted $bit [add_cell INVx1_ASAP7_75t_R ${prefix}_address${bit}_n $x $y [list A $true]]
    }
    list $access $base $address_true $address_inverted
}

# Core counters
lassign [[register u_core/u_regs/ack_q] getLocation] core_x core_y
lassign [domain_command eco_core u_regs/u_core_request_sync/stage\[1\] u_core/u_regs/ack_q $core_x $core_y] \
    core_access core_base core_address core_address_n
set core_counters {
    seg_in_q    0x30 seg_in   {event_q[5]}
    seg_ooo_q   0x34 seg_ooo  {event_q[4]}
    seg_dup_q   0x38 seg_dup  {event_q[3]}
    seg_drop_q  0x3C seg_drop {event_q[2]}
    misses_q    0x40 misses   {event_q[1]}
    spills_q    0x44 spills   {event_q[0]}
    lost_q      0x48 lost     {lost_event_q[0] lost_event_q[1] lost_event_q[2] lost_event_q[3]}
}
foreach {counter address gate events} $core_counters {
    set bits [register_bits u_core/u_regs/$counter 32]
    lassign [centre $bits] x y
    lassign [decode_clear eco_$gate [expr {$address >> 0}] $core_base $core_address $core_address_n $x $y] \
        clear clear_n
    set increments [lmap event $events { register_pin_net u_core/u_regs/$event QN }]
    clear_counter eco_$gate $bits $clear $clear_n $increments u_rst_core/u_bypass
    open_on_access u_core/u_regs/u_${gate}_gate/u_icg* $core_access eco_${gate}_enable
}

# Error count and last error of the dma half
lassign [[register u_dma/reg_ack] getLocation] dma_x dma_y
lassign [domain_command eco_dma u_regs/u_dma_request_sync/stage\[1\] u_dma/reg_ack $dma_x $dma_y] \
    dma_access dma_base dma_address dma_address_n
set bits [register_bits u_dma/axi_errors_q 32]
lassign [centre $bits] x y
lassign [decode_clear eco_errors 0x50 $dma_base $dma_address $dma_address_n $x $y] clear clear_n
clear_counter eco_errors $bits $clear $clear_n \
    [list [register_pin_net "u_dma/error_add_q\[0\]" QN] [register_pin_net "u_dma/error_add_q\[1\]" QN]] u_rst_dma/u_bypass

# Keep the last error when one is recorded in the clear's cycle
set bits [register_bits u_dma/last_error_q 20]
lassign [centre $bits] x y
set keep_n [add_cell NAND3xp33_ASAP7_75t_R eco_last_error_clear_n $x $y [list A $clear \
    B [register_pin_net u_dma/read_error_q QN] C [register_pin_net u_dma/write_error_q QN]]]
set keep_n [add_cell BUFx4_ASAP7_75t_R eco_last_error_clear_buffer $x $y [list A $keep_n]]
clear_counter eco_last_error $bits {} $keep_n {} u_rst_dma/u_bypass
open_on_access u_dma/u_error_gate/u_icg* $dma_access eco_errors_enable

# Identity of release 1.4 in the cfg read mux
# ID bits 1:0 go from 01 to 10 wherever the port loads its own answer to an ID read.
set rdata [list [register "u_regs/cfg_rdata\[0\]"] [register "u_regs/cfg_rdata\[1\]"]]
lassign [centre $rdata] x y
# The address ports are driven by small delay cells at the south edge, so the zero test stands beside them.
set zeros {}
set drivers {}
for {set group 0} {$group < 4} {incr group} {
    set inputs {}
    set port_cells {}
    foreach pin {A B C D} offset {0 1 2 3} {
        set net [port_net "cfg_addr\[[expr {4 * $group + $offset}]\]"]
        lappend inputs $pin $net
        lappend port_cells [[$net getFirstOutput] getInst]
    }
    lassign [centre $port_cells] group_x group_y
    lappend zeros [add_cell NOR4xp25_ASAP7_75t_R eco_id_zero$group $group_x $group_y $inputs]
    set drivers [concat $drivers $port_cells]
}
lassign [centre $drivers] ports_x ports_y
set zero [add_cell AND4x1_ASAP7_75t_R eco_id_zero $ports_x $ports_y [list A [lindex $zeros 0] B [lindex $zeros 1] \
    C [lindex $zeros 2] D [lindex $zeros 3]]]
set idle [add_cell AND3x1_ASAP7_75t_R eco_id_idle $x $y [list A [register_pin_net "u_regs/state_q\[0\]" QN] \
    B [register_pin_net "u_regs/state_q\[1\]" QN] C [port_net cfg_req]]]
set load_n [add_cell NAND3xp33_ASAP7_75t_R eco_id_load_n $x $y [list A $zero B $idle \
    C [reset_beside u_rst_cfg/u_bypass $x $y 0]]]
set load [add_cell INVx1_ASAP7_75t_R eco_id_load $x $y [list A $load_n]]
add_in_front AND2x2_ASAP7_75t_R eco_id_bit0 [[lindex $rdata 0] findITerm D] A [list B $load_n]
add_in_front OR2x2_ASAP7_75t_R eco_id_bit1 [[lindex $rdata 1] findITerm D] A [list B $load]
puts "cells added: [llength $added]"

source flow/eco_finish.tcl

# Report the paths into the counters' gate enables
set enables {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [regexp {^u_(core/u_regs/u_[a-z_]+|dma/u_error)_gate/u_icg} \
            [plain_name $inst]] && ![string match *u_access_gate* [plain_name $inst]]} {
        lappend enables [sta::db_to_sta_pin [$inst findITerm ENA]]
    }
}
foreach side {max min} {
    report_checks -to $enables -path_delay $side -group_path_count 20 -format full_clock_expanded -digits 1 \
        > $reports_dir/${stage}_gate_enables_$side.txt
}
puts "new paths: $reports_dir/${stage}_new_paths_setup.txt"
