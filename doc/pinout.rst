.. ============================================================================
.. pinout.rst : published pin order of dmc
.. ============================================================================

=================
dmc pin positions
=================

1 Pin order
===========

The pins of ``dmc`` stand in one fixed order, given by the pin-order file
``flow/pin_order.tcl``. The flow's pin placement reads that file, so the
block is placed, routed and timed against the order published here.
The mesh stop abuts the west edge and the PHY the east edge. Their owners
take the pin positions from the table of section 2.

On the west and east edges a bus runs from bit 0 in the north towards the
south, and on the north edge the pins run from west to east. Side-edge pins
are on M4 and north-edge pins on M5, each on a routing track. The die is
233.28 um wide and 156.87 um tall, with its origin at the south-west
corner.

The order is frozen with the RTL. A change to it needs a new sign-off of all
three modes and is an interface change for the mesh stop and the PHY.

2 Positions
===========

The table below gives each bus or single pin with its edge, direction,
layer and the position of its first and last bit along the edge. It is
generated from the placed database by ``make -f flow.mk pin-table``.

.. include:: pinout_table.rst
