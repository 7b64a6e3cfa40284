# Functional mode of rac_slice
set rac_mode func
set here [file dirname [info script]]
source [file join $here rac_slice_clocks.sdc]

# Hold the test controls at their func values
# test_mode and scan_en are static within a mode, so each mode times one setting of the clock and scan muxes.
set_case_analysis 0 [get_ports test_mode]
# The same for scan_en
set_case_analysis 0 [get_ports scan_en]

source [file join $here rac_slice_electrical.sdc]
source [file join $here rac_slice_ports.sdc]
source [file join $here rac_slice_crossings.sdc]
