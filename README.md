# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
48-entry read queue and a 48-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/full1_route.png" width="480" alt="dmc routed (run full-1)">

The design is **not signed off**. The first full pass (run full-1) of the
RTL frozen at commit 9288f5b (`ENTRIES` = 48) is routed with no router
violation, filled and streamed to GDS, and the whole sign-off ran on it in
`func`, `shift` and `capture` at SS, TT and FF. Its verdict was SIGNOFF
FAIL with 23 checks passed, DRC, LVS, equivalence, gate simulation and
crossings among them. The misses are a 71 ps setup miss on 22 DFI read
inputs at SS, 13 to 15 pins over the slew limit, static IR drop of 4.3%
and 6.0% against 3%, the shift port budgets, which are written against
the ideal clock edge, and 42 constant outputs that were not yet listed (listed
since, and the structure check passes on the same netlist). The pin order is
published (section "RTL freeze"). Four RTL changes made after the freeze for
a second review of the plan are in the RTL and the bench, and are placed
(run ci-4) but not yet laid out.

## Targets and results

Each measured figure names the run and commit that produced it
(runs/index.rst). Placed timing uses ideal clocks and placement parasitics;
clock figures use placement parasitics after the tree.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF FAIL, 23 checks passed, 5 failed | full-1, ba56d2e |
| Setup, SS, func and capture | 0 ps | -71 ps (22 DFI read inputs, -418 ps in all) | full-1, sign-off |
| Setup, SS, shift | 0 ps | +260 ps | full-1, sign-off |
| Setup, TT and FF, every mode | 0 ps | +147 ps (TT), +245 ps (FF) | full-1, sign-off |
| Hold, every mode | 0 ps | +28.7 (SS), +18.4 (TT), +2.5 ps (FF) | full-1, sign-off |
| Slew | 0.32 ns | 13 pins over at SS, 15 at FF (worst 0.374 ns) | full-1, sign-off |
| Router violations, DRC, LVS | none | 0, 0, pass | full-1, sign-off |
| IR drop, static | 3% per rail | 4.28% VDD, 5.96% VSS | full-1, sign-off |
| Power on the workload | - | 126.9 mW (85.4 mW in the register files) | full-1, sign-off |
| Scan shift through every chain | all 32 chains | 32 of 32 on the routed netlist | full-1, scan check |
| Skew, macro clock pins included | at most 80 ps per domain | nclk 70 ps (SS), 62 ps (FF); mclk 111 ps (SS), 81 ps (FF) | full-1, clock check |
| Insertion through each controller | at most 350 ps | up to 431 ps nclk, 409 ps mclk (SS, func); 287 and 274 ps (FF) | full-1, clock check |
| Cells | about 50,000 (locked ceiling 100,000, checked at 1.5 times) | 83,628 at synthesis (76,561 logic cells); 84,011 with the review fixes | full-1; ci-4 |
| Utilization | 52% after routing | 51.4% | full-1, layout check |
| Outline | about 1.5:1, long side west-east | 233.28 x 156.87 um (1.49:1) | full-1 |
| SLVT share | at most 25% of cells | 16.8% of 102,064 cells | full-1, layout check |
| Placed setup of the review fixes, SS, func | within 5% of each period | nclk_occ +161 ps, mclk_occ +69 ps | ci-4, 862cb27 |
| Peak throughput | 2.0 mclk per line | 2.0 | full-1, sign-off |
| Bench runs | all pass | 12 of 12 with the review fixes; 10 of 10 at the freeze | ci-4; full-1 |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | ci-4; full-1 |
| Coverage | 90% of lines and branches | 99.2% lines, 99.1% branches | full-1, sign-off |
| Crossings | every crossing listed and of its scheme | 9 of 9 on the final netlist | full-1, sign-off |
| CI from a clean checkout | well inside 180 min | 1,471 s | ci-4 |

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
crossing list, and the flow to GDS with scan insertion, clock trees, hold
repair, the DFI input delay chains, detailed routing and fill, whose layout
passes sign-off's routing, DRC and LVS checks (run full-1).

Open:

- The misses of the whole sign-off of full-1 (signoff/pending): setup at SS
  on 22 DFI read inputs, whose hold delay chains are too long once routed;
  13 to 15 slew pins; static IR drop, highest around the register files,
  which draw their Liberty view's 5.5 mW each on the workload besides the
  3.0 mW of the specification; the shift port budgets, which need each
  domain's mean clock arrival in constraints/shift.sdc. A first ECO stage
  (flow/eco.tcl) has not yet finished its detailed route, and its hold
  guard is not yet sound (runs/full-1.rst, section 9).
- Clock insertion and skew (tests/pending): up to 431 ps at SS against 350,
  and mclk skew 111 ps against 80.
- The RTL changed after the freeze (section "Changes after the freeze") is
  not laid out, and `make signoff` has not yet run from a clean checkout.
  The hand-off views were not built from the routed database.
- A configuration write answered within about 25 ns before a reset of
  `mclk` alone can be lost, and the register keeps its old value (dmc
  interface, section 5).
- The bench's DDR5 model keeps only the previous value of each timing
  register, so after two writes in a row a refresh command issued before
  the first write takes effect is judged against the newer values.
- Cells are 1.67 times the plan's estimate at the smallest allowed
  `ENTRIES`.
- Three mutants survive within the bars: a write-data line search constant
  that 48 entries cannot reach, the mclk controller's test_mode in shift
  (the bench toggles no scan_clk), and a read-queue hit bit whose only
  effect is a later precharge. A fourth, the HALT clear, has no
  port-visible effect found.
- The model's finding on clearing the restart handshake's level
  synchronizers during either reset is covered only by the HALT to ACK
  gating (doc/models.rst, section 5.1). The pipeline model counts one age
  over both queues (doc/models.rst, section 2.4).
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
sign-off of the placed database. A clean run took 25 minutes (run ci-4). Other
targets:

| Target | Does |
|---|---|
| `make test` | own checks and bench through sign-off |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each from the previous stage's database |
| `make signoff` | every stage to GDS where missing, the whole sign-off run, and the own layout checks (scan shift through all 32 chains, clock insertion and skew in every mode and corner, utilization, SLVT share, outline and pin sides, four-state and clock-controller simulations), each with a negative run |
| `make -f flow.mk views` | LEF, netlist, SPEF and Liberty per corner and mode of the final database |
| `make -f flow.mk pin-table` | the pin position table of doc/pinout.rst |
| `make -f flow.mk route-image` | the routed layout picture (runs/img/full1_route.png) from the GDS |
| `make -f flow.mk eco` | slew and DFI setup edits on the routed database as variant `eco` (first version, not yet routed to the end) |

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
