.. ===========================================================================
.. revb_1.rst
.. First build of revision B at both levels
.. ===========================================================================

==========================================
Run revb-1: revision B on the shorter die
==========================================

Revision B (``make REVISION=b``, specification, section 10.6) places and
routes revision A's netlist, taken after its scan swap and stitching, on a
die 24.84 um lower. The slice is 195.804 x 186.030 um and the top
901.692 x 385.020 um. The runs below were made on this machine with the
flow of commits 7fd0b87 to 473ba98 and the changes that this record names,
with revision A built from the same commits.

1. Slice
========

The first detailed route of the slice left 20 violations (metal spacing and
end-of-line keep-out on M6), all between supply straps and signal pins of
the west and east edges. The pin band shrinks from 104.45 um to 92.03 um,
and the pin script moved an M6 pin to M4 only when its planned place, not
the track it was snapped to, fell near a strap pair. Pins came to lie 0.013
to 0.059 um from a strap, and one overlapped it.

.. code-block:: text

   violation type: Lef58EolKeepOut   srcs: net:record_in[55] net:VSS
   violation type: Metal Spacing     srcs: net:record_in[417] net:VDD

The pin script now also moves an M6 pin to M4 when its track leaves less
than one M6 pitch (0.064 um) to a strap. Revision A's closest M6 pin stands
0.069 um from a strap, so its floorplan did not change (identical DEF). The
slice then routed with no violation. Its figures are listed below.

================================ ============== ==============
Figure                           Revision A     Revision B
================================ ============== ==============
Utilization after placement      54.8%          58.9%
Setup WNS at SS, placement       +7.5 ps        +11.0 ps
Global routing overflow          227            613
Setup WNS at SS, routed          -36.3 ps       -39.0 ps
Setup WNS at SS, routed repair   -4.1 ps        -7.7 ps
Sign-off setup and hold          +5.4, +8.3 ps  +4.4, +5.0 ps
================================ ============== ==============

The sign-off figures of revision B come from
``signoff run signoff/vfu_slice_revb.toml --only slack,electrical``, in
which the electrical limits passed too. No whole sign-off run of revision B
was made.

2. Top
======

The top's first placement of its own crowded the coalescing logic into the
west region beside ``u_slice4`` (6,598 cells in the 25 x 50 um bin at
x = 25 um, y = 100 um, against 4,192 in revision A), and global routing
failed there with an overflow of 31,620 tracks (1,868 in revision A). The
placements tried are listed below. Each was judged at global routing.

==================================================== ======== ==============
Placement                                            Overflow Result
==================================================== ======== ==============
Own first placement, as revision A                   31,620   failed
Routability-driven                                   21,269   not routed
Routability-driven, density 0.65                     15,573   not routed
Revision A's first placement drawn to the new height 2,954    122 violations
Same, with record strips of 9.5 um                   2,570    0 violations
==================================================== ======== ==============

The seeded placement starts every cell at its place in revision A's first
placement, with its height scaled by 385.020 / 409.860, and the timing-driven
placement then runs as before. With it the top kept revision A's
arrangement, and detailed routing left 122 violations (end-of-line keep-out,
corner spacing and shorts on M4) at x = 40 to 60 um, y = 210 to 250 um, in
and beside the strip that holds dispatch's record registers for
``u_slice0``. The record pins stand 12% closer in revision B, so the strips
were widened from 8.0 to 9.5 um, which keeps revision A's density of
registers, and the top then routed with no violation.

Revision B's top keeps revision A's scan chains: its netlist is revision
A's after the stitch, the order of its core chains is revision A's after
placement, and the reset synchronizers get revision A's cell names back
(the written netlist escapes their hierarchy divider).

3. Top timing
=============

With the top's M7 straps of run grid-1, revision B's top routed with no
violation (setup -82.8 ps at SS after detailed routing), and the three
rounds of the routed repair ended at -10.6 ps setup and +4.3 ps hold, read
against sign-off's budget reference. A fourth round, run by hand, gave
-10.9 ps. The 20 failing endpoints are in the result merge and its clock
gates, behind ``res_tready``.

.. code-block:: text

   res_tready (in)            1033.48   input external delay 345 ps
   ... 8 gates ...
   u_result_merge.occupied[5]$_SDFF_PP0_/D   1248.24
   clock network delay (propagated), capture   582.27  (reference 680.20)
   slack (VIOLATED)                              -10.89

The capturing registers are clocked 98 ps before the budget reference
register, so the port budget leaves these paths too little time. Revision
A's top closes the same paths at +7.7 ps. The clock arrival in the east
region must be brought nearer the reference, which was not done in this
run.

4. Pins
=======

``make compare-pins`` on the final DEFs of both tops passed:

.. code-block:: text

   compare_pins: 727 signal pins, 596 on the west, east and south edges, 131 on the north edge; dies (901692, 409860) and (901692, 385020) (database units)
   PASS  west, east and south pins match, north pins keep their order

``make compare-pins-moved``, which moves one west pin by 48 nm, failed as
it must.

5. Not run
==========

No whole sign-off run of revision B was made, so its ``frozen`` check, DRC,
LVS and IR drop have not run. Its top does not meet setup (section 3).
