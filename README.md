# Damask-RAC reassembly cache slice

`rac_slice` is the TCP reassembly cache for one port of a four-port 200 GbE
offload NIC. It takes payload segments from the protocol engine on a 256-bit
AXI4-Stream, delivers each connection's bytes in sequence order on a second
stream, keeps out-of-order payload for 256 resident connections out of 64K in
four 256x128 payload macros, and spills cold connections to host memory over
a 128-bit AXI4 master. It is one flat ASAP7 block of about 60,000 routed
cells and 14 SRAM macros, timed at 900 MHz (`clk_core`), 1.0 GHz (`clk_dma`)
and 100 MHz (`clk_cfg`, `scan_clk`) in functional, scan shift and at-speed
capture modes, with a clock controller per fast domain.

![Placed layout](doc/layout_small.png)

The RTL is frozen at commit a23c562. The figures below come from the runs
recorded in [runs/](runs/README.rst): synthesis and placement at commit
d86c830, and the routed layout and the whole sign-off run on the RTL of
a23c562 with the flow committed after it (run 4, sign-off run 3).

| Target (specification) | Measured | Run |
|---|---|---|
| About 48,000 cells, `NUM_RANGES` 2 to 4 | first synthesis: 43,209 / 45,106 / 46,578 cells at 2 / 3 / 4, so 4; frozen RTL: 49,355 synthesized, 59,814 routed | synthesis, routing |
| 1.6:1 outline at 56% starting utilization | core 224.64 x 138.78 um (31,175 um2), die 228.96 x 143.10 um (32,764 um2); 56% after the scan swap, 60% routed | placement, routing |
| Placed WNS within 5% of each period at SS | `clk_core` +92.1 ps, `clk_dma` +160.1 ps | placement |
| Setup and hold in every mode at SS and FF, 5% OCV | met: sign-off slack passes 60 of 60 items | sign-off run 3 |
| Insertion delay 420 ps, every sink within 420 +/- 40 ps, each mode | 415.7 / 428.7 / 423.3 ps mean, no sink outside, at SS in all three modes | routing |
| Skew 80 ps per domain, SRAM clock pins included | 37.9 / 16.8 / 13.5 ps (`clk_core`, `clk_dma`, `clk_cfg`) | routing |
| SLVT at most 32% of cells | 5.0% | routing |
| Static IR drop 3% per rail | 28.3% (VDD), 29.7% (VSS): missed | sign-off run 3 |
| Slew within Liberty limits | 163 pins over 320 ps at SS on run 4, 5 with the committed flow (run 6): missed | sign-off run 3, partial run on run 6 |
| 1,000 arrival and delivery beats per kcycle, 500 segments per kcycle | 1000, 1000, 500 | bench workload run |
| DRC and LVS of the GDS | pass | sign-off run 3 |

## What is closed and what is open

Closed: the RTL of every unit at full size, frozen at a23c562; the
testbench (twelve runs), coverage (99% of lines) and mutants (29 of 30 and 19
of 20 caught); the controller simulation; the Murphi models; three-mode
constraints; synthesis, floorplan, grid, scan (16 chains), placement, clock
trees, routing, fill and GDS; in the last whole sign-off run, slack in every
mode at both corners, equivalence, the RTL check, gate-level simulation,
crossings, structure, DRC, LVS, routing and power.

Open, and listed in [signoff/pending](signoff/pending): static IR drop
(28% against 3%, at the descriptor macros, and about 18.5% by the flow's
own analysis with the committed grid), slew on 5 pins with the committed
flow, and the clock-target script, whose timing query crashes the
timer on the routed layout. One case of the second design review (reordered
traffic in swapped pairs, 654 beats per kcycle) is an accepted limit of the
plan. The design is not signed off.

## Using it

You need the installed sign-off command `signoff`, which is the project's
sign-off and is not part of this repository, and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, controller simulation, reset X check, flow through placement, equivalence, scan shift simulation, floorplan checks and early sign-off |
| `make signoff` | the layout to GDS from a clean checkout, the whole sign-off, then the scan, reset, clock and controller checks |
| `make bench` | `signoff run signoff/rac_slice.toml --only lock,design,bench,coverage,mutants` |
| `make rtl-bench` | the same without coverage and mutants, in about a minute |
| `make place`, `make gds` | the flow to a legal placement, or to the GDS, under `build/flow` |
| `make ctrl-sim` | the controller simulation in every order of mode changes |
| `make model` | the Murphi models of spill and fill and of the lookup pipeline (outside CI) |
| `make dma-unit` | the unit bench of the dma half, crossing FIFOs and register bridge |

The specification is in [doc/](doc/index.rst), starting with the
[interface](doc/interface.rst).
