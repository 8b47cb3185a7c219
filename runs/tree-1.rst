.. ============================================================================
.. tree-1.rst : clock insertion breakdown and tree trials
.. ============================================================================

====================================
Run tree-1: clock tree arrangement 4
====================================

1 Where the insertion went on full-5
====================================

The routed layout of run full-5 was timed at SS with sign-off's extraction
by tests/clocks/breakdown.tcl, which walks the clock path of the nearest and
farthest register and register-file pin of each domain back to the port.
The arrivals of each group of sinks are listed below, in picoseconds from
the port.

========= ====== ================== ================== ==================
Domain    Mode   Ungated registers  Gated registers    Register files
========= ====== ================== ================== ==================
nclk_occ  func   362.4 to 421.0     368.2 to 398.4     391.6 to 432.4
mclk_occ  func   348.6 to 397.1     349.2 to 384.5     288.1 to 388.7
nclk_occ  shift  311.7 to 370.3     317.4 to 347.6     340.8 to 381.6
mclk_occ  shift  294.9 to 343.4     295.5 to 330.9     234.4 to 335.1
========= ====== ================== ================== ==================

The stage tables of the nearest and farthest register and register-file
pin of each domain, in ``func`` and ``shift``, are in runs/tree-1/ for
full-5 (routed) and for full-6 at global route. The farthest ``mclk``
register (u_sched.u_rq, 397.1 ps in ``func``) is
reached through the stages below. Span is the half-perimeter of the pins of
the net that a stage drives, and slew is at the stage's input.

=========================== ========== ====== ======= ====== ====== ======
Stage                       Cell       Fanout Span um Cell ps Wire ps Slew ps
=========================== ========== ====== ======= ====== ====== ======
port ``mclk``               (BUFx4)    2      141.3   -      53.0   -
clkbuf_0_mclk               BUFx12f    1      2.3     25.0   0.4    127.0
clkbuf_1_0__f_mclk          BUFx12f    1      0.6     15.5   0.2    15.1
u_mclk_occ.u_icg            ICGx1      1      0.6     15.2   0.0    8.0
u_mclk_occ.u_mux            AO22x2     2      75.6    58.3   4.4    11.1
clkbuf_regs_3_mclk_occ      BUFx12f    1      1.3     23.6   0.2    97.8
clkbuf_0_mclk_g_regs        BUFx12f    2      70.2    19.3   4.2    13.4
clkbuf_1_1_0_mclk_g_regs    BUFx12f    2      43.4    19.2   4.3    22.2
clkbuf_2_3_0_mclk_g_regs    BUFx12f    2      51.3    19.0   7.0    20.7
clkbuf_3_6_0_mclk_g_regs    BUFx12f    4      47.4    22.2   7.3    27.3
clkbuf_5_25_0_mclk_g_regs   BUFx12f    2      22.6    20.6   2.7    32.3
clkbuf_6_51__f_mclk_g_regs  BUFx12f    15     44.1    30.7   14.7   16.9
clkbuf_leaf_194_mclk_g_regs BUFx12f    21     14.3    27.1   3.1    68.0
=========================== ========== ====== ======= ====== ====== ======

Before the tree fans out, about 195 ps are spent: 53 ps on the port's wire to the
controller at the centre, 40 ps in two buffers ahead of the clock gate, 15 ps
in the gate, 62 ps in the AO22x2 driving both tree roots, and 24 ps in a
buffer stacked on the register tree's root. Eight BUFx12f levels follow at
about 20 ps each. The ``nclk`` paths are alike up to the multiplexer
(66 ps there, with roots 130 um apart) and have two balancing delay buffers
(42 ps) above the ungated registers. The latest ``nclk`` pin (u_wdb3
``wclk``, 432.4 ps) hung on a leaf net 87 um away, whose 53 ps of wire also
delayed that leaf's registers to 421 ps. The earliest ``mclk`` pin (u_wdb1
``rclk``, 288.1 ps) hung on a leaf of the shallower clock-gate tree, which
gave the 109 ps of skew. In ``shift`` the path from ``scan_clk`` replaces
the port and controller stages and is about 50 ps shorter.

2 Trials after the tree
=======================

Each trial rebuilt the tree from a placed database and was timed at SS
before post-tree repair, with placement parasitics (the platform's layer
values and the clock wires at M5's). On full-5's own tree database this
estimate reads 28 to 38 ps above the routed extraction (470.5 against
432.4 ps on ``nclk``, 425.0 against 397.1 ps on ``mclk``). Insertion is the
latest sink and skew the spread over registers and register-file pins.

======== =================================================== ========= ========= ========= =========
Trial    Change                                              nclk func mclk func nclk shft mclk shft
======== =================================================== ========= ========= ========= =========
full-5   as built, on full-5's tree database                 470.5/67  425.0/105 411.1/67  364.6/105
A        port buffers, stacked buffers removed, BUFx24 at    406.3/78  372.2/46  348.2/78  312.6/46
         each multiplexer, register-file pins by arrival
         within 60 um, controllers at the centre
B        as A, no removal below a balancing delay buffer,    391.3/92  367.8/44  333.2/92  308.2/44
         register-file branches of several stages
C        as B, controllers moved to (45, 75) and (140, 80)   340.4/42  369.7/47  363.5/42  355.7/47
         um, new placement, scan-enable tree
D        as C, trunk repeaters every 45 um                   336.7/42  371.9/47  373.2/42  350.1/47
E        as C, trunk repeaters every 70 um                   342.8/42  373.7/47  361.8/42  338.1/47
======== =================================================== ========= ========= ========= =========

Each cell gives insertion/skew in picoseconds. Trials A and B used full-5's
placement. In A the branch model (22 ps and 0.007 ps/um2 of wire) read
15 ps short, and the ``nclk`` write-data macros in the east had no tree
buffer within 60 um early enough, so they stayed late (406 ps). Removing
the buffer below ``nclk``'s balancing delay buffers also moved the ungated
``nclk`` registers 25 ps ahead of the gated ones. B's multi-stage branches
reached the east macros, but one came 65 ps early (299.7 ps), because the
model charged each 48 um stage 28 ps of wire where the buffers and wire took
about 32 ps in all. The model was refitted to 22 ps a buffer and
0.002 ps/um2 of wire between buffers, with the last buffer at the pin.

With the controllers moved (C), the ``nclk`` multiplexer sits 51 um from its
clock-gate tree's root instead of 129 um, and ``nclk`` insertion fell by
about 50 ps in ``func``. ``shift`` grew by 30 to 50 ps instead, because
``scan_clk`` from the north edge now runs 150 um to the ``nclk`` controller,
and its trunk showed 145 to 178 ps of slew at the multiplexers. Repeaters
(D, E) brought every trunk slew under 46 ps. At 45 um each repeater cost
more than the wire it saved, and at 70 um ``shift`` recovered 11 to 12 ps.
Trial E is the arrangement taken forward. Its FF figures are 197.3 to
235.2 ps on ``nclk`` and 216.0 to 255.5 ps on ``mclk`` (skew 38 and 40 ps).

The ``mclk`` domain did not move with its controller. Its latest sink lies
16 stages from the port, two of them balancing delay buffers above the bank
registers, and its port trunk, clock gate, multiplexer and root buffer take
162 ps before the builder's tree starts.

3 First global route of trial E
===============================

The global route of trial E (placement and tree of commit b56564a) ran 30
extra iterations and stopped with congestion, as the router's report shows.

::

   M2    650039   320215   49.26%   5 / 1 /  943
   M4    909568   402319   44.23%   6 / 1 / 1516
   M6    676257   195294   28.88%   7 / 0 / 1678
   Total                            20 / 15 / 6205
   [ERROR GRT-0116] Global routing finished with congestion.

Every overflowing edge lay in the north-east corner, beside the DFI
read-data pins (x from 200 um, y from 100 um), and the nets through it were
DFI inputs and their hold buffers. The post-tree hold repair had inserted
14,688 buffers against 12,466 on full-5, 3,736 of them in that corner
against 1,634. With the shorter ``mclk`` insertion the repair could mend
most DFI input hold itself, with buffers beside the pins, where the delay
chains of flow/hold_dfi.tcl would have run westwards from the registers.
The post-tree repair now leaves the 650 DFI read input nets alone
(``setDoNotTouch`` until it ends). It then inserted 10,149 hold buffers, 8
of them in that corner, and left the DFI inputs at -267 ps of hold for the
chains.

4 Global route of trial E
=========================

With the DFI inputs left to the chains, the delay chains took 2,579 cells
(1,729 on full-5) and the global route of run full-6 (the placement and
tree of trial E, commit 761070d) ended with no overflow after two extra
iterations. The flow's own figures after the post-route repair were setup
+16.5 ps at SS and hold +14.5 ps (full-5: +19.2 and +14.7 ps).

The clock figures at SS with global-route parasitics are listed below, with
full-5's global-route database timed the same way.

======== ========= ========= ========= =========
Run      nclk func mclk func nclk shft mclk shft
======== ========= ========= ========= =========
full-5   501.9/67  444.2/109 -         -
full-6   357.6/39  385.9/51  383.1/39  354.9/51
======== ========= ========= ========= =========

This estimate read 69.5 and 47.1 ps above full-5's routed extraction
(432.4 and 397.1 ps), most on long branch wires. No domain met the
routing condition of 315 ps at SS on either estimate, so the arrangement
misses the aim of 350 ps with about 10% to spare. Carried over from
full-5, the offsets give about 318 ps (``nclk``) and 339 ps (``mclk``) in
``func`` and up to 343 ps in ``shift`` after routing, under 350 ps without
the margin. Full-6 was routed all the same, because the scan-enable tree
needs a routed layout for its sign-off and the routed figures of this tree
decide the next step either way.

5 Routed clock trees of full-6
==============================

Detailed routing of full-6 took 2 h 30 min at 12 threads (42.0 GB) and
ended with no violation (36,529, 6,448, 4,934, 223, 56, 10, 5, 5, 0 over
its passes). The own clock check (tests/clocks/tree.tcl) timed the routed
base layout with the flow's extraction in each mode and corner. The
figures are listed below in picoseconds, insertion as earliest to latest
sink.

======= ===== ================ ======== ================ ========
Mode    Corner nclk insertion  nclk skew mclk insertion  mclk skew
======= ===== ================ ======== ================ ========
func    SS    203.0 to 331.0   37.9     243.1 to 366.6   55.8
shift   SS    225.3 to 353.3   37.9     218.5 to 342.0   55.8
capture SS    203.0 to 331.0   37.9     243.1 to 366.6   55.8
func    FF    134.4 to 227.8   34.2     164.9 to 249.3   44.3
shift   FF    155.7 to 249.1   34.2     151.0 to 235.5   44.3
capture FF    134.4 to 227.8   34.2     164.9 to 249.3   44.3
======= ===== ================ ======== ================ ========

Against full-5 (432.4 and 397.1 ps, skew 70 and 109 ps at SS in
``func``), both skews now meet 80 ps in every mode and corner, and
``nclk`` insertion in ``func`` and ``capture`` meets 350 ps. Two figures
still miss: ``mclk`` in ``func`` and ``capture`` by 16.6 ps, and ``nclk``
in ``shift`` by 3.3 ps. Routing came 19 ps under the global-route
estimate on ``mclk`` and 27 ps on ``nclk`` in ``func``, less than the 47 to
70 ps that full-5's estimate had carried. The ``mclk`` miss lies below its
controller, where the builder's tree takes about 200 ps through eight
levels, two of them balancing delay buffers above the bank registers. The
``nclk`` shift miss is the 150 um ``scan_clk`` trunk to the ``nclk``
controller, which the controller's move west lengthened. Both stay listed
in tests/pending with these figures.

The routed layout of full-6 is pictured by kind of cell in
runs/img/full6_final.png, with both controllers ringed: ``nclk``'s west of
the read-request payload macros and ``mclk``'s east of the centre.

6 Sign-off of full-6, first results
===================================

The threshold-voltage swap of full-6 took two cells to SLVT (setup -5.3 to
+26.9 ps at SS in the flow's view, hold +1.2 ps at FF) and one slew driver,
and left 8 pin entries over the 0.32 ns slew limit. ``make signoff`` in the
working copy then ran the whole sign-off. When this record was written,
these checks had passed: lock, placement, size, structure, design, grid,
bench, equiv, crossings, coverage, lvs, parasitics, corners, slack (63 of
63, setup and hold met in every mode and corner), macros, gatesim, power,
drc, ir, mutants, rtl and routing. One had failed::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/FF: 8 pins over; worst _111440_/A 0.3249 ns (at most 0.32)

The eight pins are logic inputs, not scan enables. The run ended with::

   SIGNOFF FAIL dmc (not signed off): 27 passed; failed: clocks, electrical
   FAIL  clocks       21 of 24 items passed
         fail slew/func/TT: 60.035 ps (at most 60), u_sched.u_wq.g_entry[25].addr[4]$_DFF_P_/CLK

So the clock slew misses by 0.035 ps at one register clock pin at TT,
besides the eight data pins. Both are changes for the routed ECO stage on
this layout. The own checks ran after it, and full-6 is not signed off.
