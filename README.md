# Rubab-DMC: dmc, a DDR5 subchannel memory controller

dmc controls one 40-bit subchannel of a DDR5-7200 channel. Requests arrive from
a mesh stop on the west edge as 80-bit flits on `nclk` (1.1 GHz), wait in a
48-entry read queue and a 48-entry write queue, and are scheduled row hits
first on `mclk` (900 MHz) into DDR5 commands on a 1:4 DFI at the east edge.
Write data is held in two-clock register files near the PHY and SEC-DED
encoded per beat; read data is corrected, buffered and returned as 256-bit
flits. The block is hardened flat in ASAP7 with ten two-clock register files
and is timed in three modes: `func`, `shift` and `capture`.

<img src="runs/img/full8_final.png" width="900" alt="dmc layout of runs full-8 and full-9, cells by kind">

The picture shows the cells of the current layout (runs full-8 and full-9, which are equal) by kind: register files in black with their names, scan flops
dark blue, logic light blue, buffers green, plain flops and clock gates
red, the two clock controllers ringed in magenta (`nclk`'s west of the
read-request payload macros, `mclk`'s east of the centre), and the pins in
orange on the west (mesh), east (DFI) and north (scan and test) edges
(`make -f flow.mk final-image`).

The current layout (run full-9: RTL of commit 8d2b025 with its four port
repairs, the clock tree stage of commit eedbd1c onwards and the routed ECO
of commit ff67e66) is **signed off**. One `make signoff
SIGNOFF_FLAGS=--record` in a clean checkout of commit 3c9a2ae, with an
empty build folder, rebuilt every stage to GDS, the threshold-voltage swap
and the routed ECO included, in 14,465 s; it gave SIGNOFF PASS in `func`,
`shift` and `capture` at SS, TT and FF with 27 checks passed and
signoff/pending empty, and all nine of the project's own checks passed.
The lock check was not applicable in that run, because the clone's folder
did not have the locked limits beside it; the same command run again in
the clone with them beside it, nothing left to build, gave SIGNOFF PASS
with 28 checks passed, the lock among them, and the nine own checks
passing. The figures: setup +10.1 ps at SS, hold +7.2 ps at FF, worst slew
0.2857 ns against 0.32, worst clock slew 52.6 ps against 60, DRC, LVS,
equivalence, gate simulation, crossings and static IR drop of 1.93% on the
worst rail among the checks; clock insertion at most 343.1 ps (`mclk`,
`func` and `capture`) and 339.3 ps (`nclk`, `shift`) at SS against the
requirements' 350 ps, skew 42.8 and 51.6 ps against 80 ps. Every saved
database of that build, from placement to the routed ECO, equals the one of
run full-8, which had been built by hand from full-7's placed database
(runs/full-9.rst). Commits after 3c9a2ae change only documents, run
records and the bench, which no stage of the layout reads: the bench
gained the `hits` part of its `age` run (doc/testbench.rst, section 2.10).
Sign-off's `lock`, `design`, `bench`, `coverage` and `mutants` checks
passed on that bench in run bench-t3 (runs/bench-t3.rst); the whole
sign-off has not been run on it. The clock tree stage (flow/clock_top.tcl) now builds the trunk parts that run eco-4 had mended in its routed ECO: a port buffer
of its own for each repeater chain that parts early (`scan_clk`'s chain to
the `nclk` controller), no stacked buffer ahead of the `mclk` controller's
clock gate, and SLVT clock gates and multiplexers in both controllers. That
ECO section, as it ran at commit 8ea29fd on full-7's layout, is kept outside
the build and CI in flow/retired/eco4_clock_trunks.tcl. Full-8 started from
full-7's placed database, whose inputs are unchanged; it was not built from
a fresh clone. The pin order is published (section "RTL freeze").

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
| Signed off | one `make signoff` rebuilds every level from a clean checkout to GDS, ECOs included, gives SIGNOFF PASS at every level, and the project's scripts pass | yes: one `make signoff SIGNOFF_FLAGS=--record` from a clean checkout, SIGNOFF PASS (lock not applicable in its folder; passed in the same command run again with the locked limits beside it) and all nine own checks pass | full-9, 3c9a2ae |
| Sign-off in func, shift, capture | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed with the lock, nothing pending | full-9, 3c9a2ae |
| Setup, SS, func and capture | 0 ps | +10.1 ps | full-9, 3c9a2ae |
| Setup, SS, shift | 0 ps | +198 ps | full-9, 3c9a2ae |
| Setup, TT and FF, every mode | 0 ps | +186 ps (TT), +259 ps (FF) | full-9, 3c9a2ae |
| Hold, every mode | 0 ps | +20.7 (SS), +12.6 (TT), +7.2 ps (FF) | full-9, 3c9a2ae |
| Slew | 0.32 ns | no pin over (worst 0.2857 ns SS, 0.2781 ns FF) | full-9, 3c9a2ae |
| Clock slew | 60 ps | no pin over (worst 52.6 ps at TT) | full-9, 3c9a2ae |
| Router violations, DRC, LVS | none | 0, 0, pass (the first ECO run of full-8, before flow/eco_reroute.txt, left one corner spacing marker, section 4 of runs/full-8.rst) | full-9, 3c9a2ae |
| IR drop, static | 3% per rail | 1.18% VDD, 1.93% VSS | full-9, 3c9a2ae |
| Power on the workload | - | 74.0 mW (31.5 mW in the register files, 3.0 mW each as specified) | full-9, 3c9a2ae |
| Shift port budgets | from each domain's mean clock arrival | pass | full-9, 3c9a2ae |
| Scan shift through every chain | all 32 chains | 32 of 32 on the routed netlist | full-9, 3c9a2ae, scan check |
| Skew, macro clock pins included | at most 80 ps per domain | nclk 42.8 ps, mclk 51.6 ps (SS, every mode); 36.7 and 39.8 ps (FF) | full-9, 3c9a2ae, clock check |
| Insertion through each controller | at most 350 ps | met: mclk 343.1 ps (func, capture), 328.0 ps (shift); nclk 317.5 ps (func, capture), 339.3 ps (shift); at SS; FF at most 236.8 ps (eco-4, with the trunk edits in its routed ECO: 346.4 and 337.6 ps) | full-9, 3c9a2ae, clock check |
| Scan-enable slew | within 10% of 0.32 ns at every corner | no pin of any kind over 0.2857 ns (SS) or 0.2781 ns (FF); the scan-enable tree of flow/scan_enable.tcl and the routed ECO's 10% margin | full-9, 3c9a2ae |
| Cells | about 50,000 in the first estimate, corrected to about 84,000 at 48 entries (doc/spec.rst, section 10.5); locked ceiling 100,000, checked at 1.5 times | 86,565 at synthesis (78,921 logic cells) | full-9, 3c9a2ae |
| Utilization | 52% after routing | 52.5% | full-9, 3c9a2ae, layout check |
| Outline | about 1.5:1, long side west-east | 233.28 x 156.87 um (1.487:1) | full-9, 3c9a2ae, layout check |
| SLVT share | at most 25% of cells | 14.8% of 103,066 cells | full-9, 3c9a2ae, layout check |
| Peak throughput | 2.0 mclk per line | 2.0 | full-9, 3c9a2ae |
| Bench runs | all pass | 12 of 12, with the parts `encoding`, `starve`, `count` and `zero` of the port repairs | full-9, 3c9a2ae |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20; the other two listed as equivalent (doc/testbench.rst) | full-9, 3c9a2ae |
| Coverage | 90% of lines and branches | 99.8% lines, 99.6% branches | full-9, 3c9a2ae |
| Crossings | every crossing listed and of its scheme | 9 of 9 on the final netlist | full-9, 3c9a2ae |
| `make signoff` from an empty build folder | every result rebuilt, one command | yes: 14,465 s (4 h 1 min) from a clean clone, detailed routing 2:03:20 of it; every saved database equal to full-8's | full-9, 3c9a2ae |
| CI from a clean checkout | aims at 20 min | **missed**: 1,741 s (29.0 min) on e83c571 with nothing else running, on another machine of the same kind, where synthesis took 6.6 min, the floorplan stages 7.8 and placement 10.9; 1,236 s (20.6 min) on bb0f259 with nothing else running; 1,402 s (23.4 min) on 9e01137 with full-8's final report, vt and routed ECO stages beside it; 2,210 s on ff67e66 with full-8's sign-off and views beside it; 1,273 s (21.2 min) on 358eeef with nothing else running; the flow to placement alone takes about 21 min (synthesis 4.7, floorplan with its timing repair 7.1, placement 9.2, on 1be1725) | rehearsals of e83c571, bb0f259, ff67e66, 9e01137 and 358eeef |
| Hand-off views | GDS, LEF, netlists, SPEF, Liberty, SDC from the Makefile | built by `make views` in the clean clone in 2,680 s beside its sign-off; pins, instances, extraction and a DFI clock-to-output equal to the layout; stand-alone SDC per mode with port timing equal to the mode's own, 44 of 44 exceptions with a reason | full-9, 3c9a2ae |
| Routed ECO stage | finishes on the routed layout | eco.tcl 675 s, router 0 violations in one attempt; 13 buffers added for slew, 18 nets routed again, the two of flow/eco_reroute.txt among them | full-9, 3c9a2ae |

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
sign-off of the RTL with the port repairs, runs/eco-4.rst where
full-7's clock insertion went and the clock edits of the routed ECO that
brought it under 350 ps, runs/full-8.rst the layout with those edits
made by the clock tree stage, and runs/full-9.rst its rebuild and sign-off
by one `make signoff` from a clean checkout.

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
and the whole `signoff` run, which passes on full-9 (SIGNOFF PASS, nothing
pending, the layout rebuilt by one `make signoff` from a clean checkout), the clock insertion and skew targets among the own checks. The hand-off views (`make views`: GDS, LEF, netlists with
and without supply pins, SPEF and Liberty models at SS, TT and FF in each
mode, each model in a session of its own, and one stand-alone SDC per mode)
were built from that layout and compared with it
(doc/integration.rst, section 6).

Open:

- Clock insertion meets 350 ps by 6.9 ps at the least (`mclk` in `func`
  and `capture` at SS, 343.1 ps). The `nclk` register tree keeps the wide
  nets that the tree builder gives it (on full-8 a BUFx12f with 16 leaf
  buffers over 78 um, and clkbuf_4_10_0_nclk_g_regs with 8 over 133 um and a
  dummy load); twin drivers for them, chosen from the placement estimate,
  made the global route slower and were dropped (runs/full-8.rst,
  section 3). The `mclk` clock-gate tree lies behind the builder's
  balancing delay buffer delaybuf_10_mclk_occ.
- The routed ECO routes again the two nets of flow/eco_reroute.txt, which
  name a corner spacing violation that the router missed against a held
  wire on full-8's first ECO run. The router does not judge that rule
  against held wires, and the stage does not yet check its rerouted nets
  against their neighbours itself; another layout can meet it elsewhere.
- The routed ECO stage's second route, for a held net let go after the
  first (with new guides from an incremental global route), and its
  DRT-1231 retry have never run: eco-3 and the ECO runs of full-7, eco-4
  and full-8 routed in one pass (runs/eco-2.rst, runs/full-7.rst,
  runs/eco-4.rst, runs/full-8.rst).
- The Liberty models carry no derates and one late table per output arc
  (doc/integration.rst, section 6.3). The stand-alone SDC files name this
  layout's reference pins and need a new build for another layout
  (section 6.4).
- Routing is repeatable only at a fixed thread count: full-5 repeated
  full-4 exactly at 8 threads (12 for detailed routing). Other thread
  counts or tool versions can land on other paths near the limits. Full-9
  repeated full-8 exactly from a clean clone on this machine; full-7 has
  not been repeated.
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
(21.2 min), and one of 9e01137 with layout stages beside it 1,402 s, which
miss the aim of 20 minutes, because the flow to placement alone takes
about 21. Other targets:

| Target | Does |
|---|---|
| `make test` | own checks and bench through sign-off |
| `make model` | both Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages, each from the previous stage's database |
| `make signoff` | every stage to GDS where missing, the threshold-voltage swap (variant `vt`), the routed ECO (variant `eco`), the whole sign-off run of that layout, and the own layout checks (scan shift through all 32 chains, clock insertion and skew in every mode and corner, utilization, SLVT share, outline and pin sides, four-state and clock-controller simulations), each with a negative run |
| `make views` | hand-off views of the final layout (variant `eco`, or `VIEWS_LAYOUT`) in build/views: GDS, LEF, netlists with and without supply pins, SPEF at SS, TT and FF, a Liberty model per corner and mode each in a session of its own, one stand-alone SDC per mode (the sign-off helper's reference pins written out, port timing equal to the mode's own SDC), then the reason check on every exception and the comparisons with the layout, each seen to fail on a bad copy |
| `make -f flow.mk pin-table` | the pin position table of doc/pinout.rst |
| `make -f flow.mk route-image` | the routed layout picture (runs/img/*_route.png) from the final GDS (variant `eco`) |
| `make -f flow.mk final-image` | the cells of the final layout by kind, with register files, clock controllers and pins marked (runs/img/full8_final.png) |
| `make macro-libs` | sign-off copies of the register files' Liberty views with the placeholder internal energy set to 0 (flow/macro_lib.py), so each counts the specified 3.0 mW; `bench`, `early` and `signoff` build them |
| `make -f flow.mk vt` | threshold-voltage swap on the routed database as variant `vt` (flow/eco_vt.tcl): cells on the paths that miss setup at SS go to their SLVT twin, which has the same outline and pins, so no cell moves and no wire changes; the routed ECO starts from it |
| `make -f flow.mk eco` | the layout's last stage, variant `eco` on the variant `vt` (flow/eco.tcl): every net with a pin within 10% of the slew limits (0.32 ns at any corner, 60 ps at register clock pins at TT) is split by buffers at its loads, changed cells are legalized with every other cell locked, only their nets are routed again while every other wire is held, then the flow's report and GDS; a net whose worst load slew is over three times its driver's is split whatever its setup slack, others only with 40 ps of slack; the nets named in flow/eco_reroute.txt are routed again too; `make signoff` builds it and runs the sign-off on it (runs eco-1, eco-2, full-7, eco-4, full-8). Its clock trunk edits of run eco-4 (commit 8ea29fd), which the clock tree stage now makes, are kept outside the build in flow/retired/eco4_clock_trunks.tcl |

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
