.. ============================================================================
.. release-1.0.rst : release 1.0 of dmc, built from a fresh clone
.. ============================================================================

==============================================================
release-1.0: dmc built and passed through signoff from a clone
==============================================================

1 What was run
==============

A fresh clone of commit 40aa9fa in a folder of its own, with an empty build
folder and an empty HOME, ran ``make signoff SIGNOFF_FLAGS=--record``
(the bench views, synthesis to GDS, the threshold-voltage swap, the routed
ECO, the whole sign-off in ``func``, ``shift`` and ``capture`` at SS, TT
and FF, then the own checks of the eco variant). When the layout was
written and the sign-off run began, ``make views`` started beside it in
the same clone and built the hand-off views from the same layout.
Started 2026-12-24 22:19:16 UTC; the layout was written at 02:05:53 UTC
(3 h 47 min), the sign-off run gave its verdict at about 02:40 UTC, and
``make signoff`` (with the own checks) and ``make views`` both ended at
02:48 UTC: ``make signoff`` in 4 h 29 min, ``make views`` in 2,559 s
(42 min 39 s, beside the sign-off run). Both exited with status 0.

============================== ======================================
Stage                          Time (min:s), from the clone's logs
============================== ======================================
synthesis (yosys)              3:35
floorplan                      5:38
global placement to detailed   7:43
clock trees                    4:18
global route                   21:18
detailed route (12 threads)    2:33:50 (42.0 GB peak)
fill, final report             5:15
vt stage and its report        about 7
routed ECO and its report      about 18 (eco.tcl 739 s)
sign-off (``signoff run``)     about 35
============================== ======================================

2 Result
========

::

    SIGNOFF PASS dmc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in the clone's folder, because the locked
limits are compared from the working copy (where ``lock`` passes 2 of 2);
``record`` is not applicable under ``--record``, which wrote
runs/signoff.csv (committed with this record). signoff/pending is empty.

The layout is the one of runs full-6 and eco-3: the clone's base, vt and
eco DEF files have the same SHA-1 as the working build's
(8d4ed314 base, c1433bec vt, 23607009 eco). Its detailed route took the
same passes as full-6 (36,529, 6,448, 4,934, 223, 56, 10, 5, 5, 0).

Own checks (``tests/run_own.sh``, after the sign-off run): 7 pass and 1
listed miss, 0 unexpected (section 4).

3 Figures against the previous runs
===================================

Full-5 is the previous layout that passed ``signoff`` (third clock arrangement, no
scan-enable tree); full-6 vt is the routed layout of the fourth arrangement
before the ECO (SIGNOFF FAIL). Timing and electrical figures are
sign-off's, clock figures the own clock check's with sign-off's extraction.

========================================= ============== ============== ==============
Figure                                    full-5         full-6 vt      release-1.0
========================================= ============== ============== ==============
verdict                                   PASS           FAIL (slew,    PASS
                                                         clock slew)
insertion, SS func, nclk / mclk (ps)      432.4 / 397.1  331.0 / 366.6  331.0 / 366.6
insertion, SS shift, nclk / mclk (ps)     382 / 343      353.3 / 342.0  353.3 / 342.0
skew, SS, nclk / mclk (ps)                70 / 109       37.9 / 55.8    37.9 / 55.8
DFI input hold chain cells                1,729          2,579          2,579
setup, SS (ps)                            +14.8          +26.9          +27.0
hold, FF (ps)                             +6.3           +1.18          +1.18
worst slew, FF (ns)                       0.3185         0.3249         0.2735
worst clock slew, TT (ps)                 52.7           60.035         53.385
IR drop, worst rail                       2.14%          1.92%          1.92%
power on the workload (mW)                73.07          73.01          73.01
placed cells                              102,743        100,974        100,980
signal wire (um)                          803,507        797,789        797,887
router violations, DRC                    0, 0           0, 0           0, 0
========================================= ============== ============== ==============

Both skews meet 80 ps in every mode and corner. Insertion misses the
project's 350 ps in two places (``mclk`` in ``func`` and ``capture``,
``nclk`` in ``shift``), the listed miss of tests/pending; the ECO's clock
buffer sits on write-queue entry 25, whose registers are among the early
``mclk`` sinks, so the extremes are unchanged.

4 Own checks
============

::

    own check occ: pass
    own check xcheck: pass
    own check scan-shift: pass
    own check scan-shift-negative: pass
    own check clock-tree: listed miss (insertion 366.6 ps on mclk_occ at SS in func and capture
      and 353.3 ps on nclk_occ at SS in shift (350 ps allowed); every other insertion and every
      skew meets (skew 37.9 ps nclk_occ, 55.8 ps mclk_occ at SS, 80 allowed; FF meets all) ...)
    own check clock-tree-negative: pass
    own check layout-final: pass
    own check layout-final-negative: pass
    own checks: 7 pass, 1 listed misses, 0 unexpected

The layout check of the eco variant: utilization 51.7%, SLVT 15.5% of
100,980 standard cells by count (at most 25%), die 233.28 by 156.87 um
(1.487:1), pins 642 west, 715 east, 69 north, all 1,428 at their published
positions.

5 Hand-off views
================

``make views`` built every view into the clone's build/views. Its
comparison report::

    pass  lef_outline            LEF 233.2800 156.8700 um, database 233.2800 156.8700 um
    pass  lef_pin_count          LEF 1428 pins (1426 signal), database 1428 (1426 signal)
    pass  lef_pin_shapes         1496 shapes of 1428 pins by layer and rectangle, 0 differ
    pass  lef_blockages          blocked layers M1 M2 M3 M4 M5 M6 M7
    pass  netlist_cells          dmc.v 100990 instances, database 100990 with a signal pin
    pass  netlist_pg_cells       dmc_pg.v 239649 instances, database 239649
          physical-only cells    DECAP 73138 FILLER 59887 TAPCELL 5634
    pass  spef_SS                dmc_SS.spef against 6_final.spef, date line aside
    pass  spef_TT                dmc_TT.spef against 6_final.spef, date line aside
    pass  spef_FF                dmc_FF.spef against 6_final.spef, date line aside
    pass  clock_to_output_SS     dfi_address[4] at 5.31 fF: model 454.8 ps, own report 455.1 ps without derates, 477.8 late and 411.4 early with them
    pass  clock_to_output_TT     dfi_address[4] at 5.31 fF: model 344.3 ps, own report 344.6 ps without derates, 361.8 late and 312.4 early with them
    pass  clock_to_output_FF     dfi_address[4] at 5.31 fF: model 283.4 ps, own report 283.7 ps without derates, 297.9 late and 258.1 early with them

The stand-alone SDC files: in each of ``func``, ``shift`` and
``capture`` the port timing under the file equals that under the mode's
own SDC (equal prints). The reference pins written out were
``u_wline_fifo.read_gray[1]$_SDFFE_PP0P_/CLK`` for ``nclk_occ`` in
``func`` and ``capture``, and ``u_rdesc_fifo.u_write_gray_sync.stage2[2]``
and ``u_rdp.line_info[30][14]`` clock pins for ``nclk_occ`` and
``mclk_occ`` in ``shift``. The copy of the func file without its
reference pins printed other figures (mesh input hold 13.2 ps against
4.9 ps), so the comparison fails on it as it must. The reason check found
44 exceptions in the three files, none without a reason, and failed on the
copy of crossings.sdc without the reset's reason.

6 Picture
=========

.. image:: img/full6_eco_final.png
   :width: 900

Cells of the release layout by kind (``make -f flow.mk final-image``
on the working build's eco variant, whose DEF equals the release's).

7 Not run or open
=================

- The insertion limit of the project's clock check stays missed (see
  section 3); it is listed in tests/pending.
- The routed ECO's second route after a let-go net has not run.
- The views were built beside the sign-off run rather than after it; both
  read the same finished layout.
