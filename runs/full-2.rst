.. ============================================================================
.. full-2.rst : second full pass of dmc, from the RTL after the review fixes
.. ============================================================================

=====================================================
full-2: second full pass, RTL with the review fixes
=====================================================

1 What was run
==============

The RTL of commit 7991d31 (the frozen RTL with the four review fixes listed
in the README, ``ENTRIES`` = 48) was synthesized, floor planned, placed,
given its clock trees and routed by the flow of flow/config.mk of the same
commit, in one build folder, each stage from the saved database of the one
before (``make -f flow.mk synth``, ``floorplan place``, ``cts``, ``route``,
``final``). Placement ran at 8 threads, routing at 12. The sign-off of
section 6 ran from the same commit.

Four changes to the flow and the sign-off configuration were made for this
run, each from a figure of run full-1 (runs/full-1.rst):

============================== ==================================================
Change                         Figure of full-1 that called for it
============================== ==================================================
flow SDC: register-tree clocks In the flow's two-corner session, the generated
at the multiplexer outputs     clocks' source latency mixed the corners: the DFI
with 95 ps source latency      read capture clock read 326 ps at FF against 245 ps
(constraints/flow.sdc)         with one corner loaded. Hold repair padded the DFI
                               inputs about 80 ps (FF) too much: setup at SS
                               missed by 71 ps while FF hold on the same paths
                               was +220 ps.
global-route capacity per      M2 at 47% of its capacity, M5 and M7 at 10% and
layer (flow/grt_layers.tcl)    1%; 43,195 violations after the detailed router's
                               first pass, 3 h 51 min of detailed routing.
M8 and M9 straps at 10.8 um    worst VSS drop at the north edge, where the last
(flow/pdn.tcl)                 VSS strap on M8 lay 12 um below the edge.
register files read at their   the platform's view gives each register file
specified 3.0 mW (flow/        5.4 mW of placeholder energy on the workload, and
macro_lib.py, [[macro]] lib)   sign-off added the specified 3.0 mW on top (126.9
                               mW in all, 85.4 mW in the register files).
============================== ==================================================

The last change was tried first on the routed full-1 database (``signoff
run --only power,ir``): power 73.06 mW, VDD drop within 3%, VSS drop 3.297%
at a top-row clock buffer, the figure that the denser M8 straps answer. The
global-route capacities were tried on full-1's global-route database in a
scratch session: 0.55/0.40/0.30 on M2/M3/M4 left 254 overflowing edges at
the DFI pins; the committed 0.40/0.30/0.20 (0.15/0.20/0.15 on M5 to M7) left
none, and the detailed router's first pass on that guide ended with 7,809
violations (first pass only, 7 threads).

The shift port budgets (constraints/shift.sdc) now count from the mean clock
arrival of each port's domain; on full-1 the procedure that finds a scan
port's domain gave 16 scan ports to nclk_occ and 48 to mclk_occ.

2 Stages
========

Figures from the flow's logs (build/flow/logs/asap7/dmc/base).

========================================= =============== ===============
Figure                                    full-1          full-2
========================================= =============== ===============
cells after synthesis                     83,638          84,011
scan flops                                18,044          18,055
floorplan, global placement (min)         4.4, 4.7        4.2, 4.1
clock tree stage (min)                    44.5            2.9
setup before post-tree repair (ps)        -38.8           +35.6
hold before post-tree repair (ps)         -364            -266
hold buffers after the tree               13,048          13,025
hold after post-tree repair (ps)          -234.6          -137.2
global-route stage (min)                  28.3            10.5
DFI input chain cells (hold_dfi.tcl)      -               1,746
hold buffers at global route              -               724
global-route overflow                     0               0
M2 / M5 / M7 global-route usage           47% / 10% / 1%  50% / 10% / 1%
detailed route: first-pass violations     43,195          37,118
detailed route: iterations to 0           36              8
detailed route: time, threads, peak       3 h 51, 8, 38 GB 1 h 38, 12, 42 GB
signal wire length (um), vias             808,807, 1.20 M 801,373, 1.17 M
========================================= =============== ===============

Setup and hold before and after post-tree repair are the flow's own figures
(both corners loaded, placement parasitics). The clock tree stage took 2.9
minutes against 44.5 because no setup repair was needed after the tree; the
flow SDC change moved the flow's view of every path between a port and the
register trees.

The first detailed pass had 37,118 violations on the flow's guide, against
7,809 in the scratch trial on full-1's guide; the trial reran global routing
without the repair steps between, so the two guides differ, and the cause of
the difference was not looked into. The router then converged in 8 iterations
(37,118, 6,410, 5,073, 188, 5, 2, 2, 0).

.. image:: img/full2_route.png
   :width: 480

The picture is the streamed GDS (``make -f flow.mk route-image``, generator
flow/gds_image.py).

3 Clock trees and own layout checks
===================================

The own checks of ``make signoff`` ran after the sign-off, on the routed
database with sign-off's SPEF: 7 passed (occ, xcheck, scan shift through
all 32 chains, layout check, and the negatives of scan shift, clock and
layout checks), 1 listed miss (clock check, tests/pending).

======== ====== ================ ========= ================ =========
Mode     Corner nclk_occ insert. nclk skew mclk_occ insert. mclk skew
======== ====== ================ ========= ================ =========
func     SS     265 to 444       79        275 to 401       103
capture  SS     265 to 444       79        275 to 401       103
shift    SS     214 to 393       79        219 to 345       103
func     FF     170 to 303       71        178 to 267       71
capture  FF     170 to 303       71        178 to 267       71
shift    FF     127 to 260       71        132 to 220       71
======== ====== ================ ========= ================ =========

Insertion in ps from the clock port through the controller to every sink,
skew over registers and macro clock pins. Limits 350 ps and 80 ps: missed
at SS by insertion (both trees) and mclk skew; FF meets. Layout check:
utilization 51.3%, SLVT 14.6% of standard cells, outline 1.487:1 with the
long side west to east, 642 pins west, 715 east, 69 north, none misplaced.

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off
(``signoff run signoff/dmc.toml --record``) in ``func``, ``shift`` and
``capture`` at SS, TT and FF, then the project's own layout checks, from
commit 7991d31 with the signoff/pending of that commit (the rows of full-1).
Verdict: SIGNOFF FAIL, 24 checks passed, ``slack`` and ``electrical`` open
(their misses stand in signoff/pending), ``ir`` and ``sdc`` failed only
because pending rows of full-1 had nothing left to fail under them ("remove
the row"). Those four rows are removed since; the run was not repeated.
runs/signoff.csv holds the figures that ``--record`` wrote.

========================================= =============== ===============
Figure (sign-off)                         full-1          full-2
========================================= =============== ===============
checks passed                             23              24
setup, SS, func and capture (ps)          -71 (22 ends)   -7.0 (11 ends)
setup TNS, SS, func (ps)                  -418            -55.8
setup, SS, shift (ps)                     +260            +274
setup, TT / FF (ps)                       +147 / +245     +169 / +241
hold, SS / TT / FF (ps)                   +28.7/+18.4/+2.5 +30.4/+16.3/+0.5
output setup, SS, func (ps)               -               +23.6
slew pins over 0.32 ns, SS / FF           13 / 15         46 / 26
worst slew (ns)                           0.374           0.432
IR drop VDD / VSS                         4.28% / 5.96%   1.49% / 2.17%
power on the workload (mW)                126.9           72.50
  of it in the register files (mW)        85.4            31.57
router violations, DRC, LVS               0, 0, pass      0, 0, pass
shift port budgets (sdc)                  fail            pass
utilization                               51.4%           51.3%
cells after synthesis (sign-off count)    83,628          84,001
placed cells                              102,064         101,628
coverage lines / branches                 99.2 / 99.1%    99.3 / 99.1%
mutants                                   27/30, 19/20    27/30, 19/20
gate simulation                           20 of 20        24 of 24
========================================= =============== ===============

What the figures say:

- The DFI read inputs, the setup miss of full-1, pass at SS: with the flow
  SDC change the flow no longer pads them for a clock arrival that sign-off
  does not see. FF hold stays met (+0.5 ps, on a register-file write-data
  pin, u_wdb2.u_ram/wdata_in[42]).
- The setup miss left is 11 endpoints in the write queue's hold flags
  (u_sched.u_wq.g_hold[*].flag from u_sched.cmp_addr), by at most 7.0 ps.
  The flow's own reading of those paths at global route was not recorded
  (the flow stage writes no timing report with SKIP_REPORT_METRICS), and no
  ECO round ran on the routed database.
- Slew got worse: 46 pins at SS, mostly scan-in pins of u_admit.wdb_wdata
  registers beside the write-data buffers, and scan-enable and logic pins at
  FF (0.33 ns). The flow repairs slew to the limit itself, with no margin.
- Static IR drop meets 3% on both rails: 1.49% VDD and 2.17% VSS, worst at
  clock buffers of the register files near (163.4, 34) um.

5 Not run
=========

- An ECO round on the routed database for the 11 setup endpoints and the
  slew pins (flow/eco.tcl was written for full-1 and not run on full-2).
- A second whole sign-off after the stale pending rows were removed.
- The hand-off views (``make -f flow.mk views``) from the routed database.
