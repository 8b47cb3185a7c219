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
passes an on-chip clock controller, and the insertion delay from the clock
pin to every sink is at most 350 ps in each mode.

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

The block is signed off with the budgets below at its pins. The neighbours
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
block is placed, routed and signed off against exactly the published order.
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

The views below are handed off for each release. The Makefile builds all of
them from a clean checkout with the installed tools, and none is committed.

============ ==================================================================
View         Contents
============ ==================================================================
GDS          layout of the block with its ten macros
LEF          abstract with outline, pins, routing blockages and the M8 and M9
             supply pins
Liberty      timing of the block's ports at the slow and fast corners
netlist      final Verilog netlist with the scan chains stitched
SPEF         parasitics extracted from the routed block
SDC          one constraint set per mode (``func``, ``shift``, ``capture``),
             with a written reason for every exception
============ ==================================================================

The macros have a typical timing view only, so the Liberty arcs that pass
through a macro are estimates.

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
