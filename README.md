# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
48-entry read queue and a 48-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/full7_eco_final.png" width="900" alt="dmc layout of run full-7, cells by kind">

The picture shows the cells of the current layout (run full-7 with its
routed ECO) by kind: register files in black with their names, scan flops
dark blue, logic light blue, buffers green, plain flops and clock gates
red, the two clock controllers ringed in magenta (`nclk`'s west of the
read-request payload macros, `mclk`'s east of the centre), and the pins in
orange on the west (mesh), east (DFI) and north (scan and test) edges
(`make -f flow.mk final-image`).

The current layout (run full-7, RTL of commit 8d2b025 with its four port
repairs) passes the `signoff` command but is **not signed off**, because it
misses the requirements' clock insertion target. The layout was rebuilt
from an empty build folder, with the routed ECO run again after its change,
and one `make signoff SIGNOFF_FLAGS=--record` ran the whole sign-off in
`func`, `shift` and `capture` at SS, TT and FF: SIGNOFF PASS, 28 checks
passed, signoff/pending empty; setup +18.8 ps at SS, hold +8.0 ps at FF,
worst slew 0.2756 ns (0.32 allowed), worst clock slew 45.9 ps (60 allowed),
DRC, LVS, equivalence, gate simulation, crossings and static IR drop (1.93%
worst rail) among them (runs/full-7.rst). The project's own clock check
passes skew (38.1 and 50.9 ps at SS against the requirements' 80 ps) and
the sink check in every mode and corner, and fails insertion through each
clock controller, whose target in the requirements is at most 350 ps:
`mclk` reaches 369.1 ps in `func` and `capture` and `nclk` 360.9 ps in
`shift`, at SS (listed in tests/pending as `clock-insertion`). The pin
order is published (section "RTL freeze").

## Release 1.0

Release 1.0 is commit 40aa9fa, tagged `v1.0`. Its layout (run full-6 with
the routed ECO of run eco-3) passed `signoff` from a fresh clone, and `make
views` built its hand-off views (runs/release-1.0.rst). It was not signed
off, because it missed the same insertion target (366.6 and 353.3 ps), and
its RTL has the four defects that commit 8d2b025 mends (section "Changes
after the freeze"). No release has been made of the current layout.

## Targets and results

Each measured figure names the run and commit that produced it
(runs/index.rst). Timing and electrical figures are sign-off's; clock
skew and insertion are the own clock check's with sign-off's extraction.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Signed off | SIGNOFF PASS at every level and the project's scripts passing | no: `signoff` passes, the own insertion check fails (below) | full-7, 05fb3e4 |
| Sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, nothing pending | full-7, 05fb3e4 |
| Setup, SS, func and capture | 0 ps | +18.8 ps | full-7, 05fb3e4 |
| Setup, SS, shift | 0 ps | +199 ps | full-7, 05fb3e4 |
| Setup, TT and FF, every mode | 0 ps | +170 ps (TT), +246 ps (FF) | full-7, 05fb3e4 |
| Hold, every mode | 0 ps | +26.4 (SS), +18.1 (TT), +8.0 ps (FF) | full-7, 05fb3e4 |
| Slew | 0.32 ns | no pin over (worst 0.2756 ns SS, 0.2674 ns FF; 0.321 ns at FF before the routed ECO) | full-7, 05fb3e4 |
| Clock slew | 60 ps | no pin over (worst 45.9 ps at TT) | full-7, 05fb3e4 |
| Router violations, DRC, LVS | none | 0, 0, pass | full-7, 05fb3e4 |
| IR drop, static | 3% per rail | 1.18% VDD, 1.93% VSS | full-7, 05fb3e4 |
| Power on the workload | - | 74.1 mW (31.5 mW in the register files, 3.0 mW each as specified) | full-7, 05fb3e4 |
| Shift port budgets | from each domain's mean clock arrival | pass | full-7, 05fb3e4 |
| Scan shift through every chain | all 32 chains | 32 of 32 on the routed netlist | full-7, 05fb3e4, scan check |
| Skew, macro clock pins included | at most 80 ps per domain | nclk 38.1 ps, mclk 50.9 ps (SS, every mode); 32.3 and 38.8 ps (FF) | full-7, 05fb3e4, clock check |
| Insertion through each controller | at most 350 ps | **missed**: mclk 369.1 ps (func, capture), nclk 360.9 ps (shift), at SS; nclk 330.7 ps (func, capture), mclk 346.0 ps (shift); FF at most 253.0 ps; listed in tests/pending | full-7, 05fb3e4, clock check |
| Scan-enable slew | within 10% of 0.32 ns at every corner | no pin of any kind over 0.2756 ns (SS) or 0.2674 ns (FF); the scan-enable tree of flow/scan_enable.tcl and the routed ECO's 10% margin | full-7, 05fb3e4 |
| Cells | about 50,000 in the first estimate, corrected to about 84,000 at 48 entries (doc/spec.rst, section 10.5); locked ceiling 100,000, checked at 1.5 times | 86,565 at synthesis (78,921 logic cells) | full-7, 05fb3e4 |
| Utilization | 52% after routing | 52.5% | full-7, 05fb3e4, layout check |
| Outline | about 1.5:1, long side west-east | 233.28 x 156.87 um (1.487:1) | full-7, 05fb3e4, layout check |
| SLVT share | at most 25% of cells | 14.7% of 103,310 cells | full-7, 05fb3e4, layout check |
| Peak throughput | 2.0 mclk per line | 2.0 | full-7, 05fb3e4 |
| Bench runs | all pass | 12 of 12, with the parts `encoding`, `starve`, `count` and `zero` of the port repairs | full-7, 05fb3e4 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the other two listed as equivalent (doc/testbench.rst) | full-7, 05fb3e4 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | full-7, 05fb3e4 |
| Crossings | every crossing listed and of its scheme | 9 of 9 on the final netlist | full-7, 05fb3e4 |
| `make signoff` from an empty build folder | every result rebuilt, one command | the layout from synthesis in 3 h 50 min, the routed ECO rebuilt once after its change (section 3 of runs/full-7.rst), then `make signoff` in 43 min 30 s: SIGNOFF PASS, own checks 8 pass and the listed insertion miss | full-7, 05fb3e4 |
| CI from a clean checkout | aims at 20 min | **missed**: 1,458 s (24.3 min), empty HOME, nothing else running; the flow to placement alone takes about 21 min (synthesis 4.7, floorplan with its timing repair 7.1, placement 9.2) | rehearsal of 1be1725 |
| Hand-off views | GDS, LEF, netlists, SPEF, Liberty, SDC from the Makefile | built by `make views` in 51 min beside the sign-off run; pins, instances, extraction and a DFI clock-to-output equal to the layout; stand-alone SDC per mode with port timing equal to the mode's own, 44 of 44 exceptions with a reason | full-7, 05fb3e4 |
| Routed ECO stage | finishes on the routed layout | part of `make signoff`: 16 min 54 s, router 0 violations, 3 buffers added, slew mended (0.321 ns before) | full-7, 05fb3e4 |

The first full pass (run full-1, the frozen RTL) is recorded in
runs/full-1.rst; runs/full-2.rst compares the two, and runs/full-3.rst
records the pass of `make signoff` from a fresh clone and the routed ECO
tried on full-2. runs/full-4.rst records the first pass of `signoff`, and
runs/full-5.rst its repetition by one `make signoff` from a fresh clone.
runs/tree-1.rst breaks full-5's clock insertion down stage by stage and
records the trials of the fourth arrangement and the global routes of
full-6, runs/eco-1.rst the routed ECO on full-5's layout, runs/eco-2.rst
the routed ECO on full-6 (runs eco-2 and eco-3), runs/release-1.0.rst
release 1.0 built from a fresh clone, and runs/full-7.rst the layout and
sign-off of the RTL with the port repairs.

Sign-off figures are written by `signoff run --record` into
runs/signoff.csv, which the `record` check compares against.

## RTL freeze

The RTL is frozen at commit 9288f5b. After it, an RTL change needs a reason
from a report, a review finding or a failing test. The pin order is the
committed file flow/pin_order.tcl, which the flow's pin placement reads, and
doc/pinout.rst gives every pin's edge and position for the mesh and PHY
owners (generated from the placed database by `make -f flow.mk pin-table`).

### Changes after the freeze

Each RTL change after the freeze answers a review case of doc/design_review.rst
(section 4) or a defect found at the ports, with a bench run or part that
failed before it and passes after it. Run full-1 is laid out from the frozen
RTL; runs full-2 to full-6 and release 1.0 lay out the first four changes,
run full-7 all eight.

| Commit | Change | Reason |
|---|---|---|
| 278e768 | one aged entry served at a time, the first queue to age | R2: an aged write waited 33 us behind aged reads (age limit 8) |
| d1678d6 | precharge-all after `mrst_n` waits 511 cycles; completion after the data at a write latency below 3 | R3, bench run `restart`: tWR 11 of 27 and tRFC 31 of 266 cycles after the reset |
| 7888c46 | mclk-side registers kept through a reset of either domain alone | R4, bench run `restart`: tRP 16 of 19 and tRCD 15 of 21 cycles after `mrst_n` alone |
| da77119 | a timing register write applies once the requests ahead of it have finished | R1, bench run `config`: tWR 15 of 27 cycles behind a late-data write |
| 8d2b025 | RD and WR carry BL\* (CA5), AP (CA10) and, on WR, WR_Partial (CA11) high, and the column on CA8:CA2 | bench part `encoding` (run `order`): RD CA 021d 0020 for 023d 0440, so every column command auto-precharged |
| 8d2b025 | a read that loses the response slot takes the next one | bench part `starve` (run `caps`): six reads unanswered after 1,708 ns among retries and among write completions |
| 8d2b025 | write completions wait in a 16-entry queue on the nclk side, so a free record ends its class count and frees its entry on arrival | bench part `count` (run `busy`): class count held 1,000 ns by a completion waiting for a response credit |
| 8d2b025 | a read-line cap of 0 acts as 1 | bench part `zero` (run `caps`): 22 of 41 requests of another class unanswered behind a read that could never issue |

## What is closed and what is open

Closed: the specification (doc/spec.rst, doc/interface.rst), the design
review table (doc/design_review.rst), the two Murphi models (`make model`, no
error in either), the full RTL at 48 entries with its four port repairs, the
testbench and reference model (all runs pass, coverage and mutants at their
bars), the four-state and clock-controller simulations, the constraints of
the three modes, the crossing list, the flow to GDS with scan insertion,
clock trees, hold repair, the DFI input delay chains, detailed routing,
fill, the threshold-voltage swap and the routed ECO on the routed layout,
and the whole `signoff` run, which passes on run full-7 (SIGNOFF PASS,
nothing pending). The hand-off views (`make views`: GDS, LEF, netlists with
and without supply pins, SPEF and Liberty models at SS, TT and FF in each
mode, each model in a session of its own, and one stand-alone SDC per mode)
were built from the layout of run full-7 and compared with it
(doc/integration.rst, section 6).

Open:

- Clock insertion, the requirements' target of at most 350 ps through each
  controller, is missed, so the layout is not signed off (tests/pending,
  `clock-insertion`): on full-7, 369.1 ps on `mclk` in `func` and
  `capture` and 360.9 ps on `nclk` in `shift` at SS; every other insertion,
  both skews and the sink check meet (own check `clock-tree`). Three
  arrangements of the trees have missed it (full-5: 432 and 397 ps; the
  fourth arrangement on full-6 and full-7, runs/tree-1.rst, section 5). The `mclk` miss lies in the builder's tree
  below the controller (eight levels and two balancing delay buffers), the
  `nclk` one in the 150 um `scan_clk` trunk to the moved controller. It was
  routed without the aim of 10% to spare at global route.
- The routed ECO stage's second route, for a held net let go after the
  first (with new guides from an incremental global route), and its
  DRT-1231 retry have never run: eco-3 and full-7's ECO routed in one
  pass (runs/eco-2.rst, runs/full-7.rst).
- The Liberty models carry no derates and one late table per output arc
  (doc/integration.rst, section 6.3). The stand-alone SDC files name this
  layout's reference pins and need a new build for another layout
  (section 6.4).
- Routing is repeatable only at a fixed thread count: full-5 repeated
  full-4 exactly at 8 threads (12 for detailed routing). Other thread
  counts or tool versions can land on other paths near the limits. Run
  full-7 has not been repeated from a fresh clone.
- A write's class count ends on its free record only while fewer than 16
  completions wait for response credits (dmc interface, section 3).
- A configuration write of an mclk-side register answered within about
  25 ns before a reset of `mclk` alone, or before an earlier
  timing-register write has taken effect, can be lost, and the register
  keeps its old value (dmc interface, section 5).
- Two mutants survive the bench and are listed as equivalent with the
  argument in doc/testbench.rst: the HALT clear, and a write-data line
  search constant that 48 entries cannot reach.
- Two coverage items are not reached (`dmc_admit.v` line 157, the default
  of a state case, and `dmc_egress.v` line 189, the hold of a pending read
  line while the line FIFO is full) and look unreachable; no argument is
  written for them yet.
- The pipeline model counts one age over both queues (doc/models.rst,
  section 2.4).
- In OpenSTA a clock gate whose test enable is held at 1 passes no rising
  edge, so mode SDC reports in OpenROAD leave the port-to-controller part of
  the tree out of the rising-edge latency. The own clock check makes the
  enable unknown to avoid it; sign-off times these registers.

## Tools

The project needs the installed `signoff` command (the sign-off of this
project), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`,
Yosys, OpenROAD, Verilator, Icarus Verilog and Python 3. `make model` also
needs the Debian package `rumur`.

## Use

The test command, which CI runs:

    make ci

It runs the own checks against tests/pending (reference model self-test,
clock-controller pulse simulation, four-state simulation), the sign-off
checks `lock`, `design`, `bench`, `mutants` and `coverage`, the flow through
global placement, the placement check with its negative case, and the early
sign-off of the placed database. The quick tests run beside the flow.
A clean run of commit 1be1725 took 1,458 s (24.3 min), which misses the
aim of 20 minutes, because the flow to placement alone takes about 21. Other targets:

| Target | Does |
|---|---|
| `make test` | own checks and bench through sign-off |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each from the previous stage's database |
| `make signoff` | every stage to GDS where missing, the threshold-voltage swap (variant `vt`), the routed ECO (variant `eco`), the whole sign-off run of that layout, and the own layout checks (scan shift through all 32 chains, clock insertion and skew in every mode and corner, utilization, SLVT share, outline and pin sides, four-state and clock-controller simulations), each with a negative run |
| `make views` | hand-off views of the final layout (variant `eco`, or `VIEWS_LAYOUT`) in build/views: GDS, LEF, netlists with and without supply pins, SPEF at SS, TT and FF, a Liberty model per corner and mode each in a session of its own, one stand-alone SDC per mode (the sign-off helper's reference pins written out, port timing equal to the mode's own SDC), then the reason check on every exception and the comparisons with the layout, each seen to fail on a bad copy |
| `make -f flow.mk pin-table` | the pin position table of doc/pinout.rst |
| `make -f flow.mk route-image` | the routed layout picture (runs/img/*_route.png) from the final GDS (variant `eco`) |
| `make -f flow.mk final-image` | the cells of the final layout by kind, with register files, clock controllers and pins marked (runs/img/full7_eco_final.png) |
| `make macro-libs` | sign-off copies of the register files' Liberty views with the placeholder internal energy set to 0 (flow/macro_lib.py), so each counts the specified 3.0 mW; `bench`, `early` and `signoff` build them |
| `make -f flow.mk vt` | threshold-voltage swap on the routed database as variant `vt` (flow/eco_vt.tcl): cells on the paths that miss setup at SS go to their SLVT twin, which has the same outline and pins, so no cell moves and no wire changes; the routed ECO starts from it |
| `make -f flow.mk eco` | the layout's last stage, variant `eco` on the variant `vt` (flow/eco.tcl): every net with a pin within 10% of the slew limits (0.32 ns at any corner, 60 ps at register clock pins at TT) is split by buffers at its loads, changed cells are legalized with every other cell locked, only their nets are routed again while every other wire is held, then the flow's report and GDS; a net whose worst load slew is over three times its driver's is split whatever its setup slack, others only with 40 ps of slack; `make signoff` builds it and runs the sign-off on it (runs eco-1, eco-2, full-7) |

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | Verilog of every unit; rtl/macros/ holds the register-file simulation models |
| tb/ | self-checking testbench |
| model/ | Python reference model and the Murphi models |
| constraints/ | SDC of each mode and of the flow |
| flow/ | ORFS configuration and the project's Tcl hooks |
| signoff/ | sign-off configuration, locked limits, open items |
| doc/ | specification, interface, review, models, integration notes |
| runs/ | run table and run records |
| tests/ | own checks, test inputs (tests/cases) and open own-check items |
