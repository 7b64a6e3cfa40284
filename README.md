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

This is release 1.3. It meets the release bars of the gated design, holds
each domain's mean insertion delay within 420 +/- 10 ps, and closes the open
points of release 1.2. Its RTL is frozen at commit 36f56ab: the tag macros'
clock gates open on each macro's own chip enable, and the fill checks each
range of a descriptor that the host returns (the specification's sections
Register files and descriptor macros, and Descriptors from the host). The
design's own testbench now holds the cases of the former extra testbench
and a run for descriptors the slice never writes. The layout puts the scan
flops' shift behind `test_mode`, splits far-spread gate copies after the
clock tree, gives `scan_clk` an LVT entry buffer, and trims each tree on
the open tools' extraction. Release 1.3's layout is run 28, which `make
signoff` built byte for byte in clean checkouts of commits 42c825d and
8013dec, and the figures below come from that layout and its whole sign-off
run, recorded in [runs/](runs/README.rst), unless the run column says
otherwise. Release 1.3 builds from commit 8013dec, with its release run at
the same commit.

Earlier releases still build from their commits: release 1.2 (RTL a37da28,
run 18) from bf4ea50, with its release run at e754c94; release 1.1 (RTL
23a8a96, run 15) from 3fcc3c1, release run at ad762a1; release 1.0 (RTL
23a8a96, run 12) from fed4ea5, release run at 560cce0.

| Target (specification) | Release 1.3 (run 28) | Release 1.2 (run 18) | Run |
|---|---|---|---|
| About 48,000 cells, `NUM_RANGES` 2 to 4 | 51,531 synthesized at 4 (51,517 by the sign-off size check), 7.4% over the estimate; 65,607 logic cells routed | 51,061 (51,047); 63,066 routed | synthesis, sign-off size |
| 1.6:1 outline at 56% starting utilization | die 228.96 x 143.10 um (32,764 um2, ratio 1.60), core 224.64 x 138.78 um; 55.0% at the floorplan, 62.8% routed | the same outline; 54.9%, 62.4% routed | sign-off goals, floorplan check |
| Placed WNS within 5% of each period | met: +89.5 ps `clk_core`, +181.1 ps `clk_dma` | +149.4 ps, +179.1 ps | placement |
| Setup and hold in every mode at SS and FF, 5% OCV | met, slack 60 of 60 items: worst setup +47.0 ps at SS (func and capture, `rst_core_n` to `delivery_tvalid`), +136.6 ps between registers, +305.0 ps in shift; worst hold +9.3 ps at FF | +44.9 ps (`rst_core_n` to `delivery_tvalid`), +69.9 ps between registers, +327.6 ps in shift; hold +10.4 ps | sign-off |
| Port budgets from the mean clock arrival | met within the slack above | met | sign-off |
| Insertion delay: each domain's mean within 420 +/- 10 ps, every sink within 420 +/- 40 ps, each mode | means at SS 413.9 / 418.8 / 419.8 ps in func and 415.1 / 417.3 / 420.4 ps in shift (`clk_core`, `clk_dma`, `clk_cfg`); every sink from 401.4 to 455.0 ps | 419.0 / 436.3 / 435.4 ps in func, 426.8 / 441.2 / 442.9 ps in shift (means not judged); 408.3 to 455.7 ps | clock targets, sign-off clocks |
| Skew 80 ps per domain, SRAM clock pins included | 50.5 / 39.7 / 6.5 ps | 30.5 / 18.6 / 4.6 ps | clock targets |
| SLVT at most 32% of cells | 5.0% | 5.2% | clock targets |
| Static IR drop 3% per rail | 1.21% (VDD), 0.80% (VSS) | 1.87%, 1.83% | sign-off |
| Slew, capacitance, fanout; clock slew at TT 60 ps | met in every mode and corner; worst clock slew at TT 58.1 ps (sign-off and the flow's clock report alike) | met; 44.1 ps | sign-off, `make clock-report` |
| 1,000 arrival and delivery beats per kcycle, 500 segments per kcycle | 1000, 1000, 500 | the same | bench workload run |
| Reordered traffic at the port's 200 Gb/s | swapped pairs 1000 / 1000, bursts reordered over 64 connections 979 / 973 beats per kcycle (at least 950 and 870 asserted), 500 segments per kcycle behind a drain | swapped pairs 1000 / 1000, reordered 983 / 980, 500 | bench workload run |
| DRC and LVS of the GDS | pass | pass | sign-off |
| Mutants at a release, the design's own testbench alone: 26 of 30, 14 of 20 in control logic | 27 of 30 and 18 of 20 by the design's own testbench alone on the default draw, passed in the release run | 24 of 30 (failed), control passed | release run |
| Power on the workload run at most 71.3 mW (release 1.2's goal) | 47.61 mW | 56.46 mW | sign-off power, goals |
| Standard-cell power at most 15.4 mW (release 1.2's goal) | 13.73 mW | 13.91 mW | `make power-standard-cell` |

The power on the unchanged workload run is 47.61 mW at SS against the
goal of 71.3 mW (56.46 mW in release 1.2, 89.2 mW in release 1.0), of which
the four tag RAMs now draw 1.68 mW instead of 10.18 mW, and the standard
cells 13.73 mW against the goal of 15.4 mW. The figure includes the
memories' typical-only views and the specification's fixed 24.4 mW of the
macros, so it is an estimate ([runs/power.rst](runs/power.rst)).

## What is closed and what is open

Release 1.3's layout passes the whole sign-off. `make signoff
SIGNOFF_ARGS=--record`, run on run 28 in a copy of the tree of commit
42c825d, gave `SIGNOFF PASS rac_slice: 28 passed` and passed all fifteen of
its steps: the flow's clock report with the clock slew at TT and its bad
case, the standard-cell power goal, the scan, reset, clock-target,
controller and register checks, the hand-off views, the reset check on
their routed netlist, and the views check ([runs/signoff.rst](runs/signoff.rst)).
Its figures are in [runs/signoff.csv](runs/signoff.csv) (commit ce5d427).
Every domain's mean insertion delay lies within 420 +/- 10 ps in every mode.
No sign-off item is pending: the list of pending items,
[tb/pending](tb/pending), is empty.

Release 1.3 is signed off at the release bars. The release run, `signoff
run signoff/rac_slice.toml --release` at commit 8013dec on run 28, gave
`SIGNOFF PASS rac_slice: 29 passed`, with the mutants bars passed by the
design's own testbench alone (27 of 30, 18 of 20) and the record check
passing 31 of 31. `make signoff` in a fresh clone of 8013dec, with an empty
`HOME`, rebuilt run 28 byte for byte and passed all fifteen steps, its
sign-off run giving `SIGNOFF PASS` as well ([runs/signoff.rst](runs/signoff.rst)).
An earlier clean checkout of 42c825d had failed only `record`, because that
commit still held release 1.2's `runs/signoff.csv`. The figures of this
README come from commit ce5d427 and its records, and those of the reset
port paths from `make reset-port-path` on run 28 at commit 40bdd96; the
commits after 8013dec change records, the README and that report target,
not the design or the flow.

Closed in release 1.3, with their records:

- The mutants bars by the design's own testbench alone, which a release
  counts, passed in the release run: the testbench takes
  `victim_busy`, `gates_open` and `write_errors` (each after an existing
  run, since sign-off allows twelve) and `host_descriptors`, and catches 27
  of 30 and 18 of 20 on the default draw ([runs/mutants.rst](runs/mutants.rst)).
  Mutants 8 and 29 cannot reach the ports, 97 is equal to the RTL once the
  fill refuses ranges that reach slot 63, and 17 needs 2^25 out-of-order
  segments; none is proved by a tool.
- The fill of a descriptor that the slice never writes is specified, field
  by field, with its outcome at the ports and registers, and the RTL and
  the reference model follow it.
- The specification states the rule of `scan_en` high with `test_mode` low,
  and the victim rule as the RTL follows it. Sign-off's netlist simulation
  of `gates_open` showed that the routed netlist shifted its chains in that
  condition, so the scan flops now shift only with `test_mode` high.
- The mean insertion delay: the clock-target script judges it, the trim
  aims on the extraction that agrees with sign-off (the router's reads some
  clock nets up to 12% lighter; the via resistance was not the cause), its
  steps are one or two picoseconds, and `scan_clk`'s entry reaches each
  controller within 2 ps of `func` ([runs/clocks.rst](runs/clocks.rst)).
- `make reset-xcheck-netlist`: the check demanded `cfg_ack` low from the
  assertion, where the specification allows it unknown at power-up; it now
  judges the specification's rule and passes on the routed netlist, which
  `make signoff` checks ([runs/reset.rst](runs/reset.rst)).
- The tag RAMs' gates: open in every cycle because their enable stood at 1
  outside tag writes; now 12.1% of the workload, 8.50 mW less.
- The flow's clock report judges clock slew at TT, and caught a copy of 26
  registers over 163 um (71.2 ps) before sign-off; such copies are now split
  after the tree.
- The last-stage delays in the specification's gating section are measured
  on run 28 by the flow's clock report.
- Why setup margin fell in release 1.2: see [runs/signoff.rst](runs/signoff.rst).
  The flow had read the path about 87 ps more optimistically than
  sign-off; the cause is the launch clock's source latency, below.

Open:

- The SRAMs have only typical views, so every figure that includes them is
  an estimate.
- Mutants 8, 17, 29 (all modules) and 94, 97 (control) survive; 94 is not
  decided (an extra read of a dropped header's index while a write-back is
  held), and no tool has proved any of them equal.
- The worst clock slew at TT is 58.1 ps against 60 ps, at a register
  of the delivery unit (`read_bank_q`), and `clk_dma`'s latest sink is 455.0 ps, 5 ps inside
  the window. The tree builder's skew is 50.5 ps on `clk_core`, where run 18
  had 30.5 ps.
- The reset check tries a later reset only from an idle register port.
- The flow reads each reset port's paths about 87 ps more optimistically
  than sign-off. The cause is found: under `set_max_delay
  -ignore_clock_latency`, sign-off's timer starts the path after the source
  latency of the generated launch clock (the controller path, 87.4 ps for
  `clk_core` on run 28) and the flow's timer does not; with that latency
  added, the flow's slack equals sign-off's +47.0 ps (`make
  reset-port-path`, [runs/signoff.rst](runs/signoff.rst)). The flow's
  repair does not yet count it.

## Using it

You need the installed sign-off command `signoff`, which is the project's
sign-off and is not part of this repository, and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the test command: bench with coverage and mutants, controller simulation, register bridge bench, reset X check, flow through placement, equivalence, scan shift simulation, floorplan checks and early sign-off |
| `make signoff` | the layout to GDS from a clean checkout, the flow's clock report with its bad case, the whole sign-off, the standard-cell power goal, the scan, reset, clock, controller and register checks, the hand-off views, the reset check on their routed netlist, and the views check; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views` | the GDS, LEF, Liberty models, scan netlist and chain description, SPEF and top-level constraints, from the routed layout |
| `make bench` | `signoff run signoff/rac_slice.toml --only lock,design,bench,coverage,mutants` |
| `make rtl-bench` | the same without coverage and mutants |
| `make bench-bad` | every broken RTL variant in `tests/cases` must fail the bench (outside CI) |
| `make place`, `make gds` | the flow to a legal placement, or to the GDS, under `build/flow` |
| `make clock-report`, `make clock-targets` | the flow's clock report of each gate, domain and last stage in each mode with the clock slew at TT, on the open tools' extraction (`make clock-report-bad` shows a weak gate copy failing it), and the clock-target script: utilization, SLVT share, and each domain's mean, sinks and skew in each mode |
| `make reset-port-path` | the worst path from each reset port on the routed layout, as the flow times it and with the launch clock's source latency that sign-off's timer adds |
| `make reset-xcheck`, `make reset-xcheck-netlist` | the four-state reset check on the RTL, and on the routed netlist of the hand-off views |
| `make ctrl-sim`, `make regs-unit`, `make dma-unit` | the controller simulation, the register bridge bench, the dma half's unit bench |
| `make model` | the Murphi models of spill and fill and of the lookup pipeline (outside CI) |
| `make power-breakdown`, `make power-standard-cell` | the power of a sign-off run by cell kind, unit and register group, and the standard-cell share against 15.4 mW (`POWER_TABLE` names the run's `power/instances.tsv`) |
| `make register-activity` | each register group's load fraction and each clock gate's open share in the power window and over the whole workload run; with `POWER_TABLE=` the gates alone, without a sign-off run. `make register-activity-bad` shows that a missing gate, enable or clock makes it fail |

The specification is in [doc/](doc/index.rst), starting with the
[interface](doc/interface.rst), and the [integration notes](doc/integration.rst)
say how to place the slice in the NIC and read its views.
