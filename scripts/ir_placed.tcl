# Static drop of a placed layout
source flow/settings.tcl
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set stage [expr {[info exists ::env(IR_STAGE)] ? $::env(IR_STAGE) : "6_place"}]
set reports_dir $flow_dir/reports
file mkdir $reports_dir

# Read the layout without timing views, so that the solver takes no power but the one given here
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $flow_dir/results/$stage.def
set block [ord::get_db_block]

proc plain_name {object} {
    string map {\\ ""} [$object getName]
}

proc read_text {file} {
    set stream [open $file]
    set text [read $stream]
    close $stream
    return $text
}

# Take the kit's wire and via resistances, per square and per cut
# The kit gives them in kOhm per um of a minimum-width wire, and nothing for M8 and M9, on which the slice
# draws nothing, so those take the value of M7 to keep the solver from stopping.
set tech [ord::get_db_tech]
foreach {- kind name kilohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} \
        [read_text $platform_dir/setRC.tcl]] {
    set layer [$tech findLayer $name]
    set ohms [expr {$kilohms * 1e3}]
    if {$kind eq "layer"} { set ohms [expr {$ohms * [ord::dbu_to_microns [$layer getWidth]]}] }
    $layer setResistance $ohms
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance]
}

# Read the feed points and the macro powers of the sign-off configuration
set config [read_text [expr {[info exists ::env(IR_CONFIG)] ? $::env(IR_CONFIG) : "signoff/rac_slice.toml"}]]
set limits [read_text signoff/rac_slice.limits.toml]
set macro_watts [dict create]
foreach {- master milliwatts} [regexp -all -inline -line {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $limits] {
    dict set macro_watts $master [expr {$milliwatts / 1e3}]
}

# Take each instance's power from the workload of a sign-off run where one is given
# The sign-off adds the specification's macro power to what the macro's Liberty view gives, so this does too.
set workload [dict create]
if {[info exists ::env(IR_POWER)]} {
    set stream [open $::env(IR_POWER)]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line \t] name - - - - watts
        dict set workload $name $watts
    }
    close $stream
}
set given 0
set total 0.0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    set master [[$inst getMaster] getName]
    set watts [expr {[dict exists $workload $name] ? [dict get $workload $name] : 0.0}]
    if {[dict exists $macro_watts $master]} { set watts [expr {$watts + [dict get $macro_watts $master]}] }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    if {$watts == 0.0} continue
    set total [expr {$total + $watts}]
    incr given
}
puts [format "power: %d instances with power, %.1f mW, from the workload and the limits' macro powers" $given [expr {1e3 * $total}]]

# Solve each net from its feed points at the SS corner's supply
set supply 0.63
foreach {net volts} [list VDD $supply VSS 0.0] {
    set_pdnsim_net_voltage -net $net -voltage $volts
    set start [string first "sources.$net =" $config]
    set points [string range $config $start [string first "\n\]" $config $start]]

    # Turn the net's pins into plain wires and feed it at the points alone, since the solver feeds every pin
    set supply_net [$block findNet $net]
    set wire [odb::dbSWire_create $supply_net ROUTED]
    foreach port [$supply_net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }

    # Draw each feed point as a square a little taller than the 0.64 um between the nodes of an M7 strap,
    # because the solver drops a source that covers no node.
    set pin [odb::dbBPin_create [lindex [$supply_net getBTerms] 0]]
    set layer [$tech findLayer M7]
    set half [expr {[ord::microns_to_dbu 0.66] / 2}]
    set count 0
    foreach {- x y} [regexp -all -inline {\["M7",\s*([0-9.]+),\s*([0-9.]+)\]} $points] {
        set x [ord::microns_to_dbu $x]
        set y [ord::microns_to_dbu $y]
        odb::dbBox_create $pin $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
        incr count
    }
    $pin setPlacementStatus FIRM
    puts "feed: $net at $count points"
    analyze_power_grid -net $net -voltage_file $reports_dir/ir_$net.csv -enable_em -em_outfile $reports_dir/ir_${net}_current.csv

    # Find the instance with the largest drop
    set worst 0.0
    set where ""
    set stream [open $reports_dir/ir_$net.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name - - x y voltage
        set drop [expr {abs($volts - $voltage)}]
        if {$drop > $worst} {
            set worst $drop
            set where "[string map {\\ {}} $name] ($x, $y)"
        }
    }
    close $stream
    puts [format "ir %s: %.2f%% of %.2f V, %.1f mV at %s" $net [expr {100.0 * $worst / $supply}] $supply \
        [expr {1e3 * $worst}] $where]
}
