# Four repairs on the routed database of release 1.4
source flow/load.tcl
set ::clock_tree_built 1
set stage 16_fixes_eco
set start_db $::env(ECO_START)
source flow/eco_start.tcl

# Move the loads of a register's output to another net
# The scan input of the next flop and the register's own hold path through its D logic keep the output.
proc move_loads {register new_net} {
    set net [[$register findITerm QN] getNet]
    set hold [[[$register findITerm D] getNet] getFirstOutput]
    set moved 0
    foreach iterm [net_loads_of $net] {
        if {[[$iterm getMTerm] getName] eq "SI" || [$iterm getInst] in $::added} continue
        if {$hold ne "NULL" && [$iterm getInst] eq [$hold getInst]} continue
        join_pin $iterm $new_net
        incr moved
    }
    if {$moved == 0} { error "net [$net getName] has no load to move" }
    return $moved
}

# Make registers load their own value while a term is high
proc hold_registers {prefix flops hold} {
    set index 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set value [add_cell INVx1_ASAP7_75t_R $prefix$index $x $y [list A [[$flop findITerm QN] getNet]]]
        add_in_front AO21x1_ASAP7_75t_R ${prefix}_hold$index [$flop findITerm D] B [list A1 $hold A2 $value]
        incr index
    }
}

# Far duplicates behind a drain
# A segment 2,047 bytes or more behind E (trim_q saturated) is never stored behind a drain, so every reader of
# behind_q takes behind_q and not saturated instead. The scan chain keeps the register's own output.
set trim_n {}
for {set bit 0} {$bit < 11} {incr bit} { lappend trim_n [register_pin_net "u_core/u_desc/trim_q\[$bit\]" QN] }
set trim [register_bits u_core/u_desc/trim_q 11]
lassign [centre $trim] x y
set ones_low [add_cell NOR4xp75_ASAP7_75t_R eco_trim_ones_low $x $y [list A [lindex $trim_n 0] B [lindex $trim_n 1] \
    C [lindex $trim_n 2] D [lindex $trim_n 3]]]
set ones_mid [add_cell NOR4xp75_ASAP7_75t_R eco_trim_ones_mid $x $y [list A [lindex $trim_n 4] B [lindex $trim_n 5] \
    C [lindex $trim_n 6] D [lindex $trim_n 7]]]
set ones_high [add_cell NOR3x1_ASAP7_75t_R eco_trim_ones_high $x $y [list A [lindex $trim_n 8] B [lindex $trim_n 9] \
    C [lindex $trim_n 10]]]
set saturated_n [add_cell NAND3x1_ASAP7_75t_R eco_trim_saturated_n $x $y [list A $ones_low B $ones_mid C $ones_high]]

# The trim sits at the south edge, far from behind_q and its loads, so a strong buffer drives the term there
set saturated_n [add_cell BUFx12f_ASAP7_75t_R eco_trim_saturated_buffer $x $y [list A $saturated_n]]
set behind [register u_core/u_desc/behind_q]
lassign [$behind getLocation] behind_x behind_y
set behind_n [[$behind findITerm QN] getNet]
set behind_high [add_cell INVx2_ASAP7_75t_R eco_behind $behind_x $behind_y [list A $behind_n]]
set stored_n [add_cell NAND2x1_ASAP7_75t_R eco_stored_behind_n $behind_x $behind_y [list A $behind_high B $saturated_n]]
puts "far duplicates: [move_loads $behind $stored_n] loads of behind_q moved"

# Kept ranges of a fill through a dma reset in the record read
# FG_RECORD_RECEIVE is state 15, and the kept bits then hold instead of clearing.
set state_n {}
for {set bit 0} {$bit < 5} {incr bit} { lappend state_n [register_pin_net "u_core/u_engine/fg_state_q\[$bit\]" QN] }
set kept [register_bits u_core/u_engine/kept_q 4]
lassign [centre $kept] x y
set state_low [add_cell NOR4xp25_ASAP7_75t_R eco_record_state_low $x $y [list A [lindex $state_n 0] \
    B [lindex $state_n 1] C [lindex $state_n 2] D [lindex $state_n 3]]]
set dma_reset [add_cell INVx1_ASAP7_75t_R eco_record_dma_reset $x $y [list A [register_pin_net u_core/dma_reset_q QN]]]
set keep [add_cell AND3x1_ASAP7_75t_R eco_record_keep $x $y [list A $state_low B [lindex $state_n 4] C $dma_reset]]
hold_registers eco_kept $kept $keep

# Handshake outputs held low until the reset synchronizer has released
# Each output's NOR of its register and the inverted port reset gets the synchronizer's term on the register side.
# The bypass's B1 input carries the inverted test mode beside the synchronizer.
proc output_nor {port} {
    set driver [[[$::block findBTerm $port] getNet] getFirstOutput]
    while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || ![string match NOR2* [[[$driver getInst] getMaster] getName]]} {
        error "port $port is not driven through buffers from a NOR2"
    }
    set nor [$driver getInst]
    foreach pin {A B} {
        set driver [[[$nor findITerm $pin] getNet] getFirstOutput]
        if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
            return [$nor findITerm $pin]
        }
    }
    error "port $port: no register input on [plain_name $nor]"
}
foreach {domain ports} {
    core {arrival_tready delivery_tvalid}
    dma {host_awvalid host_wvalid host_bready host_arvalid host_rready}
} {
    set stage1 [cell_named u_rst_$domain/u_stage1]
    set stage2 [cell_named u_rst_$domain/u_stage2]
    lassign [$stage2 getLocation] x y
    set stage2_high [add_cell INVx1_ASAP7_75t_R eco_${domain}_stage2 $x $y [list A [[$stage2 findITerm QN] getNet]]]
    set closed [add_cell OA21x2_ASAP7_75t_R eco_${domain}_closed $x $y [list A1 [[$stage1 findITerm QN] getNet] \
        A2 $stage2_high B [[[cell_named u_rst_$domain/u_bypass] findITerm B1] getNet]]]
    # Drive the term to an output more than 50 um away through a strong buffer of its own
    foreach port $ports {
        set pin [output_nor $port]
        lassign [[$pin getInst] getLocation] port_x port_y
        set term $closed
        if {abs($port_x - $x) + abs($port_y - $y) > [ord::microns_to_dbu 50]} {
            set term [add_cell BUFx12f_ASAP7_75t_R eco_${port}_closed $x $y [list A $closed]]
        }
        add_in_front OR2x2_ASAP7_75t_R eco_${port}_gate $pin A [list B $term]
    }
}

# Read data held in reset while the acknowledge is high
set rdata [register_bits u_core/u_regs/rdata_q 32]
lassign [centre $rdata] x y
set hold [add_cell NOR2x1_ASAP7_75t_R eco_core_rdata_hold $x $y [list A [reset_beside u_rst_core/u_bypass $x $y 0] \
    B [register_pin_net u_core/u_regs/ack_q QN]]]
set hold [add_cell BUFx4_ASAP7_75t_R eco_core_rdata_hold_buffer $x $y [list A $hold]]
hold_registers eco_core_rdata $rdata $hold

# The dma half's register gate closes instead, since every register behind it keeps its value in reset
set copies {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match u_dma/u_register_gate/u_icg* [plain_name $inst]]} {
        lappend copies $inst
    }
}
set enables [lsort -unique [lmap copy $copies { [[$copy findITerm ENA] getNet] getName }]]
if {[llength $copies] == 0 || [llength $enables] != 1} { error "dma register gate copies [llength $copies], enables $enables" }
lassign [centre $copies] x y
set enable [add_cell OA21x2_ASAP7_75t_R eco_dma_register_enable $x $y [list A1 [reset_beside u_rst_dma/u_bypass $x $y 0] \
    A2 [register_pin_net u_dma/reg_ack QN] B [[[lindex $copies 0] findITerm ENA] getNet]]]
foreach copy $copies { join_pin [$copy findITerm ENA] $enable }
puts "gate u_dma/u_register_gate: [llength $copies] copies closed in reset while the acknowledge is high"
puts "cells added: [llength $added]"

source flow/eco_finish.tcl
