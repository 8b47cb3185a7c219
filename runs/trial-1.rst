.. ============================================================================
.. trial-1.rst : trial synthesis and first placement of dmc
.. ============================================================================

=======================================
trial-1: trial synthesis and placement
=======================================

1 What was run
==============

The whole RTL at ENTRIES = 64 was synthesized by the flow of flow/config.mk
at the slow corner (WC, LVT first, ``-noabc``, empty adder map), then floor
planned on the three-band outline, placed globally and legalized with the
slow and fast corners loaded. Placed timing was read per mode and corner with
``make -f flow.mk place-timing`` (ideal clocks, placement parasitics). Scan
swapped 21,681 flops and stitched 32 chains (7 on nclk_occ of 660 to 661
flops, 25 on mclk_occ of 682 to 683). The placer's congestion estimate has
7.2% of tiles over capacity. No clock tree, routing or sign-off timing was
run. Of 4,013 failing endpoints, 3,854 are in the scheduler and 158 in the
read data path (worst -203 ps at its descriptor register).

2 Figures
=========

The synthesized netlist and the placement gave the figures below.

========================================= ==================
Figure                                    trial-1
========================================= ==================
cells after synthesis                     134,856
flip-flops                                21,775
cell area after synthesis (um2)           20,579
die (um)                                  274.32 x 184.41
utilization after placement               50%
placement density overflow at the end    0.194
worst setup slack, func, SS, nclk (ps)    -5
worst setup slack, func, SS, mclk (ps)    -728
total negative slack, func, SS (ps)       -1,801,489
worst hold slack, func, FF (ps)           -9
worst setup slack, shift, SS (ps)         0
========================================= ==================

The plan estimated about 50,000 cells and 13,600 um2. The netlist holds 2.7
times that count and 1.5 times that area: the flops alone are 21,775, against
the plan's 18,000, and the generic mapping of ``-noabc`` splits logic into
small gates. The outline was enlarged from 204 x 137 um to 274 x 184 um so
that placement stays near 50% before the clock tree and repair.

3 Diagnosis
===========

The worst path runs in the mclk core from a write-queue grant register
through the hold-mode logic into a read-queue hold counter, about 1,778 ps
against 1,111 ps. The tool's own line::

    Startpoint: u_sched.u_wq.grant[40]$_SDFF_PN0_
    Endpoint: u_sched.u_rq.g_hold[15].count[4]$_SDFF_PP0_
                               -727.60   slack (VIOLATED)

The path shows the grant of one queue reaching the other queue's per-bank
hold counters within one cycle, through the issue logic. The stage table of
the specification gives each pick two cycles from registered state to updated
state, so this path needs a register between the grant and the counters. On nclk the deepest
path is the free-list search of admission, 864 ps of 909, which is within
5 ps of the target.

4 Open
======

Placed mclk timing is far outside the 5% bound (-55 ps), and the fix belongs
in the RTL of the scheduler and queues (register the grant before it updates
the other queue's hold state). ENTRIES was not moved from 64: 48 is the
nearest allowed value to 50,000 cells but cuts only the queues, which are a
minority of the flops (the ingress buffers, the read-data store and the age
matrices dominate), and the interface and testbench state 64 entries. The
cell count stays open against the plan's estimate; the locked figure of 100,000
cells is a ceiling, and the size check allows 1.5 times it (150,000 cells,
buffers aside), which this netlist meets.

.. image:: img/trial_place.png
   :width: 600
