.. ============================================================================
.. full-1.rst : first full pass of dmc at RTL freeze
.. ============================================================================

=====================================
full-1: first full pass at RTL freeze
=====================================

1 What was run
==============

The RTL of commit 9288f5b (``ENTRIES`` = 48, the RTL freeze) was synthesized,
floor planned on the outline of section 3, placed, given its clock trees and
routed by the flow of flow/config.mk. The flow scripts are those of commit
4f47584. The stages ran one after another in one build folder, each from the
saved database of the stage before it. Global routing was started five times
(section 5), and only its last start went on to detailed routing.

Placed timing was read with ``make -f flow.mk place-timing`` (ideal clocks,
placement parasitics). The clock figures come from the project's clock check
(tests/clocks) on the database after the tree, with placement parasitics and
the SDC's 5% derate. Sections 6 and 7 give what was reached after routing and
what was not run.

2 Synthesis and scan
====================

Synthesis at the slow corner gave the figures below.

========================================= =====================
Figure                                    full-1
========================================= =====================
cells after synthesis                     83,638
sequential cells (flops, 146 clock gates) 18,292
flops swapped to scan flops               18,044
scan chains                               32, of 560 to 574 flops
cells at ``ENTRIES`` = 64 (ci-3)          99,652
========================================= =====================

The count is 1.67 times the plan's 50,000. ``ENTRIES`` = 48 is the smallest
allowed value, so the count is recorded and not pursued further here. The
sign-off ``size`` check (at most 1.5 times the locked ceiling) passed on this
netlist, as did ``gatesim`` on the synthesized netlist (10 of 10 runs).

3 Floorplan and placement
=========================

At 48 entries the placed cells, taps and macros took 16,213 um2, 33% of the
trial outline's core. The outline was shrunk so that the expected growth
through the tree, hold repair and routing repair (about 12%) ends near 52%.

========================================= =============== ===============
Figure                                    trial outline   full-1
========================================= =============== ===============
die (um)                                  274.32 x 184.41 233.28 x 156.87
core (um)                                 270.00 x 180.09 228.96 x 152.55
utilization after placement               33%             46%
setup, func, SS, nclk (ps, ideal clocks)  -               +125
setup, func, SS, mclk (ps, ideal clocks)  -               +98
hold, func, FF (ps, before repair)        -               +11
========================================= =============== ===============

.. image:: img/full1_place.png
   :width: 480

4 Clock trees
=============

Each tree is built from its controller at the die's centre with SLVT
BUFx12f buffers and clock wires estimated on M5. The macro clock pins are
taken off before the tree is built and hung on it afterwards, each through a
buffer of its own fed from the net of the nearest leaf buffer of its domain.
Timing repair then ran on the built tree with the SDC read again:

::

    [INFO RSZ-0046] Found 8468 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 13048 hold buffers.
    worst slack max 0.91
    worst slack min -234.57

The hold misses left were the DFI read inputs, section 5. The clock check
gave the figures below at SS and FF (ps, insertion from the clock port
through the controller to every sink, skew over registers and macro clock
pins).

======== ====== ================ ========= ================ =========
Mode     Corner nclk_occ insert. nclk skew mclk_occ insert. mclk skew
======== ====== ================ ========= ================ =========
func     SS     374 to 559       116       361 to 490       114
capture  SS     374 to 559       116       361 to 490       114
shift    SS     280 to 465       116       263 to 392       114
func     FF     274 to 419       114       257 to 362       87
capture  FF     274 to 419       114       257 to 362       87
shift    FF     187 to 332       114       166 to 270       87
======== ====== ================ ========= ================ =========

Both limits are missed, insertion by up to 209 ps and skew by up to 36 ps.
The path from each clock port through its controller (port buffer, tree
buffers ahead of the clock gate, the gate and the multiplexer) takes 110 to
200 ps at SS before the tree starts, and the trees themselves are six to
seven levels deep. On the trial placement the same tree from controllers
below the north edge reached about 60 ps more. The miss stays open
(tests/pending) with these figures.

The clock side of a DFI input path at SS (flow SDC, placement parasitics)
shows where the time goes on the way to one mclk register:

::

     2   27.5   92.6   58.9 1169.9 ^ mclk (in)
     1    2.2   15.7   23.1 1193.0 ^ clkbuf_0_mclk/Y (BUFx12f_ASAP7_75t_SL)
     1    1.4    7.5   14.1 1207.0 ^ clkbuf_1_0__f_mclk/Y (BUFx12f_ASAP7_75t_SL)
     1    0.5   10.5   13.6 1220.6 ^ u_mclk_occ.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     2   16.6  109.7   57.9 1278.5 ^ u_mclk_occ.u_mux/Y (AO22x2_ASAP7_75t_L)
     ...  eight tree levels of 18 to 25 ps each ...
    18   14.5   19.9   25.3 1463.4 ^ clkbuf_leaf_272_mclk_g_regs/Y (BUFx12f_ASAP7_75t_SL)

The port, with the BUFx4 driver of the specification, drives 27.5 fF of
trunk to the controller itself (59 ps), and the multiplexer drives 16.6 fF
to the tree's first buffer (58 ps with a 110 ps slew). A strong buffer at
the pin and one beside the multiplexer were tried on a copy of the tree
database (BUFx24 SLVT, added by a scratch script and not part of the flow):

======== ====== ====================== ======================
Mode     Corner nclk_occ insertion     mclk_occ insertion
======== ====== ====================== ======================
func     SS     353 to 540 (374 to 559) 351 to 482 (361 to 490)
shift    SS     259 to 446 (280 to 465) 251 to 382 (263 to 392)
func     FF     277 to 424 (274 to 419) 263 to 371 (257 to 362)
======== ====== ====================== ======================

The built tree's figures are in parentheses. The gain is 8 to 19 ps at SS,
and skew is unchanged, so the drivers were not added to the flow. Three
arrangements have now missed the insertion limit: controllers below the
north edge with LVT buffers (about 450 to 480 ps on the trial placement),
controllers at the centre with SLVT buffers (490 and 559 ps here), and
strong trunk drivers (482 and 540 ps). What limits it is the tree itself:
eight levels of 18 to 25 ps from one root at the centre to about 18,000
sinks over the whole die, after about 70 ps in the controller's gate and
multiplexer. Larger sink clusters, fewer levels, or a tree per band fed
from an own trunk are left for a later pass.

5 Global routing and the DFI input hold
=======================================

The DFI read inputs are held only 40 ps after the mclk pin edge, and their
capture registers are clocked about 290 ps after it at FF, so each of the
325 inputs needs about 250 ps of delay, more than the 150 to 190 ps that the
design review expected (finding B5) because the insertion is larger. The
starts of global routing are given below.

===== ======================================================== ===================================
Start Change                                                   Outcome
===== ======================================================== ===================================
1     resizer hold repair at global route                      stopped after 35 min at -164 ps,
                                                               about 300 inputs still short
2     RVT HB4xp67 chains sized in two passes, on the registers overflow 990 edges beside the
                                                               DFI pins (M2, M4, M6)
3     the same, chains 1.5 um a cell westwards                 overflow 32 edges, same place
4     chains from 10 um west, 2.5 um a cell; derating 20%      no overflow; DFI setup -651 ps
                                                               at SS (RVT cell three times
                                                               slower at SS)
5     SLVT HB4xp67 grown one cell a pass while setup keeps     no overflow; after repair setup
      60 ps (2,821 cells)                                      -3.1 ps, hold +9.7 ps
===== ======================================================== ===================================

The window between hold at FF and setup at SS is narrow on these inputs:
after five RVT cells the worst input had 40 ps of setup left with hold still
48 ps short. The SLVT cell is 1.6 times slower at SS than at FF, and with it
the worst input meets both (+21 ps hold, +3 ps setup at placement
parasitics). With global-route parasitics the resizer then removed 375 of
the chain cells where setup was short, and added 232 hold buffers:

::

    [INFO RSZ-0059] Removed 375 buffers.
    [WARNING RSZ-0062] Unable to repair all setup violations.
        final |  375 |  132 |  15 |  0 |  0 |  -0.2% |  -3.100 |  -3.1 |  -3.1 |  1 | dfi_wrdata[281]
    [INFO RSZ-0032] Inserted 232 hold buffers.
        final |    0 |  232 |   0 | +0.3% |  9.658 |  0.000 | u_rdp.capture_valid[2]$_SDFF_PN0_/D

The global router's congestion report after the fifth start:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Total          5030881       1389982           27.63%             0 /  0 /  0

Detailed routing started from this database, with no overflow and setup 3
ps short on one DFI output.

6 After routing
===============

The layout check and the scan shift simulation first ran on the
global-routed database. Utilization was 51.4% (15,074 um2 of cells, 164 um2
of taps and 2,715 um2 of macros in a 34,928 um2 core), SLVT cells were 16.8%
of 102,064, the outline is 1.487:1 and every pin is on its edge. All 32
chains returned their flush in shift mode through both controllers.

Detailed routing ran with 8 threads from the global-routed database. A
first start was stopped at the end of a working session in its seventh
pass, and a second start from the same database repeated it exactly and
ran to the end. It took 3 h 51 min (peak memory 38 GB) and 33 passes:

::

    [INFO DRT-0199]   Number of violations = 43195.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 20:25:15, elapsed time = 03:45:50, memory = 33840.45 (MB), peak = 38309.35 (MB)

The violation count fell as below. From the sixth pass one worker at a time
held the run to a single thread for 10 to 25 minutes a pass.

========= ========== ========= ==========
Pass      Violations Pass      Violations
========= ========== ========= ==========
0         43,195     6         65
1         7,726      7         24
2         6,054      8 to 9    18
3         391        10 to 11  7
4         128        12 to 31  2 to 6
5         68         32        0
========= ========== ========= ==========

The antenna check after routing found no net or pin violation. Fill and the
GDS (``make -f flow.mk final``) took 8 minutes. The routed layout is shown
below (routing layers M2 to M7 of 6_final.gds, ``make -f flow.mk
route-image``).

.. image:: img/full1_route.png
   :width: 600

7 Sign-off
==========

The whole sign-off (``signoff run signoff/dmc.toml --record``) ran once on
the final database from a checkout of commit ba56d2e, whose RTL and bench are
those of the freeze, and took 1,229 s. Its verdict was SIGNOFF FAIL: 23
checks passed, six had nothing to judge, and five failed. The figures of the
run are in runs/signoff.csv.

========================= ======= ==================================================
Check                     Result  Figure or first failing item
========================= ======= ==================================================
lock, design, bench       pass    bench 10 of 10 runs, peak 2.0 mclk per line
coverage, mutants         pass    99.2% lines, 99.1% branches; 27 of 30, 19 of 20
gatesim                   pass    20 of 20 on the synthesized and final netlists
size, equiv, rtl          pass    83,628 cells, 76,561 logic cells, 18,146 registers
crossings                 pass    9 of 9 listed crossings, 4,862 crossing paths
structure                 fail    42 constant outputs not listed (see below)
placement, macros, grid   pass    utilization 51.4%, 102,064 placed cells
routing, drc, lvs         pass    0 router violations, 0 DRC violations, 808,807 um
                                  of wire, 1,196,750 vias
parasitics, corners       pass    SS, TT and FF extracted
clocks                    pass    24 of 24; port skew 29 ps (mclk) and 19 ps
                                  (nclk) at SS, clock slew 59.9 ps of 60
slack                     fail    setup -71 ps at SS in func and capture
electrical                fail    13 slew pins at SS and 15 at FF over 0.32 ns
sdc                       fail    shift port budgets read against the mean arrival
power                     pass    126.9 mW on the workload (85.4 mW in macros)
ir                        fail    4.28% on VDD, 5.96% on VSS against 3%
exceptions, constrained   pass    24 exceptions, 2,058 excepted endpoints
goals                     pass    peak 2.0 mclk per line
========================= ======= ==================================================

The worst slack of each mode and corner is given below in picoseconds. TNS
is the sum over the failing endpoints.

========= ====== ========= ====== ======
Mode      Corner Setup     TNS    Hold
========= ====== ========= ====== ======
func      SS     -71       -418   +28.7
func      TT     +147      0      +18.4
func      FF     +245      0      +2.5
capture   SS     -71       -418   +28.7
capture   TT     +147      0      +18.4
capture   FF     +245      0      +2.5
shift     SS     +260      0      +28.7
shift     TT     +462      0      +18.4
shift     FF     +573      0      +2.5
========= ====== ========= ====== ======

The 22 failing endpoints are DFI read data capture registers
(``dfi_rddata[141]`` to ``u_rdp.capture_data[141]`` is the worst). Their
inputs carry the SLVT delay chains of section 5, which were grown while setup
kept 60 ps at global route; with routed parasitics the same paths are 71 ps
short at SS, while FF hold over the whole design is 2.5 ps. The output check
at SS passes by 51 ps on ``dfi_wrdata[281]``.

The structure check found 42 outputs driven by tie cells: phases 2 and 3 of
``dfi_address`` and ``dfi_cs_n[3:1]``, bits 13 to 11 of phase 0, and check
bit 7 of each write beat. Each is constant by the interface. They are now
listed under ``[[allow]]`` with their reasons, and ``--only structure`` on the
same netlist passes (7 of 7). The sdc check read the shift port budgets,
written against ``scan_clk`` at the pin, from the mean clock arrival
(0.29 to 0.31 ns at SS), so the inputs' 1 ns minimum read as 0.705 ns. A
trial with the budgets stated against the pin (``--only sdc``, 1,039 s) read
0.894 ns, because the arrival at the pin includes the port driver, so the
configuration was left as it was. Both items stand in signoff/pending until
the shift SDC counts its budgets from each domain's mean arrival.

The static drop peaks in the north-west quarter around the read-data
register files and in the south-east corner at the write-data register
files, where the drop reaches 20 to 42 mV against 1 to 7 mV in the logic
rows between them. Each register file draws 5.5 mW in its Liberty view on the
workload, and the 3.0 mW of the specification is added to that, so the
macros take 85.4 mW of the 126.9 mW. The cause of the drop was not analysed
further in this pass.

8 Own checks on the routed database
===================================

The own checks ran on the final database with sign-off's SS and FF
extraction (``tests/run_own.sh``, 634 s). Scan shift through all 32 chains,
the layout check (utilization, SLVT share, outline and pin sides) and the
three negative runs passed. The clock check failed as listed in
tests/pending. Its figures are given below in picoseconds.

======== ====== ============= ================ ===== ================ =====
Mode     Corner nclk_occ      nclk_occ         nclk  mclk_occ         mclk
                sinks         insertion        skew  insertion        skew
======== ====== ============= ================ ===== ================ =====
func     SS     4,662         266 to 431       70    285 to 409       111
capture  SS     4,662         266 to 431       70    285 to 409       111
shift    SS     4,662         217 to 381       70    225 to 349       111
func     FF     4,662         171 to 287       62    188 to 274       81
capture  FF     4,662         171 to 287       62    188 to 274       81
shift    FF     4,662         129 to 245       62    137 to 224       81
======== ====== ============= ================ ===== ================ =====

The mclk tree has 13,638 sinks. With routed parasitics the insertion is 50 to
130 ps lower than the placement estimate of section 4, and nclk skew now
meets its limit. The misses left are insertion at SS in func and capture
(431 and 409 ps against 350) and in shift on nclk (381 ps), and mclk skew
(111 ps at SS, 81 ps at FF, against 80).

9 Not run
=========

The hand-off views (``make -f flow.mk views``) were not built from this
database. ``make signoff`` was not run from a clean checkout, because the
flow from synthesis to GDS takes longer than one working session (detailed
routing alone 3 h 51 min).

A first ECO stage (flow/eco.tcl, ``make -f flow.mk eco``) was written and run
on the final database with sign-off's SS and FF extraction. It upsized four
drivers (two SDFHx1 to SDFHx2, two BUFx10 to BUFx16f) and removed the chain
cell next to the register at 193 DFI inputs. Its own timing, with both
corners and the flow SDC in one session, read -128 ps at SS on 199 endpoints
before the edits (sign-off read -71 ps on 22), and -23.6 ps on 6 endpoints,
no slew violation and -9.0 ps of FF hold after them, before rerouting. Its
detailed route did not finish within the time given to it: every start
reached the first pass and stopped on DRT-1231 (no access point on an SE pin
of ``u_sched.u_wq.g_entry[2].addr[24]``), and the retry that clears the wires
around such a pin was not exercised. No ECO database was written, so none of
these figures is routed or signed off. The hold guard of the chain removal
must be reworked before its result is used, because its estimate fell below
the 5 ps it keeps.
