# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
48-entry read queue and a 48-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/full5_final.png" width="900" alt="dmc signed-off layout, cells by kind (run full-5)">

The picture shows the cells of the signed-off layout (run full-5) by kind:
register files in black with their names, scan flops dark blue, logic light
blue, buffers green, plain flops and clock gates red, the two clock
controllers ringed in magenta at the centre, and the pins in orange on the
west (mesh), east (DFI) and north (scan and test) edges
(`make -f flow.mk final-image`).

The layout of run full-5 is **signed off**: one `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 8e81367 with an empty
build folder rebuilt every result from the committed files in 4 h 15 min
(synthesis to GDS, routed with no router violation, a threshold-voltage swap
of four cells on the routed layout, variant `vt`) and ran the whole
sign-off in `func`, `shift` and `capture` at SS, TT and FF: SIGNOFF PASS
with signoff/pending empty, setup +14.8 ps at SS, hold +6.3 ps at FF, slew
and clock slew met, DRC, LVS, equivalence, gate simulation, crossings and
static IR drop (1.51% VDD, 2.14% VSS) among them. Its clock trees miss the
project's own insertion and `mclk` skew limits at SS (tests/pending).

The flow at this commit builds a **new layout that is not yet signed
off**: a fourth clock tree arrangement (controllers between their pins and
sinks, trunk repeaters, root drivers, register-file branches balanced by
arrival) and a designed scan-enable tree (runs/tree-1.rst). Its run full-6
is routed with no router violation. On the routed layout both clock skews
meet 80 ps in every mode and corner (37.9 and 55.8 ps at SS, against 70 and
109 ps on full-5), and insertion at SS falls to 331 ps on `nclk` and
367 ps on `mclk` in `func` (full-5: 432 and 397 ps). Two figures still
miss 350 ps: `mclk` in `func` and `capture` (366.6 ps) and `nclk` in
`shift` (353.3 ps). Its sign-off in the working copy met setup and hold
in every mode and corner and passed 27 checks, DRC, LVS, equivalence and
IR drop among them, and failed on slew: 8 logic pins at 0.3249 ns at FF
against 0.32 ns, and one register clock pin at 60.035 ps at TT against 60
(SIGNOFF FAIL, runs/tree-1.rst, section 6). `make signoff` from this commit rebuilds
full-6's layout, not full-5's. The pin order is published (section "RTL
freeze").

## Targets and results

Each measured figure names the run and commit that produced it
(runs/index.rst). Run full-5 (commit 8e81367, one `make signoff` from a
fresh clone) gave the figures of full-4b below again: 121 of the 122 figures
of sign-off's report equal (the other is a simulation's run time), and the
own layout and clock checks printed the same figures. Placed timing uses ideal clocks and placement parasitics;
clock figures use placement parasitics after the tree.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, nothing pending | full-4b, 5dbe8a5 flow + 520325f swap and sign-off |
| Setup, SS, func and capture | 0 ps | +14.8 ps (u_sched.cmp_addr to u_sched.u_wq.g_hold flags; -12.7 ps before the swap) | full-4b, sign-off |
| Setup, SS, shift | 0 ps | +275 ps | full-4b, sign-off |
| Setup, TT and FF, every mode | 0 ps | +269 ps (TT), +387 ps (FF) between registers; +168 ps (TT), +247 ps (FF) to outputs | full-4b, sign-off |
| Hold, every mode | 0 ps | +27.5 (SS), +16.3 (TT), +6.3 ps (FF) | full-4b, sign-off |
| Slew | 0.32 ns | no pin over (worst 0.3185 ns at FF, a scan-enable net of fanout 66) | full-4b, sign-off |
| Clock slew | 60 ps | no pin over (worst 52.7 ps at TT) | full-4b, sign-off |
| Router violations, DRC, LVS | none | 0, 0, pass | full-4b, sign-off |
| IR drop, static | 3% per rail | 1.51% VDD, 2.14% VSS | full-4b, sign-off |
| Power on the workload | - | 73.1 mW (31.5 mW in the register files, 3.0 mW each as specified) | full-4b, sign-off |
| Shift port budgets | from each domain's mean clock arrival | pass | full-4b, sign-off |
| Scan shift through every chain | all 32 chains | 32 of 32 on the routed netlist | full-4b, scan check |
| Skew, macro clock pins included | at most 80 ps per domain | nclk 70 ps (SS), 64 ps (FF); mclk 109 ps (SS), 78.5 ps (FF) | full-4b, clock check |
| Insertion through each controller | at most 350 ps | up to 432 ps nclk, 397 ps mclk (SS, func); 295 and 266 ps (FF) | full-4b, clock check |
| Skew, fourth tree | at most 80 ps per domain | nclk 37.9 ps, mclk 55.8 ps (SS, every mode); 34.2 and 44.3 ps (FF) | full-6 routed, flow extraction, 761070d |
| Insertion, fourth tree | at most 350 ps | nclk 331.0 ps (func, capture), 353.3 ps (shift); mclk 366.6 ps (func, capture), 342.0 ps (shift), all at SS; FF at most 249.3 ps | full-6 routed, flow extraction, 761070d |
| Scan-enable slew | within 10% of 0.32 ns at every corner | 0.155 ns SS, 0.079 ns FF on the placement estimate (scan-enable tree); 0.2806 ns FF on full-5's layout after the routed ECO | full-5 placement with flow/scan_enable.tcl; eco-1, bbaa450 |
| Cells | about 50,000 in the first estimate, corrected to about 84,000 at 48 entries (doc/spec.rst, section 10.5); locked ceiling 100,000, checked at 1.5 times | 84,001 at synthesis (76,912 logic cells) | full-4b, sign-off |
| Utilization | 52% after routing | 51.9% | full-4b, layout check |
| Outline | about 1.5:1, long side west-east | 233.28 x 156.87 um (1.487:1) | full-4b, layout check |
| SLVT share | at most 25% of cells | 14.4% of 102,743 cells | full-4b, layout check |
| Peak throughput | 2.0 mclk per line | 2.0 | full-4b, sign-off |
| Bench runs | all pass | 12 of 12 (with the shift, capture, hit-rule, timing-history and finding 5.1 cases) | bench-t2, bbaa450 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the other two listed as equivalent (doc/testbench.rst) | bench-t2, bbaa450 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | bench-t2, bbaa450 |
| Crossings | every crossing listed and of its scheme | 9 of 9 on the final netlist | full-4b, sign-off |
| `make signoff` from a clean checkout | every result rebuilt, one command | SIGNOFF PASS, 27 checks passed (lock not applicable in the clone's folder; it passes from the working copy), own checks 7 pass and the listed clock miss; 15,313 s (detailed route 2 h 33 min) | full-5, 8e81367 |
| CI from a clean checkout | well inside 180 min | 1,805 s (30 min), empty HOME | rehearsal of 6ed3320 |
| Hand-off views | GDS, LEF, netlists, SPEF, Liberty, SDC from the Makefile | built by `make views` in 23 min 55 s, pins, instances and extraction equal to the layout | full-5 layout, 4dfda11 |
| Routed ECO stage | finishes on the signed-off layout | 13 min 47 s, router 0 violations, 18 nets rerouted | eco-1, bbaa450 |

The first full pass (run full-1, the frozen RTL) is recorded in
runs/full-1.rst; runs/full-2.rst compares the two, and runs/full-3.rst
records the pass of `make signoff` from a fresh clone and the routed ECO
tried on full-2. runs/full-4.rst records the signed-off pass, and
runs/full-5.rst its repetition by one `make signoff` from a fresh clone.
runs/tree-1.rst breaks full-5's clock insertion down stage by stage and
records the trials of the fourth arrangement and the global routes of
full-6, and runs/eco-1.rst the routed ECO on full-5's layout.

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
(section 4) with a bench run that failed before it and passes after it. Run
full-1 is laid out from the frozen RTL, so none of these is in its layout;
runs full-2 and full-3 lay out all four.

| Commit | Change | Reason |
|---|---|---|
| 278e768 | one aged entry served at a time, the first queue to age | R2: an aged write waited 33 us behind aged reads (age limit 8) |
| d1678d6 | precharge-all after `mrst_n` waits 511 cycles; completion after the data at a write latency below 3 | R3, bench run `restart`: tWR 11 of 27 and tRFC 31 of 266 cycles after the reset |
| 7888c46 | mclk-side registers kept through a reset of either domain alone | R4, bench run `restart`: tRP 16 of 19 and tRCD 15 of 21 cycles after `mrst_n` alone |
| da77119 | a timing register write applies once the requests ahead of it have finished | R1, bench run `config`: tWR 15 of 27 cycles behind a late-data write |

## What is closed and what is open

Closed: the specification (doc/spec.rst, doc/interface.rst), the design
review table (doc/design_review.rst), the two Murphi models (`make model`, no
error in either), the full RTL at 48 entries, the testbench and reference
model (all runs pass, coverage and mutants at their bars), the four-state and
clock-controller simulations, the constraints of the three modes, the
crossing list, the flow to GDS with scan insertion, clock trees, hold
repair, the DFI input delay chains, detailed routing, fill and the
threshold-voltage swap on the routed layout, and the whole sign-off, which
passes (runs full-4b and full-5, SIGNOFF PASS, nothing pending). The
hand-off views (`make views`: GDS, LEF, netlists with and without supply
pins, SPEF and Liberty models at SS, TT and FF in each mode, each model in a
session of its own, and the mode SDC) were built from the signed-off layout
of full-5 and compared with it (doc/integration.rst, section 6).

Open:

- Sign-off of the new layout. Run full-6 (fourth clock tree, scan-enable
  tree) is routed with no router violation. Its sign-off fails on slew at
  8 logic pins (0.3249 ns at FF against 0.32) and on clock slew at one
  register (60.035 ps at TT against 60), which the routed ECO stage is to
  mend. The signed-off layout is still full-5's, built by the flow
  of commit fe74817.
- Clock insertion, the project's own limit (tests/pending): on full-6,
  366.6 ps on `mclk` in `func` and `capture` and 353.3 ps on `nclk` in
  `shift` at SS against 350 ps; every other insertion and both skews meet
  (runs/tree-1.rst, section 5). The `mclk` miss lies in the builder's tree
  below the controller (eight levels and two balancing delay buffers), the
  `nclk` one in the 150 um `scan_clk` trunk to the moved controller. It was
  routed without the aim of 10% to spare at global route.
- The scan-enable slew of full-5 (0.3185 ns at FF on the scan enable of
  u_rdp.capture_data, fanout 66) is met with 1.5 ps to spare. The
  scan-enable tree of flow/scan_enable.tcl removes it at the source from
  full-6 on, and the routed ECO eco-1 shows the change on full-5's layout.
- The routed ECO stage (`make -f flow.mk eco`) finished once on full-5's
  layout (eco-1). Three edits made after that run (blocking nets listed
  with the changed ones, a wire check on every rerouted net, the
  `ECO_LAYOUT` name) have not run yet, and its DRT-1231 retry has never
  been exercised.
- The hand-off SDC of each mode sources the sign-off command's helper for
  the port budgets (`at_mean_arrival`), so the copies in build/views do not
  stand alone. The Liberty models carry no derates and one late table per
  output arc (doc/integration.rst, section 6.3).
- Routing is repeatable only at a fixed thread count: full-5 repeated
  full-4 exactly at 8 threads (12 for detailed routing). Other thread
  counts or tool versions can land on other paths near the limits.
- A configuration write answered within about 25 ns before a reset of
  `mclk` alone can be lost, and the register keeps its old value (dmc
  interface, section 5).
- Two mutants survive the bench and are listed as equivalent with the
  argument in doc/testbench.rst: the HALT clear, and a write-data line
  search constant that 48 entries cannot reach.
- Two coverage items are not reached (`dmc_admit.v` line 157, the default
  of a state case, and `dmc_egress.v` line 152) and look unreachable; no
  argument is written for them yet.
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
sign-off of the placed database. A clean run of commit 6ed3320 took 30
minutes. Other targets:

| Target | Does |
|---|---|
| `make test` | own checks and bench through sign-off |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each from the previous stage's database |
| `make signoff` | every stage to GDS where missing, the threshold-voltage swap (variant `vt`), the whole sign-off run of that layout, and the own layout checks (scan shift through all 32 chains, clock insertion and skew in every mode and corner, utilization, SLVT share, outline and pin sides, four-state and clock-controller simulations), each with a negative run |
| `make views` | hand-off views of the signed-off layout (variant `vt`, or `VIEWS_LAYOUT`) in build/views: GDS, LEF, netlists with and without supply pins, SPEF at SS, TT and FF, a Liberty model per corner and mode each in a session of its own, the SDC of each mode, then the reason check on every exception and the comparisons with the layout, each seen to fail on a bad copy |
| `make -f flow.mk pin-table` | the pin position table of doc/pinout.rst |
| `make -f flow.mk route-image` | the routed layout picture (runs/img/full5_route.png) from the signed-off GDS (variant `vt`) |
| `make -f flow.mk final-image` | the cells of the signed-off layout by kind, with register files, clock controllers and pins marked (runs/img/full5_final.png) |
| `make macro-libs` | sign-off copies of the register files' Liberty views with the placeholder internal energy set to 0 (flow/macro_lib.py), so each counts the specified 3.0 mW; `bench`, `early` and `signoff` build them |
| `make -f flow.mk vt` | threshold-voltage swap on the routed database as variant `vt` (flow/eco_vt.tcl): cells on the paths that miss setup at SS go to their SLVT twin, which has the same outline and pins, so no cell moves and no wire changes; `make signoff` builds it and signs it off |
| `make -f flow.mk eco` | a change on the signed-off layout as variant `eco` (flow/eco.tcl): changed cells legalized with every other cell locked, only their nets routed again while every other wire is held, then the flow's report and GDS; not part of `make signoff` (run eco-1) |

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
