# At-speed capture mode of rac_slice at its boundary
set rac_mode capture

# Hold the test controls at their capture values
# test_mode and scan_en are static within a mode, and the slice's model holds only this setting.
set_case_analysis 1 [get_ports test_mode]
# The same for scan_en
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] rac_slice_boundary.sdc]
