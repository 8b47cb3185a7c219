.. ============================================================================
.. full-5.rst : make signoff as one command from a fresh clone of 8e81367
.. ============================================================================

=====================================================================
full-5: ``make signoff`` as one command from a fresh clone
=====================================================================

1 What was run
==============

A fresh clone of commit 8e81367 in a folder of its own, with its own empty
``build/`` folder, ran one command to the end, without a restart:

::

    make signoff SIGNOFF_FLAGS=--record

It built every result from the committed files: the register files'
sign-off views, synthesis, floorplan, placement with scan, the clock trees,
global and detailed routing (12 threads), fill, the base GDS, the
threshold-voltage swap stage (variant vt), the whole sign-off
(``signoff run signoff/dmc.toml --record``) in ``func``, ``shift`` and
``capture`` at SS, TT and FF, and the own layout checks. Exit code 0 after
15,313 s (4 h 15 min). The design files are those of full-4 (the frozen RTL
with the four review fixes); the commits after 5dbe8a5 changed the swap
stage's slew pass, records and docs.

2 Verdict
=========

**SIGNOFF PASS**, 27 checks passed; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record. ``lock`` was not applicable because the
command found no lock beside the clone's folder. The same command with
``--only lock`` from the project's working copy, whose
signoff/dmc.limits.toml equals the clone's, gave PASS (2 of 2 items). With
it, the 28 checks of full-4b pass. ``--record`` wrote runs/signoff.csv
again: its content did not change.

Own checks: 7 passed (occ, xcheck, scan shift through all 32 chains, layout
check, and the negatives of the scan shift, clock and layout checks), 1
listed miss (clock check, tests/pending), 0 unexpected.

3 Comparison with full-4
========================

At the same commit's flow files and the same thread counts, this run
reproduced full-4: the base variant's 6_final.def and 6_final.v have the
same SHA-1 as full-4's (the .odb and .gds files have other SHA-1 sums;
their contents were not compared), and every count and slack below
equals full-4's. Run times differ. Of the 122 figures in sign-off's
report of this run, 121 equal those of full-4b's report; the other is the
RTL simulation's run time (13.6 s against 11.8 s).

========================================= ===============================
Figure                                    full-5
========================================= ===============================
cells after synthesis (flow log)          84,011
synthesis, floorplan, global placement    3.8, 4.6, 4.6
(min)
detailed placement: legalized HPWL,       583,192; 565,233 (um)
HPWL after mirroring
clock tree stage (min); hold buffers      3.8; 12,466
setup, hold after post-tree repair (ps)   +69.3, -140.0
global-route stage (min)                  31.7
slew repair, hold, long-wire and          205 in 87 nets; 1,022; 912 in
post-route hold buffers at global route   845 nets; 363
setup, hold after post_grt.tcl (ps)       +19.2, +14.7; overflow 0
detailed route: passes                    38,521, 6,838, 5,402, 344, 62,
                                          13, 12, 12, 0
detailed route: time, threads, peak       2 h 33 min, 12, 42 GB
signal wire length (um), vias             803,507, 1,181,445
vt stage                                  -12.7 ps on 17 endpoints to
                                          +14.8 ps, 3 setup swaps, 1 slew
                                          driver (place14977 BUFx10 L to
                                          SL), 0 taken back
sign-off (min)                            about 25
========================================= ===============================

Sign-off figures (report.json of the run): setup +14.8 ps at SS, hold
+6.3 ps at FF, power 73.07 mW on the workload (31.47 mW in the register
files), IR drop 2.14% (worst rail), router violations 0, DRC 0, 102,743
placed cells, cell area 15,247 um2 without macros, utilization 51.9%,
lines 99.3% and branches 99.1%, mutants 90% and 95%.

Own clock check (insertion in ps from the clock port, skew in ps):

======== ====== ================ ========= ================ =========
Mode     Corner nclk_occ insert. nclk skew mclk_occ insert. mclk skew
======== ====== ================ ========= ================ =========
func     SS     270 to 432       70        273 to 397       109
capture  SS     270 to 432       70        273 to 397       109
shift    SS     219 to 382       70        219 to 343       109
func     FF     173 to 295       64        177 to 266       79
capture  FF     173 to 295       64        177 to 266       79
shift    FF     130 to 252       64        132 to 221       79
======== ====== ================ ========= ================ =========

Layout check: utilization 51.9%, SLVT 14.4% of 102,743 standard cells,
outline 233.28 x 156.87 um (1.487:1), pins 642 west, 715 east, 69 north.

.. image:: img/full5_route.png
   :width: 480

The picture is the vt GDS of this run (``make -f flow.mk route-image``,
generator flow/gds_image.py).

4 Correction to full-4
======================

The full-4 record compared full-3's legalized HPWL (583,192 um) with
full-4's HPWL after the detailed placer's mirroring (565,233 um), two
different log lines; both runs' logs give 583,191.5 um legalized. That
difference was the ground for the README's statement that the flow is not
reproducible between runs; the statement is withdrawn. full-5 shows that
the flow, at fixed thread counts and the same files, repeats full-4.

5 Not run
=========

- No new clock tree arrangement for the project's insertion and skew
  limits (missed at SS, as in full-3 and full-4).
- The hand-off views were not rebuilt in this run (``make signoff`` does
  not build them; full-4 built them from the same layout).
