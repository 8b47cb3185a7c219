.. ============================================================================
.. full-7.rst : layout and sign-off of the repaired RTL
.. ============================================================================

=====================================================
full-7: the RTL with the port repairs, laid out again
=====================================================

1 What was run
==============

Commit 8d2b025 mends four defects found at the ports: the CA bits of RD and
WR, read responses starved by retries and completions, class counts held by
a waiting completion, and a read-line cap of 0. The write completions now
wait in a 16-entry queue in egress, which with the other changes took the
synthesized netlist from 84,001 to 86,565 cells. The layout was rebuilt from
an empty build folder in the working copy, by ``make`` of the eco variant
from commit 5f9a152 (synthesis to GDS, the threshold-voltage swap, the
routed ECO), then ``make -f flow.mk eco`` again with the ECO of commit
05fb3e4 (section 3), and ``make signoff SIGNOFF_FLAGS=--record`` on that.
Files that the flow reads were the same in both commits apart from
flow/eco.tcl.

The stage times are given below.

============================== ======================================
Stage                          Time (h:min:s), from the flow's logs
============================== ======================================
synthesis (yosys)              4:46
floorplan                      5:58
global placement to detailed   9:21
clock trees                    5:43
global route                   29:02
detailed route (12 threads)    2:24:04 (42.1 GB peak)
fill, final report             8:18
vt stage and its report        about 11
routed ECO, second run         16:54 (eco.tcl 560 s)
sign-off (``signoff run``)     30:27
============================== ======================================

Global route ended with no overflow. The post-tree repair inserted 10,395
hold buffers (full-6: 10,149) and left the DFI inputs at -271 ps of hold
for the delay chains, and after the post-route repair the flow read setup
+19.3 ps and hold +15.0 ps (full-6: +16.5 and +14.5). Detailed routing took
the passes 38,592, 6,618, 4,983, 193, 29, 4, 4, 0.

2 Result
========

::

    SIGNOFF PASS dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` is not applicable under ``--record``, which wrote
runs/signoff.csv (committed with this record). signoff/pending is empty.

3 The routed ECO
================

The first ECO run found one net near the slew limit, net13815, a BUFx10
(place13822) driving 30 loads spread over 45 by 20 um in the write queue's
select logic. Its far loads read up to 321.0 ps at FF in the flow's view,
against 57.4 ps at the driver. The stage left it alone, since its worst path
had 25.5 ps of setup slack, under the 40 ps that a split required, and the
layout passed through unchanged. Sign-off on that layout (``--only
electrical,clocks,slack``) failed::

    FAIL  electrical   16 of 19 items passed, 494 s
          fail slew/func/FF: 4 pins over; worst _086252_/B1 0.321 ns (at most 0.32), _085329_/B1 0.3208 ns (at most 0.32)
    PASS  slack        63 of 63 items passed, 496 s

The worst path through the net went into one of its loads, the BUFx2
place13821, which took 171.1 ps because of the slew at its input. The net
is wire-limited, and a split shortens such a path instead of lengthening
it. Commit 05fb3e4 therefore splits a net whose worst load slew is over
three times its driver's whatever its slack, and keeps the slack rule for
the others. The second run added three BUFx4f at the centres of three
slices of 10 loads and routed with 0 violations in one attempt; setup at SS
stayed +18.8 ps at sign-off, whose worst path lies elsewhere.

4 Figures against release 1.0
=============================

Timing and electrical figures are sign-off's. Clock figures are the own
clock check's, with sign-off's extraction.

========================================= ============== ==============
Figure                                    release-1.0    full-7
========================================= ============== ==============
verdict of ``signoff``                    PASS           PASS
cells after synthesis                     84,001         86,565
insertion, SS func, nclk / mclk (ps)      331.0 / 366.6  330.7 / 369.1
insertion, SS shift, nclk / mclk (ps)     353.3 / 342.0  360.9 / 346.0
skew, SS, nclk / mclk (ps)                37.9 / 55.8    38.1 / 50.9
setup, SS (ps)                            +27.0          +18.8
hold, FF (ps)                             +1.18          +8.0
worst slew, SS / FF (ns)                  0.2792/0.2735  0.2756/0.2674
worst clock slew, TT (ps)                 53.385         45.901
IR drop, VDD / VSS                        1.20% / 1.92%  1.18% / 1.93%
power on the workload (mW)                73.01          74.11
placed cells                              100,980        103,310
signal wire (um)                          797,887        791,815
router violations, DRC                    0, 0           0, 0
========================================= ============== ==============

Both skews meet 80 ps in every mode and corner (FF: 32.3 and 38.8 ps), and
every sink gets a rising edge. Insertion misses the requirements' 350 ps in
the same two places as on full-6, now by 19.1 ps (``mclk`` in ``func`` and
``capture``) and 10.9 ps (``nclk`` in ``shift``). The layout therefore
passes ``signoff`` but is not signed off.

5 Own checks
============

The clock check is now two keys, ``clock-tree`` (sinks and skew) and
``clock-insertion`` (insertion), of which only the second is listed in
tests/pending. ``make signoff`` ran the own checks after the sign-off run::

    own check occ: pass
    own check xcheck: pass
    own check scan-shift: pass
    own check scan-shift-negative: pass
    own check clock-tree: pass
    own check clock-insertion: listed miss (insertion 369.1 ps on mclk_occ at SS in func and
      capture and 360.9 ps on nclk_occ at SS in shift, against the requirements' 350 ps; ...)
    own check clock-tree-negative: pass
    own check layout-final: pass
    own check layout-final-negative: pass
    own checks: 8 pass, 1 listed misses, 0 unexpected

The negative copy (eight buffers ahead of ``u_wdb0.u_ram/wclk``) was then
given to both clock keys as the layout, once, by ``DMC_FINAL=.../slow_pin.odb
DMC_TEST_OUT=build/tests/clocks-demo tests/run_own.sh clock-tree
clock-insertion``. The skew failure now fails the own checks while the
insertion row stays listed::

    func SS FAIL  skew: nclk_occ skew 226.1 ps over registers and macro clock pins, at most 80
    own check clock-tree: FAIL, see build/tests/clock-tree.log
    own check clock-insertion: listed miss (...)
    own checks: 0 pass, 1 listed misses, 1 unexpected

The layout check of the eco variant: utilization 52.5%, SLVT 14.7% of
103,310 standard cells by count (at most 25%), die 233.28 by 156.87 um
(1.487:1), pins 642 west, 715 east, 69 north, all 1,428 at their published
positions. All 32 scan chains returned the flush.

6 Hand-off views
================

``make views`` ran beside the sign-off run once the eco variant was
written, and ended with status 0 after 3,065 s. Its comparison report::

    pass  lef_outline            LEF 233.2800 156.8700 um, database 233.2800 156.8700 um
    pass  lef_pin_count          LEF 1428 pins (1426 signal), database 1428 (1426 signal)
    pass  lef_pin_shapes         1496 shapes of 1428 pins by layer and rectangle, 0 differ
    pass  lef_blockages          blocked layers M1 M2 M3 M4 M5 M6 M7
    pass  netlist_cells          dmc.v 103320 instances, database 103320 with a signal pin
    pass  netlist_pg_cells       dmc_pg.v 241633 instances, database 241633
    pass  spef_SS                dmc_SS.spef against 6_final.spef, date line aside
    pass  spef_TT                dmc_TT.spef against 6_final.spef, date line aside
    pass  spef_FF                dmc_FF.spef against 6_final.spef, date line aside
    pass  clock_to_output_SS     dfi_address[4] at 5.30 fF: model 441.6 ps, own report 442.0 ps without derates, 464.1 late and 398.4 early with them
    pass  clock_to_output_TT     dfi_address[4] at 5.30 fF: model 336.3 ps, own report 336.6 ps without derates, 353.4 late and 305.0 early with them
    pass  clock_to_output_FF     dfi_address[4] at 5.30 fF: model 279.7 ps, own report 280.0 ps without derates, 294.0 late and 254.4 early with them

The stand-alone SDC of each mode gave port timing equal to the mode's own
SDC, 44 of 44 exceptions carry a reason, and the copy without reference
pins failed as it must.

7 Not done
==========

The layout was not repeated from a fresh clone; the ECO stage was run a
second time on the same vt variant after its change, so ``make signoff``
did not build the eco variant itself. The ECO's second route for a let-go
net and its DRT-1231 retry were again not exercised. CI was rehearsed on
5f9a152 while this layout ran (1,471 s), and on 1be1725 with nothing else
running (1,458 s, the flow to placement about 21 min of it), both over the
20-minute aim.
