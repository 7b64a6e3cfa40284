# Damask-RAC reassembly cache slice

`rac_slice` is the TCP reassembly cache for one port of a four-port 200 GbE
offload NIC. It takes payload segments from the protocol engine on a 256-bit
AXI4-Stream, delivers each connection's bytes in sequence order on a second
stream, keeps out-of-order payload for 256 resident connections out of 64K in
four 256x128 payload macros, and spills cold connections to host memory over
a 128-bit AXI4 master. It is one flat ASAP7 block of about 54,000 placed
cells and 14 SRAM macros, timed at 900 MHz (`clk_core`), 1.0 GHz (`clk_dma`)
and 100 MHz (`clk_cfg`, `scan_clk`) in functional, scan shift and at-speed
capture modes, with a clock controller per fast domain.

![Placed layout](doc/layout_small.png)

The figures below come from commit 9a64534 and the runs recorded in
[runs/](runs/README.rst).

| Target (specification) | Measured | Run |
|---|---|---|
| About 48,000 cells, `NUM_RANGES` 2 to 4 | 46,578 synthesized cells at `NUM_RANGES` 4 (43,209 at 2, 45,106 at 3); 53,923 placed | synthesis, placement |
| 1.6:1 outline at 56% utilization | core 224.64 x 138.78 um, die 228.96 x 143.10 um; 53% before scan swap, 58% placed | placement |
| `clk_core` 1.111 ns at SS, placed WNS within 5% (-56 ps) | +92.1 ps (ideal clocks) | placement |
| `clk_dma` 1.0 ns at SS, placed WNS within 5% (-50 ps) | +160.1 ps (ideal clocks) | placement |
| 1,000 arrival and delivery beats per kcycle, 500 segments per kcycle | 1000, 1000, 500 (workload run) | bench |
| Routed setup and hold in every mode at SS and FF | not routed yet | |
| Insertion delay 420 ps +/- 40 ps, skew 80 ps, SLVT at most 32%, IR drop 3% | not measured yet | |

## What is closed and what is open

Closed at the commit above: the RTL of every unit at full size, the clock
controllers and their simulation, three-mode constraints, synthesis, the
floorplan, power grid, scan insertion (16 chains) and placement, with placed
timing inside the 5% target and the placed netlist proved equal to the RTL.

Open: the testbench does not pass every run yet (`tb/pending` lists each
failing run with its cause), mutants are not run, the clock tree, routing,
GDS and the whole sign-off have not run, and one case of the second design
review (reordered traffic in swapped pairs, about 654 beats per kcycle) is
an accepted limit of the plan. The design is not signed off.

## Using it

You need the installed sign-off command `signoff`, which is the project's
sign-off and is not part of this repository, and the tools named in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: bench, controller simulation, flow through placement, equivalence, floorplan checks and early sign-off |
| `make bench` | `signoff run signoff/rac_slice.toml --only lock,design,bench,coverage,mutants` |
| `make rtl-bench` | the same without coverage and mutants, in under a minute |
| `make place` | synthesis, floorplan, grid, scan and placement under `build/flow` |
| `make ctrl-sim` | the controller simulation in every order of mode changes |
| `make model` | the Murphi models of spill and fill and of the lookup pipeline (outside CI) |
| `make dma-unit` | the unit bench of the dma half, crossing FIFOs and register bridge |

The specification is in [doc/](doc/index.rst), starting with the
[interface](doc/interface.rst).
