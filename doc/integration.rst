.. ============================================================================
.. integration.rst : integration notes for the chip team
.. ============================================================================

=====================
dmc integration notes
=====================

1 Place in the chip
===================

The processor has 12 DDR5-7200 channels of two 40-bit subchannels each, and
one dmc block serves each subchannel, so the chip holds 24 copies. Each copy
sits between its mesh stop on the west edge and its PHY on the east edge.
The block is hardened flat and delivered as one macro. Its outline is about
1.5:1 with the long side west to east. The first estimate of its core is
about 200 by 133 um, and the outline is fixed from the trial synthesis at
RTL freeze ('dmc specification', section 10). Mesh pins are on the west
edge, DFI pins on the east edge, and scan and test pins on the north edge.

2 Integration rules
===================

The block relies on the chip for the rules below. Each is stated once here,
and port-level detail is in 'dmc interface'.

============= ================================= ================================
Topic         Rule                              Reason
============= ================================= ================================
mesh reset    ``nrst_n`` must also reset the    the credits and the pairing of
              mesh stop's side of the four      write data with write requests
              mesh channels                     restart from zero on both sides
                                                (dmc interface, section 7)
credits       after ``nrst_n`` neither side     the block returns 8 request and
              holds a credit                    8 write-data credits after its
                                                restart handshake, and the mesh
                                                stop grants its response and
                                                read-data credits after its
                                                reset
credit limit  the mesh stop grants at most 15   the block counts at most 15 on
              credits on ``mesh_rsp_credit``    each of those channels
              and on ``mesh_rdat_credit``
test pins     ``test_mode``, ``scan_en``,       the functional constraints and
              ``test_capture_nclk`` and         the clock controllers assume
              ``test_capture_mclk`` are static  them
              at 0 in functional mode
capture       exactly one of the two            cross-domain paths are not
              ``test_capture_*`` pins is 1 in   timed for capture
              a capture pattern
scan clock    ``scan_clk`` is low while         the clock multiplexer in each
              ``scan_en`` changes               controller switches then
IR drop       the static IR-drop limit is       the drops of the levels add, and
              shared out between the chip grid  the block alone takes 3% from
              and the block                     its supply pins inward
registers     the nclk-side registers are       a reset of ``nclk`` alone
              written again after a reset of    returns the nclk-side registers
              ``nclk`` alone, and a write       to their reset values, and the
              answered just before a reset of   mclk-side registers keep their
              ``mclk`` alone is sent again      values through either reset
                                                alone (dmc interface, section 5)
============= ================================= ================================

A reset of one domain alone loses every request that the block has accepted
and not yet answered, without a response. The sources must recover such a
request by their own time-out. A completed write is never lost.

3 Clocks and resets
===================

The block takes its clocks at the boundary as listed below. ``nclk`` and
``mclk`` are asynchronous, and no phase relation between them is assumed.

============ ===== ====================================== =====================
Pin          Edge  Source                                 Frequency
============ ===== ====================================== =====================
``nclk``     west  mesh clock spine, shared with the      1.1 GHz
                   adjacent mesh stop
``mclk``     east  PHY, DDR5-7200 CK/4                    900 MHz
``scan_clk`` north tester, through the top                100 MHz, shift only
============ ===== ====================================== =====================

``mclk`` is the PHY's divided clock, and the block receives that clock
itself at its pin. The DFI ports are timed against ``mclk`` at the block's
pin. The mesh and busy-level ports are timed from the mean ``nclk`` arrival,
because the adjacent stop is on the same spine. Inside the block each clock
passes an on-chip clock controller, whose multiplexer is the root of the
domain's tree. From layout full-6 on, each clock enters through a BUFx16f
at its pin, reaches its controller on a repeated trunk, and the
multiplexer drives the tree through a BUFx24 ('dmc specification', section
9.4). The requirements allow 350 ps of insertion from the clock pin to
every sink in each mode.

The insertion at SS of each layout is given below, from the earliest to
the latest sink of each domain in ``func``. The chip's clock plan must
allow for the figures of the layout it receives.

======== ===================================== ============ ============
Layout   Tree                                  ``nclk``     ``mclk``
======== ===================================== ============ ============
full-5   controllers at the centre, register-  362 to 432   288 to 397
         file pins on the nearest leaf         ps, routed   ps, routed
full-6   fourth arrangement, controllers       203 to 331   243 to 367
         between their pins and sinks          ps, routed   ps, routed
full-7   as full-6, RTL with the port repairs  202 to 331   241 to 369
                                               ps, routed   ps, routed
eco-4    full-7 with the routed ECO's trunk    192 to 321   218 to 346
         edits and SLVT controller cells       ps, routed   ps, routed
full-8   the same edits made by the tree       192 to 318   214 to 343
         stage                                 ps, routed   ps, routed
======== ===================================== ============ ============

Run full-9, the rebuild of full-8 by one ``make signoff`` from a clean
checkout of commit 3c9a2ae, is the current and signed-off layout; every
saved database of it equals full-8's (runs/full-9.rst). Its insertion meets
350 ps in every mode: at most 343.1 ps (``mclk``, ``func`` and
``capture``) and 339.3 ps (``nclk``, ``shift``) at SS. Both skews meet 80
ps (42.8 and 51.6 ps at SS). Full-6 with the routed ECO is the layout of
release 1.0, which missed the target (366.6 and 353.3 ps).

The resets at the boundary are listed below. Both are active low.

========== ===== ====== =======================================================
Pin        Edge  Domain Behaviour
========== ===== ====== =======================================================
``nrst_n`` west  nclk   asserted asynchronously, released through a two-stage
                        synchronizer, work starts two ``nclk`` cycles after
                        the pin rises
``mrst_n`` east  mclk   as ``nrst_n`` on ``mclk``, then the block waits for
                        ``dfi_init_complete`` and for 511 ``mclk`` cycles, and
                        precharges all banks
========== ===== ====== =======================================================

4 Port timing
=============

The block is timed by sign-off with the budgets below at its pins. The neighbours
must meet the other side of each budget.

================================ ===== =========================================
Ports                            Dir   Budget at the block's pin
================================ ===== =========================================
``mesh_*``, ``busy_*``           in    valid 380 ps after the mean ``nclk``
                                       edge, held 0 ps
``mesh_*``, ``busy_*``           out   due 380 ps before the next ``nclk``
                                       edge, held 0 ps
``dfi_rddata*``, ``dfi_init_*``  in    valid 500 ps after the ``mclk`` edge,
                                       held 40 ps
other ``dfi_*``                  out   due 500 ps before the PHY's capture
                                       edge, held 30 ps
every input                      in    driven by a BUFx4
every output                     out   loaded with 5 fF
================================ ===== =========================================

The scan and test pins are timed in shift mode on ``scan_clk`` only.

5 Pin order
===========

The pin order published to the mesh and PHY owners is the pin-order file
``flow/pin_order.tcl``. The flow's pin placement reads that file, so the
block is placed, routed and timed against exactly the published order.
On the west edge the mesh pins run north to south in the order of the
block's bands: read data and responses, then requests and busy level, then
write data. On the east edge the DFI pins run north to south as read data,
command and write data. The scan and test pins are on the north edge with
``scan_clk`` at its middle.

Each pin's edge and position is given in 'dmc pin positions', section 2,
which is generated from the placed database. A change of the order after
RTL freeze needs a new sign-off of all three modes.

6 Hand-off views
================

The views are built from the final layout, the routed database of the
ECO variant, by ``make views`` into build/views
(``VIEWS_LAYOUT`` names another layout). None is committed. Each view is written in an openroad session of its own, and a
tool error stops the build. The build then checks the SDC's exception
comments and compares the views with the layout (section 6.5). The figures
of sections 6.1 to 6.3 and 6.5 are from one build of the layout of run
full-5 (commit fe74817); the builds of run full-7 (commit 05fb3e4) and of
its layout after the routed ECO of run eco-4 (commit 8ea29fd) and of run
full-8 (commit ff67e66) and of run full-9 (commit 3c9a2ae, in its clean
clone) passed every comparison for their own layouts (runs/full-7.rst,
section 6, runs/eco-4.rst, section 5, runs/full-8.rst, section 6, and
runs/full-9.rst, section 4), and section 6.4 is from the build of release
1.0.

6.1 Views
---------

The views, how each is made and what it was compared with are listed
below.

====================== ========================== ============ ============================
File                   Made by                    Corner, mode Compared with
====================== ========================== ============ ============================
``dmc.gds``            copy of the flow's final   all          database instance count,
                       GDS of the layout                       once outside the build (6.5)
``dmc.lef``            ``write_abstract_lef       all          outline, and layer and
                       -bloat_occupied_layers``,               rectangle of every pin
                       blockages kept on M1 to M7              shape, against the database
``dmc.v``              ``write_verilog`` without  all          instance count against the
                       taps, fill and decaps                   database cells with a signal
                                                               pin
``dmc_pg.v``           ``write_verilog            all          instance count against
                       -include_pwr_gnd``, every               every database cell
                       cell
``dmc_C.spef``         ``extract_parasitics``     C in SS, TT, the flow's own extraction of
                       with the kit's rules (6.2) FF           the layout, and sign-off's
                                                               once outside the build, byte
                                                               by byte apart from the date
                                                               line
``dmc_C_M.lib``        ``write_timing_model``,    C in SS, TT, clock-to-output of
                       one session for each of    FF, M in     ``dfi_address[4]`` in the
                       the 9 corners and modes    func, shift, func models against the same
                       (6.3)                      capture      path in the model's session
                                                               and at sign-off
``dmc_M.sdc`` in       one stand-alone file per   func, shift, port timing in all corners
``constraints/``       mode                       capture      under the file against the
                       (flow/views_sdc_flat.tcl,               mode's own SDC (equal
                       6.4); a reason comment                  prints), and a reason
                       next to every exception                 comment next to every
                                                               exception
====================== ========================== ============ ============================

The GDS holds the flow's filler and decap cells and no metal fill. The
flow placed 59,700 filler cells (FILLER and FILLERxp5), 72,547 decap cells
(DECAPx1 to DECAPx10) and 5,634 tap cells. The platform has no fill rules,
so the flow's fill step copied the routed database unchanged. The kit has
abstracts only for the register files, so their ten cells are empty in the
GDS.

The LEF gives the M4 and M5 signal pins on the edges, the VDD and VSS
straps on M8 and M9 as supply pins, and one blockage over the block's
extent on each of M1 to M7. It has no antenna figures.

6.2 Corners
-----------

The corners of the Liberty models and SPEF files are given below.

====== ============================== =========================================
Corner Cell libraries                 Extraction
====== ============================== =========================================
SS     kit's SS NLDM, 0.63 V, 100 C   platform's OpenRCX rules, density model 0
TT     kit's TT NLDM, 0.70 V, 25 C    the same extraction
FF     kit's FF NLDM, 0.77 V, 0 C     the same extraction
====== ============================== =========================================

The register files have one view at 0.70 V and 25 C, which every corner
reads. The kit's extraction rules hold a single density model and no
process corners, so one extraction serves all three corners, as it does at
sign-off. ``dmc_TT.spef`` and ``dmc_FF.spef`` are copies of
``dmc_SS.spef``. The corners differ in the cells' timing only.

6.3 Timing models
-----------------

Each model is written in a session that loads only its corner's
libraries, the layout and the SPEF, and reads the mode's SDC with the
changes below.

- Every ``set_driving_cell`` is ignored. The tool counts the driving cell
  of a clock port into every arc (about 25 ps), and the chip's own drivers
  take the place of those on the data ports.
- The generated clocks at the clock controllers' multiplexers are removed
  and the port clocks are propagated through them, because a model has
  arcs only to clocks on its ports.
- In func mode ``test_mode`` is a false path instead of a case-analysis
  0. At 0 it enables the kit's conditional clock-gate arc, which has a
  fall only, and no rising clock edge would reach the registers.
- The output loads are removed and the SPEF is read again before the
  model is written. The tool sets the loads aside and adds the load along
  each output table, but a load that was present when the SPEF was read
  stays in the delay calculation. A build of the same layout without this
  step counted the 5 fF load twice, and ``dfi_address[4]`` read 514.9 ps
  at SS instead of 502.6 ps.

The tool times the block without the SDC's derates (5% on cells and nets,
10% on the register files), so the chip's timing must apply its own. Each
output arc holds the latest path only, so hold at the chip level is
judged with the late clock-to-output. On ``dfi_address[4]`` the FF model
gives 303.0 ps where the block's earliest path takes 291.8 ps (277.2 ps
with the early derate). The register files have a typical view only, so
the arcs that pass through a macro are estimates.

6.4 Stand-alone SDC
-------------------

The mode files in constraints/ source the sign-off command's helper
``/opt/signoff/sdc.tcl``, whose ``at_mean_arrival`` places the mesh
budgets (and in shift the scan ports' budgets) against the register clock
pin nearest the mean arrival of the built tree. The handed-off file of
each mode, ``constraints/dmc_M.sdc``, stands alone: flow/views_sdc_flat.tcl
times the layout with its SPEF at SS, TT and FF, reads the mode's SDC,
writes every ``source constraints/...`` in place, leaves the helper out,
and replaces each ``at_mean_arrival`` call with the words it returned
(``-clock`` and ``-reference_pin`` with the pin's name). The file's head
names the layout and the reference pin of each clock, so a new layout needs
a new file.

flow/views_sdc_check.tcl then times the same layout and corners once under
the mode's own SDC and once under the stand-alone file, and prints the worst
setup and hold slack and the path count of all inputs and all outputs, and
the setup slack of ``mesh_req_valid`` and ``mesh_rsp_valid``. The build
fails, and removes the file, unless the two prints are equal. It must also
fail on a copy of the func file without its reference pins
(``sdc_flat_negative.rpt``). The helper's choice depends on the corners
loaded: with SS alone it chose another pin on full-6 and the mesh hold
slacks moved by up to 1.7 ps, which is why both sessions load all three.

6.5 Comparisons
---------------

The build's own checks gave the results below.

=========================== ======================= ===========================
Check                       Views                   Database or reference
=========================== ======================= ===========================
outline                     233.28 by 156.87 um     equal
pins                        1,428 (1,426 signal,    1,428, every one of the
                            VDD, VSS), 1,496 shapes 1,496 shapes equal
LEF blockages               M1 to M7                as required
``dmc.v`` instances         102,753                 102,753 with a signal pin
``dmc_pg.v`` instances      240,634                 240,634
SPEF, each corner           192,172,984 bytes       the flow's extraction,
                                                    equal apart from the date
exceptions with a reason    24 of 24 in 7 files     none missing
=========================== ======================= ===========================

The clock-to-output of ``dfi_address[4]`` from mclk with 5 fF on the port
is given below in ps. The model is read at 5.29 fF, the load and its own
pin capacitance. The session's path is reported in the session that wrote
the model, first without derates and then with them. Sign-off's path is
from its report of the same layout (run full-5), with derates and the
BUFx4 that drives mclk.

====== ====== =============== ============ ============= ============= ==============
Corner Model  Session, no     Session,     Session,      Sign-off,     Sign-off,
              derates, late   late         early         late          early
====== ====== =============== ============ ============= ============= ==============
SS     502.6  502.9           528.0        452.2         555.6         476.4
TT     374.0  374.3           393.0        339.9         409.7         354.7
FF     303.0  303.4           318.6        277.2         329.8         287.2
====== ====== =============== ============ ============= ============= ==============

The model is within 0.5 ps of its session's path at every corner, which is
the build's bound. Sign-off's late path at SS is 27.6 ps longer than the
session's. Its mclk driver adds 53.0 ps, and its first clock buffer takes
25.0 ps against 50.9 ps in the session, which times the mclk port with no
driver.

Both checks were also seen to fail. The reason check found the two
exceptions of a copy of the crossing constraints without the reset's
reason, and the comparison failed on a copy of the views with the first
pin moved by 1 um and one instance removed from the netlist.

Outside the build, KLayout counted 240,634 cell instances in the GDS's top
cell, equal to the database, and found both register-file cells empty.
Each of the nine models was read back by OpenSTA alone without a warning,
with its 1,426 signal pins. The SPEF files equal sign-off's SS, TT and
FF files of run full-5 apart from the date line.

The build took 23 min 55 s at 4 threads. The models took 2 min 10 s to
2 min 46 s each and 22 min 4 s in all, the SPEF 71 s, the LEF and both
netlists 16 s, and the checks 24 s.

6.6 Not compared
----------------

The following were not compared.

- The GDS's shapes with the database, and its layers with the kit's
  layer map.
- The LEF's blockages with the layout's shapes, and its supply pins with
  the chip grid.
- The netlists with the RTL or with sign-off's netlist, beyond the
  instance counts, and the supply connections of ``dmc_pg.v``.
- In the Liberty models, every arc other than the clock-to-output of
  ``dfi_address[4]`` in func mode. The input setup and hold arcs, the
  clock-tree arcs and the shift and capture models were not compared.
- The stand-alone SDC files with a chip-level read of them, and their
  timing beyond the port figures of section 6.4.

7 Power
=======

The supply pins are the M8 and M9 straps of the block's grid (1.6 um wide,
a VDD and a VSS strap every 10.8 um on each layer). The power of
the block is given below. The macro figure assumes 1.5 mW per macro per
active port, with both ports of all ten macros active in the workload.

===================================== =================== =====================
Item                                  Per block           24 blocks
===================================== =================== =====================
macros, 10 x 2 ports x 1.5 mW         30 mW               720 mW
macros as read (leakage included)     31.6 mW             758 mW
logic and clocks, workload's activity 40.9 mW             982 mW
block in all (run full-2, sign-off)   72.5 mW             1,740 mW
===================================== =================== =====================

The static IR drop inside the block is at most 3% on each rail, measured at
the workload's power from the block's supply pins; run full-2 read 1.49% on
VDD and 2.17% on VSS. The platform's register-file views carry placeholder
internal energy (5.4 mW a macro on the workload, whatever the traffic);
sign-off reads a copy without it (flow/macro_lib.py) and adds the specified
3.0 mW per macro, so a chip-level power analysis that reads the platform's
views directly counts about 8.4 mW for each macro instead of 3.0. The drop of the chip grid
to those pins adds to it, so the chip's own limit must leave that 3% to the
block.
