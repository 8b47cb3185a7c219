.. ============================================================================
.. ci-1.rst : first clean CI run and placement of dmc
.. ============================================================================

======================================
ci-1: clean CI run through placement
======================================

1 What was run
==============

``bash .ci/run`` ran in a fresh clone of commit c4c1a18 with an empty home,
then ``make -f flow.mk place-timing`` on the placed database it left. The
RTL at that commit is the mclk core after its first timing restructuring
(registered compare operand, grant-valid flags and row legality, hold flags
instead of counters) and before the bench fixes of commit ee4b6bf. The run
took 39 minutes and exited 0. No clock tree, routing or sign-off timing was
run.

2 Figures
=========

Against trial-1, the restructured core shrank the netlist by a quarter and
brought placed timing within the 5% bound of each period.

========================================= ============ ============
Figure                                    trial-1      ci-1
========================================= ============ ============
cells after synthesis                     134,856      101,886
flip-flops                                21,775       21,755
cell area after synthesis (um2)           20,579       17,245
utilization after placement               50%          39%
worst setup slack, func, SS, nclk (ps)    -5           +22
worst setup slack, func, SS, mclk (ps)    -728         -51
total negative slack, func, SS (ps)       -1,801,489   -629
worst hold slack, func, FF (ps)           -9           -7
worst setup slack, shift, SS (ps)         0            0
scan chains (nclk_occ, mclk_occ)          7, 25        7, 25
========================================= ============ ============

The targets at placement were -45 ps on nclk and -55 ps on mclk, so both
domains meet them at this commit. The worst mclk path ends in the read data
path's descriptor register, behind the 64-line store of tag, source and
class::

    Endpoint: u_rdp.descriptor[25]$_DFFE_PP_
                                -51.25   slack (VIOLATED)

3 Checks in the run
===================

The own checks passed, except the four-state simulation, which was then a
listed miss. Sign-off's ``design`` passed, ``bench`` and ``mutants`` were
open on the listed stall, and ``lock`` was not applicable in a clone with no
locked folder beside it. The placement check passed all its items (32
chains, 660 to 682 flops each, pins on their edges, M2 to M7) and failed its
negative DEF as it must. The early sign-off passed ``placement``, ``sdc``
(31 of 31), ``constrained`` and ``exceptions``.

4 Open
======

The hold figure is before any hold repair, which comes after the clock tree.
Utilization after placement is 39%, so the outline can shrink towards the
52% goal once the clock tree and repair have been measured.
