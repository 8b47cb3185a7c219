.. ============================================================================
.. full-3.rst : third full pass of dmc, make signoff from a fresh clone
.. ============================================================================

==============================================================
full-3: third full pass, ``make signoff`` from a fresh clone
==============================================================

1 What was run
==============

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of the
repository with an empty build folder: every flow stage from synthesis to
GDS at 8 threads (detailed routing at 12), the whole sign-off
(``signoff run signoff/dmc.toml --record``) in ``func``, ``shift`` and
``capture`` at SS, TT and FF, and the project's own layout checks. The RTL
is that of full-2 (the frozen RTL with the four review fixes).

The clone was made at commit 4aac4b9, and synthesis, floorplan, placement
and the clock tree were built from it. Its first global-route stage stopped
in the new post-global-route hook (section 2: signal 11 in the global
router), so the hook was corrected twice (8859a8f, then ee98c24; both change
only flow/post_grt.tcl, which is read first at global routing), pulled into
the clone, and ``make signoff`` was started again there. It rebuilt what
was missing: global and detailed routing, fill, GDS, sign-off and the own
checks.

The clone's synthesized netlist equals full-2's except for the source paths
in its attributes, but its placement differs (legalized HPWL 583,192 um
against 583,989 um in full-2), so this is a layout of its own, and so is its
tree (setup +69.3 ps and 12,791 hold buffers after the tree, against +35.6
ps and 13,025).

2 Changes from full-2
=====================

Each change answers a figure of full-2 (runs/full-2.rst):

============================== ==================================================
Change                         Figure of full-2 that called for it
============================== ==================================================
global-route repair to 20 ps   the 11 endpoints that missed setup by 7.0 ps at
of setup margin and 20% of     sign-off read +68.9 ps on the placement estimate
slew margin (flow/pre_grt.tcl) of full-2's global-route database, so the flow
                               repaired nothing on them; the slew misses read
                               none there
long wires and slew after the  the slew misses were scan links from an SDFHx1
global route's repair          output to the next register's scan input about
(flow/post_grt.tcl,            95 um along the same row (u_admit.wdb_wdata[163]
POST_GLOBAL_ROUTE_TCL): nets   at x = 82 um to u_admit.wdb_wdata[197] at 177 um),
over 80 um buffered, slew      0.432 ns at SS when routed
20% under the limit, hold
repaired again at 15 ps
============================== ==================================================

Placement and everything before it are unchanged, so the CI flow is the
same as full-2's.

The hook's order was found in three tries: with the incremental global route
opened ahead of repair_design, a trial on full-2's global-route database
stopped with GRT-0183 (heap underflow; that session had run no full global
route); with repair_design on the placement estimate, the incremental route
crashed in GlobalRouter::addDirtyNet on the new buffers' nets, in the flow
(the first global-route stage of this run) and in a trial; with each repair
on the global-route estimate followed by legalisation inside an incremental
route, as the stage's own repairs do, the trial and this run passed. In the
trial on full-2's global-route database that order added 978 buffers in 875
nets and 369 hold buffers, and left setup +15.8 ps and hold +14.7 ps on the
global-route estimate, with no slew miss.

3 Routed ECO on full-2
======================

flow/eco.tcl (``make -f flow.mk eco``) was rewritten for full-2 and run on
its routed database, timed with both corners from the flow's 6_final.spef,
which equals sign-off's extraction of the same layout (the files differ only
in their date line). Its first reading equalled sign-off's: setup -7.0 ps
on 11 endpoints, TNS -55.8 ps, hold +0.5 ps, and the same 72 slew entries
(46 at SS, 26 at FF).

========================================= ==================================
Step                                      Result in the flow's view
========================================= ==================================
repair_design, 10% slew margin            28 nets, 32 buffers; 33 slew entries left
upsizing the drivers left over            11 SDFHx1 to SDFHx2; no slew miss left
repair_timing -setup, 10 ps margin        one threshold-voltage swap; setup +10.9 ps
repair_timing -hold, 5 ps margin          hold -11.9 ps after the upsizing; 15 hold buffers; +5.3 ps
legalisation of the new and resized cells 47 cells added, 13 resized; 114 nets to route again
========================================= ==================================

The detailed route then stopped three times on a pin without an access
point (DRT-1231), on registers that the edits had not touched
(u_sched.u_rq.g_entry[25].addr[6] D, u_sched.u_rq.g_entry[32].addr[21] SE,
u_rdp.capture_data[57] SE, u_ingress.g_req_slot[4].slot_flit[20] D). Each
stop starts the router again with a first pass over the whole block (about
15 minutes at 8 threads, 40 GB). The third start finished its first pass
with 5,609 violations and its second with 2,883, and stopped in the third.
The run was stopped after 2 hours, so the ECO produced no layout and is not
part of ``make signoff``; it stays in the flow as ``make -f flow.mk eco``.

A lighter repair was tried in a scratch session on the same database. A
threshold-voltage swap needs no routing (the LEF views of BUFx2 in L and SL
differ only in their implant layers), but swapping the 15 drivers of
the slew misses to SLVT left 50 of the 72 slew entries (worst 0.379 ns).

4 Stages
========

Figures from the flow's logs in the clone (build/flow/logs/asap7/dmc/base).

========================================= =============== ===============
Figure                                    full-2          full-3
========================================= =============== ===============
cells after synthesis                     84,011          84,011
synthesis, floorplan, global placement    3.7, 4.2, 4.1   3.6, 4.5, 4.4
(min)
clock tree stage (min)                    2.9             3.3
setup before post-tree repair (ps)        +35.6           +69.3
hold buffers after the tree               13,025          12,791
hold after post-tree repair (ps)          -137.2          -140.0
global-route stage (min)                  10.5            26.5
DFI input chain cells (hold_dfi.tcl)      1,746           1,729
slew repair at global route               -               86 nets, 206 buffers
setup repair at global route (20 ps)      -               28 endpoints, 18 cells resized
hold buffers at global route              724             730
long-wire buffers (post_grt.tcl)          -               950 in 876 nets
hold buffers (post_grt.tcl)               -               52
after post_grt.tcl: setup, hold (ps)      -               +10.0, +14.9
global-route overflow                     0               0
detailed route: first-pass violations     37,118          26,578
detailed route: iterations to 0           8               9
detailed route: time, threads, peak       1 h 38, 12, 42 GB 2 h 11, 12, 42 GB
signal wire length (um), vias             801,373, 1.17 M 803,963, 1.18 M
final report stage (min)                  4.5             4.8
========================================= =============== ===============

Setup and hold at global route are the flow's own figures on the
global-route estimate, both corners loaded. The detailed router's passes
went 26,578, 5,703, 4,410, 200, 42, 15, 11, 11, 0.

.. image:: img/full3_route.png
   :width: 480

The picture is the streamed GDS (``make -f flow.mk route-image``, generator
flow/gds_image.py).

5 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off
(``signoff run signoff/dmc.toml --record``) in ``func``, ``shift`` and
``capture`` at SS, TT and FF, then the own layout checks, with the
signoff/pending of full-2 (two setup rows and the slew row).
Verdict: SIGNOFF FAIL, 25 checks passed; ``slack`` open (its misses stand
in signoff/pending), ``clocks`` failed, ``electrical`` failed only because
the full-2 slew row had nothing left under it ("remove the row"). That row
is removed since, and rows for the clock pin are added; the sign-off was
not run again after. runs/signoff.csv holds the figures that ``--record``
wrote.

========================================= =============== ===============
Figure (sign-off)                         full-2          full-3
========================================= =============== ===============
checks passed                             24              25
setup, SS, func and capture (ps)          -7.0 (11 ends)  -21.5 (21 ends)
setup TNS, SS, func (ps)                  -55.8           -301
setup, SS, shift (ps)                     +274            +282
setup, TT / FF (ps)                       +169 / +241     +269 / +394
hold, SS / TT / FF (ps)                   +30.4/+16.3/+0.5 +28.3/+16.8/+6.6
output setup, SS, func (ps)               +23.6           +19.9
slew pins over 0.32 ns, SS / FF           46 / 26         0 / 0
worst slew, SS (ns)                       0.432           0.287
clock slew over 60 ps                     none            1 pin at TT (68.3 ps)
IR drop VDD / VSS                         1.49% / 2.17%   1.48% / 2.06%
power on the workload (mW)                72.50           72.99
  of it in the register files (mW)        31.57           31.47
router violations, DRC, LVS               0, 0, pass      0, 0, pass
utilization (sign-off)                    51.3%           51.9%
cell area without macros (um2)            15,023          15,232
placed cells                              101,628         102,504
coverage lines / branches                 99.3 / 99.1%    99.3 / 99.1%
mutants                                   27/30, 19/20    27/30, 19/20
gate simulation                           24 of 24        24 of 24
========================================= =============== ===============

What the figures say:

- Slew is met in every mode and corner: the long-wire buffers took the
  scan links of full-2 off the list, and no other pin came over the limit.
- The setup miss is the same path family as in full-2, wider and deeper:
  21 write-queue hold flags from u_sched.cmp_addr[11], -21.5 ps. The flow's
  global-route estimate read the block at +10.0 ps after all repairs, so
  the 20 ps margin did not reach these paths; the gap between the flow's
  estimates and the routed extraction on them is 30 ps or more. The flow's
  view of the routed layout (both corners, the layout's own SPEF) reads the
  same -21.5 ps and -301 ps TNS as sign-off.
- One clock pin, u_m_ack_sync.stage1 CLK, reads 68.3 ps at TT against the
  60 ps clock slew limit, while SS and FF pass; it was not looked into.
- Hold is met with more room at FF (+6.6 ps against +0.5).

6 Clock trees and own layout checks
===================================

The own checks of ``make signoff`` ran after the sign-off, on the routed
database with sign-off's SPEF: 7 passed (occ, xcheck, scan shift through all
32 chains, layout check, and the negatives of the scan shift, clock and
layout checks), 1 listed miss (clock check, tests/pending).

======== ====== ================ ========= ================ =========
Mode     Corner nclk_occ insert. nclk skew mclk_occ insert. mclk skew
======== ====== ================ ========= ================ =========
func     SS     267 to 428       70        275 to 399       109
capture  SS     267 to 428       70        275 to 399       109
shift    SS     216 to 377       70        218 to 342       109
func     FF     171 to 290       63        179 to 268       79
capture  FF     171 to 290       63        179 to 268       79
shift    FF     128 to 247       63        132 to 221       79
======== ====== ================ ========= ================ =========

Insertion in ps from the clock port through the controller to every sink,
skew over registers and macro clock pins. Limits 350 ps and 80 ps: missed
at SS by insertion (both trees) and mclk skew; FF meets. Layout check:
utilization 51.9%, SLVT 14.4% of standard cells, outline 1.487:1 with the
long side west to east, 642 pins west, 715 east, 69 north, none misplaced.

7 Not run
=========

- A routed repair round on full-3 for the 21 setup endpoints and the clock
  pin. A scratch session with threshold-voltage swaps alone (no routing
  needed) was started on full-3's routed database at the end of this run
  and had not finished when this record was written.
- A second whole sign-off after the pending rows were brought up to date.
- The hand-off views (``make -f flow.mk views``) from the routed database.
