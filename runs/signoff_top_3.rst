.. ===========================================================================
.. signoff_top_3.rst
.. Whole sign-off run of the route-4 top
.. ===========================================================================

================================================
Run sign-off-top-3: whole run on the route-4 top
================================================

The sign-off command ran every check on the top of run route-4, built from
commit 6a19ab4 with the pending list of commit ce5bffb
(``signoff run signoff/vfu_top.toml --record``, 102 minutes, in a clean
checkout beside the working one, so the lock was not compared there). The
slice under it is that of run route-2, judged by its own whole run on the
same GDS. The run ended ``SIGNOFF OPEN``: 26 checks passed and two stayed
open under their pending rows.

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   OPEN  ir           0 of 2 items passed
         fail drop/VDD: 2.0566 % (at most 1), 14.4 mV at u_slice0 (150.39, 309.645)
         fail drop/VSS: 2.1123 % (at most 1), 14.8 mV at u_slice3 (773.766, 309.261)
   OPEN  levels       0 of 1 items passed
         fail vfu_slice: build/signoff/vfu_slice/report.json says FAIL
   SIGNOFF OPEN vfu_top (not signed off): 26 passed; open: ir, levels

1. Figures
==========

The main figures of the run are listed below.

=========================== ============== ==============
Figure                      sign-off-top-2 sign-off-top-3
=========================== ============== ==============
Setup slack, SS             -52.0 ps       +0.2 ps
Hold slack, FF              +1.9 ps        +1.9 ps
Setup slack, shift SS       n/a            +166.5 ps
Slew pins over the limit    1              0
Inputs that meet logic      25             0
Power                       35.2 mW        783.6 mW
IR drop, VDD and VSS        1.19%, 1.13%   2.06%, 2.11%
DRC violations              0              0
=========================== ============== ==============

2. Open items
=============

The drop is now read with every slice drawing the power of its own run
(93.6 mW), and its worst points are the slices' supply pins on the top
edge of the upper row, fed from the top's M7 straps. The slice adds 0.73%
inside, so the two levels together reach 2.78% on VDD and 2.84% on VSS,
under the 3% of the requirements but over the top's 1% share
(``make ir-budget``). The share stays open.

The slice's own whole run on this GDS ended FAIL only on its pending
mutant row, which no longer failed with testbench changes that were then
in the working copy and had not landed. The levels check needs that run
to pass.
