# Scan chains of rac_slice
# Each chain stays within one clock domain. Chains are shared out by flop count so that the longest is shortest.
set scan_chains {
    clk_core {0 1 2 3 4 5 6 7 8 9 10 11}
    clk_dma {12 13 14}
    clk_cfg {15}
}
