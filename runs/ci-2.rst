.. ============================================================================
.. ci-2.rst : clean CI run of the fixed RTL and its placed timing
.. ============================================================================

==========================================
ci-2: clean CI run with every bench pass
==========================================

1 What was run
==============

``bash .ci/run`` ran in a fresh clone of commit a9bc98f, which holds the
bench fixes of bench-1, then ``make -f flow.mk place-timing`` on its placed
database. The run took 34 minutes and exited 0.

2 Figures
=========

The fixes left size and mclk timing close to ci-1, and broke nclk timing.

========================================= ============ ============
Figure                                    ci-1         ci-2
========================================= ============ ============
cells after synthesis                     101,886      99,424
flip-flops                                21,755       21,514
cell area after synthesis (um2)           17,245       16,976
utilization after placement               39%          39%
worst setup slack, func, SS, nclk (ps)    +22          -393
worst setup slack, func, SS, mclk (ps)    -51          +50
worst hold slack, func, FF (ps)           -7           -8
own checks, bench, mutants                listed miss  all pass
early sign-off (sdc, constrained,         pass         pass
exceptions, placement)
========================================= ============ ============

3 Diagnosis
===========

The nclk miss is one path from the free-record FIFO's storage, written on
mclk, to the enable of a clock gate in the ingress buffer::

    Startpoint: u_free_fifo.storage[7][34]$_DFFE_PP_ (clocked by mclk_occ)
    Endpoint: u_ingress.g_req_slot[3].u_icg.u_icg
              (rising clock gating-check end-point clocked by nclk_occ)
                               -393.04   slack (VIOLATED)

The egress fix of bench-1 made admission's ready depend on the head of that
FIFO, so the FIFO's read data now reaches the ingress clock gates through
admission's pop. The crossing bound covers storage-to-register paths only, so
this path was timed as a synchronous mclk-to-nclk path. It is a design fault,
not a constraint gap: admission should see registered state alone.

4 Fix
=====

Egress now gives admission only the registered turn flag, so no path leaves
the FIFO head for admission. The bench and mutants were rerun on the change,
and its placement is run ci-3.
