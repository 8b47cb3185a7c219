.. ============================================================================
.. ci-3.rst : placement of the egress fix
.. ============================================================================

================================
ci-3: placement of the egress fix
================================

1 What was run
==============

The committed files of commit 31bed8a were copied to a fresh folder, and
``make place``, ``make -f flow.mk place-timing`` and ``make -f flow.mk
place-image`` ran there. CI's own checks and sign-off steps were not repeated
in this run; bench and mutants had passed on the same RTL before the commit.

2 Figures
=========

Cutting the path from the free-record FIFO into admission removed the nclk
miss of ci-2, and both domains now meet setup at placement.

========================================= ============ ============
Figure                                    ci-2         ci-3
========================================= ============ ============
cells after synthesis                     99,424       99,652
flip-flops                                21,514       21,514
utilization after placement               39%          39%
worst setup slack, func, SS, nclk (ps)    -393         +68
worst setup slack, func, SS, mclk (ps)    +50          +13
worst setup slack, capture, SS (ps)       -393         +13
worst setup slack, shift, SS (ps)         0            +37
worst hold slack, FF, any mode (ps)       -8           -8
========================================= ============ ============

Hold is before repair, which follows the clock tree. The slack is measured
with ideal clocks and placement parasitics, so it is a guide and not a
sign-off figure.

.. image:: img/ci3_place.png
   :width: 600
