# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
48-entry read queue and a 48-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/full6_eco_final.png" width="900" alt="dmc signed-off layout, cells by kind (release 1.0)">

The picture shows the cells of the signed-off layout (release 1.0: run
full-6 with the routed ECO) by kind: register files in black with their
names, scan flops dark blue, logic light blue, buffers green, plain flops
and clock gates red, the two clock controllers ringed in magenta (`nclk`'s
west of the read-request payload macros, `mclk`'s east of the centre), and
the pins in orange on the west (mesh), east (DFI) and north (scan and test)
edges (`make -f flow.mk final-image`).

The layout of **release 1.0** (commit 40aa9fa, tag `v1.0`) is **signed
off**: one `make signoff SIGNOFF_FLAGS=--record` in a fresh clone with an
empty build folder rebuilt every result from the committed files
(synthesis to GDS in 3 h 47 min, routed with no router violation, the
threshold-voltage swap and the routed ECO on the routed layout) and ran
the whole sign-off in `func`, `shift` and `capture` at SS, TT and FF:
SIGNOFF PASS, 27 checks passed, signoff/pending empty; setup +27.0 ps at SS,
hold +1.18 ps at FF, worst slew 0.2735 ns (0.32 allowed), worst clock slew
53.4 ps (60 allowed), DRC, LVS, equivalence, gate simulation, crossings
and static IR drop (1.92% worst rail) among them (runs/release-1.0.rst).
Its clock trees (the fourth arrangement) meet the project's 80 ps skew in
every mode and corner (37.9 and 55.8 ps at SS) and miss its own 350 ps
insertion limit in two places at SS: `mclk` in `func` and `capture`
(366.6 ps) and `nclk` in `shift` (353.3 ps), a listed miss
(tests/pending). The pin order is published (section "RTL freeze").

## Release 1.0

Release 1.0 is commit 40aa9fa, tagged `v1.0`. From a fresh clone of it
with an empty build folder, `make signoff` rebuilt the layout and gave
SIGNOFF PASS in `func`, `shift` and `capture` at SS, TT and FF, and `make
views` built the hand-off views from that layout (runs/release-1.0.rst).
The layout equals that of run full-6 with the routed ECO of run eco-3
(same DEF). Signed off: RTL and bench at the freeze and its four review
fixes, constraints of the three modes, the layout with its GDS, and the
views (GDS, LEF, netlists, SPEF and Liberty at SS, TT and FF, one
stand-alone SDC per mode). Open in this release: the project's own clock
insertion limit (366.6 and 353.3 ps against 350 ps, listed in
tests/pending), and the items under "What is closed and what is open".
Commits after 40aa9fa change only records and documents unless the
table of runs says otherwise.

## Targets and results

Each measured figure names the run and commit that produced it
(runs/index.rst). Run full-5 (commit 8e81367, one `make signoff` from a
fresh clone) gave the figures of full-4b below again: 121 of the 122 figures
of sign-off's report equal (the other is a simulation's run time), and the
own layout and clock checks printed the same figures. Placed timing uses ideal clocks and placement parasitics;
clock figures use placement parasitics after the tree.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, nothing pending | release-1.0, 40aa9fa |
| Setup, SS, func and capture | 0 ps | +27.0 ps | release-1.0, sign-off |
| Setup, SS, shift | 0 ps | +253 ps | release-1.0, sign-off |
| Setup, TT and FF, every mode | 0 ps | +199 ps (TT), +260 ps (FF) | release-1.0, sign-off |
| Hold, every mode | 0 ps | +27.8 (SS), +15.1 (TT), +1.18 ps (FF) | release-1.0, sign-off |
| Slew | 0.32 ns | no pin over (worst 0.2792 ns SS, 0.2735 ns FF; full-6 before the ECO 0.3249 ns at FF) | release-1.0, sign-off |
| Clock slew | 60 ps | no pin over (worst 53.4 ps at TT; full-6 before the ECO 60.035 ps) | release-1.0, sign-off |
| Router violations, DRC, LVS | none | 0, 0, pass | release-1.0, sign-off |
| IR drop, static | 3% per rail | 1.20% VDD, 1.92% VSS | release-1.0, sign-off |
| Power on the workload | - | 73.0 mW (31.5 mW in the register files, 3.0 mW each as specified) | release-1.0, sign-off |
| Shift port budgets | from each domain's mean clock arrival | pass | full-4b, sign-off |
| Scan shift through every chain | all 32 chains | 32 of 32 on the routed netlist | full-4b, scan check |
| Skew, macro clock pins included | at most 80 ps per domain | nclk 37.9 ps, mclk 55.8 ps (SS, every mode); 34.2 and 44.3 ps (FF); full-5: 70 and 109 ps | release-1.0, clock check |
| Insertion through each controller | at most 350 ps | nclk 331.0 ps (func, capture), 353.3 ps (shift); mclk 366.6 ps (func, capture), 342.0 ps (shift), all at SS; FF at most 249.3 ps; a listed miss (full-5: 432 and 397 ps) | release-1.0, clock check |
| Scan-enable slew | within 10% of 0.32 ns at every corner | no pin of any kind over 0.2792 ns (SS) or 0.2735 ns (FF), both logic pins; the scan-enable tree of flow/scan_enable.tcl and the routed ECO's 10% margin | release-1.0, sign-off |
| Cells | about 50,000 in the first estimate, corrected to about 84,000 at 48 entries (doc/spec.rst, section 10.5); locked ceiling 100,000, checked at 1.5 times | 84,001 at synthesis (76,912 logic cells) | full-4b, sign-off |
| Utilization | 52% after routing | 51.7% | release-1.0, layout check |
| Outline | about 1.5:1, long side west-east | 233.28 x 156.87 um (1.487:1) | release-1.0, layout check |
| SLVT share | at most 25% of cells | 15.5% of 100,980 cells | release-1.0, layout check |
| Peak throughput | 2.0 mclk per line | 2.0 | full-4b, sign-off |
| Bench runs | all pass | 12 of 12 (with the shift, capture, hit-rule, timing-history and finding 5.1 cases) | bench-t2, bbaa450 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the other two listed as equivalent (doc/testbench.rst) | bench-t2, bbaa450 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | bench-t2, bbaa450 |
| Crossings | every crossing listed and of its scheme | 9 of 9 on the final netlist | full-4b, sign-off |
| `make signoff` from a clean checkout | every result rebuilt, one command | SIGNOFF PASS, 27 checks passed (lock not applicable in the clone's folder; it passes from the working copy), own checks 7 pass and the listed clock miss; 4 h 29 min (detailed route 2 h 34 min) | release-1.0, 40aa9fa |
| CI from a clean checkout | well inside 180 min | 1,403 s (23 min), empty HOME | rehearsal of 40aa9fa |
| Hand-off views | GDS, LEF, netlists, SPEF, Liberty, SDC from the Makefile | built by `make views` in 42 min 39 s beside the sign-off run; pins, instances, extraction and a DFI clock-to-output equal to the layout; stand-alone SDC per mode with port timing equal to the mode's own | release-1.0, 40aa9fa |
| Routed ECO stage | finishes on the signed-off layout | part of `make signoff`: 17 min 49 s, router 0 violations, 6 buffers added, slew and clock slew mended | eco-3, 40aa9fa; repeated in release-1.0 |

The first full pass (run full-1, the frozen RTL) is recorded in
runs/full-1.rst; runs/full-2.rst compares the two, and runs/full-3.rst
records the pass of `make signoff` from a fresh clone and the routed ECO
tried on full-2. runs/full-4.rst records the signed-off pass, and
runs/full-5.rst its repetition by one `make signoff` from a fresh clone.
runs/tree-1.rst breaks full-5's clock insertion down stage by stage and
records the trials of the fourth arrangement and the global routes of
full-6, runs/eco-1.rst the routed ECO on full-5's layout, runs/eco-2.rst
the routed ECO on full-6 (runs eco-2 and eco-3), and runs/release-1.0.rst
release 1.0 built and signed off from a fresh clone.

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
threshold-voltage swap and the routed ECO on the routed layout, and the
whole sign-off, which passes (release 1.0 from a fresh clone of 40aa9fa,
SIGNOFF PASS, nothing pending; earlier full-4b and full-5 on the third
clock arrangement). The
hand-off views (`make views`: GDS, LEF, netlists with and without supply
pins, SPEF and Liberty models at SS, TT and FF in each mode, each model in a
session of its own, and one stand-alone SDC per mode) were built in the
release clone from the signed-off layout and compared with it
(doc/integration.rst, section 6).

Open:

- Clock insertion, the project's own limit (tests/pending): on full-6 and
  release 1.0 (the same trees),
  366.6 ps on `mclk` in `func` and `capture` and 353.3 ps on `nclk` in
  `shift` at SS against 350 ps; every other insertion and both skews meet
  (runs/tree-1.rst, section 5). The `mclk` miss lies in the builder's tree
  below the controller (eight levels and two balancing delay buffers), the
  `nclk` one in the 150 um `scan_clk` trunk to the moved controller. It was
  routed without the aim of 10% to spare at global route.
- The routed ECO stage's second route, for a held net let go after the
  first (with new guides from an incremental global route), and its
  DRT-1231 retry have never run: eco-3 routed in one pass
  (runs/eco-2.rst).
- The Liberty models carry no derates and one late table per output arc
  (doc/integration.rst, section 6.3). The stand-alone SDC files name this
  layout's reference pins and need a new build for another layout
  (section 6.4).
- Routing is repeatable only at a fixed thread count: full-5 repeated
  full-4 exactly at 8 threads (12 for detailed routing). Other thread
  counts or tool versions can land on other paths near the limits.
- A configuration write of an mclk-side register answered within about
  25 ns before a reset of `mclk` alone, or before an earlier
  timing-register write has taken effect, can be lost, and the register
  keeps its old value (dmc interface, section 5).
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
| `make signoff` | every stage to GDS where missing, the threshold-voltage swap (variant `vt`), the routed ECO (variant `eco`), the whole sign-off run of that layout, and the own layout checks (scan shift through all 32 chains, clock insertion and skew in every mode and corner, utilization, SLVT share, outline and pin sides, four-state and clock-controller simulations), each with a negative run |
| `make views` | hand-off views of the signed-off layout (variant `eco`, or `VIEWS_LAYOUT`) in build/views: GDS, LEF, netlists with and without supply pins, SPEF at SS, TT and FF, a Liberty model per corner and mode each in a session of its own, one stand-alone SDC per mode (the sign-off helper's reference pins written out, port timing equal to the mode's own SDC), then the reason check on every exception and the comparisons with the layout, each seen to fail on a bad copy |
| `make -f flow.mk pin-table` | the pin position table of doc/pinout.rst |
| `make -f flow.mk route-image` | the routed layout picture (runs/img/full5_route.png) from the signed-off GDS (variant `vt`) |
| `make -f flow.mk final-image` | the cells of the signed-off layout by kind, with register files, clock controllers and pins marked (runs/img/full5_final.png) |
| `make macro-libs` | sign-off copies of the register files' Liberty views with the placeholder internal energy set to 0 (flow/macro_lib.py), so each counts the specified 3.0 mW; `bench`, `early` and `signoff` build them |
| `make -f flow.mk vt` | threshold-voltage swap on the routed database as variant `vt` (flow/eco_vt.tcl): cells on the paths that miss setup at SS go to their SLVT twin, which has the same outline and pins, so no cell moves and no wire changes; the routed ECO starts from it |
| `make -f flow.mk eco` | the layout's last stage, variant `eco` on the variant `vt` (flow/eco.tcl): every net with a pin within 10% of the slew limits (0.32 ns at any corner, 60 ps at register clock pins at TT) is split by buffers at its loads, changed cells are legalized with every other cell locked, only their nets are routed again while every other wire is held, then the flow's report and GDS; `make signoff` builds it and signs it off (runs eco-1, eco-2) |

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
