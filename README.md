# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
48-entry read queue and a 48-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/full1_place.png" width="480" alt="dmc after placement (run full-1)">

The design is **not signed off**. The RTL is frozen at commit 9288f5b
(`ENTRIES` = 48), and the pin order is published (section "RTL freeze"). The
first full pass (run full-1) is synthesized, scan-stitched, placed on the
frozen outline, given its clock trees with timing and hold repair, and
globally routed with no overflow and timing within 4 ps. Detailed routing
was in its seventh pass (68 violations left after the sixth, from 43,195
after the first) when this was written, so GDS, the whole sign-off run and the own checks on the routed
database are not yet recorded. Every
bench run passes with the mutant and coverage bars met, and CI runs all of
that through placement and the early sign-off from a clean checkout.

## Targets and results

Each measured figure names the run and commit that produced it
(runs/index.rst). Placed timing uses ideal clocks and placement parasitics;
clock figures use placement parasitics after the tree.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| nclk setup at placement, SS, func and capture | within 5% of 909 ps (-45 ps) | +125 ps in func, no failing endpoint in capture | full-1, 4f47584 |
| mclk setup at placement, SS, func and capture | within 5% of 1111 ps (-55 ps) | +98 ps in func, no failing endpoint in capture | full-1 |
| Setup after the tree and repair, flow SDC, SS | 0 ps | +0.9 ps | full-1 |
| Setup at global route, flow SDC, SS | 0 ps | -3.1 ps (one DFI output) | full-1 |
| Hold at global route, FF | 0 ps | +9.7 ps | full-1 |
| Scan shift through every chain | all 32 chains | 32 of 32 on the global-routed netlist | full-1, scan check |
| Hold after the tree and repair, FF | 0 ps | -235 ps (DFI read inputs, built as delay chains before global routing) | full-1 |
| Cells | about 50,000 (locked ceiling 100,000, checked at 1.5 times) | 83,638 at synthesis, `ENTRIES` = 48 (99,652 at 64) | full-1; ci-3 |
| Utilization | 52% after routing | 51.4% after global routing (46% after placement) | full-1, layout check |
| Outline | about 1.5:1, long side west-east | 233.28 x 156.87 um (1.49:1) | full-1 |
| Skew | at most 80 ps per domain | 116 ps nclk, 114 ps mclk (SS) | full-1, clock check |
| Insertion | at most 350 ps through each controller | up to 559 ps nclk, 490 ps mclk (SS, func) | full-1, clock check |
| SLVT share | at most 25% of cells | 16.8% of 102,064 cells after global routing | full-1, layout check |
| IR drop, power | 3% per rail | not run | - |
| Peak throughput | 2.0 mclk per line | 2.0 | bench, 9288f5b |
| Bench runs | all pass | 10 of 10 | 9288f5b |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 9288f5b |
| Coverage | 90% of lines and branches | passed (3 of 3 items) | 9288f5b |
| Crossings | every crossing listed and of its scheme | passed on a placed netlist (9 of 9) | trial placement, 8a6f28e |
| Sign-off in func, shift, capture | SIGNOFF PASS | not run past global route | - |

## RTL freeze

The RTL is frozen at commit 9288f5b. After it, an RTL change needs a reason
from a report, a review finding or a failing test. The pin order is the
committed file flow/pin_order.tcl, which the flow's pin placement reads, and
doc/pinout.rst gives every pin's edge and position for the mesh and PHY
owners (generated from the placed database by `make -f flow.mk pin-table`).

### Changes after the freeze

Each RTL change after the freeze answers a review case of doc/design_review.rst
(section 4) with a bench run that failed before it and passes after it. Run
full-1 is laid out from the frozen RTL, so none of these is in its layout.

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
crossing list, and the flow through global routing with scan insertion,
clock trees, hold repair and the DFI input delay chains.

Open:

- Detailed routing, fill, GDS, the hand-off views (`make -f flow.mk views`)
  and the whole sign-off run (`make signoff`) on the routed database are
  not recorded (runs/full-1.rst, sections 6 and 7).
- Clock insertion and skew miss their limits (tests/pending): the path from
  each clock port through its controller takes 110 to 200 ps at SS before
  the tree starts.
- Cells are 1.67 times the plan's estimate at the smallest allowed
  `ENTRIES`.
- Three mutants survive within the bars: a write-data line search constant
  that 48 entries cannot reach, the mclk controller's test_mode in shift
  (the bench toggles no scan_clk), and a read-queue hit bit whose only
  effect is a later precharge. A fourth, the HALT clear, has no
  port-visible effect found.
- The model's finding on clearing the restart handshake's level
  synchronizers during either reset is covered only by the HALT to ACK
  gating (doc/models.rst, section 5.1).
- In OpenSTA a clock gate whose test enable is held at 1 passes no rising
  edge, so mode SDC reports in OpenROAD leave the port-to-controller part of
  the tree out of the rising-edge latency. The own clock check makes the
  enable unknown to avoid it.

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
sign-off of the placed database. A clean run took 21 minutes. Other
targets:

| Target | Does |
|---|---|
| `make test` | own checks and bench through sign-off |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each from the previous stage's database |
| `make signoff` | every stage to GDS where missing, the whole sign-off run, and the own layout checks (scan shift through all 32 chains, clock insertion and skew in every mode and corner, utilization, SLVT share, outline and pin sides, four-state and clock-controller simulations), each with a negative run |
| `make -f flow.mk views` | LEF, netlist, SPEF and Liberty per corner and mode of the final database |
| `make -f flow.mk pin-table` | the pin position table of doc/pinout.rst |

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
