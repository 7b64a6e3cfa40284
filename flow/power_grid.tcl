# Power grid of rac_slice
source flow/load.tcl
load_stage 1_floorplan

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, pins on the M7 straps
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
# The M7 straps take the M5 pitch, because the NIC's grid lands on every one of them: each then carries half the
# current away from a landing that it did at 10.8 um, and each tall macro has three straps of each net over it.
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m5_pitch -offset $m7_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Macro row: sparse M6 over the tall macros
# The tall macros' own grids replace the core straps over them, so that the row keeps most M6 tracks
# for the signals that cross it from west to east.
define_pdn_grid -name macro_row -voltage_domains CORE -macro -cells fakeram_256x128 -halo $grid_halo
add_pdn_stripe -grid macro_row -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid macro_row -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_row_pitch -offset $m6_offset
add_pdn_connect -grid macro_row -layers {M4 M5}
add_pdn_connect -grid macro_row -layers {M5 M6}
add_pdn_connect -grid macro_row -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# Other macros: join their M4 supply pins to the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo $grid_halo
add_pdn_connect -grid macros -layers {M4 M5}

# Tag macros: M5 straps at half the core pitch over each of them
# A tag draws about 3 mW on 5.5 um of width, and the core pitch leaves it one strap pair at its west end, so its
# current ran along the M4 pins to that pair. With no halo the core straps beside the column stay whole.
define_pdn_grid -name tags -voltage_domains CORE -macro -cells $tag_master -halo 0
add_pdn_stripe -grid tags -layer M5 -width $m5_width -spacing $m5_spacing -pitch [expr {$m5_pitch / 2}] -offset $m5_offset
add_pdn_connect -grid tags -layers {M4 M5}
add_pdn_connect -grid tags -layers {M5 M6}

pdngen

# Stop on a supply pin or grid shape left unconnected
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
check_supply_pins

save_stage 2_power_grid
