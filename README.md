# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
48-entry read queue and a 48-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/full5_route.png" width="480" alt="dmc routed (run full-5)">

The design is **signed off**: run full-5 is one `make signoff
SIGNOFF_FLAGS=--record` in a fresh clone of commit 8e81367 with an empty
build folder. In 4 h 15 min it rebuilt every result from the committed
files (synthesis to GDS, routed with no router violation, a
threshold-voltage swap of four cells on the routed layout, variant `vt`,
no rerouting) and ran the whole sign-off in `func`, `shift` and `capture`
at SS, TT and FF: SIGNOFF PASS with signoff/pending empty, with setup
+14.8 ps at SS, hold +6.3 ps at FF, slew and clock slew met, DRC, LVS,
equivalence, gate simulation, crossings and static IR drop (1.51% VDD,
2.14% VSS) among them. It repeated run full-4b's layout (the same DEF and
netlist) and figures. The clock trees miss the project's own insertion and
mclk skew limits at SS (tests/pending). The pin order is published
(section "RTL freeze").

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
| Cells | about 50,000 (locked ceiling 100,000, checked at 1.5 times) | 84,001 at synthesis (76,912 logic cells) | full-4b, sign-off |
| Utilization | 52% after routing | 51.9% | full-4b, layout check |
| Outline | about 1.5:1, long side west-east | 233.28 x 156.87 um (1.487:1) | full-4b, layout check |
| SLVT share | at most 25% of cells | 14.4% of 102,743 cells | full-4b, layout check |
| Peak throughput | 2.0 mclk per line | 2.0 | full-4b, sign-off |
| Bench runs | all pass | 12 of 12 | full-4b, sign-off |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | full-4b, sign-off |
| Coverage | 90% of lines and branches | 99.3% lines, 99.1% branches | full-4b, sign-off |
| Crossings | every crossing listed and of its scheme | 9 of 9 on the final netlist | full-4b, sign-off |
| `make signoff` from a clean checkout | every result rebuilt, one command | SIGNOFF PASS, 27 checks passed (lock not applicable in the clone's folder; it passes from the working copy), own checks 7 pass and the listed clock miss; 15,313 s (detailed route 2 h 33 min) | full-5, 8e81367 |
| CI from a clean checkout | well inside 180 min | 1,221 s (20 min), empty HOME | rehearsal of 5dbe8a5 |

The first full pass (run full-1, the frozen RTL) is recorded in
runs/full-1.rst; runs/full-2.rst compares the two, and runs/full-3.rst
records the pass of `make signoff` from a fresh clone and the routed ECO
tried on full-2; runs/full-4.rst records the signed-off pass, and runs/full-5.rst its repetition by one
`make signoff` from a fresh clone.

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
passes (run full-4b, SIGNOFF PASS, nothing pending). The hand-off views
(`make -f flow.mk views`: LEF, netlist, SPEF and Liberty models at SS and
FF in each mode, each model in a session of its own) were built from the
signed-off layout of full-4b.

Open:

- Clock insertion and skew, the project's own limits (tests/pending):
  up to 432 ps of insertion at SS against 350, and mclk skew
  109 ps against 80 (run full-4b); FF meets both. Sign-off's own clock
  checks (tree, clock slew, port skew) pass.
- The vt stage leaves 27 pin entries between 304 and 320 ps of slew on the
  scan enable of u_rdp.capture_data, a wire-limited net of fanout 66 (worst
  0.3185 ns at FF against 0.32): met, but with 1.5 ps to spare.
- The routed ECO (flow/eco.tcl, `make -f flow.mk eco`) has never finished
  its detailed route (runs/full-3.rst, section 3); `make signoff` does not
  use it.
- Routing is repeatable only at a fixed thread count: full-5 repeated
  full-4 exactly at 8 threads (12 for detailed routing). Other thread
  counts or tool versions can land on other paths near the limits.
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
sign-off of the placed database. A clean run of commit 5dbe8a5 took 20 minutes. Other
targets:

| Target | Does |
|---|---|
| `make test` | own checks and bench through sign-off |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each from the previous stage's database |
| `make signoff` | every stage to GDS where missing, the threshold-voltage swap (variant `vt`), the whole sign-off run of that layout, and the own layout checks (scan shift through all 32 chains, clock insertion and skew in every mode and corner, utilization, SLVT share, outline and pin sides, four-state and clock-controller simulations), each with a negative run |
| `make -f flow.mk views` | LEF, netlist, SPEF and Liberty per corner and mode of the signed-off database (variant `vt`), each Liberty view in a session of its own |
| `make -f flow.mk pin-table` | the pin position table of doc/pinout.rst |
| `make -f flow.mk route-image` | the routed layout picture (runs/img/full4_route.png) from the signed-off GDS (variant `vt`) |
| `make macro-libs` | sign-off copies of the register files' Liberty views with the placeholder internal energy set to 0 (flow/macro_lib.py), so each counts the specified 3.0 mW; `bench`, `early` and `signoff` build them |
| `make -f flow.mk vt` | threshold-voltage swap on the routed database as variant `vt` (flow/eco_vt.tcl): cells on the paths that miss setup at SS go to their SLVT twin, which has the same outline and pins, so no cell moves and no wire changes; `make signoff` builds it and signs it off |
| `make -f flow.mk eco` | slew, setup and hold repair on the routed database as variant `eco` (flow/eco.tcl); not part of `make signoff`, since on full-2 its detailed route restarted on pins without an access point and was stopped after 2 hours (runs/full-3.rst, section 3) |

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
