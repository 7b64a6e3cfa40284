# Scan shift mode of rac_slice
set rac_mode shift
set here [file dirname [info script]]
source [file join $here rac_slice_clocks.sdc]

# Hold the test controls at their shift values
# test_mode and scan_en are static within a mode, so each mode times one setting of the clock and scan muxes.
set_case_analysis 1 [get_ports test_mode]
# The same for scan_en
set_case_analysis 1 [get_ports scan_en]
# Hold the resets released while shifting
# The tester keeps every reset port high during shift, so the reset-gated handshake outputs are not
# timed against the 4 ns shift budgets, which no path could meet under the 1.0 ns reset bound.
set_case_analysis 1 [get_ports {rst_core_n rst_dma_n rst_cfg_n}]

source [file join $here rac_slice_electrical.sdc]
source [file join $here rac_slice_ports.sdc]
source [file join $here rac_slice_crossings.sdc]
