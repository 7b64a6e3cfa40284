# Damask-RAC reassembly cache slice

`rac_slice` is the TCP reassembly cache for one port of a four-port 200 GbE
offload NIC. It takes payload segments from the protocol engine on a 256-bit
AXI4-Stream, delivers each connection's bytes in sequence order on a second
stream, keeps out-of-order payload for 256 resident connections out of 64K in
four 256x128 payload macros, and spills cold connections to host memory over
a 128-bit AXI4 master. It is one flat ASAP7 block of about 63,000 routed
cells and 14 SRAM macros, timed at 900 MHz (`clk_core`), 1.0 GHz (`clk_dma`)
and 100 MHz (`clk_cfg`, `scan_clk`) in functional, scan shift and at-speed
capture modes, with a clock controller per fast domain.

![Routed layout](doc/layout_small.png)

This is release 1.2, which gates the clocks of idle registers and memories.
Its RTL is frozen at commit a37da28: 102 clock gates behind
`rac_clock_gate` over 9,861 of the 14,047 registers, the register files'
write and read clocks and the descriptor macros, with every other cycle of
the slice unchanged (the specification's section Clock gating of registers
and memories). The layout makes every gate a leaf of its domain's tree.
Release 1.2's layout is run 18, which `make signoff` built in a clean
checkout of commit bf4ea50, and the figures below come from that layout and
its whole sign-off run, recorded in [runs/](runs/README.rst), unless the run
column says otherwise.

The RTL of releases 1.0 and 1.1 is frozen at commit 23a8a96. Release 1.1
(run 15) still builds from commit 3fcc3c1 and had its release run at
ad762a1. Release 1.0 (run 12) builds from fed4ea5 and had its release run
at 560cce0.

| Target (specification) | Release 1.2 (run 18) | Release 1.1 (run 15) | Run |
|---|---|---|---|
| About 48,000 cells, `NUM_RANGES` 2 to 4 | 51,061 synthesized at 4 (51,047 by the sign-off size check), 6.4% over the estimate; 63,066 logic cells routed | 51,313 (51,101); 62,072 routed | synthesis, sign-off size |
| 1.6:1 outline at 56% starting utilization | die 228.96 x 143.10 um (32,764 um2, ratio 1.60), core 224.64 x 138.78 um; 54.9% at the floorplan, 62.4% routed | the same outline; 61.4% routed | sign-off goals, floorplan check |
| Placed WNS within 5% of each period | met: +149.4 ps `clk_core`, +179.1 ps `clk_dma` | +130.3 ps, +145.9 ps | placement |
| Setup and hold in every mode at SS and FF, 5% OCV | met, slack 60 of 60 items: worst setup +44.9 ps at SS (func and capture, `rst_core_n` to `delivery_tvalid`), +69.9 ps between registers (the descriptor merge), +327.6 ps in shift; worst hold +10.4 ps at FF; every gate enable included | +68.2 ps, +94.4 ps between registers, +305.5 ps in shift; hold +10.2 ps | sign-off |
| Port budgets from the mean clock arrival | met within the slack above; port registers within the clocks check's spread | met | sign-off |
| Insertion delay 420 ps from the clock pin, every sink within 420 +/- 40 ps, each mode | mean at SS 419.0 / 436.3 / 435.4 ps in func and 426.8 / 441.2 / 442.9 ps in shift (`clk_core`, `clk_dma`, `clk_cfg`); every sink, gated or not, from 408.3 to 455.7 ps | 429.1 / 417.8 / 413.2 ps in func, 436.8 / 422.5 / 420.1 ps in shift; 411.9 to 448.3 ps | clock targets, sign-off clocks |
| Skew 80 ps per domain, SRAM clock pins included | 30.5 / 18.6 / 4.6 ps | 21.1 / 17.0 / 3.9 ps | clock targets |
| SLVT at most 32% of cells | 5.2% | 3.5% | clock targets |
| Static IR drop 3% per rail | 1.87% (VDD), 1.83% (VSS), fed where the NIC's M8 straps land | 1.88%, 1.83% | sign-off |
| Slew, capacitance, fanout | met in every mode and corner, clock pins at TT included | met | sign-off |
| 1,000 arrival and delivery beats per kcycle, 500 segments per kcycle | 1000, 1000, 500 | the same | bench workload run |
| Reordered traffic at the port's 200 Gb/s | swapped pairs 1000 / 1000, bursts reordered over 64 connections 983 / 980 beats per kcycle (at least 950 and 870 asserted), 500 segments per kcycle behind a drain | the same | bench workload run |
| DRC and LVS of the GDS | pass | pass | sign-off |
| Power on the workload run at most 71.3 mW (release 1.2's goal) | 56.46 mW | 89.43 mW | sign-off power, goals |
| Standard-cell power at most 15.4 mW (release 1.2's goal) | 13.91 mW | not measured (22.04 mW in release 1.0) | `make power-standard-cell` |

The power on the unchanged workload run is 56.46 mW at SS against the
goal of 71.3 mW (89.4 mW in release 1.1, 89.2 mW in release 1.0), and the
standard cells draw 13.91 mW against the goal of 15.4 mW (22.04 mW in
release 1.0). The sign-off power check takes the whole workload run. The
figure includes the memories' typical-only views and the specification's
fixed 24.4 mW of the macros, so it is an estimate
([runs/power.rst](runs/power.rst)).

## What is closed and what is open

Release 1.2 passes `make signoff`. `make signoff
SIGNOFF_ARGS=--record`, run in a clean checkout of bf4ea50, built the
layout to GDS (run 18), gave `SIGNOFF PASS rac_slice: 28 passed` in 57
minutes with both power goals met, wrote [runs/signoff.csv](runs/signoff.csv)
(committed at e754c94), and passed all twelve of its steps: the
standard-cell power goal, the project's own scan, reset, clock, controller
and register checks, and the hand-off views with their check
([runs/signoff.rst](runs/signoff.rst)). Nothing stands in the list of open
items, [tb/pending](tb/pending).

The release run, `signoff run signoff/rac_slice.toml --release`, then gave
`SIGNOFF FAIL rac_slice: 28 passed; failed: mutants` in 47 minutes at
commit e754c94 on the same layout, with the record check passing all 31
figures. The one failure is the release bar for mutants, listed below, so
release 1.2 is not signed off at the release bars. The layout, the views
and every other figure are those of run 18.

The first whole run of release 1.2, on run 17, failed sign-off's clock
slew at TT (73.2 ps against 60 ps) behind one copy of the drain walk's
gate, whose 32 registers spread over 162 um. The flow now splits such
copies, which gave run 18.

Closed: the RTL of every unit at full size, with the clock gating of
release 1.2; the testbench (twelve runs) with coverage and mutants, and the
extra testbench of the gated RTL; the register bridge's unit bench from
1 GHz to 10 MHz; the controller simulation; the Murphi models; four design
reviews; three-mode constraints; synthesis, floorplan, the supply grid, the
clock entry, scan (16 chains), placement with test-control trees, clock
trees with every gate a leaf, routing, the ECO stage, fill and GDS; the
hand-off views and their check; both power goals.

Open:

- The release bar for mutants. The top-level testbench is locked as it
  stood in release 1.0, and at a release sign-off counts it alone, not the
  extra testbench. On the gated RTL it catches 24 of the 30 mutants drawn
  over all modules in the release run (80%, against 85%), so `signoff run
  signoff/rac_slice.toml --release` fails the mutants check
  ([runs/mutants.rst](runs/mutants.rst)). With the extra testbench the bars
  are met (27 of 30, 18 of 20), which is what `make signoff` judges.
- Mutants 8, 29 and 94 are judged unreachable and not proved, and 97 needs
  a descriptor that the slice never writes, whose handling the
  specification does not define.
- The tag RAMs' gates of release 1.0 stay open in every cycle of the
  workload, so the tag RAMs (10.18 mW) take every clock edge. Why was not
  examined.
- The SRAMs have only typical views, so every figure that includes them is
  an estimate.
- The mean insertion delay of `clk_dma` and `clk_cfg` is 15 to 23 ps above
  420 ps in run 18 (436.3 and 435.4 ps in func, 441.2 and 442.9 ps in
  shift), and the latest `clk_dma` sink in shift is 455.7 ps, 4.3 ps inside
  the window. The trim sizes only the last pad of each tree, in steps of
  about 24 ps, and judges with the flow's extraction, which reads `clk_dma`
  6 ps earlier than the clock-target script. In `shift` the controller
  outputs are reached 5 to 8 ps later than in `func`, because the
  `scan_clk` entry buffer drives three gates.
- `make reset-xcheck-netlist` (outside CI) fails on the routed netlist with
  `cfg_ack` unknown during the reset. The specification allows that until
  the cfg test mux passes `clk_cfg` (section Resets), but the check has not
  been brought in line with it, and why the same check on the RTL (in CI)
  passes was not traced.

## Using it

You need the installed sign-off command `signoff`, which is the project's
sign-off and is not part of this repository, and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, controller simulation, register bridge bench, reset X check, flow through placement, equivalence, scan shift simulation, floorplan checks and early sign-off |
| `make signoff` | the layout to GDS from a clean checkout, the whole sign-off, the standard-cell power goal, the scan, reset, clock, controller and register checks, and the hand-off views with their check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the GDS, LEF, Liberty models, scan netlist and chain description, SPEF and top-level constraints, from the routed layout |
| `make bench` | `signoff run signoff/rac_slice.toml --only lock,design,bench,coverage,mutants` |
| `make rtl-bench` | the same without coverage and mutants |
| `make bench-bad` | every broken RTL variant in `tests/cases` must fail the bench (outside CI) |
| `make place`, `make gds` | the flow to a legal placement, or to the GDS, under `build/flow` |
| `make clock-report`, `make clock-targets` | the flow's clock report of each gate and domain, and the insertion delay, skew and SLVT share with the routed wires extracted |
| `make ctrl-sim`, `make regs-unit`, `make dma-unit` | the controller simulation, the register bridge bench, the dma half's unit bench |
| `make model` | the Murphi models of spill and fill and of the lookup pipeline (outside CI) |
| `make power-breakdown`, `make power-standard-cell` | the power of a sign-off run by cell kind, unit and register group, and the standard-cell share against 15.4 mW (`POWER_TABLE` names the run's `power/instances.tsv`) |
| `make register-activity` | each register group's load fraction and each clock gate's open share in the power window and over the whole workload run; with `POWER_TABLE=` the gates alone, without a sign-off run. `make register-activity-bad` shows that a missing gate, enable or clock makes it fail |

The specification is in [doc/](doc/index.rst), starting with the
[interface](doc/interface.rst), and the [integration notes](doc/integration.rst)
say how to place the slice in the NIC and read its views.
