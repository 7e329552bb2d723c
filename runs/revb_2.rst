.. ===========================================================================
.. revb_2.rst
.. Revision B's top with the tap balance mended
.. ===========================================================================

===============================================================
Run revb-2: revision B's top with the clock taps left in place
===============================================================

Run revb-1 left revision B's top 10.6 ps short of setup after its routed
repair, in the result merge behind ``res_tready``, whose capturing
registers were clocked 98 ps before the port budgets' reference register.
This run rebuilt the top from its clock tree on, with the flow of this
record and revision B's slice of run revb-1, whose layout did not change.

1. Cause
========

The flow balances the four taps of its H-tree by putting a buffer in front
of each tap that is more than 12 ps behind the latest. Such a buffer adds
about 24 ps, so a padded tap overtook the others, which were then padded in
turn. In revision B the taps started within 13.1 ps of each other, and
twelve rounds of padding raised all four by some 68 ps, as the tree's log
shows.

.. code-block:: text

   clock taps: {clock_tap_west 626.1} {clock_tap_inner_west 636.6} {clock_tap_inner_east 639.2} {clock_tap_east 632.3}
   ...
   clock taps: {clock_tap_west 694.4} {clock_tap_inner_west 703.9} {clock_tap_inner_east 706.4} {clock_tap_east 700.4}
   clock slices: target 696.2, ...

Every register of the top was clocked about 68 ps later, and the slices'
clock pins were padded up to the same mean. The port budgets count from
one register's late arrival, and the capturing register's early arrival
is 10% shorter at the sign-off derates, so the extra insertion delay cost
the input and output paths about 7 ps each. Run skew-1 found the rest of
the 98 ps in the derates on about 630 ps of insertion (85.2 ps) and 12.5
ps in the capturing register's place in the tree.

2. Fix
======

A tap is now padded only when it is a whole pad's delay (24 ps) behind the
latest. Revision A's taps lie within 3.8 ps of each other, so its tree is
unchanged. Revision B's taps now get no pad, and the port registers of the
top are clocked some 68 ps earlier.

The first round of the routed repair then left six shorts on M3, M5 and M7
at x = 49 to 52 um, y = 215.5 to 216.5 um, in the record strip beside
``u_slice0``, after 48 minutes of router passes. The repair stage now
stops the router after twelve passes and, while violations remain, takes
the wires off the nets named in them and routes those nets again from the
start, at most three times. The first such attempt cleared the six shorts
in 94 seconds. Revision A's and both slices' repairs route clean within six
passes, so they never reach that step, and both slices came out
bit-identical.

3. Results
==========

The figures of both runs are listed below, from the flow's own timer,
which reads the port budgets against sign-off's reference register.

================================ ==================== ====================
Figure                           revb-1               revb-2
================================ ==================== ====================
Tap pads                         12                   0
Mean of the port registers       696.2 ps             628.0 ps
(clock tree stage, estimate)
Setup WNS at SS, clock tree      -47.5 ps             -39.5 ps
Setup WNS at SS, detailed route  -82.8 ps             -83.4 ps
Routed repair, three rounds      -10.6 ps, +4.3 ps    +8.0 ps, +5.6 ps
(setup at SS, hold at FF)
Router violations                0                    0
Cells changed by the repair      see revb-1           430, 47 and 3
================================ ==================== ====================

The worst setup endpoints after the repair lie in the front end
(``u_front.g_pixel[1].u_lift.g_axis[0].partial_q[20]``, +8.0 ps). The
pins of both revisions still match (``make compare-pins``).

4. Clock arrival
================

``make REVISION=b clock-skew`` passed in every session on this layout
(12 sessions, 589 s). The top's figures in the functional mode are listed
below, midway between early and late arrival. The shift mode gave the
same figures.

=================================== ================================= =================================
Group (judged)                      SS: mean, skew, worst from mean   FF: mean, skew, worst from mean
=================================== ================================= =================================
Port registers of the top           557.0, 25.6, 14.1 ps              382.1, 28.0, 15.3 ps
Slice clock pins                    349.1, 24.4, 14.8 ps              240.8, 31.1, 20.1 ps
Port registers of both levels       556.5, 45.6, 24.5 ps              379.5, 51.6, 30.1 ps
=================================== ================================= =================================

The top's port registers are now clocked 77 ps earlier than on the
layout of run revb-1 (634.5 ps at SS in run skew-1), and 21 ps earlier
than revision A's (577.9 ps).

5. Project checks
=================

The project's checks of ``make signoff`` for revision B ran on this
layout, one at a time on two threads, and all passed.

================ ========================================================== ======
Check            Result                                                     Time
================ ========================================================== ======
Clock arrival    every judged group within 34 ps (section 4)                589 s
Hand-off views   built and read back, models timed against the budgets      230 s
Equivalence      both levels' final netlists proved equal to the RTL        394 s
Flat timing      func SS +6.3 / +15.6 ps, func FF +129.4 / +5.2 ps,         279 s
                 shift SS +155.3 / +15.6 ps, shift FF +424.0 / +5.2 ps
                 (setup / hold)
Scan shift       40 chains, 128,994 flops shifted as traced                 53 s
================ ========================================================== ======

The equivalence of revision B's netlists to the RTL, with revision A's
proved in the same way, shows the two revisions' logic equal.

6. Sign-off timing
==================

``signoff run signoff/vfu_top_revb.toml --only slack,electrical,clocks``
timed this layout with revision B's slice views. The slack, electrical and
clock checks passed, with the worst slacks below read from its timing reports.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 4489 s
   PASS  slack        42 of 42 items passed, 4492 s
   PASS  clocks       16 of 16 items passed, 9482 s
   figures: period_ns=0.6896 setup_slack_ns=0.006237 hold_slack_ns=0.005461

========= ======================= =======================
Mode      Setup at SS             Hold at FF
========= ======================= =======================
func      +6.2 ps                 +5.5 ps
shift     +162.2 ps               +5.5 ps
========= ======================= =======================

The sign-off figures of run revb-1 were not read for its top, whose flow
timer read -10.6 ps. No whole sign-off run of revision B was made, so its
DRC, LVS, gate-level runs, IR drop, frozen and levels checks have not run.
