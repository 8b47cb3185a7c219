.. ============================================================================
.. full-8.rst : the clock trunk edits made by the tree stage, laid out again
.. ============================================================================

=================================================================
full-8: the clock trunk edits in the tree stage, laid out again
=================================================================

1 What was run
==============

Run eco-4 brought full-7's clock insertion under 350 ps with three edits
in the routed ECO stage, while the tree stage (flow/clock_top.tcl) still
built the parts that those edits then mended. Commit eedbd1c makes the
same three edits in the tree stage, where the parts are built:

- Each load of a port buffer beyond the nearest, lying more than 20 um from
  the nearest load, gets a twin of the port buffer beside it, fed from the
  port. On this placement that is the ``nclk`` chain of ``scan_clk``
  (clkbuf_port_scan_clk_chain_0, 49.4 um away); ``mclk``'s two chains, 9.9
  um apart, share their port buffer.
- A buffer left stacked on a controller's clock gate, because it receives
  more than 40 um of wire, is removed when its input slew is under 40 ps at
  the slow corner in the placement estimate: clkbuf_0_mclk, 28.5 ps.
- Each controller's clock gate and multiplexer take their SLVT twins.

Commit 9e01137 takes the same edits out of the routed ECO stage
(flow/eco.tcl). The section that ran there at 8ea29fd (eco-4) is kept,
outside the build and CI, as flow/retired/eco4_clock_trunks.tcl.

No file that synthesis, floorplan or placement reads changed after
full-7's commit 5f9a152, so the run started from full-7's placed database
(3_place.odb, still in the build folder): ``make -f flow.mk cts`` at
eedbd1c and the global route of ``make -f flow.mk route``; detailed
routing (12 threads) then ran on that global route after the trial of
section 3; then ``make -f flow.mk eco`` at 9e01137, which built the final
report and GDS, the threshold-voltage variant and the routed ECO. The
sign-off of that layout failed on one routing marker (section 4), and the
routed ECO ran again at ff67e66 on the same threshold-voltage
variant; ``make signoff SIGNOFF_FLAGS=--record`` and ``make views`` then
ran side by side on its result. The stage times are given below.

============================== ======================================
Stage                          Time (h:min:s), from the flow's logs
============================== ======================================
clock trees                    4:06
global route                   24:56
detailed route (12 threads)    2:16:05 (41.3 GB peak)
fill, final report             about 6:30
vt stage and its report        about 8
routed ECO, first run          about 15 (eco.tcl 868 s)
routed ECO, second run         about 24 (eco.tcl 923 s)
sign-off (``signoff run``)     40:40, with the views and a CI rehearsal beside it
============================== ======================================

Detailed routing took the passes 38,409, 6,160, 4,559, 237, 39, 1, 1, 0
and ended with no violation. The threshold-voltage stage found nothing to
swap (setup +10.1 ps at SS and hold +7.2 ps at FF in its view).

2 Global route
==============

tests/clocks/breakdown.tcl was run on the global-route database with
global-route parasitics at SS (runs/full-8/full8_grt_*, generated files),
as on full-7 (runs/eco-4/full7_grt_*):

========================================= ========= ========= ===========
Latest sink (global route, SS, ps)        full-7    full-8    change
========================================= ========= ========= ===========
``nclk``, ``func``                        353.1     337.8     -15.3
``nclk``, ``shift``                       387.8     361.9     -25.9
``mclk``, ``func``                        381.8     357.4     -24.4
``mclk``, ``shift``                       355.1     337.3     -17.8
========================================= ========= ========= ===========

The route had no overflow, and after the stage's repair the flow read
setup +22.0 ps and hold +15.0 ps (full-7: +19.3 and +15.0). The post-tree
repair inserted 10,323 hold buffers (full-7: 10,395).

The latest ``nclk`` sink in ``shift`` (u_ingress.wdat_pin_flit[193]) hangs
on clkbuf_4_12_0_nclk_g_regs, a BUFx12f that the builder gave 16 leaf
buffers over 78 um: it took 36.6 ps where the other tree buffers of the
path took 21 to 26, and its far leaf buffer received 87.4 ps of slew and
took 28.9 ps. The latest ``mclk`` sink hangs likewise on
clkbuf_2_1_0_mclk_g (11 leaf buffers, 69.5 ps of slew at the far one).

3 A trial not kept: twins for overloaded tree buffers
=====================================================

A fourth edit was tried in the tree stage: a tree buffer of the builder
whose buffer loads all see 55 ps or more in the placement estimate gets a
twin of its own cell beside it, fed from its input, which takes the half of
its loads that lies farther away. It twinned six buffers, among them
clkbuf_4_12_0_nclk_g_regs (80.5 ps, 8 of 16 loads) and clkbuf_2_1_0_mclk_g
(65.0 ps, 5 of 11). The tree stage and the global route ran again from the
same placement (runs/full-8/trial_twin_grt_*, generated files):

========================================= ========= =========
Latest sink (global route, SS, ps)        full-8    trial
========================================= ========= =========
``nclk``, ``func``                        337.8     341.5
``nclk``, ``shift``                       361.9     365.6
``mclk``, ``func``                        357.4     358.5
``mclk``, ``shift``                       337.3     337.5
========================================= ========= =========

The latest ``nclk`` sink moved to u_admit.wdb_wdata[90] on
clkbuf_4_10_0_nclk_g_regs, the net that held it on full-7: eight leaf
buffers spread over 133 um and the builder's dummy load clkload9 (a
CKINVDCx20) at the driver, with 88.5 ps at its far leaf buffer in the
placement estimate and 94.1 ps with global-route parasitics. The rule left
it alone because one of its loads is not a buffer, and the earlier levels
of the ``nclk`` register tree came 4 to 9 ps later than on full-8, with 10
to 12 ps of wire on clkbuf_0_nclk_g_regs's net where full-8 had 6. The
trial was worse in every row and was dropped before detailed routing, which
then ran on full-8's own global route.

4 The first sign-off and the second ECO run
===========================================

``make signoff SIGNOFF_FLAGS=--record`` on the layout of the first ECO run
ended::

    FAIL  routing      4 of 5 items passed, 2117 s
          fail rules/Corner_Spacing/M4: 1 in .../routing/violations.txt: net11661 and net13875 at 127.061 18.084 um
    SIGNOFF FAIL dmc (not signed off): 27 passed; failed: routing; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and the own checks passed, the clock check among
them. The stage had routed net13875 again because its held wire lay over a
new slew buffer (eco_slew_12, placed at (127.872, 16.740) um), beside the
held net11661, and the router had reported 0 violations: it reads held
wires as special shapes and does not judge that rule against them. The
router's own checker (``drt::check_drc``) over a 20 by 20 um box around the
marker, in a separate session on that layout, gave the same marker and nine
others on nets that the stage had not touched (corner spacing on M3,
minimum width, end-of-line keep-out and end-of-line spacing on M3 and M4),
which sign-off's routing check does not report.

Commit ff67e66 lists both nets in flow/eco_reroute.txt, which the
routed ECO stage reads: the nets named there are routed again whatever
else changes, so that the router reads both as its own. The stage ran
again on the same threshold-voltage variant: it
made the same 13 slew buffers as the first run, routed 18 nets again (the
two listed among them) with 0 violations in one attempt, and took 923 s.
The router's checker over the same box on its result gave the nine other
markers and not this one.

5 Clock figures
===============

The own clock check (tests/clocks/tree.tcl) timed the final layout with
sign-off's extraction in each mode and corner (insertion as earliest to
latest sink, in picoseconds):

======= ====== ================ ========= ================ =========
Mode    Corner nclk insertion   nclk skew mclk insertion   mclk skew
======= ====== ================ ========= ================ =========
func    SS     191.6 to 317.5   42.8      213.9 to 343.1   51.6
shift   SS     213.3 to 339.3   42.8      198.9 to 328.0   51.6
capture SS     191.6 to 317.5   42.8      213.9 to 343.1   51.6
func    FF     128.2 to 217.9   36.7      148.5 to 236.8   39.8
shift   FF     144.9 to 234.5   36.7      137.0 to 225.3   39.8
capture FF     128.2 to 217.9   36.7      148.5 to 236.8   39.8
======= ====== ================ ========= ================ =========

Every insertion meets 350 ps, by 6.9 ps at the least (``mclk`` in
``func`` and ``capture`` at SS), and every sink has a rising edge. Against
eco-4 (full-7 with the edits in its routed ECO), ``mclk`` in ``func`` is
3.3 ps earlier (346.4 there), ``nclk`` in ``shift`` 1.7 ps later (337.6),
and the skews are 42.8 and 51.6 ps at SS (38.1 and 50.9).

6 Sign-off and views
====================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of ff67e66 and
ended::

    SIGNOFF PASS dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 pass, 0 listed misses, 0 unexpected

runs/signoff.csv was written by that run. Timing and electrical figures of
sign-off against eco-4:

========================================= ================== ==================
Figure                                    eco-4              full-8
========================================= ================== ==================
setup, SS, func and capture (ps)          +17.7              +10.1
setup, TT / FF (ps)                       +185 / +257        +186 / +259
hold, SS / TT / FF (ps)                   +26.5/+18.1/+8.0   +20.7/+12.6/+7.2
worst slew, SS / FF (ns)                  0.2756/0.2674      0.2857/0.2781
worst clock slew, TT (ps)                 45.9               52.6
IR drop, VDD / VSS                        1.18% / 1.93%      1.18% / 1.93%
power on the workload (mW)                74.10              74.01
signal wire (um)                          791,835            790,283
router violations, DRC                    0, 0               0, 0
========================================= ================== ==================

The worst setup path runs from u_sched.cmp_addr[11] to
u_sched.u_rq.g_hold[12].flag. The layout check read utilization
52.5% and SLVT 14.8% of 103,066 standard cells, all 32 scan chains shifted, and the negative copy
of the clock check failed on skew as it must.

``make views`` ran beside the sign-off run and ended with status 0 after
68 min (4,063 s). Every comparison passed: LEF outline, 1,428 pins and
their 1,496 shapes, 103,076 instances (241,487 with supply pins), SPEF at
SS, TT and FF equal to the layout's, and the clock-to-output of
``dfi_address[4]`` at 5.30 fF (model 417.9, 319.5 and 267.0 ps at SS, TT
and FF against the own report's 418.3, 319.8 and 267.3 ps; 420.0, 321.4
and 268.8 ps on eco-4). 44 of 44 exceptions carry a reason, and the
negative copies failed as they must. A first build of the views on the
layout of the first ECO run had also passed every comparison.

A CI rehearsal of 9e01137 from a clean clone passed in 1,402 s while the
final report, vt and first ECO stages ran beside it, and one of ff67e66
in 2,210 s while this sign-off and ``make views`` ran beside it.

7 Not done
==========

The tree below the ``nclk`` multiplexer keeps the wide nets that the
builder gives its register tree; section 3's twins, judged from the
placement estimate, did not reach the one that matters
(clkbuf_4_10_0_nclk_g_regs, whose driver also carries a dummy load) and
made the route slower. The ``mclk`` clock-gate tree still lies behind the
builder's balancing buffer delaybuf_10_mclk_occ. The layout was built from
full-7's placed database, whose inputs are unchanged, not from a fresh
clone, and so it was not signed off; run full-9 rebuilt it by one ``make
signoff`` from a clean checkout of 3c9a2ae, with every saved database
equal to this run's, and signed it off (runs/full-9.rst). flow/eco_reroute.txt names two nets of this layout; the router's
blind spot for held wires is not mended in general, and another layout
can meet it elsewhere.
