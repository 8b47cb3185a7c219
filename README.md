# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
48-entry read queue and a 48-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/eco4_final.png" width="900" alt="dmc layout of run full-7 with the routed ECO of run eco-4, cells by kind">

The picture shows the cells of the current layout (run full-7 with the
routed ECO of run eco-4) by kind: register files in black with their names, scan flops
dark blue, logic light blue, buffers green, plain flops and clock gates
red, the two clock controllers ringed in magenta (`nclk`'s west of the
read-request payload macros, `mclk`'s east of the centre), and the pins in
orange on the west (mesh), east (DFI) and north (scan and test) edges
(`make -f flow.mk final-image`).

The current layout (run full-7, RTL of commit 8d2b025 with its four port
repairs, with the routed ECO of run eco-4 at commit 8ea29fd) is **signed
off**: one `make signoff SIGNOFF_FLAGS=--record` ran the whole sign-off in
`func`, `shift` and `capture` at SS, TT and FF, SIGNOFF PASS with 28 checks
passed and signoff/pending empty (setup +17.7 ps at SS, hold +8.0 ps at FF,
worst slew 0.2756 ns against 0.32, worst clock slew 45.9 ps against 60,
DRC, LVS, equivalence, gate simulation, crossings and static IR drop of
1.93% on the worst rail among them), and all nine of the project's own
checks passed, the clock check among them: insertion at most 346.4 ps
(`mclk`, `func` and `capture`) and 337.6 ps (`nclk`, `shift`) at SS
against the requirements' 350 ps, skew 38.1 and 50.9 ps against 80 ps
(runs/eco-4.rst). Full-7 itself was rebuilt from an empty build folder
(runs/full-7.rst); the ECO stage of 8ea29fd was then run again on its
threshold-voltage variant, and `make signoff` built nothing else. The pin
order is published (section "RTL freeze").

## Release 1.0

Release 1.0 is commit 40aa9fa, tagged `v1.0`. Its layout (run full-6 with
the routed ECO of run eco-3) passed `signoff` from a fresh clone, and `make
views` built its hand-off views (runs/release-1.0.rst). It was not signed
off, because it missed the clock insertion target (366.6 and 353.3 ps), and
its RTL has the four defects that commit 8d2b025 mends (section "Changes
after the freeze"). No release has been made of the current layout.

## Targets and results

Each measured figure names the run and commit that produced it
(runs/index.rst). Timing and electrical figures are sign-off's; clock
skew and insertion are the own clock check's with sign-off's extraction.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Signed off | SIGNOFF PASS at every level and the project's scripts passing | yes: SIGNOFF PASS and all nine own checks pass | eco-4, 8ea29fd |
| Sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, nothing pending | eco-4, 8ea29fd |
| Setup, SS, func and capture | 0 ps | +17.7 ps | eco-4, 8ea29fd |
| Setup, SS, shift | 0 ps | +199 ps | eco-4, 8ea29fd |
| Setup, TT and FF, every mode | 0 ps | +185 ps (TT), +257 ps (FF) | eco-4, 8ea29fd |
| Hold, every mode | 0 ps | +26.5 (SS), +18.1 (TT), +8.0 ps (FF) | eco-4, 8ea29fd |
| Slew | 0.32 ns | no pin over (worst 0.2756 ns SS, 0.2674 ns FF; 0.321 ns at FF before full-7's routed ECO) | eco-4, 8ea29fd |
| Clock slew | 60 ps | no pin over (worst 45.9 ps at TT) | eco-4, 8ea29fd |
| Router violations, DRC, LVS | none | 0, 0, pass | eco-4, 8ea29fd |
| IR drop, static | 3% per rail | 1.18% VDD, 1.93% VSS | eco-4, 8ea29fd |
| Power on the workload | - | 74.1 mW (31.5 mW in the register files, 3.0 mW each as specified) | eco-4, 8ea29fd |
| Shift port budgets | from each domain's mean clock arrival | pass | eco-4, 8ea29fd |
| Scan shift through every chain | all 32 chains | 32 of 32 on the routed netlist | eco-4, 8ea29fd, scan check |
| Skew, macro clock pins included | at most 80 ps per domain | nclk 38.1 ps, mclk 50.9 ps (SS, every mode); 32.3 and 38.8 ps (FF) | eco-4, 8ea29fd, clock check |
| Insertion through each controller | at most 350 ps | met: mclk 346.4 ps (func, capture), 330.7 ps (shift); nclk 321.1 ps (func, capture), 337.6 ps (shift); at SS; FF at most 239.3 ps (full-7 before eco-4: 369.1 and 360.9 ps) | eco-4, 8ea29fd, clock check |
| Scan-enable slew | within 10% of 0.32 ns at every corner | no pin of any kind over 0.2756 ns (SS) or 0.2674 ns (FF); the scan-enable tree of flow/scan_enable.tcl and the routed ECO's 10% margin | eco-4, 8ea29fd |
| Cells | about 50,000 in the first estimate, corrected to about 84,000 at 48 entries (doc/spec.rst, section 10.5); locked ceiling 100,000, checked at 1.5 times | 86,565 at synthesis (78,921 logic cells) | eco-4, 8ea29fd |
| Utilization | 52% after routing | 52.5% | eco-4, 8ea29fd, layout check |
| Outline | about 1.5:1, long side west-east | 233.28 x 156.87 um (1.487:1) | eco-4, 8ea29fd, layout check |
| SLVT share | at most 25% of cells | 14.7% of 103,310 cells | eco-4, 8ea29fd, layout check |
| Peak throughput | 2.0 mclk per line | 2.0 | eco-4, 8ea29fd |
| Bench runs | all pass | 12 of 12, with the parts `encoding`, `starve`, `count` and `zero` of the port repairs | eco-4, 8ea29fd |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the other two listed as equivalent (doc/testbench.rst) | eco-4, 8ea29fd |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | eco-4, 8ea29fd |
| Crossings | every crossing listed and of its scheme | 9 of 9 on the final netlist | eco-4, 8ea29fd |
| `make signoff` from an empty build folder | every result rebuilt, one command | not repeated for eco-4: full-7 from synthesis in 3 h 50 min (runs/full-7.rst), the routed ECO of 8ea29fd run again on its vt variant (eco.tcl 597 s, 0 violations), then `make signoff` in 37 min 26 s with nothing else to build: SIGNOFF PASS, own checks 9 pass | eco-4, 8ea29fd |
| CI from a clean checkout | aims at 20 min | **missed**: 1,273 s (21.2 min) on 358eeef with nothing else running, empty HOME; 1,305 s on 8ea29fd with the routed ECO and sign-off beside it; the flow to placement alone takes about 21 min (synthesis 4.7, floorplan with its timing repair 7.1, placement 9.2, on 1be1725) | rehearsals of 358eeef and 8ea29fd |
| Hand-off views | GDS, LEF, netlists, SPEF, Liberty, SDC from the Makefile | built by `make views` in 43 min beside the sign-off run; pins, instances, extraction and a DFI clock-to-output equal to the layout; stand-alone SDC per mode with port timing equal to the mode's own, 44 of 44 exceptions with a reason | eco-4, 8ea29fd |
| Routed ECO stage | finishes on the routed layout | eco.tcl 597 s, router 0 violations in one attempt; 4 buffers added (3 for slew, 1 trunk twin), 1 stacked clock buffer removed, 4 controller cells to SLVT | eco-4, 8ea29fd |

The first full pass (run full-1, the frozen RTL) is recorded in
runs/full-1.rst; runs/full-2.rst compares the two, and runs/full-3.rst
records the pass of `make signoff` from a fresh clone and the routed ECO
tried on full-2. runs/full-4.rst records the first pass of `signoff`, and
runs/full-5.rst its repetition by one `make signoff` from a fresh clone.
runs/tree-1.rst breaks full-5's clock insertion down stage by stage and
records the trials of the fourth arrangement and the global routes of
full-6, runs/eco-1.rst the routed ECO on full-5's layout, runs/eco-2.rst
the routed ECO on full-6 (runs eco-2 and eco-3), runs/release-1.0.rst
release 1.0 built from a fresh clone, runs/full-7.rst the layout and
sign-off of the RTL with the port repairs, and runs/eco-4.rst where
full-7's clock insertion went and the clock edits of the routed ECO that
brought it under 350 ps.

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
and the whole `signoff` run, which passes on full-7 with the routed ECO
of eco-4 (SIGNOFF PASS, nothing pending), the clock insertion and skew
targets among the own checks. The hand-off views (`make views`: GDS, LEF, netlists with
and without supply pins, SPEF and Liberty models at SS, TT and FF in each
mode, each model in a session of its own, and one stand-alone SDC per mode)
were built from that layout and compared with it
(doc/integration.rst, section 6).

Open:

- Clock insertion meets 350 ps by 3.6 ps at the least (`mclk` in `func`
  and `capture` at SS, 346.4 ps). The `mclk` clock-gate tree lies about
  10 ps behind its register tree because of the tree builder's balancing
  delay buffer above it; removing that buffer was timed to break hold on
  scan inputs by up to 0.2 ps at FF (runs/eco-4.rst, section 4). The clock
  edits of eco-4 live in the routed ECO stage; the tree stage still builds
  the shared `scan_clk` port buffer and the stacked `mclk` buffer, which that
  stage mends, and no layout has been built from scratch with them.
- The routed ECO stage's second route, for a held net let go after the
  first (with new guides from an incremental global route), and its
  DRT-1231 retry have never run: eco-3, full-7's and eco-4's ECO routed in
  one pass (runs/eco-2.rst, runs/full-7.rst, runs/eco-4.rst).
- The Liberty models carry no derates and one late table per output arc
  (doc/integration.rst, section 6.3). The stand-alone SDC files name this
  layout's reference pins and need a new build for another layout
  (section 6.4).
- Routing is repeatable only at a fixed thread count: full-5 repeated
  full-4 exactly at 8 threads (12 for detailed routing). Other thread
  counts or tool versions can land on other paths near the limits. Run
  full-7 has not been repeated from a fresh clone; the routed ECO of eco-4
  gave the same database size on each of its runs at 4 threads.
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
A clean run of commit 358eeef with nothing else running took 1,273 s
(21.2 min), which misses the aim of 20 minutes, because the flow to
placement alone takes about 21. Other targets:

| Target | Does |
|---|---|
| `make test` | own checks and bench through sign-off |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each from the previous stage's database |
| `make signoff` | every stage to GDS where missing, the threshold-voltage swap (variant `vt`), the routed ECO (variant `eco`), the whole sign-off run of that layout, and the own layout checks (scan shift through all 32 chains, clock insertion and skew in every mode and corner, utilization, SLVT share, outline and pin sides, four-state and clock-controller simulations), each with a negative run |
| `make views` | hand-off views of the final layout (variant `eco`, or `VIEWS_LAYOUT`) in build/views: GDS, LEF, netlists with and without supply pins, SPEF at SS, TT and FF, a Liberty model per corner and mode each in a session of its own, one stand-alone SDC per mode (the sign-off helper's reference pins written out, port timing equal to the mode's own SDC), then the reason check on every exception and the comparisons with the layout, each seen to fail on a bad copy |
| `make -f flow.mk pin-table` | the pin position table of doc/pinout.rst |
| `make -f flow.mk route-image` | the routed layout picture (runs/img/*_route.png) from the final GDS (variant `eco`) |
| `make -f flow.mk final-image` | the cells of the final layout by kind, with register files, clock controllers and pins marked (runs/img/eco4_final.png) |
| `make macro-libs` | sign-off copies of the register files' Liberty views with the placeholder internal energy set to 0 (flow/macro_lib.py), so each counts the specified 3.0 mW; `bench`, `early` and `signoff` build them |
| `make -f flow.mk vt` | threshold-voltage swap on the routed database as variant `vt` (flow/eco_vt.tcl): cells on the paths that miss setup at SS go to their SLVT twin, which has the same outline and pins, so no cell moves and no wire changes; the routed ECO starts from it |
| `make -f flow.mk eco` | the layout's last stage, variant `eco` on the variant `vt` (flow/eco.tcl): every net with a pin within 10% of the slew limits (0.32 ns at any corner, 60 ps at register clock pins at TT) is split by buffers at its loads, changed cells are legalized with every other cell locked, only their nets are routed again while every other wire is held, then the flow's report and GDS; a net whose worst load slew is over three times its driver's is split whatever its setup slack, others only with 40 ps of slack; a port buffer shared by repeater chains whose first repeaters are more than 20 um apart gets a twin for each further chain, a buffer stacked on a controller's clock gate with under 40 ps of slew at its input is removed, and after the route each controller's clock gate and multiplexer take their SLVT twins; `make signoff` builds it and runs the sign-off on it (runs eco-1, eco-2, full-7, eco-4) |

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
