.. ===========================================================================
.. revb_3.rst
.. Revision B rebuilt from revision A's final netlists
.. ===========================================================================

===============================================================
Run revb-3: revision B rebuilt from revision A's final netlists
===============================================================

The first whole sign-off run of revision B's slice (sign-off-slice-revb-1,
configuration of commit 04526b6, on the slice of run revb-1) failed its
frozen check, which compares the final netlist with revision A's final
layout and lets only cell sizes, buffers, inverter pairs, cloned gates and
swapped pins differ.

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 656 s
         fail logic: 8445 changes: u_lookup.credit (its logic differs from _048900_.Y,
         _048902_.Y and 72 more on), ... and 8440 more

The run was stopped there, 15 minutes in, after lock, size, structure,
design, equivalence, parasitics, electrical limits, placement, slack,
corners, coverage, grid, crossings, bench, macros and LVS had passed. The
top of run revb-2 would have failed the same check.

1. Cause
========

Revision B started from revision A's netlist after scan stitching, and the
layout tool's repair rebuilds cones of logic as well as sizing and
buffering. Each revision's repair rebuilt its own cones. Gate ``_048900_``
of the failing item, for example, is fed by an AND2 in revision A's final
netlist and by a new AND3 (``remap13308``) in revision B's. Revision A's
final slice holds 960 such rebuilt gates, and revision B's held 1,202
others.

2. Fix
======

Revision B now starts from revision A's final netlist at each level, with
every buffer taken out (18,079 in the slice and 17,190 in the top, clock
trees, repair, hold and port buffers among them), so revision A's rebuilt
logic and scan chains are kept. Its repair at every stage keeps the logic
(a tool hook of revision B), so it only sizes cells and adds buffers. The
top's placement starts from revision A's final placement without its
buffers, scaled to the shorter die, and checks that every chain holds the
order of revision A's placement instead of stitching it again.

The routed repair of the top then left two shorts beside ``u_slice0`` (M3
at 48.7, 216.4 um and M5 at 52.4, 216.8 um) after three attempts that
routed the violation nets again. From the third attempt on, the nets of the
cells within 3, 6 and then 9 um of each violation now lose their wires too,
and the third attempt routed clean. Revision A and both slices never reach
the third attempt, so their layouts do not change.

On that layout (flow +0.3 ps setup, +1.2 ps hold) the clock arrival check
failed in six of twelve sessions: ``u_slice4/clk`` stood 45 ps from the
mean of the slice clock pins, against the 34 ps window. The builder had
hung it on a leaf buffer 115 um down a branch of the west tap's shared net,
where the routed branch gave the leaf's input a slew of 161 ps (SS):

.. code-block:: text

   ARR clkbuf_0_clock_tap_west/Y      255.7 291.7 slew 28.3
   ARR clkbuf_leaf_0_clock_tap_west/A 302.4 344.9 slew 161.1
   ARR u_slice4/clk                   363.7 413.8 slew 27.4
   ARR u_slice0/clk                   322.7 367.7 slew 26.0

Moving each slice's lone leaf buffer beside its driver cured the branch,
but then drove the long wire straight into the pins of the south row, whose
slices clocked their registers up to 40 ps later inside the slice (243.9 ps
after ``u_slice4/clk`` at SS against 204 ps for the north row), and the
check missed by 0.4 ps. Revision B's top now moves each such leaf beside
its driver and gives every slice clock pin a buffer of its own beside the
pin, ahead of the padding that balances the slices. Revision A keeps its
tree.

3. Results
==========

The figures below are the layout tool's own, at SS for setup and FF for
hold, in ps, for the slice and for the top as finally built (commit
15afaad).

================================ ==================== ====================
Stage                            Slice                Top
================================ ==================== ====================
Placement, setup                 +14.4                +23.1
Clock tree, setup and hold       -18.3, +0.9          -34.2, +10.0
Global route after repair        -13.8, -4.3          -80.5, +2.0
Detailed route                   -10.9, -1.5          -52.5, +1.6
Routed repair (last round)       -0.3, -0.7           +8.0, +3.0
Final stage                      -9.6, -2.8           +8.0, +3.0
Router violations                0                    0
Placed utilization (slice)       59.3%                n/a
SLVT share (placed)              23.2%                8.7%
================================ ==================== ====================

The flow reads the slice's output ports some 20 ps worse than sign-off
(runs timer-1 and timer-2), so its final figures of the slice are not
sign-off's. The slice's whole run passed (sign-off-slice-revb-2), with
frozen logic unchanged from revision A's final slice. On the final top the
project's clock arrival check passed in all twelve sessions, and the pin
comparison, scan shift and equivalence passed.

.. code-block:: text

   vfu_top func SS slice clock pins (judged): 8 pins, 325.7 to 360.2 ps, mean 339.4 ps, worst 20.7 ps from the mean
   vfu_top func SS port registers of both levels (judged): 32480 pins, 515.9 to 573.5 ps, worst 31.5 ps from the mean
   vfu_top func FF port registers of both levels (judged): 32480 pins, 349.5 to 402.3 ps, worst 31.3 ps from the mean
   compare_pins: PASS  west, east and south pins match, north pins keep their order

The top's whole sign-off runs are recorded in sign-off-top-revb-1 and -2.
