# Clock-domain crossings and asynchronous inputs of rac_slice

# Bound core to dma and cfg
# clk_core, clk_dma and clk_cfg are asynchronous in every mode, and every path between them ends in a
# synchronizer or carries data qualified by one, so only its delay is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {clk_dma clk_cfg}]
# Drop hold on the same crossings, since the receiving synchronizer has no fixed phase to the sender
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks {clk_dma clk_cfg}]
# Bound dma to core and cfg, for the same reason
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_dma] -to [get_clocks {clk_core clk_cfg}]
# Drop hold on the same crossings
set_false_path -hold -from [get_clocks clk_dma] -to [get_clocks {clk_core clk_cfg}]
# Bound cfg to core and dma, for the same reason
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks {clk_core clk_dma}]
# Drop hold on the same crossings
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks {clk_core clk_dma}]

# Bound the controllers' selects from their PLL or cfg clock to scan_clk
# Each glitch-free mux passes its select between its two input clocks through synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks {clk_core_pll clk_dma_pll clk_cfg_pin}] -to [get_clocks scan_clk]
# Drop hold on the same crossings
set_false_path -hold -from [get_clocks {clk_core_pll clk_dma_pll clk_cfg_pin}] -to [get_clocks scan_clk]
# Bound the selects from scan_clk back to the PLL and cfg clocks, for the same reason
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks {clk_core_pll clk_dma_pll clk_cfg_pin}]
# Drop hold on the same crossings
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks {clk_core_pll clk_dma_pll clk_cfg_pin}]

# Time the resets from their own domain
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_dma [get_ports rst_dma_n]
set_input_delay 0 -clock clk_cfg [get_ports rst_cfg_n]
# Bound the resets, which are asserted asynchronously and released through their synchronizers
# The handshake outputs of the stream and host ports are gated by the port resets themselves, so this
# bound also covers those port-to-port paths, less the output budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_dma_n rst_cfg_n}]
# Drop hold on the resets, since their release is synchronized inside the slice
set_false_path -hold -from [get_ports {rst_core_n rst_dma_n rst_cfg_n}]
