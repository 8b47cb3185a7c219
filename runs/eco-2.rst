.. ============================================================================
.. eco-2.rst : routed ECO on full-6, the last slew pins of the new tree
.. ============================================================================

=========================================================================
eco-2 and eco-3: routed ECO on full-6, the last slew pins of the new tree
=========================================================================

1 What was run
==============

Full-6's sign-off (runs/tree-1.rst, section 6) failed on two checks: slew
at eight logic pins at FF (worst ``_111440_/A`` 0.3249 ns against 0.32 ns)
and clock slew at one register clock pin at TT
(``u_sched.u_wq.g_entry[25].addr[4]$_DFF_P_/CLK`` 60.035 ps against
60 ps). Both are changes for the routed ECO stage, which from commit
fa1819b is the last stage of the layout: ``make signoff`` builds the
variant eco from the variant vt and signs it off.

The stage (``make -f flow.mk eco``, flow/eco.tcl) ran twice on full-6's vt
layout in the working build, at 4 threads, each time alone with the
release build's placement stages beside it:

====== ======== ================================================ =================
Run    Commit   Change                                           Result
====== ======== ================================================ =================
eco-2  fa1819b  two logic nets split by buffers; the clock net's stopped after the
                driver moved to its sinks                        route, 2,098 s
eco-3  40aa9fa  the same two logic nets; a buffer of the clock   finished, 17 min
                driver's cell at the clock net's sinks           49 s, 0 violations
====== ======== ================================================ =================

2 What the stage selects
========================

The stage times the layout with its own extraction (6_final.spef of the
variant vt) at SS, FF and TT. It sets a limit of 90% of the
specification's (288 ps on every pin at every corner; 54 ps at TT on the
clock pins of registers and register files) and takes every net with a pin
over it. The flow's extraction reads the same figures as sign-off's on the
same layout (60.04 ps at TT on the clock pin above, 0.3249 ns at FF on
``_111440_/A``). On full-6 it found:

- net14055, driven by the placement buffer place14062 (BUFx10, SLVT) to 49
  XNOR2 inputs over 24 by 23 um in the scheduler's address compare: 22
  pins over 288 ps at FF (up to 324.9 ps), 14 at SS, 17 at TT. Setup slack
  through the driver at SS: +113.2 ps.
- _029689_, driven by ``_083780_`` to six loads: 292.2 to 297.5 ps at SS
  only, inside the limit but within 10% of it. Setup slack +101.2 ps.
- The gated clock of write-queue entry 25,
  ``clknet_2_0_0_u_sched.u_wq.g_entry[25].fields_clk``: its BUFx12f driver
  stands at (105.0, 45.0) um beside a balancing load (clkload799), 25 to
  35 um from the nine address registers it drives at x 128 to 140 um. The
  net carries 17.5 fF of wire against 4.8 fF of pins, and seven of the
  nine clock pins read 54.2 to 60.04 ps at TT. A larger driver does not
  mend it: the same net timed with BUFx16f reads 58.6 ps, with BUFx24
  58.1 ps.

The first version of the selection set the clock limit with
``set_max_transition -clock_path``, which the timer did not apply to the
register clock pins, and then took every pin in a clock network, which
named the tree's own buffer inputs (up to 81.5 ps at TT). The stage now
counts only ``all_registers -clock_pins``, as the specification does.

3 eco-2: clock driver moved
===========================

eco-2 split net14055 into four slices of 13, 13, 13 and 10 loads and
_029689_ into one, each with a BUFx4f at the slice's centre, and moved the
clock net's driver and its balancing load to the centre of the nine
registers, (134.3, 40.1) um. The move re-routes the net above the driver,
``clknet_0_u_sched.u_wq.g_entry[25].fields_clk``, from the entry's clock
gate at about (150, 51) um. The detailed route then ran 18 passes with
311, 68, 62, 54, 54, 8, 8, 7, 7, 5, 5, 5, 5, 5, 6, 6, 4 and 4 violations
in 27 min 44 s (22.3 GB peak) and left four, all on that net::

    Metal Spacing  clknet_2_1__leaf_..g_entry[37].fields_clk / clknet_0_..g_entry[25]  M6
    Metal Spacing  net11657 / clknet_0_..g_entry[25]                                    M6
    Short          _053542_ / clknet_0_..g_entry[25]                                    M6
    Short          VSS / clknet_0_..g_entry[25]                                         M4

The stage let go the two held nets named (_053542_, net11657) and routed
again. The second pass stopped at once::

    [ERROR DRT-0218] Guide is not connected to design for net _053542_
    [ERROR DRT-0218] Guide is not connected to design for net net11657
    Error: eco.tcl, 657 eco: detailed route left DRT-0218

A net let go had its guides given back from before the route, which no
longer matched it. Two changes followed, in 40aa9fa:

- The clock net is no longer changed above its driver. Its register sinks
  get a buffer of the driver's own cell at their centre, and the driver and
  its balancing load stay where the tree builder put them.
- A net that is let go has its guides cleared, and an incremental global
  route gives it new ones (one of its pins is disconnected and connected
  again inside ``global_route -start_incremental`` and
  ``-end_incremental``); the stage stops if it then has none. eco-3 routed
  in one pass, so this path has not run.

4 eco-3: buffer at the clock sinks
==================================

The change, as the stage printed it:

::

    eco: net net14055, driver place14062/Y, 49 loads in 4 slices, setup slack 113.160873 ps
    eco: eco_slew_0 at (143.63, 52.89), 13 loads
    eco: eco_slew_1 at (149.14, 50.33), 13 loads
    eco: eco_slew_2 at (156.85, 48.11), 13 loads
    eco: eco_slew_3 at (164.09, 45.17), 10 loads
    eco: net _029689_, driver _083780_/Y, 6 loads in 1 slices, setup slack 101.160301 ps
    eco: eco_slew_4 at (115.35, 45.81), 6 loads
    eco: clock net clknet_2_0_0_u_sched.u_wq.g_entry[25].fields_clk: eco_clock_0 (BUFx12f_ASAP7_75t_SL)
         at (134.31, 40.12) for 9 sinks, driver clkbuf_2_0_0_u_sched.u_wq.g_entry\[25\].fields_clk at (104.98, 44.95)
    eco: 6 cells added, 0 resized, 0 moved

The legaliser moved the six buffers 0.3 to 0.8 um. Nine nets were routed
again for the change and 27 more because their M1 or M2 wire crossed a new
cell; 101,170 nets were held. The route took 6 passes (255, 28, 20, 8, 8,
0 violations) in 6 min 28 s at 18.9 GB peak.

========================================= ===============================
Step of ``make -f flow.mk eco``           Time (s)
========================================= ===============================
read layout, Liberty (SS, FF, TT), SDC,   119
SPEF
timing, state, selection, change,         47
legalisation
incremental global route                  4
held wires                                53
access points cleared, detailed route     502
fill, global_connect, write               6
eco.tcl in all                            731
do-6_report (extraction, IR drop)         318
do-gds                                    13
stage in all                              1,069
========================================= ===============================

5 Figures before and after
==========================

Timed with each layout's own extraction, one corner per openroad session,
in ``func`` (scripts in the build folder, not committed; sign-off's figures
follow in section 6).

========================================= ================== ==================
Figure                                    vt (full-6)        eco-3
========================================= ================== ==================
worst logic slew, FF                      324.9 ps           273.5 ps
                                          (``_111440_/A``)   (``_113355_/A1``)
worst logic slew, SS                      302.8 ps           279.2 ps
pins over 320 ps, FF                      8                  0
pins over 288 ps, SS / FF                 22 / 19            0 / 0
worst register clock pin slew, TT         60.04 ps           53.38 ps
                                          (entry 25)         (entry 27)
entry-25 address registers, clock slew    54.2 to 60.0 ps    13.4 to 15.1 ps
at TT (the nine moved to the buffer)
those registers' clock arrival, TT        about 176 ps       181.4 to 182.9 ps
worst hold into entry 25, FF              +12.56 ps (SI)     +11.37 ps (SI)
worst hold, FF                            +1.18 ps           +1.18 ps
                                          (u_rq entry 26 SI) (the same pin)
========================================= ================== ==================

The flow's report of the eco variant gives the same setup (+26.9 ps at SS)
as the stage read before the change.

6 Sign-off checks on eco-3
==========================

``signoff run signoff/dmc.toml --only electrical,clocks,slack --out
build/signoff/eco-3 -j 4`` in the working copy at 40aa9fa, whose
configuration names the eco variant, took 37 min 12 s (beside the release
build's global and detailed route). Its verdict is SIGNOFF PARTIAL, as for
any run with ``--only``; all three checks passed:

=========== ======== ===================================================================
Check       Result   Items (full-6's vt layout in brackets, runs/tree-1.rst section 6)
=========== ======== ===================================================================
electrical  PASS     19 of 19: 0 pins over 0.32 ns; worst ``_113355_/A1`` 0.2735 ns at FF,
                     0.2681 ns at TT (8 pins over, worst 0.3249 ns at FF)
clocks      PASS     24 of 24: clock slew 53.385 ps at TT on
                     ``u_sched.u_wq.g_entry[27].addr[26]`` CLK, 0 of 18,157 pins over
                     (60.035 ps, 1 over); port skews as before
slack       PASS     63 of 63: setup +27.0 ps at SS, hold +1.18 ps at FF in every mode
                     (+26.9 and +1.18 ps)
=========== ======== ===================================================================

The whole sign-off of the eco variant, with the own checks, is the release
build's (runs/release-1.0.rst).

7 Not run or open
=================

- The second route of a let-go net with new guides has not run (eco-3
  routed in one pass).
- No picture of the change was made; the layout is pictured in
  runs/img/full6_eco_final.png.
