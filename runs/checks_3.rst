.. ===========================================================================
.. checks_3.rst
.. Project checks of make signoff on the final layouts
.. ===========================================================================

====================================================
Run checks-3: project checks on the final layouts
====================================================

The project's checks that ``make signoff`` runs beside the sign-off
command were run one by one, on two threads, on the final layouts of both
revisions: revision A's slice of run route-2 and top of run grid-1 (which
the flow of commit 9c0ca10 rebuilds bit for bit), and revision B's slice
of run revb-1 and top of run revb-2. ``make signoff`` itself was not run
as one command. Every check passed, as listed below.

================ ========================================================= ============================
Check            Revision A                                                Revision B
================ ========================================================= ============================
Floorplan, scan  both levels pass, slice placed at 55.3% (at most 60%),    both levels pass, slice
                 16,450 of 16,450 top scan flops on a chain                58.9% (at most 65%)
SLVT share       17.1% and 5.6% (slice and top, placed)                    15.5% and 4.5%
Pins             ``make compare-pins``: west, east and south pins match,   same check
                 north pins in order
Scan shift       40 chains, 128,994 flops shifted as traced (final         same on revision B's final
                 netlists, 39 s)                                           netlists (run revb-2)
Four-state reset passes (RTL)                                              same RTL
Equivalence      both levels' synthesized and final netlists proved equal  both final netlists proved
                 to the RTL (280 s)                                        equal (run revb-2)
Flat timing      passes in both modes at SS and FF (run flat-3)            passes (run revb-2)
Clock arrival    every judged group within 34 ps (run skew-1)              passes (run revb-2)
Hand-off views   built and read back (``make handoff handoff-check``)      built and read back
                                                                           (run revb-2)
================ ========================================================= ============================

The static IR drop of both levels added per rail (``make ir-budget``)
needs the whole sign-off runs of both levels of a revision and is read in
the records of those runs.
