.. ============================================================================
.. eco-4.rst : clock trunk edits on the routed layout of full-7
.. ============================================================================

==================================================
eco-4: clock trunk edits on the layout of full-7
==================================================

1 Where full-7 gained against full-6
====================================

Run full-7 (the RTL with the port repairs) reached 369.1 ps of insertion on
``mclk`` in ``func`` and ``capture`` and 360.9 ps on ``nclk`` in ``shift``
at SS, against 366.6 and 353.3 ps on full-6. Full-6's routed database no
longer exists; its stage tables are kept only at global route
(runs/tree-1/full6_grt_*). tests/clocks/breakdown.tcl was therefore run on
full-7's global-route database with global-route parasitics, as on full-6,
and on full-7's routed layout with its extraction (runs/eco-4/full7_*,
generated files; runs/eco-4/eco4_* hold the same tables for the layout
after this run). The figures below are arrivals at SS in picoseconds from the port.

========================================= ========= ========= ===========
Figure (global route, SS)                 full-6    full-7    change
========================================= ========= ========= ===========
``nclk`` port to multiplexer, ``func``    83.6      76.8      -6.8
``scan_clk`` port to ``nclk`` multiplexer 108.6     110.9     +2.3
``nclk`` multiplexer to latest, ``shift``  274.5     276.9     +2.4
``nclk`` latest sink, ``func``            357.6     353.1     -4.5
``nclk`` latest sink, ``shift``           383.1     387.8     +4.7
``mclk`` latest sink, ``func``            385.9     381.8     -4.1
ungated ``nclk`` register clock pins      1,948     2,407     +459
========================================= ========= ========= ===========

Both modes of ``nclk`` pass the same tree below the multiplexer, and their
latest sink is the same register in each run. The tree below the
multiplexer grew: the 16-entry completion queue and the other repairs
added 459 ungated ``nclk`` registers, many of them near the write-data
register files in the south-east, and the builder's level-4 nets of the
register tree now span up to 133 um. On the routed layout the latest
``nclk`` sink (u_admit.wdb_wdata[90]) hangs on clkbuf_4_10_0_nclk_g_regs,
a BUFx12f driving eight leaf buffers over 133 um: 20.6 ps of wire and 82 ps
of slew at the far leaf buffers, which then took 28 ps against about 22.

In ``func`` this growth was hidden by the functional trunk: the ``nclk``
port buffer fed two loads 67 um apart on full-6 (10.3 ps of wire, 37 ps of
slew at the trunk repeater) and one on full-7 (4.7 ps, 18 ps), which took
6.8 ps out. ``scan_clk`` has no such gain. Its port buffer fed the chains
to both controllers, 72 um apart, on both runs: on full-7, routed, 20.3 ps
of wire and 63 ps of slew at the ``nclk`` chain's first repeater, which took
26.5 ps where the next repeater, with 24 ps of slew, took 20.9 ps. Routed,
the difference between ``shift`` and ``func`` at the latest ``nclk`` sink
was 22.3 ps on full-6 and 30.2 ps on full-7.

The ``mclk`` figure came 4.1 ps earlier than full-6's at global route and
2.5 ps later after routing. Its latest routed sink (u_sched.u_rq entry 39)
hangs on clkbuf_2_1_0_mclk_g, a BUFx12f of the clock-gate tree driving
eleven leaf buffers 15 to 20 um north of it through 25.6 ps of wire (83 ps
of slew at the far ones). Above it lie the trunk, a BUFx12f stacked on the
controller's clock gate (clkbuf_0_mclk, 17.8 ps), the gate, the
multiplexer, the root buffer and a balancing delay buffer of the builder
(delaybuf_10_mclk_occ).

2 What was changed
==================

Three edits were made, all in the routed ECO stage (flow/eco.tcl), which
every layout of the flow passes, so they act wherever their conditions
hold. Each sits above every sink of a domain, so it moves the domain as a
whole and leaves its skew and the timing inside the domain alone.

- A port buffer that feeds more than one repeater chain gets a twin beside
  it, fed from the port, for each chain whose first repeater lies more than
  20 um from the nearest chain's. On full-7 that is the ``nclk`` chain of
  ``scan_clk`` (46 um from the ``mclk`` chain).
- A buffer stacked on a controller's clock gate, whose only load is the gate
  and whose input slew is under 40 ps at the slow corner, is removed. On
  full-7 that is clkbuf_0_mclk (28.6 ps at its input in the stage's view).
- After the route, each controller's clock gate and multiplexer take their
  SLVT twins (same outline and pins, no wire changes). Synthesis had given
  them LVT cells, while every tree buffer is SLVT.

The stage ran three times on the vt variant of full-7 (``make -f flow.mk
eco``, 4 threads), each from a commit:

======== =================================================== ============ ============
Commit   Stage as run                                        mclk func    nclk shift
======== =================================================== ============ ============
05fb3e4  full-7 as handed over                               369.1        360.9
2f474ec  twins for every further chain, stacked buffer gone  363.2        344.6
01d7e99  twin only for a chain 20 um from the nearest        356.5        344.6
8ea29fd  as 01d7e99, controllers' gate and multiplexer SLVT  346.4        337.6
======== =================================================== ============ ============

Figures are the latest sink at SS in picoseconds, from the own clock check
with the flow's extraction. At 2f474ec ``mclk``'s two chains, whose first
repeaters lie 10 um apart, also got a twin: it loaded the port and brought
the first repeater's input 6.5 ps later, which 01d7e99 undid. The
multiplexer and gate in SLVT were first timed on the 01d7e99 layout with
the cells swapped in memory (346.4 and 337.6 ps), which the routed stage of
8ea29fd then gave exactly. The last run added 4 cells (the ``scan_clk`` twin
and the three slew buffers of full-7's ECO), removed clkbuf_0_mclk, routed
with 0 violations in one attempt and swapped the four cells; eco.tcl took
597 s.

3 Clock figures
===============

The own clock check (tests/clocks/tree.tcl) timed the layout of 8ea29fd with
the flow's extraction in each mode and corner (insertion as earliest to
latest sink, in picoseconds):

======= ====== ================ ========= ================ =========
Mode    Corner nclk insertion   nclk skew mclk insertion   mclk skew
======= ====== ================ ========= ================ =========
func    SS     192.1 to 321.1   38.1      217.9 to 346.4   50.9
shift   SS     208.6 to 337.6   38.1      202.1 to 330.7   50.9
capture SS     192.1 to 321.1   38.1      217.9 to 346.4   50.9
func    FF     128.7 to 221.3   32.3      152.1 to 239.3   38.8
shift   FF     141.2 to 233.8   32.3      140.2 to 227.3   38.8
capture FF     128.7 to 221.3   32.3      152.1 to 239.3   38.8
======= ====== ================ ========= ================ =========

Every insertion now meets 350 ps, by 3.6 ps at the least (``mclk`` in
``func`` and ``capture`` at SS). Both skews are as on full-7, and every sink
has a rising edge. Against full-7 as handed over, ``nclk`` in ``shift`` fell
by 23.3 ps: its multiplexer's ``scan_clk`` input now sees the edge at 86.3
ps instead of 102.6 ps, and the SLVT multiplexer takes the rest. ``mclk`` in
``func`` fell by 22.7 ps: the gate passes the edge at 87.3 ps instead of
100.1 ps (it takes 19.0 ps in LVT with 34.6 ps of slew at its input, where
it took 15.5 ps behind the stacked buffer), and the SLVT gate and
multiplexer take about 10 ps more.

4 What still limits mclk
========================

The clock-gate tree of ``mclk`` is later than its register tree (latest
gated register 346.4 ps, latest ungated 335.8 ps at SS), since the
builder's balancing delay buffer delaybuf_10_mclk_occ lies above most of
it. On the first layout of this run, 1,301 of the 1,397 ``mclk`` register
clock pins then over 350 ps lay below that buffer. Removing it would take
about 20 ps off them. It was tried only in a timing session on the 01d7e99
layout (the buffer removed in memory, the layout's extraction kept for
every other net, ``func``, ``shift`` and ``capture`` at SS and FF): setup
was unchanged (+17.7 ps at SS in this view), but hold at FF fell from
+8.0 ps to -0.2 ps in ``func`` and ``capture``, with 36 endpoints under
5 ps and 184 under 10 ps, all of them scan inputs (SI) of write-queue,
read-queue and bank registers fed from registers below that buffer. Such a
change needs hold buffers on the routed layout, which the routed ECO stage
does not place, and was not made.

5 Sign-off and views
====================

``make signoff SIGNOFF_FLAGS=--record`` ran on the layout of 8ea29fd (37 min
26 s, nothing else to build) and ended::

    SIGNOFF PASS dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 pass, 0 listed misses, 0 unexpected

runs/signoff.csv was written by that run. The row of ``clock-insertion``
left tests/pending before it (commit 9eed19a), and the own clock check
then passed with sign-off's extraction, with the figures of section 3.
Timing and electrical figures of sign-off against full-7 as handed over:

========================================= ================== ==================
Figure                                    full-7             eco-4
========================================= ================== ==================
setup, SS, func and capture (ps)          +18.8              +17.7
setup, TT / FF (ps)                       +170 / +246        +185 / +257
hold, SS / TT / FF (ps)                   +26.4/+18.1/+8.0   +26.5/+18.1/+8.0
worst slew, SS / FF (ns)                  0.2756/0.2674      0.2756/0.2674
worst clock slew, TT (ps)                 45.9               45.9
IR drop, VDD / VSS                        1.18% / 1.93%      1.18% / 1.93%
power on the workload (mW)                74.11              74.10
signal wire (um)                          791,815            791,835
router violations, DRC                    0, 0               0, 0
========================================= ================== ==================

The worst setup path (u_rdp.descriptor from a register of the read-data
path) and the worst hold endpoints are those of full-7. The layout check
read utilization 52.5% and SLVT 14.7% of 103,310 standard cells, all 32
scan chains shifted, and the negative copy of the clock check (eight
buffers ahead of ``u_wdb0.u_ram/wclk``) failed on skew as it must (226.1 ps).

``make views`` ran beside the sign-off run and ended with status 0 after
43 min. Every comparison passed: LEF outline, 1,428 pins and their 1,496
shapes, 103,320 instances (241,635 with supply pins), SPEF at SS, TT and FF
equal to the layout's, and the clock-to-output of ``dfi_address[4]`` at
5.30 fF (model 420.0, 321.4 and 268.8 ps at SS, TT and FF against the own
report's 420.4, 321.7 and 269.1 ps; 441.6, 336.3 and 279.7 ps on full-7,
whose ``mclk`` insertion was longer). 44 of 44 exceptions carry a reason,
and the negative copies failed as they must.

A CI rehearsal of 8ea29fd from a clean clone passed in 1,305 s while the
routed ECO and this sign-off ran beside it.

6 Not done
==========

The tree below the ``nclk`` multiplexer is slower than full-6's by about
what its 459 extra registers suggest, and nothing here mends it: the trunk
edits take more out than it added. The edits live in the routed ECO stage;
the tree stage (flow/clock_top.tcl) still builds the shared port buffer and
the stacked buffer, and synthesis the LVT controller cells, which the
routed stage then changes. No layout was built from scratch with these
edits.
