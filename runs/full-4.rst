.. ============================================================================
.. full-4.rst : fourth full pass of dmc, make signoff with the threshold-voltage swap
.. ============================================================================

==========================================================================
full-4: fourth full pass, ``make signoff`` with the threshold-voltage swap
==========================================================================

1 What was run
==============

Every result was rebuilt on a machine with an empty build folder: the flow
from synthesis to GDS at 8 threads (detailed routing at 12) from commit
5dbe8a5, then the new stage ``make -f flow.mk vt`` on the routed database,
then the whole sign-off (``signoff run signoff/dmc.toml --record``) in
``func``, ``shift`` and ``capture`` at SS, TT and FF, and the project's own
layout checks. The flow stages ran as ``make -f flow.mk`` of the base
variant's 6_final.odb (the target that ``make signoff`` builds first), the
swap stage as ``make -f flow.mk vt``, and the rest as ``make signoff
SIGNOFF_FLAGS=--record``. The RTL is that of full-2 and full-3 (the frozen
RTL with the four review fixes).

The stages to the clock tree were started first from 561e4b9; the clock
tree stage was stopped during the global route, flow/post_cts.tcl was
changed (section 2) and the flow ran again from the clock tree, so every
stage from the tree on is 5dbe8a5's. Synthesis, floorplan and placement
are the same files in both commits.

``make signoff`` ran twice on the same routed base layout:

- run full-4a: the vt stage of 5dbe8a5 (setup swaps only). SIGNOFF FAIL,
  25 checks passed: setup and the clock slew pin were met, so the five
  pending rows of full-3 had nothing under them ("remove the row"), and
  five scan-enable pins missed the 0.32 ns slew limit at FF by 1.1 ps.
- run full-4b: the vt stage with its slew pass (520325f), with
  signoff/pending emptied. SIGNOFF PASS, 28 checks passed.

2 Changes from full-3
=====================

============================== ==================================================
Change                         Figure of full-3 that called for it
============================== ==================================================
far register clock pins moved  the TT clock slew miss (68.3 ps, 60 allowed) was
to the nearest leaf buffer of  u_m_ack_sync.stage1 CLK, which the tree builder
their tree after CTS           had hung 101 um from its leaf buffer, among nine
(flow/post_cts.tcl)            registers at the other end of that net; it now
                               hangs 39 um from another leaf of the same tree
                               (one clock-gate CLK moved too, 60 to 4 um)
threshold-voltage swap on the  setup -21.5 ps at SS on 21 write-queue hold flags;
routed layout, variant vt      the routed ECO of full-2 met it in the flow's view
(flow/eco_vt.tcl, make -f      with one swap but its detailed route never
flow.mk vt)                    finished (runs/full-3.rst, section 3)
slew pass in the vt stage      run full-4a: five u_rdp.capture_data SE pins at
                               0.3211 ns at FF (0.32 allowed)
============================== ==================================================

The vt stage times the routed layout from its own 6_final.spef with both
corners loaded; that view read the same setup, hold and slew figures as
sign-off on full-3 and on full-4a. An SLVT twin is taken only where its
outline and pin shapes equal the original master's (checked per master
in the stage), so no cell moves and no wire changes, and the stage needs
no routing: ORFS then writes the final report and streams the GDS of the
variant. A swap is taken back if the hold slack through the cell falls
under 5 ps at either corner.

========================================= ==================================
Step of the vt stage (full-4b)            Result in the flow's view
========================================= ==================================
before                                    setup -12.7 ps at SS (17 endpoints,
                                          u_sched.u_wq.g_hold[*].flag), hold
                                          +6.3 ps at FF
setup swaps, one pass                     3 cells: XOR2x2 and two AND5x1, RVT
                                          to SLVT; setup +14.8 ps
slew pass (pins over 304 ps)              29 pin entries, one driver
                                          (place14977, BUFx10, LVT to SLVT,
                                          fanout 66 on the scan enable of
                                          u_rdp.capture_data); worst pin
                                          321.1 to 318.5 ps at FF
hold swaps taken back                     0; hold +6.3 ps at FF
SLVT share                                14,797 of 102,017 core cells
========================================= ==================================

The slew pass leaves 27 pin entries between 304 and 320 ps: the net is
limited by its wire, not its driver (the driver's own slew fell from 114
to 93 ps, the far pins' by 2.6 ps).

3 Stages
========

Figures from the flow's logs (build/flow/logs/asap7/dmc/base and vt).

========================================= =============== ===============
Figure                                    full-3          full-4
========================================= =============== ===============
cells after synthesis                     84,011          84,011
synthesis, floorplan, global placement    3.6, 4.5, 4.4   2.6, 4.5, 5.3
(min)
legalized HPWL (um)                       583,192         583,192 [#]_
clock tree stage (min)                    3.3             2.6
setup before post-tree repair (ps)        +69.3           +69.3
hold buffers after the tree               12,791          12,466
hold after post-tree repair (ps)          -140.0          -140.0
register clock pins moved (post_cts.tcl)  -               2
global-route stage (min)                  26.5            21.3
DFI input chain cells (hold_dfi.tcl)      1,729           1,729
slew repair at global route               86 nets, 206    87 nets, 205
                                          buffers         buffers
hold buffers at global route              730             1,022
long-wire buffers (post_grt.tcl)          950 in 876 nets 912 in 845 nets
hold buffers (post_grt.tcl)               52              363
after post_grt.tcl: setup, hold (ps)      +10.0, +14.9    +19.2, +14.7
global-route overflow                     0               0
detailed route: first-pass violations     26,578          38,521
detailed route: iterations to 0           9               9
detailed route: time, threads, peak       2 h 11, 12, 42 GB 2 h 23, 12, 42 GB
signal wire length (um), vias             803,963, 1.18 M 803,507, 1.18 M
final report stage (min)                  4.8             4.1
vt stage, its report and GDS (min)        -               7.1
========================================= =============== ===============

.. [#] Corrected in runs/full-5.rst, section 4: this row first gave
   565,233 um, the HPWL after the detailed placer's mirroring.

The detailed router's passes went 38,521, 6,838, 5,402, 344, 62, 13, 12,
12, 0. From the clock tree to the base GDS the flow took 2 h 52 min.

.. image:: img/full4_route.png
   :width: 480

The picture is the streamed GDS of the vt variant (``make -f flow.mk
route-image FLOW_VARIANT=vt``, generator flow/gds_image.py).

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off
(``signoff run signoff/dmc.toml --record``) in ``func``, ``shift`` and
``capture`` at SS, TT and FF on the vt variant, then the own layout checks.

- full-4a (vt stage of 5dbe8a5, signoff/pending of full-3): SIGNOFF FAIL,
  25 checks passed. ``slack`` and ``clocks`` failed only on the five
  pending rows of full-3, which had nothing left under them; ``electrical``
  failed on five scan-enable pins of u_rdp.capture_data at 0.3211 ns at FF
  in every mode (0.32 allowed; 0.3174 ns at SS).
- full-4b (vt stage with the slew pass, signoff/pending empty):
  **SIGNOFF PASS**, 28 checks passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record. 27 minutes. runs/signoff.csv holds the
  figures that ``--record`` wrote.

========================================= =============== ===============
Figure (sign-off)                         full-3          full-4b
========================================= =============== ===============
verdict, checks passed                    FAIL, 25        PASS, 28
setup, SS, func and capture (ps)          -21.5 (21 ends) +14.8
setup TNS, SS, func (ps)                  -301            0
setup, SS, shift (ps)                     +282            +275
setup, TT / FF, registers (ps)            +269 / +394     +269 / +387
output setup, TT / FF (ps)                -               +168 / +247
hold, SS / TT / FF (ps)                   +28.3/+16.8/+6.6 +27.5/+16.3/+6.3
output setup, SS, func (ps)               +19.9           +22.4
worst slew, SS / FF (ns)                  0.287 / -       0.3084 / 0.3185
clock slew, worst (ps)                    68.3 at TT      52.7 at TT
IR drop VDD / VSS                         1.48% / 2.06%   1.51% / 2.14%
power on the workload (mW)                72.99           73.07
  of it in the register files (mW)        31.47           31.47
router violations, DRC, LVS               0, 0, pass      0, 0, pass
utilization (sign-off)                    51.9%           51.9%
cell area without macros (um2)            15,232          15,247
placed cells                              102,504         102,743
coverage lines / branches                 99.3 / 99.1%    99.3 / 99.1%
mutants                                   27/30, 19/20    27/30, 19/20
gate simulation                           24 of 24        24 of 24
========================================= =============== ===============

At TT and FF an output path binds (u_sched.dfi_address[4] to its port at
TT, u_wdp.wrdata[301] to dfi_wrdata[301] at FF); sign-off's summary
figures setup_slack_func_TT and _FF are those. The worst setup path at SS is
u_sched.cmp_addr[10] to u_sched.u_wq.g_hold[11].flag, the same family as
in full-3; the worst hold at FF is a scan link
(u_sched.u_rq.g_entry[20].successor[0] to u_sched.u_wq.g_entry[27].addr[7]
SI).

What the figures say:

- The flow again left the write-queue hold flags short after routing
  (-12.7 ps on 17 endpoints in the flow's view of the routed layout, after
  +19.2 ps on the global-route estimate). Three cells to SLVT met them
  without any routing, where a routed repair round had never finished.
- The re-hung clock pin is gone from the clock slew list; the worst clock
  pin is now 52.7 ps at TT.
- The slew margin is thin: 1.5 ps at FF on one scan-enable net.

5 Clock trees and own layout checks
===================================

The own checks of ``make signoff`` ran after the sign-off on the vt
layout with sign-off's SPEF: 7 passed (occ, xcheck, scan shift through all
32 chains, layout check, and the negatives of the scan shift, clock and
layout checks), 1 listed miss (clock check, tests/pending). 11 minutes.

======== ====== ================ ========= ================ =========
Mode     Corner nclk_occ insert. nclk skew mclk_occ insert. mclk skew
======== ====== ================ ========= ================ =========
func     SS     270 to 432       70        273 to 397       109
capture  SS     270 to 432       70        273 to 397       109
shift    SS     219 to 382       70        219 to 343       109
func     FF     173 to 295       64        177 to 266       79
capture  FF     173 to 295       64        177 to 266       79
shift    FF     130 to 252       64        132 to 221       79
======== ====== ================ ========= ================ =========

Insertion in ps from the clock port through the controller to every sink,
skew over registers and macro clock pins. Limits 350 ps and 80 ps: missed
at SS by insertion (both trees) and mclk skew, as in full-3; FF meets
(mclk skew 78.5 ps). Moving two far sinks changed the figures by under
5 ps. Layout check: utilization 51.9%, SLVT 14.4% of 102,743 standard
cells (11.9% of their area), outline 1.487:1 with the long side west to
east, 642 pins west, 715 east, 69 north, none misplaced.

Hold at the fast corner was repaired by the flow with a margin of 15 ps
(HOLD_SLACK_MARGIN) after the tree, at global route and after it; the DFI
inputs' hold chains took 1,729 cells (flow/hold_dfi.tcl).

The hand-off views (``make -f flow.mk views``) were built from the vt
layout while the sign-off ran: LEF, netlist, SPEF and six Liberty models
(SS and FF in each mode, each in a session of its own), 10 minutes, no
warning in their logs. The FF model's clock-to-output at dfi_address[4]
starts at 305 ps against 500 ps in the SS model.

6 Not run
=========

- A second ``make signoff`` from a fresh clone of the final commit: the
  flow stages of this run are 5dbe8a5's, whose flow files before the vt
  stage equal 520325f's, and a rebuild lands on its own placement (section
  3), so its figures would differ.
- No new clock tree arrangement for the insertion and skew limits.
- No TT hand-off views (VIEWS_CORNERS is SS and FF).
