.. ============================================================================
.. bench-t3.rst : the bench with an entry aged under hits of its own queue
.. ============================================================================

===================================================
bench-t3: an entry aged under hits of its own queue
===================================================

1 What was run
==============

The bench gained the ``hits`` part of its ``age`` run (doc/testbench.rst,
section 2.10): a request to another row of a bank whose open row a stream
of hits from the request's own queue keeps issuable, so that only the
request's age count can close the row ('dmc specification', sections 3.4
and 3.5). Nothing else changed: RTL, constraints, flow and layout are
those of run full-9.

In the working copy, with sign-off 1.6d and Verilator 5.046::

    signoff run signoff/dmc.toml --only lock,design,bench,mutants,coverage \
        --out build/signoff/bench-t3

This is the bench part of ``make test`` and of CI. It gave SIGNOFF PARTIAL
with the five checks passing, in 416 s (runs/bench-t3/signoff.log):

=========== ================================================================
Check       Result
=========== ================================================================
lock        2 of 2 items
design      14 of 14 items, 12 bench runs (at most 12)
bench       12 of 12 runs BENCH PASS, 17 of 17 items, 207 s
coverage    lines 959 of 961 (99.79%), branches 450 of 452 (99.56%); not
            reached ``dmc_admit.v:157`` and 158 (the default of the
            handshake state case) and the branch at ``dmc_egress.v:189``
mutants     29 of 30 (96.7%), control 19 of 20 (95.0%); survivors 6 and 94,
            the two of doc/testbench.rst, section 5
=========== ================================================================

2 The hits part
===============

The age run's lines (runs/bench-t3/age.log):

============ ============ ============ ============ =======================
Entry, age   Answered     Least        Bound        Younger hits answered
limit        after                                  before it
============ ============ ============ ============ =======================
read, 40     136 ns       44 ns        615 ns       7
read, 300    421 ns       333 ns       904 ns       50
write, 40    154 ns       44 ns        615 ns       7
write, 300   440 ns       333 ns       904 ns       50
============ ============ ============ ============ =======================

The part alone (``+test=age +part=hits``) with ``+seed=`` 2 to 5 gave the
same figures to within 4 ns.

3 Local copies of the RTL
=========================

Two copies of the RTL, each with one line of ``rtl/dmc_queue.v`` changed,
were built with the bench by the Verilator command line of the bench check
(build/signoff/bench-t3/bench/build.log.cmd) with the copy's folder in place
of ``rtl/``, and run with ``+test=age +part=hits``. Neither copy is
committed; the changed lines are in runs/bench-t3/restart_copy.diff and
runs/bench-t3/aged_copy.diff.

============================== ===============================================
Copy                           Result (runs/bench-t3/restart_copy.log,
                               aged_copy.log)
============================== ===============================================
age count restarts at every    BENCH FAIL, 4 of 4 trials over the bound: the
column command of its queue    requests were answered after 1,352, 1,644,
(``col_fire |`` in place of    1,373 and 1,666 ns, against 615 and 904 ns,
``col_fire &`` in the restart  once the hits had stopped 600 ns past the
condition)                     bound; 189 to 234 younger hits were answered
                               before them
oldest entry aged at once      BENCH FAIL, the 2 trials at age limit 300
(``age_reached`` tied to 1)    under their least wait: answered after 97 and
                               113 ns against 333 ns; the trials at 40 pass
                               (least wait 44 ns)
============================== ===============================================

The second copy shows the part's lower bound failing on a bad input.

4 Not done
==========

The whole sign-off, the own checks and the flow were not run on this
bench; the layout and its sign-off are those of run full-9, which ran the
bench before this part.
