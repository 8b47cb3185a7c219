.. ============================================================================
.. eco-1.rst : routed ECO on full-5's layout, scan-enable split
.. ============================================================================

==================================================================
eco-1: routed ECO on full-5's layout, scan-enable split
==================================================================

1 What was run
==============

The routed ECO stage (``make -f flow.mk eco``, flow/eco.tcl) ran on the
layout of dmc that passed ``signoff``, the vt variant's 6_final.odb of full-5, timed from
that layout's own 6_final.spef with SS and FF loaded. It made one change,
legalized the new cells with every other cell locked, routed the changed
nets again, placed fill, ran global_connect and wrote 6_1_fill.odb and
6_1_fill.sdc of the variant eco. The flow's ``do-6_report`` and ``do-gds``
then gave its 6_final.odb, 6_final.spef and 6_final.gds. Every openroad
session ran at 4 threads, one at a time, from the working copy at bbaa450.
flow/eco.tcl and the "Routed ECO" part of flow.mk are those of this record,
except for the changes made after the run (section 6).

The stage finished in 13 min 47 s with exit code 0. The router ended with
0 violations.

========================================= ===============================
Step of ``make -f flow.mk eco``           Time (s)
========================================= ===============================
read layout, Liberty, SDC and SPEF        97
timing, state, change, legalisation       37
incremental global route                  4
held wires (section 3)                    60
access points cleared, detailed route     235
fill, global_connect, write               6
eco.tcl in all                            439
do-6_report (extraction, IR drop)         364
do-gds                                    17
========================================= ===============================

2 The change
============

The worst slew of that layout is on the scan enable of 65
u_rdp.capture_data registers ([186] to [319]), net net14970. Its driver
place14977 (BUFx10_ASAP7_75t_SL) sits at the top of a column of SDFHx1
registers 10 um wide and 19 um tall (x 220.9 to 229.7 um, y 110.4 to
129.1 um). The net has 13.6 fF of wire against 52 to 68 fF of pins, and
its far end reads 318.47 ps at FF and 308.44 ps at SS against the 320 ps
limit. The stage finds the net as the one of the worst slew pin at FF.

Its loads were sorted along the longer side of their bounding box (y) and
cut into five slices of 13. Each slice got a BUFx4f_ASAP7_75t_L at its
centre (insert_buffer -load_pins -location), so the driver now sees five
buffer inputs. The legaliser moved the buffers 0.3 to 3.1 um:

============== ========================== ============================= =========
Buffer         Slice centre (um)          Placed at (um)                Net
============== ========================== ============================= =========
eco_scan_en_0  227.58, 111.14             225.99, 111.24                eco_scan_en_030003
eco_scan_en_1  226.80, 113.05             225.72, 111.51                eco_scan_en_130004
eco_scan_en_2  225.80, 116.10             223.40, 115.83                eco_scan_en_230005
eco_scan_en_3  223.74, 121.08             222.21, 120.15                eco_scan_en_330006
eco_scan_en_4  224.96, 125.38             221.94, 125.28                eco_scan_en_430007
============== ========================== ============================= =========

The buffer instances carry the suffix that insert_buffer appends
(eco_scan_en_030010 and so on). detailed_placement moved only these five
cells (legalized HPWL 654,181.6 to 654,181.7 um).

3 Routing
=========

The first run of the stage kept every untouched wire in the database and
removed only the wire of net14970, as the notes on routed ECOs describe.
The router then read all 103,053 nets as its own and worked the whole
block. Pin access ran on every instance for about 12 minutes, and the
first pass took the time and memory of a full one. The stage was stopped
at 20% of that pass, because the machine was down to 6 GB free.

::

    [INFO DRT-0184] Done with 478518 vertical wires in 9 frboxes and 356924 horizontal wires in 6 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:03:15, memory = 17190.77 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:14:10, memory = 30748.40 (MB).

The process had 37.1 GB resident after 30 minutes. At that rate the pass
would have needed more than the machine has, so a routed ECO that leaves
the other wires to the router cannot finish here.

The stage now holds those wires out of the router's reach. Every signal
net that keeps its wire is made special for the route. Its wire is copied
as special wires (segments, vias and patches, 2,315,122 shapes) and
detached from the net, and its guides are set aside. The router only
avoids special wires, and pin access skips their pins. After the route the
copies are removed, each wire is attached again and compared with its
length before the route, and the guides are given back. Three more steps
were found on the way, each on a run that stopped:

============================================ =============================================
Run stopped by                               Step added
============================================ =============================================
DRT-0218 "Guide is not connected to design   guides of held nets set aside for the route
for net _000000_" (held nets' guides)
one M2 short between net25324 (held) and     nets with a wire on M1 or M2 over a new or
eco_scan_en_030003 over eco_scan_en_0, left  resized cell are not held but routed again
from pass 5 to pass 20, then signal 11 in    (12 nets here); every access point is cleared
dbITerm::setAccessPoint while the router     before the route, because the router cannot
wrote its result                             write a mix of old and new ones
0 violations, but the held nets' wires no    held wires detached from their nets for the
longer matched (102,959 of 102,959), so the  route
stage stopped before writing
============================================ =============================================

The 12 nets routed again with the six changed ones were _011487_,
_015657_, _015716_, _015723_, _015842_, _026494_, _026645_, _026722_,
net24924, net25297, net25324 and hold_dfi_net_1685.

The router's log of the finished run:

::

    Number of snets:          102961
    Number of nets:           94
    [INFO DRT-0084]   Complete 28913 groups.
    #stdCellPinCnt         = 60034
    [INFO DRT-0267] cpu time = 00:04:34, elapsed time = 00:01:10, memory = 7700.52 (MB), peak = 7811.22 (MB)
    [INFO DRT-0157] Number of guides:     404
    [INFO DRT-0199]   Number of violations = 72.
    [INFO DRT-0199]   Number of violations = 19.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.
    Total wire length = 261 um.
    Total number of vias = 561.
    [INFO DRT-0267] cpu time = 00:07:34, elapsed time = 00:02:20, memory = 10889.04 (MB), peak = 11511.39 (MB)
    eco: route attempt 1, 0 violations
    eco: 102959 held nets given back, 0 of them changed, 0 router wires on them removed

The stage peaked at 11.7 GB resident. The route is limited to 20 passes
(``-droute_end_iter 20``), so that a violation against a held wire, which
no pass can mend, ends the stage in minutes.

4 Timing before and after
=========================

Both layouts were timed in a session of their own with SS, TT and FF
loaded, the flow's SDC, and each corner reading the layout's 6_final.spef
from the flow's final report (read_spef -corner). On the source layout this
view gives sign-off's setup and hold of full-5 (+14.8 ps at SS, +6.3 ps at
FF). The slew limit is 320 ps, and 10% under it is 288 ps.

========================================= =================== ===================
Figure                                    vt (SIGNOFF PASS)     eco
========================================= =================== ===================
setup, SS (ps)                            +14.82              +14.82
setup, TT / FF (ps)                       +198.39 / +254.11   +198.39 / +254.11
hold, SS / TT (ps)                        +27.48 / +16.29     +27.48 / +16.29
hold, FF (ps)                             +6.28               +6.28
failing endpoints, any corner             0                   0
worst slew, SS (ps)                       308.44              290.24
worst slew, TT (ps)                       306.65              280.96
worst slew, FF (ps)                       318.47              293.54
pins over 288 ps, SS / TT / FF            31 / 29 / 38        2 / 0 / 9
of them scan-enable pins                  29 / 29 / 29        0 / 0 / 0
worst scan-enable slew, SS / TT / FF (ps) 308.44 / 306.65 /   283.95 / 273.51 /
                                          318.47              280.57
pins over 320 ps                          0                   0
scan_en to capture_data[305] SE, SS:      446.95 ps, 300.05   396.11 ps, 48.69
arrival, slew at the pin                  ps                  ps
IR drop, worst (flow's report)            0.53%               0.53%
========================================= =================== ===================

The worst slew of the source layout was u_rdp.capture_data[305] SE at
every corner. After the change the buffers' inputs read 25 to 31 ps and
their outputs 42 to 62 ps at SS. No u_rdp.capture_data SE pin reads more
than 238.38 ps at SS (u_rdp.capture_data[11], on another net), so the 65
loads of the split net are under that. The worst scan-enable pin is now
u_ingress.g_wdat_slot[0].slot_flit[175] SE (283.95 ps at SS), on another
net, which the change did not touch. The worst slew overall is
u_sched.u_wq.g_entry[41].u_icg.u_icg ENA at SS (290.24 ps) and _140419_ A
at FF (293.54 ps). Both are inside the limit but within 10% of it, and
neither is a scan-enable pin. Setup and hold are unchanged to 0.01 ps,
because the scan enable is timed only against the 900 ps max-delay of the
flow's SDC and has no hold check.

5 Sign-off checks
=================

A copy of the sign-off configuration in the build folder, whose odb and
gds entries name the eco variant, was run with
``--only drc,lvs,routing,antenna --out build/signoff/eco-1 -j 4`` in
22 min 54 s. signoff/dmc.toml was not changed. The verdict is SIGNOFF
PARTIAL, as for any run with ``--only``, with these results:

======== ======== ======================================================
Check    Result   Items
======== ======== ======================================================
routing  PASS     5 of 5: 0 of 103,053 signal nets open, 0 shorts, 0
                  rule violations, nothing outside the die or above M7
                  (890 s)
lvs      PASS     7 of 7: 0 shorts, 0 of 103,055 nets open, every port
                  labelled (178 s)
drc      PASS     3 of 3: the GDS holds every wire and cell of the
                  database, the deck found 0 violations (1,372 s)
antenna  N/A      the kit has no antenna rules
======== ======== ======================================================

The DRC deck ran on 77 of the die's 384 windows, as sign-off draws them.
Two of them cover the change (x 213.2 to 224.2 um and 222.9 to 233.3 um,
both across y 110 to 130 um). Sign-off left 48,725 markers in 17 rules that
stock blocks break too unjudged. LVS on asap7 traces the GDS's metal and
vias to the cells' pins and extracts no device. Sign-off read 803,543 um of
signal wire and 1,181,574 vias, with 0 router violations.

6 Not run or open
=================

- The rest of the sign-off was not run on the eco variant. Timing in
  ``func``, ``shift`` and ``capture`` was not judged by sign-off, only in
  the flow's view above. The DRC deck did not run on the other 307
  windows.
- The held wires' copies are built from the wire codec by script. Where a
  copy were narrower than the real wire, the router could have come too
  close to it without a reported violation. The checks of section 5 look
  at the real wires after the route, the deck only in its windows.
- The ECO database has access points only for the pins of the routed
  nets, because the stage clears the catalog before the route.
- Nine pins at FF and two at SS stay within 10% of the slew limit (none a
  scan-enable pin). They were not part of this change.
- Three changes besides comments were made after the run and have not
  been run. In
  flow/eco.tcl, the nets routed again because they lay over a new cell are
  now listed with the changed nets, and every net routed again must have a
  wire after the route. In flow.mk, the ECO's source is named ECO_LAYOUT,
  because the threshold-voltage swap still reads ECO_SOURCE (the base
  variant). The run read the same vt layout.
- A second route in the same session, after the wires of blocking nets
  are removed, was not exercised, because the finished run routed once.
  The router then updates its own copy of the block, and whether it takes
  a net that is no longer special as one to route was not tried.
- No picture was made.
