.. ============================================================================
.. index.rst : table of flow and sign-off runs of dmc
.. ============================================================================

==========
dmc runs
==========

1 Runs
======

Each run that decided something is listed below with the stage it reached.
Slack figures are in picoseconds at the slow corner (setup) and the fast
corner (hold) in ``func``, from the placement parasitics estimate. Overflow
is the global placer's density overflow until a global route has run. Cells are
the synthesized netlist's count, buffers included. A dash marks a figure that
the stage does not produce.

========= ======== ============ ========== ========= ======== ======== ===== ============ =========
Run       Commit   Stage        WNS        TNS       Hold     Overflow DRC   Area (um2)   Cells
========= ======== ============ ========== ========= ======== ======== ===== ============ =========
trial-1   20ee9cc  placement    -728       -1801489  -9       0.194    -     24149        134856
ci-1      c4c1a18  placement    -51        -629      -7       0.195    -     19192        101886
ci-2      a9bc98f  placement    -393       -3159     -8       0.195    -     18827        99424
ci-3      31bed8a  placement    +13        0         -8       0.193    -     18849        99652
full-1    4f47584  placement    +98        0         +11      -        -     16213        83638
full-1    4f47584  clock tree   +1         -         -235     -        -     -            -
full-1    4f47584  global route -3.1       -3.1      +9.7     0        -     -            -
full-1    ba56d2e  sign-off     -71        -418      +2.5     -        0     15074        83628
ci-4      862cb27  placement    +69        0         -        0.193    -     16196        84011
full-2    7991d31  clock tree   +35.6      -         -137     -        -     -            -
full-2    7991d31  global route -          -         -        0        -     -            -
full-2    7991d31  sign-off     -7.0       -55.8     +0.5     -        0     15023        84001
full-3    4aac4b9  clock tree   +69.3      -         -140     -        -     -            -
full-3    ee98c24  global route +10.0      0         +14.9    0        -     -            -
full-3    ee98c24  sign-off     -21.5      -301      +6.6     -        0     15232        84001
full-4    5dbe8a5  clock tree   +69.3      -         -140     -        -     -            -
full-4    5dbe8a5  global route +19.2      -         +14.7    0        -     -            -
full-4a   5dbe8a5  sign-off     +14.8      0         +6.3     -        0     15247        84001
full-4b   520325f  sign-off     +14.8      0         +6.3     -        0     15247        84001
full-5    8e81367  clock tree   +69.3      -         -140     -        -     -            -
full-5    8e81367  global route +19.2      -         +14.7    0        -     -            -
full-5    8e81367  sign-off     +14.8      0         +6.3     -        0     15247        84001
full-6    761070d  clock tree   +73.8      -         -267     -        -     -            -
full-6    761070d  global route +16.5      -         +14.5    0        -     -            -
full-6    761070d  detail route -          -         -        -        0     -            -
full-6    2d208b0  sign-off     +26.9      0         +1.2     -        0     15178        84001
release   40aa9fa  sign-off     +27.0      0         +1.2     -        0     15179        84001
full-7    5f9a152  clock tree   +25.5      -         -271     -        -     -            -
full-7    5f9a152  global route +19.3      -         +15.0    0        -     -            -
full-7    5f9a152  detail route -          -         -        -        0     -            -
full-7    05fb3e4  sign-off     +18.8      0         +8.0     -        0     15474        86565
eco-4     8ea29fd  sign-off     +17.7      0         +8.0     -        0     15474        86565
full-8    eedbd1c  clock tree   +25.5      -         -271     -        -     -            -
full-8    eedbd1c  global route +22.0      -         +15.0    0        -     -            -
full-8    eedbd1c  detail route -          -         -        -        0     -            -
full-8    9e01137  sign-off     +10.1      0         +7.2     -        0     15458        86565
full-8    ff67e66  sign-off     +10.1      0         +7.2     -        0     15458        86565
full-9    3c9a2ae  clock tree   +25.5      -         -271     -        -     -            -
full-9    3c9a2ae  global route +22.0      -         +15.0    0        -     -            -
full-9    3c9a2ae  detail route -          -         -        -        0     -            -
full-9    3c9a2ae  sign-off     +10.1      0         +7.2     -        0     15458        86565
========= ======== ============ ========== ========= ======== ======== ===== ============ =========

The full-1 rows after placement use the flow's own slack with propagated
clocks and both corners loaded (the clock tree row is after post-tree
repair), and its overflow is the global router's. The sign-off row is the
whole sign-off run on the routed database (worst of the three modes, DRC
violations of the kit's deck, cell area without macros). Its commit is the
checkout it ran from, whose RTL is that of the freeze.

The full-2 rows (runs/full-2.rst) follow the full-1 rules; its clock tree
row is the flow's slack before post-tree setup repair and hold after it,
and its global route row has no slack because the flow stage wrote no timing
report. Its sign-off ran from the commit of its flow and RTL.

The full-3 rows (runs/full-3.rst) follow the full-2 rules; its global route
row is the flow's slack on the global-route estimate after the
post-global-route hook, and its TNS there is the flow's 0. Its stages to the
clock tree ran from a fresh clone of 4aac4b9, the rest after ee98c24 was
pulled into that clone (that commit changes only flow/post_grt.tcl).

The full-4 rows (runs/full-4.rst) follow the full-3 rules. Both sign-off
rows are of the vt variant (the routed base layout after the
threshold-voltage swap): full-4a with setup swaps only, which failed on
five slew pins at FF and on the stale pending rows of full-3, and full-4b
with the slew pass, SIGNOFF PASS. The flow stages ran from 5dbe8a5; the
vt stage and sign-off of full-4b ran with 520325f's files.

The full-5 rows (runs/full-5.rst) follow the full-4 rules. All three come
from one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
8e81367, which repeated full-4's layout (same DEF and netlist) and gave
SIGNOFF PASS.

The full-6 rows (runs/tree-1.rst) follow the full-4 rules. They are the
fourth clock tree arrangement with the scan-enable tree, from synthesis of
full-5 onwards, in a working copy at 761070d. Its clock tree row has hold
after the post-tree repair, which leaves the DFI inputs to the chains.
The routed ECO of run eco-1 is not in the table, because it changed one net
of full-5's layout (runs/eco-1.rst).

The full-6 sign-off row is the vt variant's (SIGNOFF FAIL on slew and
clock slew, runs/tree-1.rst section 6). The release row is one
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 40aa9fa, whose
layout equals full-6's with the routed ECO of run eco-3 (runs/release-1.0.rst).

The full-7 rows (runs/full-7.rst) follow the full-6 rules. They are the RTL
with the port repairs of 8d2b025, laid out from an empty build folder in
the working copy at 5f9a152; its sign-off row is the eco variant after the
routed ECO of 05fb3e4, from one ``make signoff SIGNOFF_FLAGS=--record``.

The eco-4 row (runs/eco-4.rst) is full-7's vt variant after the routed ECO
of 8ea29fd, which adds the clock trunk edits and the controllers' SLVT
cells, from one ``make signoff SIGNOFF_FLAGS=--record`` in the working
copy.

The full-8 rows (runs/full-8.rst) follow the full-6 rules. They are full-7's
placed database (inputs unchanged) laid out from the clock trees on with
the trunk edits in the tree stage of eedbd1c, in the working copy. Its
first sign-off row is the eco variant of 9e01137 (SIGNOFF FAIL on one
routing marker); the second is the routed ECO run again at ff67e66 on
the same vt variant, from one ``make signoff SIGNOFF_FLAGS=--record``.

The full-9 rows (runs/full-9.rst) follow the full-6 rules. They are one
``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 3c9a2ae with an
empty build folder, which rebuilt every stage to the routed ECO and signed
off its result; every saved database equals full-8's.

The trial-1 netlist was synthesized from the RTL of the mclk core shortly
before its commit, so its count differs slightly from a synthesis of that
commit. The records below give the detail.

* trial-1.rst : trial synthesis and first placement on the banded floorplan
* bench-1.rst : the bench stalls, their fixes and the first mutant run
* ci-1.rst : first clean CI run, placed timing within 5% of each period
* ci-2.rst : clean CI run with every bench run passing, and an nclk miss into a clock-gate enable
* ci-3.rst : placement of the egress fix, setup met at SS in every mode
* full-1.rst : first full pass at RTL freeze (``ENTRIES`` = 48, shrunk outline),
  clock trees, DFI input hold chains and routing
* ci-4.rst : CI rehearsal and first placement of the RTL changed for the second review
* full-2.rst : second full pass, RTL with the review fixes; flow SDC with tree clocks at the
  multiplexers, per-layer global-route capacity, denser M8/M9 straps, register files at 3.0 mW
* full-3.rst : ``make signoff`` from a fresh clone, with repair margins and long-wire buffers
  after the global route; the routed ECO tried on full-2
* full-4.rst : ``make signoff`` with an empty build folder, far clock sinks re-hung after the
  tree, the threshold-voltage swap on the routed layout; SIGNOFF PASS
* full-5.rst : ``make signoff`` as one command from a fresh clone of 8e81367; SIGNOFF PASS,
  the layout of full-4 repeated
* tree-1.rst : where full-5's clock insertion went, six tree trials after the tree, the fourth
  arrangement and the first global routes of full-6
* eco-1.rst : routed ECO on full-5's layout, the capture_data scan enable split by
  five buffers, untouched wires held for the route
* release-1.0.rst : ``make signoff`` and ``make views`` from a fresh clone of 40aa9fa, the
  full-6 layout with the routed ECO; SIGNOFF PASS
* eco-2.rst : routed ECO as the layout's last stage on full-6: two logic nets split and a
  gated clock's sinks given a buffer (eco-3, 0 router violations, slew and clock slew mended);
  the clock driver moved instead (eco-2) stopped after its route
* full-7.rst : the RTL with the port repairs laid out again; the routed ECO splits a
  wire-limited net whatever its slack; ``signoff`` passes, insertion still missed
* eco-4.rst : where full-7's insertion went against full-6, and the routed ECO's clock trunk
  edits and SLVT controller cells; insertion at most 346.4 ps; passes ``signoff``, not signed
  off (built by hand in the working copy, not by one ``make signoff`` from a clean checkout)
* full-8.rst : the clock trunk edits made by the tree stage, laid out from full-7's placement;
  tree-buffer twins tried and dropped at global route; one routing marker of the ECO mended
  by a second ECO run; insertion at most 343.1 ps; passes ``signoff``, not signed off (built
  by hand from full-7's placement, not by one ``make signoff`` from a clean checkout)
* full-9.rst : ``make signoff`` from a clean checkout of 3c9a2ae, every stage rebuilt to the
  routed ECO, every saved database equal to full-8's; SIGNOFF PASS and all own checks, signed off
* bench-t3.rst : the bench with an entry aged under hits of its own queue (``hits`` part of the
  age run); bench, coverage and mutants pass, and a copy of the RTL whose age count restarts at
  every column command fails it
