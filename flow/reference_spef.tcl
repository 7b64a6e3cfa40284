# Parasitics of a routed DEF by the extraction that sign-off's figures follow
# The router's own extraction reads some clock nets up to 12% lighter, and the clk_dma tree about 6 ps early, so
# the clock trim and the clock report take their insertion delays from this SPEF.
source flow/settings.tcl
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(REFERENCE_DEF)
source flow/via_resistance.tcl
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(REFERENCE_SPEF)
puts "reference parasitics: $::env(REFERENCE_SPEF)"
