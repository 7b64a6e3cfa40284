# Damask-RAC reassembly cache slice

`rac_slice` is the TCP reassembly cache for one port of a four-port 200 GbE
offload NIC. It takes payload segments from the protocol engine on a 256-bit
AXI4-Stream, delivers each connection's bytes in sequence order on a second
stream, keeps out-of-order payload for 256 resident connections out of 64K in
four 256x128 payload macros, and spills cold connections to host memory over
a 128-bit AXI4 master. It is one flat ASAP7 block of about 62,000 routed
cells and 14 SRAM macros, timed at 900 MHz (`clk_core`), 1.0 GHz (`clk_dma`)
and 100 MHz (`clk_cfg`, `scan_clk`) in functional, scan shift and at-speed
capture modes, with a clock controller per fast domain.

![Routed layout](doc/layout_small.png)

The RTL of releases 1.0 and 1.1 is frozen at commit 23a8a96. It was changed after the first freeze
at a23c562 so that beats are stored while a drain reads the payload banks,
because reordered traffic in swapped pairs reached only 654 beats per
kcycle (the second design review's first case), and then for the faults of
the third design review and of the register bridge's unit bench.

This is release 1.1. It keeps the RTL of release 1.0 and counts the
insertion delay from the clock pins, as the protocol engine's registers
need it: each domain's 420 ps now runs from its clock pin through its
controller or the cfg test mux to the registers, in every mode. The clock
pins, the controllers and the cfg mux are placed by rule, with matched
paths from each functional clock pin and from `scan_clk`
([runs/clocks.rst](runs/clocks.rst)). Its layout is run 15, which `make
signoff` built in a clean checkout of commit 3fcc3c1, and the figures below
come from that layout and its whole sign-off run, recorded in
[runs/](runs/README.rst), unless the run column says otherwise. The layout
of release 1.0 (run 12) still builds from commit fed4ea5, and its release
run was made at 560cce0.

| Target (specification) | Release 1.1 (run 15) | Release 1.0 (run 12) | Run |
|---|---|---|---|
| About 48,000 cells, `NUM_RANGES` 2 to 4 | 51,313 synthesized at 4 (51,101 by the sign-off size check), 6.9% over the estimate; 62,072 logic cells routed | 51,313 (51,299); 62,074 routed | synthesis, sign-off size |
| 1.6:1 outline at 56% starting utilization | die 228.96 x 143.10 um (32,764 um2, ratio 1.60), core 224.64 x 138.78 um; 54.9% at the floorplan, 61.4% routed | the same | sign-off goals, floorplan check |
| Placed WNS within 5% of each period | met: +130.3 ps `clk_core`, +145.9 ps `clk_dma` | missed on `clk_core`: -84.3 ps | placement |
| Setup and hold in every mode at SS and FF, 5% OCV | met, slack 60 of 60 items: worst setup +68.2 ps at SS (func and capture, `rst_core_n` to `delivery_tvalid`), +94.4 ps between registers, +305.5 ps in shift; worst hold +10.2 ps at FF | +96.8 ps, hold +10.1 ps | sign-off |
| Port budgets from the mean clock arrival | met within the slack above; port registers within the clocks group's spread | met | sign-off |
| Insertion delay 420 ps from the clock pin, every sink within 420 +/- 40 ps, each mode | sign-off's mean arrival at the registers, SS: 429.7 / 418.4 / 413.6 ps in func, 437.4 / 423.1 / 420.5 ps in shift (`clk_core`, `clk_dma`, `clk_cfg`); every sink from 411.9 to 448.3 ps | from the pins: 512.6 / 496.4 / 507.9 ps in func and up to 695.2 ps (`clk_cfg` in shift and capture), missed | sign-off, clock targets |
| Skew 80 ps per domain, SRAM clock pins included | 21.1 / 17.0 / 3.9 ps | 32.6 / 15.1 / 2.0 ps | clock targets |
| SLVT at most 32% of cells | 3.5% | 4.5% | clock targets |
| Static IR drop 3% per rail | 1.88% (VDD), 1.83% (VSS), fed where the NIC's M8 straps land | 1.87%, 1.84% | sign-off |
| Slew, capacitance, fanout | met in every mode and corner | met | sign-off |
| 1,000 arrival and delivery beats per kcycle, 500 segments per kcycle | 1000, 1000, 500 | the same | bench workload run |
| Reordered traffic at the port's 200 Gb/s | swapped pairs 1000 / 1000, bursts reordered over 64 connections 983 / 980 beats per kcycle (at least 950 and 870 asserted), 500 segments per kcycle behind a drain | the same | bench workload run |
| DRC and LVS of the GDS | pass | pass | sign-off |

The power on the workload run is 89.4 mW at SS (89.2 mW in release 1.0), of
which 42.8 mW are the memories' typical-only views and 24.4 mW the
specification's fixed macro figures, so it is an estimate
([runs/power.rst](runs/power.rst) reads release 1.0's).

## What is closed and what is open

Release 1.1 is signed off. `make signoff SIGNOFF_ARGS=--record`, run in a
clean checkout of 3fcc3c1, built the layout to GDS, gave `SIGNOFF PASS
rac_slice: 28 passed` in 66 minutes, wrote [runs/signoff.csv](runs/signoff.csv),
and passed all ten of its steps, the project's own scan, reset, clock,
controller and register checks and the hand-off views with their check
included. The release run, `signoff run signoff/rac_slice.toml
--release`, then gave `SIGNOFF PASS rac_slice: 29 passed` in 42 minutes at
commit ad762a1 on the same layout, with the record check passing all 31
items. The commits between 3fcc3c1 and ad762a1 change documents, records
and the tool notes, and the clock-target script's extraction, which now
takes the platform's via resistance, as the hand-off views already did,
and agrees with sign-off's clock arrivals within 0.6 ps (see
[runs/signoff.rst](runs/signoff.rst)). At release 1.1 nothing stands in the
list of open items, [tb/pending](tb/pending).

Closed: the RTL of every unit at full size; the testbench (twelve runs)
with coverage (99% of lines) and mutants (29 of 30 and 19 of 20 caught);
the register bridge's unit bench from 1 GHz to 10 MHz; the controller
simulation; the Murphi models; three design reviews of the design as built;
three-mode constraints; synthesis, floorplan, the supply grid, the clock
entry, scan (16 chains), placement with test-control trees, clock trees,
routing, the ECO stage, fill and GDS; the hand-off views and their check.

Open: two mutants survive above the bars; the SRAMs have only typical
views, so every figure that includes them is an estimate; in `shift` the
controller outputs are reached 5 to 8 ps later than in `func`, because the
`scan_clk` entry buffer drives three gates. The flow's own extraction has
no via resistance, so its trim aims 4 to 8 ps low. The clock gating of
release 1.2 is specified and reviewed (the specification's section Clock
gating of registers and memories, and the fourth review), and its RTL is
not in this release.

After release 1.1, main holds the clock-gating RTL of release 1.2: 102 new
gates behind `rac_clock_gate`, over 9,861 flops, the register files' write
and read clocks and the descriptor macros. It passes the top-level
testbench with release 1.1's figures, the unit benches (the dma unit bench
now with the FIFO resets behind gated memory clocks) and CI, and
synthesizes to 51,061 cells ([runs/synthesis.rst](runs/synthesis.rst)). It
is not frozen, laid out or signed off, and the layout flow does not yet
make each gate a leaf of its tree, as the specification asks. The gated RTL
draws new mutants, and 24 of 30 are caught against the 85% bar, so
[tb/pending](tb/pending) lists that check. Synthesis also shows the
enables of the page records and the reset term of the gate enables later
than the specification's budgets allow, before any repair.

## Using it

You need the installed sign-off command `signoff`, which is the project's
sign-off and is not part of this repository, and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, controller simulation, register bridge bench, reset X check, flow through placement, equivalence, scan shift simulation, floorplan checks and early sign-off |
| `make signoff` | the layout to GDS from a clean checkout, the whole sign-off, the scan, reset, clock, controller and register checks, and the hand-off views with their check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the GDS, LEF, Liberty models, scan netlist and chain description, SPEF and top-level constraints, from the routed layout |
| `make bench` | `signoff run signoff/rac_slice.toml --only lock,design,bench,coverage,mutants` |
| `make rtl-bench` | the same without coverage and mutants |
| `make bench-bad` | every broken RTL variant in `tests/cases` must fail the bench (outside CI) |
| `make place`, `make gds` | the flow to a legal placement, or to the GDS, under `build/flow` |
| `make ctrl-sim`, `make regs-unit`, `make dma-unit` | the controller simulation, the register bridge bench, the dma half's unit bench |
| `make model` | the Murphi models of spill and fill and of the lookup pipeline (outside CI) |
| `make power-breakdown`, `make register-activity` | the power of a sign-off run by cell kind, unit and register group, each register group's load fraction and each clock gate's open share in the power window (`POWER_TABLE` names the run's `power/instances.tsv`; see [runs/power.rst](runs/power.rst)) |
| `make register-activity POWER_TABLE=` | the share of cycles in which each clock gate of the RTL is open, in the power window and over the whole workload run, without a sign-off run. `make register-activity-bad` shows that a missing gate, enable or clock makes it fail |

The specification is in [doc/](doc/index.rst), starting with the
[interface](doc/interface.rst), and the [integration notes](doc/integration.rst)
say how to place the slice in the NIC and read its views.
