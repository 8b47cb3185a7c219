.. ============================================================================
.. ci-4.rst : CI rehearsal and placement of the review fixes
.. ============================================================================

===================================================
ci-4: CI rehearsal and placement of the review fixes
===================================================

1 What was run
==============

Commit 862cb27 was cloned into a fresh folder and ``.ci/run`` ran there with
an empty home, beside the detailed router of run full-1 (8 threads each on
15 cores). It passed in 1,471 s: own checks, the sign-off checks ``lock``,
``design``, ``bench``, ``mutants`` and ``coverage``, the flow through
placement, the placement check with its negative case, and the early sign-off
of the placed database (5 passed). ``make -f flow.mk place-timing`` then ran
in the same folder for ``func`` and ``capture`` at SS.

The RTL of this commit holds the four changes made after the freeze for the
second review (README, "Changes after the freeze"), so this is the first
placement of that RTL. Run full-1 is laid out from the frozen RTL.

2 Figures
=========

The changes add 373 cells and leave both domains with margin at placement.
The figures below use ideal clocks and placement parasitics at SS.

========================================= ============ ============
Figure                                    full-1       ci-4
========================================= ============ ============
RTL                                       9288f5b      862cb27
cells after synthesis                     83,638       84,011
cell area after placement (um2)           16,213       16,196
utilization after placement               46%          46%
worst setup slack, func, nclk_occ (ps)    +125         +161
worst setup slack, func, mclk_occ (ps)    +98          +69
worst setup slack, capture (ps)           no failure   no failure
worst hold slack, SS (ps)                 -            +11.4
========================================= ============ ============

The worst mclk path of ci-4 ends on the read descriptor register of the read
data path (``u_rdp.descriptor[12]``, 969 ps of 1,038 ps), and the worst nclk
path on the response flit register of egress. Neither endpoint is in the
insert stage or the pick loop that the review fixes changed. Only the
endpoint lines of the reports were read for this record.

.. image:: img/ci4_place.png
   :width: 600
