# Damask-RAC reassembly cache slice

`rac_slice` is the TCP reassembly cache for one port of a four-port 200 GbE
offload NIC. It takes payload segments from the protocol engine on a 256-bit
AXI4-Stream, delivers each connection's bytes in sequence order on a second
stream, keeps out-of-order payload for 256 resident connections out of 64K in
four 256x128 payload macros, and spills cold connections to host memory over
a 128-bit AXI4 master. It is one flat ASAP7 block of about 66,000 routed
cells and 14 SRAM macros, timed at 900 MHz (`clk_core`), 1.0 GHz (`clk_dma`)
and 100 MHz (`clk_cfg`, `scan_clk`) in functional, scan shift and at-speed
capture modes, with a clock controller per fast domain.

![Floorplan of release 1.5: macros, placed cells and pins](doc/layout_small.png)

This is release 1.5. It is release 1.3 with two changes made as ECOs on
routed databases. Release 1.4 added the counter clear on release 1.3's
routed database (run 28): a write to any statistics counter clears it, a
write to `AXI_ERRORS` clears `LAST_ERROR` with it, and `ID` reads
0x5241_4302. Release 1.5 repairs four faults of the RTL by a second ECO on
release 1.4's routed database: a duplicate far behind `E` that arrived
while a drain was owed was delivered as in-order data, a dma reset during
a fill's page-record read leaked the pages of its kept ranges, a reset
pulse shorter than two clock periods reopened the handshake outputs on the
state from before the reset, and a domain reset changed register read
data while the bridge could be capturing it (the specification, section
Release 1.5 as an ECO). The ports, registers and `ID` of release 1.4 stay.

Release 1.3's RTL, testbench, model, constraints and flow stay frozen, so
`make` still builds its database byte for byte. Both changes are patches
in [eco/](eco/) that make applies to a copy under `build/eco`, and each ECO
is a scripted stage: `15_functional_eco` (release 1.4, 368 cells) on run
28, and `16_fixes_eco` (release 1.5, 103 cells) on its result, each adding
cells beside the registers they serve and moving none
([runs/eco.rst](runs/eco.rst)). Release 1.5 is signed off by its own
configuration, `signoff/rac_slice_eco.toml`, with the limits of release
1.3, a frozen table taken from release 1.4's routed database and the
ECO's own goals. The figures below come from the layout of commit 784cf11
(`16_fixes_eco.def` md5 d97af6db..., the same layout since 6ad3811) and its
recording sign-off run at that commit (the rows of `rac_slice_eco` in
[runs/signoff.csv](runs/signoff.csv)), and for release 1.4 from its
recorded run, unless the run column says otherwise. The picture shows the
floorplan of release 1.5 (`make eco-pictures`);
[runs/eco/fixes_cells.png](runs/eco/fixes_cells.png) marks release 1.5's
cells and [runs/eco/eco_cells.png](runs/eco/eco_cells.png) release 1.4's.

Earlier releases still build from their commits: release 1.4 (ECO on run
28) from 33143be, with its release run at 15ccfe1; release 1.3 (RTL
36f56ab, run 28) from 8013dec, with its release run at the same commit;
release 1.2 (RTL a37da28, run 18) from bf4ea50, with its release run at
e754c94; release 1.1 (RTL 23a8a96, run 15) from 3fcc3c1, release run at
ad762a1; release 1.0 (RTL 23a8a96, run 12) from fed4ea5, release run at
560cce0. Since commit 6ad3811 `make signoff` signs off the delivered release
alone: it builds release 1.3's database and release 1.4's ECO stage as the
inputs of release 1.5's stage, and runs the sign-off command and the
project's checks on release 1.5's layout. The sign-off of release 1.3's own
layout stays as `make signoff-run`; that of release 1.4's layout, with its
own checks, runs at 33143be.

| Target (specification) | Release 1.5 (second ECO) | Release 1.4 (ECO on run 28) | Run |
|---|---|---|---|
| About 48,000 cells, `NUM_RANGES` 2 to 4 | 51,196 synthesized from the patched RTL (51,182 by the sign-off size check); 66,078 cells routed, 103 added by the second ECO | 51,371 (51,357); 65,975 routed, 368 added | synthesis, sign-off size |
| ECO: at most 650 cells added, none moved or removed | 103 added to release 1.4's database, 0 moved, 0 removed, 0 resized, 249 nets routed again | 368 added to run 28, 0 moved, 0 removed, 0 resized, 713 nets | sign-off frozen, goals |
| Frozen: ports, pins, pin order, outline, placement, clock tree | kept against release 1.4's database, 6 of 6 items | kept against run 28, 6 of 6 | sign-off frozen |
| 1.6:1 outline at 56% starting utilization | die 228.96 x 143.10 um (32,764 um2, ratio 1.60), core 224.64 x 138.78 um; 55.0% at the floorplan, 62.9% routed | the same outline; 55.0%, 62.9% routed | sign-off goals, floorplan check |
| Setup and hold in every mode at SS and FF, 5% OCV | met, 60 of 60 items: worst setup +47.8 ps at SS (func and capture, `rst_core_n` to `delivery_tvalid`), +80.6 ps between registers (`trim_q[10]` through the new saturated-trim test to a page-record gate's enable), +248.1 ps in shift; worst hold +9.3 ps at FF | +47.4 ps, +109.4 ps between registers, +248.8 ps in shift; hold +9.3 ps | sign-off |
| Port budgets from the mean clock arrival | met within the slack above | met | sign-off |
| Insertion delay: each domain's mean within 420 +/- 10 ps, every sink within 420 +/- 40 ps, each mode | unchanged: means 414.0 / 418.9 / 419.7 ps in func and 415.2 / 417.4 / 420.3 ps in shift; every sink from 401.5 to 455.1 ps | 413.9 / 418.8 / 419.7 ps, 415.1 / 417.3 / 420.3 ps; 401.5 to 455.0 ps | clock targets, sign-off clocks |
| Skew 80 ps per domain, SRAM clock pins included | 50.5 / 39.8 / 6.3 ps | 50.5 / 39.7 / 6.4 ps | clock targets |
| SLVT at most 32% of cells | 5.0% | 5.0% | clock targets |
| Static IR drop 3% per rail | 1.21% (VDD), 0.80% (VSS) | 1.21%, 0.80% | sign-off |
| Slew, capacitance, fanout; clock slew at TT 60 ps | met in every mode and corner; worst clock slew at TT 58.1 ps | met; 58.1 ps | sign-off, `make eco-clock-report` |
| No `clk_cfg` launch into a clock-gate enable (review finding E1) | 0 paths into the 391 register gates in every mode; both bad cases fail | 0 paths | `make eco-gate-enable-paths` |
| 1,000 arrival and delivery beats per kcycle, 500 segments per kcycle | 1000, 1000, 500 | the same | bench workload run |
| Reordered traffic at the port's 200 Gb/s | swapped pairs 1000 / 1000, reordered 979 / 973, 500 behind a drain | the same | bench workload run |
| DRC and LVS of the GDS | pass | pass | sign-off |
| Mutants, the design's own testbench alone: 26 of 30, 14 of 20 in control logic | 28 of 30 and 18 of 20, drawn from the patched RTL | 28 of 30 and 18 of 20 | sign-off, release run |
| Power on the workload run at most 71.3 mW (release 1.2's goal) | 47.61 mW | 47.61 mW | sign-off power, goals |
| Standard-cell power at most 15.4 mW (release 1.2's goal) | 13.73 mW | 13.73 mW | `make eco-power-standard-cell` |

The power on the workload run is 47.61 mW at SS against the goal of 71.3
mW (56.46 mW in release 1.2, 89.2 mW in release 1.0), and the standard
cells draw 13.73 mW against the goal of 15.4 mW; the repairs of release 1.5
moved the total by 2 uW. The figure includes the memories' typical-only
views and the specification's fixed 24.4 mW of the macros, so it is an
estimate ([runs/power.rst](runs/power.rst)).

## What is closed and what is open

Release 1.5 passes the whole sign-off of its own configuration. From an
empty build folder, `make eco-gds` built release 1.3's run 28 byte for
byte (`14_eco.def` md5 9c2ede3c...), release 1.4's ECO layout byte for
byte (`15_functional_eco.def` md5 669ee26c...) and release 1.5's
(`16_fixes_eco.def` md5 d97af6db...), and `make signoff
ECO_SIGNOFF_ARGS=--record` on that build, in the working tree of commit
784cf11, passed all 20 steps. Its sign-off step gave `SIGNOFF PASS rac_slice_eco:
29 passed`, with the frozen check keeping the ports, pins, pin order,
outline, placement and clock tree of release 1.4's database, equivalence
of the ECO netlist with the resynthesized patched RTL, and all ten goals
met ([runs/signoff.rst](runs/signoff.rst)). The project's own checks
passed on the same layout: the ECO comparison, the gate-enable check and
its two bad cases, the flow's clock report and its bad case, the reset
port paths, the scan shift through every chain, the reset X check, the
clock-target script, the controller and register bridge benches, the
floorplan check, the standard-cell power, and the hand-off views rebuilt
from the ECO database with the reset check on their netlist and the views
check with its bad case ([runs/eco.rst](runs/eco.rst)). No sign-off item is
pending: [tb/pending](tb/pending) is empty.

Release 1.5 is signed off at the release bars. The release run, `signoff
run signoff/rac_slice_eco.toml --release` at commit 6e6c7d8, which holds
the recorded rows, gave `SIGNOFF PASS rac_slice_eco: 30 passed`, with both
mutants bars passed by the patched testbench alone (28 of 30, 18 of 20)
and the record check passing 31 of 31 ([runs/signoff.rst](runs/signoff.rst)).
The commits after 6e6c7d8 change records and documents alone, not the
design, the patches, the flow or the sign-off configuration.

One item of that pass is a waiver, and sign-off prints it as not
verified: the crossings of `rst_core_n` and `rst_dma_n` into the first
stages of their synchronizers are listed as scheme `other`, because the
first stage now also feeds the term that holds the handshake outputs low
until both stages have released, where the reset scheme asks that it feed
the second stage alone. The reason, in `signoff/rac_slice_eco.toml` and in
the specification, section Resets: the first stage can be unresolved only
in the cycle after the edge at which it releases, and in that cycle the
second stage holds the term low by itself. That argument is reasoning
alone; no proof or simulation of an unresolved first stage was run.

CI runs the frozen design's bench (`make rtl-bench`) and the patched
copy's lock, design, bench, coverage and mutants (`make eco-bench`), so a
change to a patch is tested at every landing. `.ci/run` on a clean clone
of commit 784cf11 passed all 13 steps in 19 minutes.

Closed in release 1.5:

- A duplicate far behind `E` that arrived while a drain was owed was
  delivered as bytes from `E` on. A segment is now stored behind a drain
  only while its saturated trim is below 2,047; one further behind passes
  as a cut-through duplicate and is counted in `SEG_DUP`. Bench case
  `duplicate_behind_drain` sends 37 such duplicates (65,537 to 67,035 bytes
  before `E`, and at `E` + 2^31) 0 to 16 cycles after a queued drain; on
  release 1.4's RTL it saw 24 wrong bytes delivered.
- A dma reset during a fill's page-record read leaked the pages of its
  kept ranges. `kept_q` now survives that clear, so the fail state frees
  them. Bench case `record_read_reset` (ranges of 2 to 6 pages) found two
  pages still allocated on release 1.4's RTL.
- A reset pulse shorter than two clock periods reopened the handshake
  outputs on the state from before the reset. They now stay low until
  both synchronizer stages have released. Bench case `reset_pulse` pulses
  `rst_core_n` and `rst_dma_n` for 0.1 to 1.9 periods between edges, under
  traffic, in spills and in a fill; on release 1.4's RTL `arrival_tready`
  and `delivery_tvalid` rose 0.121 ns after a 0.111 ns pulse.
- A domain reset changed register read data while the acknowledge was
  high. Both slaves now hold the read data in reset while the acknowledge
  is high, and the assertion `a_rdata_held` in each slave fails whenever
  the read data changes under a high acknowledge. Bench case
  `read_across_reset` reads `PAGE_RESERVE` and `DESC_BASE_LO` with the
  domain's reset asserted 0 to 45 ns after the request and checks the value
  or 0.
- `make eco-bench-bad` rejects all ten bad cases of the patched RTL, each
  new one (`tests/cases/eco_bench_*`, one undoing each repair) in the run
  of its own case; the run was made at commit d56701b, before the layout,
  and the patches have not changed since.
- The documents: the in-reset window of the register bridge (about 2
  `T_dst` + 4 `T_cfg`), the wait before the first access after a cfg reset
  (about 3 `T_dst` + 3 `T_cfg` for a slow destination clock), which replaces
  the README's earlier open point on the bridge, the end of the capture
  pulse pair (9.5 PLL periods, `scan_en` low for at least 11 ns), the order
  of a read and a write error in `LAST_ERROR`, the integration notes'
  pointers to the delivered views instead of earlier layouts' figures, and
  the gaps a reader had to guess (`host_rready`, the latency of a local
  access after a cfg reset, a segment that straddles half the sequence
  space, the reordering workload with `NUM_RANGES` below 4, page reads
  after a read error, a duplicate behind a drain).

Open:

- The waiver above: the structure of the two fast-domain reset crossings
  is not verified by sign-off.
- `read_across_reset` judges the hold of the read data through
  `a_rdata_held` alone. Without wire delays a read that meets a reset
  returns the value or 0 at the port whether or not the data changed, so
  the case at the ports cannot fail by itself; a probe into the slaves,
  with which it caught the fault on release 1.4, is not allowed in the
  sign-off bench. No delay simulation of the bridge's capture was run on
  the repaired RTL.
- The bench's page-record check lets a spill that a dma reset cut write
  records after the release with no page written again (into slots that
  no host descriptor names), which the specification allows.
- The reset X check in `make signoff` (`reset-xcheck`) runs on the frozen
  RTL of release 1.3; the patched RTL's resets are checked on the routed
  netlist of the views (`eco-reset-xcheck-netlist`) and by the bench.
- Sign-off's rtl check proves 14,114 of 14,245 registers' next states
  equal to the patched RTL and rests 131 compare points (bits of
  `u_core.u_desc.last_desc_q` and more) on 64 random runs of 20,000 cycles,
  which it notes as not a full proof; the equivalence check proves every
  register of the ECO netlist equal to the resynthesized patched RTL.
- The SRAMs have only typical views, so every figure that includes them is
  an estimate.
- Mutants 8 and 29 (all modules) and 94 and 97 (control) survive on the
  patched design's draw, as in releases 1.3 and 1.4; no tool has proved
  any of them equal ([runs/mutants.rst](runs/mutants.rst)).
- The margins of release 1.3 stay: clock slew at TT 58.1 ps against 60,
  `clk_dma`'s latest sink 455.1 ps against 460, `clk_core` skew 50.5 ps.
  The repairs took the worst register path to +80.6 ps (+109.4 in release
  1.4), through the saturated-trim test, which sits at the trim register
  92 um from `behind_q`.
- The testbench never saw a late clear after a reset remove counts: in
  every trial the count held all events since the release, which the rule
  allows. A lost clear and one made before the first event look alike at
  the ports.
- An own equivalence proof of the ECO's routed netlist against the patched
  RTL gave no answer in 900 or 1,800 s on release 1.4 and was not tried on
  release 1.5; sign-off's equivalence check is the proof that stands.
- The reset check tries a later reset only from an idle register port, and
  the flow's repair does not count the launch clock's source latency on
  the reset ports (release 1.3's open points; the ECO stages time the reset
  ports as sign-off does).
- `make signoff` no longer signs off release 1.3's or release 1.4's own
  layout; those stand at their commits (above), and `make signoff-run`
  still signs off release 1.3's.

The items closed in release 1.4 and earlier are in the README of commit
33143be and in the run records ([runs/](runs/README.rst)).

## Using it

You need the installed sign-off command `signoff`, which is the project's
sign-off and is not part of this repository, and the tools named in
[tools/README.rst](tools/README.rst), which also says which tool runs each
step.

| Command | What it does |
|---|---|
| `make ci` | the test command: the frozen design's bench, the bench of the patched copy (release 1.5) with coverage and mutants, controller simulation, register bridge bench, reset X check, flow through placement, equivalence, scan shift simulation, floorplan checks and early sign-off |
| `make signoff` | the whole sign-off of the delivered release from a clean checkout: release 1.3's layout and both ECO stages to release 1.5's GDS, the comparison of release 1.3's netlist with the patched synthesis, the gate-enable check with its bad cases, the whole sign-off of `rac_slice_eco`, the standard-cell power goal with its bad case, the flow's clock report with its bad case, the reset port paths, the scan shift, the reset X check on the frozen RTL, the clock-target script, the controller and register bridge benches, the floorplan check, the hand-off views, the reset check on their routed netlist and the views check with its bad case, all on release 1.5's layout. `ECO_SIGNOFF_ARGS=--record` renews the rows of `rac_slice_eco` in `runs/signoff.csv`; `make signoff-run SIGNOFF_ARGS=--record` signs off release 1.3's own layout and renews the rows of `rac_slice` |
| `make views` | the GDS, LEF, Liberty models, scan netlist and chain description, SPEF and top-level constraints, from the routed layout (`make eco-views` from the ECO layout, into `build/eco/views`) |
| `make bench` | `signoff run signoff/rac_slice.toml --only lock,design,bench,coverage,mutants` |
| `make rtl-bench` | the same without coverage and mutants |
| `make eco-bench` | `signoff run signoff/rac_slice_eco.toml --only lock,design,bench,coverage,mutants` on the patched copy |
| `make bench-bad`, `make eco-bench-bad` | every broken RTL variant in `tests/cases` must fail the bench of the frozen design, or of the patched copy (outside CI) |
| `make eco-copy`, `make eco-synth`, `make eco-compare` | the patches of `eco/` applied to a copy under `build/eco`, its synthesis by the frozen script, and its comparison with release 1.3's netlist |
| `make eco-layout`, `make eco-gds` | the two ECO stages on release 1.3's routed database, and the GDS of the second, under `build/eco/results` |
| `make gate-enable-paths` | no path from a `clk_cfg` register or port to a register clock gate's enable, in every mode (`make eco-gate-enable-paths` on the ECO layout; the `-bad` targets show two spoiled layouts failing it) |
| `make floorplan-picture`, `make eco-pictures` | the floorplan without the supply grid and routing, and that of release 1.5 with the cells of its ECO stage marked |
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
