# Layout pictures of a stage, drawn from its DEF
source flow/settings.tcl
set def_file $::env(IMAGE_DEF)
set image_file [file normalize $::env(IMAGE_FILE)]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_list {
    read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $def_file

# Draw the placement with the supply grid
save_image -resolution 0.1 $image_file

# Draw the estimated routing congestion alone
if {[info exists ::env(CONGESTION_FILE)]} {
    save_image -resolution 0.1 \
        -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
        -display_option [list "Instances/*" false] \
        -display_option [list "Layers/*" false] \
        [file normalize $::env(CONGESTION_FILE)]
}
