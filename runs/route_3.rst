.. ===========================================================================
.. route_3.rst
.. Port budget reference after parasitics, not kept
.. ===========================================================================

=====================================================
Run route-3: budget reference after the parasitics
=====================================================

This run tried to close the top's input ports and was not kept. The flow
of run route-2 stands, with the figures of that run.

1. Cause
========

Sign-off's timing and electrical checks on the route-2 top
(``signoff run signoff/vfu_top.toml --only slack,electrical``) failed
setup by 52.0 ps on 720 endpoints, all from ``pix_*`` into the input
registers, where the flow's routed repair had read -0.8 ps. The port
budgets count from the register nearest the mean clock arrival, and that
register is chosen when the constraints are read. Every stage read them
before its parasitics existed, so the flow's reference stood 58 ps earlier
than sign-off's (583.6 ps against 641.6 ps at SS), and hold repair padded
the inputs with five buffers each. The same run found one slew miss
(``record_north[656]``, 436.7 ps) and 25 input ports whose buffers the
routed repair had taken out.

2. Change tried
===============

The stages from the clock tree on read the constraints after estimation
or extraction, the routed repair timed the layout through a written
parasitics file and kept the buffers behind input ports. On the slice the
routed repair then ended at -5.6 ps (output ports only) and sign-off's
timing and electrical checks passed with +2.6 ps of setup and +5.3 ps of
hold. The slice's timing view gave a minimum period of 690.2 ps, 0.6 ps
over the clock, on a memory's write data.

The top's new placement did not route:

=============================== ============ ========================================
Top placement density           GR overflow  Result
=============================== ============ ========================================
0.80                            12,841       12,965 router violations
0.70                            10,095       stopped in detailed routing
0.72                            6,908        stopped in detailed routing
0.78                            7,700        stopped in detailed routing
0.75                            1,603        routed clean at -286.3 ps; the first
                                             repair round changed 10,471 cells and
                                             left 18 shorts in one spot of the north
                                             record strip
=============================== ============ ========================================

Rerouting every net within 6 um of those shorts, in a session of its own,
cleared them once by hand, but the run was stopped there and the flow
returned to that of route-2. The reference fix and the crowding of the
north record strip stay open in ``signoff/pending``.
