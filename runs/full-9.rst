.. ============================================================================
.. full-9.rst : make signoff from a clean checkout of 3c9a2ae
.. ============================================================================

=================================================================
full-9: ``make signoff`` from a clean checkout of 3c9a2ae
=================================================================

1 What was run
==============

The requirements count the design as signed off when one ``make signoff``
rebuilds every level from a clean checkout to GDS, ECOs included, and that
run gives SIGNOFF PASS with the project's scripts passing. Full-8 was not
built that way (runs/full-8.rst, section 1), so this run makes it.

A clone of commit 3c9a2ae was made in a folder of its own, with an empty
build folder, and one command ran in it with an empty environment (the
tool paths, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` alone) and an
empty home::

    make signoff SIGNOFF_FLAGS=--record

It built synthesis, floorplan, placement, clock trees, global and detailed
routing, fill, the final report and GDS, the threshold-voltage variant and
the routed ECO (flow/eco.tcl, which reads flow/eco_reroute.txt), then ran
``signoff`` and the nine own layout checks. It ended with status 0 after
14,465 s (4 h 1 min). Until its sign-off began, nothing ran beside it
but the short DEF comparisons of section 2.

============================== ======================================
Stage                          Time (h:min:s), from the flow's logs
============================== ======================================
synthesis                      5:13
floorplan, with timing repair  6:38
placement                      9:05
clock trees                    4:52
global route                   25:43
detailed route (12 threads)    2:03:20 (41.2 GB peak)
fill, final report, GDS        about 5:05
vt stage and its report        about 6:20
routed ECO and its report      about 16 (eco.tcl 675 s)
sign-off and own checks        about 38, with ``make views`` beside it
============================== ======================================

Detailed routing took the passes 38,409, 6,160, 4,559, 237, 39, 1, 1, 0
and ended with no violation, as on full-8. The threshold-voltage stage
swapped nothing. The routed ECO found the same three nets over 90% of the
slew limit as on full-8 (net11185, net11530, net13815), added the same 13
slew buffers, routed 18 nets again (net13875 and net11661 of
flow/eco_reroute.txt among them) and ended with 0 violations in its first
attempt.

2 The layout against full-8's
=============================

Each saved database of the clean build and of full-8's working build was
written out as DEF by ``write_def`` in a separate openroad session and
compared line by line with the comment lines left out:

==================================== ===========
Database                             Result
==================================== ===========
placement (3_place)                  equal
clock trees (4_cts)                  equal
global route (5_1_grt)               equal
detailed route (5_route)             equal
final, base variant (6_final)        equal
final, vt variant (6_final)          equal
final, eco variant (6_final)         equal
==================================== ===========

The synthesized netlist (1_2_yosys.v) equals full-7's apart from the
source paths in its attributes, and the synthesis SDC gives the same
derates with two lines in another order. The cell picture of the clean
build's final layout (``make -f flow.mk final-image``) equals
runs/img/full8_final.png byte for byte, so that picture stands for this
run too. Placement and routing repeated exactly at the flow's fixed thread
counts (8, and 12 for detailed routing) on this machine and these tool
versions, and the routed ECO, run once here, gave what full-8's second ECO
run gave.

3 Sign-off
==========

The sign-off of that one command ended::

    SIGNOFF PASS dmc: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 pass, 0 listed misses, 0 unexpected

Its lock check was not applicable: the locked limits lie beside the
project's own folder and not in the repository, and the clone's folder did
not have them beside it. ``make signoff SIGNOFF_FLAGS=--record`` then ran
a second time in the same clone with the locked limits beside it, with
nothing left to build, and ended::

    SIGNOFF PASS dmc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    own checks: 9 pass, 0 listed misses, 0 unexpected

after 1,978 s, with the lock check passing (the project's limits file
equals the locked one).

Both runs wrote runs/signoff.csv with the figures it already held (the
file is unchanged). The figures equal full-8's: setup +10.1 ps at SS, hold
+7.2 ps at FF, clock slew 52.6 ps, static IR drop 1.18% (VDD) and 1.93%
(VSS), 74.0 mW, 790,283 um of signal wire, 0 routing markers, DRC and LVS
passing. The own clock check gave the same insertion and skew as on full-8
(runs/full-8.rst, section 5): at most 343.1 ps on ``mclk`` in ``func`` and
``capture`` and 339.3 ps on ``nclk`` in ``shift`` at SS, skew 42.8 and
51.6 ps.

4 Views
=======

``make views`` ran in the clean clone beside the first sign-off and ended
with status 0 after 2,680 s. Every comparison passed: LEF outline, 1,428
pins and their 1,496 shapes, 103,076 instances (241,487 with supply pins),
SPEF at SS, TT and FF equal to the layout's, and the clock-to-output of
``dfi_address[4]`` at 5.30 fF (model 417.9, 319.5 and 267.0 ps at SS, TT
and FF against the own report's 418.3, 319.8 and 267.3 ps). 44 of 44
exceptions carry a reason. Against full-8's views, the LEF, both netlists,
the Liberty models compared (SS ``func``, TT ``capture``, FF ``shift``)
and the stand-alone SDC of ``func`` are equal byte for byte; the GDS is
equal record by record apart from its date records, and the SS SPEF apart
from its date line.

5 What the run shows and what it does not
=========================================

The flow at 3c9a2ae rebuilds the layout of full-8 from the committed files
alone, and that layout is signed off by this run. flow/eco_reroute.txt
still names two nets of this one layout: the clean build needed them
because it repeats full-8's placement and routing exactly. A change to any
input of synthesis, placement or routing, another thread count or another
tool version can give a layout where the router's blind spot for held
wires (runs/full-8.rst, section 4) falls on other nets, and the routed ECO
does not yet find such a case itself. Commits after 3c9a2ae change only
documents, run records and the bench (the ``hits`` part of the age run,
runs/bench-t3.rst), which no stage of the layout reads.
