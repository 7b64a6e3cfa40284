# Synthesis of rac_slice
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
file mkdir $out_dir

# Pin threads
set_thread_count 4

# Read cells, flops' Vt first, macros last
# The first library sets the units (ps, fF); the macro views are in ns and pF and are scaled on reading.
set vt_list {RVT LVT SLVT}
foreach vt $vt_list {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
foreach macro {fakeram_256x128 fakeram7_64x21 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Bar flops without a scan twin and the scan cells themselves
# DFFHQx4 has Q and no scan twin, so every flop maps to DFFHQN, which the flow swaps for SDFH.
set_dont_use {DFFHQx4_* DFFLQx4_* SDF*}

# Keep registers as written
# The rtl check pairs the netlist's registers with the source's, so none may be merged or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_flatten_separator /

read_rtl -top rac_slice {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Build and write
synthesize -stages $out_dir/stages
write_netlist $out_dir/rac_slice.v
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
