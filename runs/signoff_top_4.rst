.. ===========================================================================
.. signoff_top_4.rst
.. Whole sign-off run of the top on the grid-1 layout
.. ===========================================================================

======================================================
Run sign-off-top-4: top whole run on the grid-1 layout
======================================================

The top of run grid-1, which the flow of commit 9c0ca10 rebuilds bit for
bit, was run whole after the slice's passing run sign-off-slice-6
(``signoff run signoff/vfu_top.toml --record``, started at commit
7365d4a's configuration with the testbench of commit 8eaaa3a). The checks
below had passed when this record was written, 120 minutes into the run.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  structure    7 of 7 items passed, 116 s
   PASS  design       14 of 14 items passed, 139 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 323 s
   PASS  crossings    6 of 6 items passed, 418 s
   PASS  bench        16 of 16 items passed, 498 s
   PASS  coverage     4 of 4 items passed, 586 s
   PASS  rtl          7 of 7 items passed, 857 s
   PASS  grid         7 of 7 items passed, 1003 s
   PASS  placement    4 of 4 items passed, 1040 s
   PASS  gatesim      24 of 24 items passed, 1609 s
   PASS  mutants      2 of 2 items passed, 1775 s
   PASS  lvs          7 of 7 items passed, 3984 s
   PASS  electrical   19 of 19 items passed, 4219 s
   PASS  parasitics   3 of 3 items passed, 4228 s
   PASS  slack        42 of 42 items passed, 4232 s
   PASS  corners      11 of 11 items passed, 4233 s
   PASS  power        4 of 4 items passed, 4637 s
   PASS  drc          3 of 3 items passed, 6676 s

The run then ended as below (180 minutes in all).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 7494 s
   PASS  routing      6 of 6 items passed, 10694 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS vfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup slack is +2.6 ps at SS and hold +1.4 ps at FF. The static IR drop is
1.005% (7.03 mV) on VDD and 1.059% (7.41 mV) on VSS against the top's 1.5%
share, 1.73% and 1.79% with the slice's. The levels check read the slice's
passing run sign-off-slice-6, and the block draws 783.6 mW on the
workload. ``runs/signoff.csv`` holds the figures of this run.
