# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
64-entry read queue and a 64-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/trial_place.png" width="480" alt="dmc after global placement (run trial-1)">

The design is **not signed off**. It has been synthesized and placed on its
floorplan (run trial-1); the bench does not pass yet, and clock tree, routing
and GDS have not been run.

## Targets and results

Each measured figure names the run that produced it (runs/index.rst).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| nclk setup at placement, SS, func | within 5% of 909 ps (-45 ps) | -5 ps | trial-1 |
| mclk setup at placement, SS, func | within 5% of 1111 ps (-55 ps) | -728 ps | trial-1 |
| Hold at placement, FF, func | 0 ps | -9 ps | trial-1 |
| Cells | about 50,000 (locked ceiling 100,000, checked at 1.5 times) | 134,856 | trial-1 |
| Utilization | 52% after routing | 50% after placement | trial-1 |
| Outline | about 1.5:1, long side west-east | 274.3 x 184.4 um (1.49:1) | trial-1 |
| Peak throughput | 2.0 mclk per line | not measured (bench stalls) | - |
| Skew, insertion, IR drop, SLVT share | 80 ps, 350 ps, 3%, 25% | not run (needs the clock tree and routing) | - |
| Sign-off in func, shift, capture | SIGNOFF PASS | not run past placement | - |

## What is closed and what is open

Closed: the specification (doc/spec.rst, doc/interface.rst), the design
review table (doc/design_review.rst), the two Murphi models (`make model`,
no error in either), the full RTL, the testbench and reference model, the
constraints of the three modes, and the flow through global placement with
scan insertion and the placement check.

Open, each listed with its figure in signoff/pending or tests/pending:

- Eight of ten bench runs stall once same-line chains mix with other traffic
  in the mclk core, so mutants cannot be judged.
- The four-state simulation sees unknown DFI control outputs after
  `dfi_init_complete` rises.
- Placed mclk timing misses by 728 ps in the scheduler's grant-to-hold path.
- The models' findings on the restart handshake, the completion point of a
  write and a precharge-all after a read are not yet in the RTL
  (doc/models.rst, section 5).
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
