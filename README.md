# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
64-entry read queue and a 64-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/ci3_place.png" width="480" alt="dmc after global placement (run ci-3)">

The design is **not signed off**. It is synthesized, scan-stitched and placed
on its floorplan, every bench run passes with the mutant bars met, and CI
runs all of that from a clean checkout. Clock tree, routing, GDS and the full
sign-off have not been run.

## Targets and results

Each measured figure names the run and commit that produced it
(runs/index.rst). Placed timing uses ideal clocks and placement parasitics.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| nclk setup at placement, SS, func | within 5% of 909 ps (-45 ps) | +68 ps | ci-3 31bed8a |
| mclk setup at placement, SS, func and capture | within 5% of 1111 ps (-55 ps) | +13 ps | ci-3 |
| Hold at placement, FF (before repair) | 0 ps | -8 ps | ci-3 |
| Cells | about 50,000 (locked ceiling 100,000, checked at 1.5 times) | 99,652 | ci-3 |
| Utilization | 52% after routing | 39% after placement | ci-3 |
| Outline | about 1.5:1, long side west-east | 274.3 x 184.4 um (1.49:1) | ci-3 |
| Peak throughput | 2.0 mclk per line | 2.0 | bench-1, ee4b6bf |
| Bench runs | all pass | 10 of 10 | bench-1 |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | cc6b579 |
| Skew, insertion, IR drop, SLVT share | 80 ps, 350 ps, 3%, 25% | not run (needs the clock tree and routing) | - |
| Sign-off in func, shift, capture | SIGNOFF PASS | not run past placement | - |

## What is closed and what is open

Closed: the specification (doc/spec.rst, doc/interface.rst), the design
review table (doc/design_review.rst), the two Murphi models (`make model`, no
error in either), the full RTL, the testbench and reference model (all runs
pass), the four-state and clock-controller simulations, the constraints of
the three modes, and the flow through global placement with scan insertion,
the placement check and the early sign-off.

Open:

- Cells are about twice the plan's estimate, and `ENTRIES` stays at 64
  (runs/trial-1.rst, section 4).
- Three mutants survive (runs/bench-1.rst, section 4, less the three since
  answered), and coverage is not yet run.
- The models' findings on the restart handshake's level synchronizers and on
  a precharge-all one cycle after a read are not yet in the RTL
  (doc/models.rst, section 5).
- CI takes about 35 minutes, over the 20-minute aim; synthesis and global
  placement take most of it.
- Clock tree, routing, GDS, hand-off views and the full sign-off run.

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
checks `lock`, `design`, `bench` and `mutants`, the flow through global
placement, the placement check with its negative case, and the early
sign-off of the placed database. Other targets:

| Target | Does |
|---|---|
| `make test` | own checks and bench through sign-off |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each from the previous stage's database |
| `make signoff` | the whole sign-off run |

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
