# Scan shift mode of rac_slice at its boundary
set rac_mode shift

# Hold the test controls at their shift values
# test_mode and scan_en are static within a mode, and the slice's model holds only this setting.
set_case_analysis 1 [get_ports test_mode]
# The same for scan_en
set_case_analysis 1 [get_ports scan_en]
# Hold the resets released while shifting
# The tester keeps every reset high during shift, and the slice's model holds only this setting.
set_case_analysis 1 [get_ports {rst_core_n rst_dma_n rst_cfg_n}]

source [file join [file dirname [info script]] rac_slice_boundary.sdc]
