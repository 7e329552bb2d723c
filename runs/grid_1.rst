.. ===========================================================================
.. grid_1.rst
.. Top M7 straps aligned with the slices' centre lines
.. ===========================================================================

=====================================================
Run grid-1: top M7 straps on the slices' centre lines
=====================================================

The top's static drop was 2.06% on VDD and 2.11% on VSS in run
sign-off-top-3, against its 1% share. The run was read again with
``--only ir`` on the same layout, and its voltage and current files showed
the cause.

1. Cause
========

The worst node of every slice is a single node at the middle of its
supply pins, and the drop there follows the distance from the slice's
centre line to the nearest M7 strap of the net.

.. code-block:: text

   u_slice0  VDD  (150.39, 309.645)  0.685599 V   nearest M7 VDD strap 3.7 um away
   u_slice1  VDD  (358.18, 309.645)  0.690864 V   1.1 um away
   u_slice2  VDD  (565.97, 309.645)  0.691492 V   0.9 um away
   M6 (564.78, 99.213) - (565.974, 99.213)   3.003e-03 A

Each slice's load (93.6 mW) is drawn at the middle of its M6 supply straps,
about 3 mA on each, which the 0.288 um strap (1.32 ohm a micron) carries to
the nearest M7 strap. The average drop over the die is 0.3 mV.

2. Fix
======

The top's M7 pairs now repeat every 8.658 um, 24 times between slice
columns (207.792 um), with an offset of 1.704 um, so that one pair
straddles each slice's centre line and every slice sees the same grid
(``flow/vfu_top.settings.tcl``). The pairs were 10.8 um apart before. Both
revisions share the slice columns, so both take the change.

3. Results
==========

The top of revision A was built again from its power grid stage with
``make THREADS=8 top-gds`` (commit 0ed9ff8). Its placement did not change,
and a clean clone of that commit reproduced the routed top bit for bit in
its integration steps, which passed 11 of 11. The figures are listed below.

=============================== ================ ================
Figure                          sign-off-top-3   grid-1
=============================== ================ ================
Global routing overflow         1,868            1,960
Setup WNS at SS, routed         -94.9 ps         -0.6 ps
Routed repair, setup and hold   +1.1, +0.8 ps    +7.7, +1.0 ps
Router violations               0                0
Sign-off setup at SS            +0.2 ps          +2.6 ps
Sign-off hold at FF             +1.9 ps          +1.4 ps
Static drop, VDD                2.06% (14.4 mV)  1.00% (7.03 mV)
Static drop, VSS                2.11% (14.8 mV)  1.06% (7.41 mV)
=============================== ================ ================

Flat timing of the new layouts (``make flat-timing``) gave setup +0.3 ps
at SS and hold -13.0 ps at FF in the functional mode, on ``res_tready``
into the result merge, and hold +1.0 ps at FF in the shift mode (-5.6 and
-6.2 ps in run checks-2).

4. Not run
==========

The sign-off figures of grid-1 come from the same kind of run, with
``--only slack,electrical,ir``: slack passed 42 of 42 items and the
electrical limits 19 of 19. The drops are still over the 1% share, by
0.03 mV on VDD and 0.41 mV on VSS. They are now set by the via array and
the short M6 stub at each slice's centre, about 3 mA each. DRC, LVS and the other checks were not run on
this layout, and the top had no whole run.
