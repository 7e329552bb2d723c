.. ===========================================================================
.. signoff_top_revb.rst
.. Whole sign-off runs of revision B's top
.. ===========================================================================

=================================================
Runs sign-off-top-revb-1 and -2: revision B's top
=================================================

Both runs took the top of run revb-3 (commit 15afaad), with revision B's
slice of run sign-off-slice-revb-2 as its block
(``signoff run signoff/vfu_top_revb.toml --record``).

1. Run sign-off-top-revb-1
==========================

The first run (configuration of commit bef6c54) listed bench run victim as
a thirteenth bench run, and sign-off's design check allows twelve:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 167 s
         fail bench/runs: 13 runs (at most 12)

It was stopped 20 minutes in, after lock, size, structure, equivalence,
placement, bench, coverage, frozen and RTL comparison had passed. Bench run
victim was taken off the list (commit e1bb78a) and stays in the testbench,
run on its own.

2. Run sign-off-top-revb-2
==========================

The second run (configuration of commit e1bb78a) started at 18:52 and had
not ended when this record was written, 50 minutes in. The checks below had
passed by then.

.. code-block:: text

   PASS  design       14 of 14 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  bench        16 of 16 items passed, 613 s
   PASS  frozen       3 of 3 items passed, 1198 s
   PASS  rtl          7 of 7 items passed, 2334 s
   PASS  gatesim      24 of 24 items passed, 2660 s

Its timing, electrical, power, IR, DRC, LVS, routing, levels and record
checks had not reported, so revision B's top is not signed off by this
record.
