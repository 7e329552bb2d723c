.. ===========================================================================
.. signoff_slice_revb_2.rst
.. Whole sign-off run of revision B's slice
.. ===========================================================================

===========================================================
Run sign-off-slice-revb-2: revision B's slice, SIGNOFF PASS
===========================================================

The slice of run revb-3, rebuilt from revision A's final slice netlist, was
run whole (``signoff run signoff/vfu_slice_revb.toml --record``,
configuration and testbench of commit 46c5d1f). The first whole run,
sign-off-slice-revb-1 on the slice of run revb-1, had failed its frozen
check (run revb-3). Layout runs of revision B's top and project checks
shared the machine. The run took 146 minutes.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 572 s
   PASS  bench        15 of 15 items passed, 676 s
   PASS  lvs          7 of 7 items passed, 800 s
   PASS  slack        36 of 36 items passed, 1039 s
   PASS  drc          3 of 3 items passed, 1965 s
   PASS  clocks       10 of 10 items passed, 4989 s
   PASS  mutants      2 of 2 items passed, 5419 s
   PASS  gatesim      24 of 24 items passed, 6597 s
   PASS  power        3 of 3 items passed, 8333 s
   PASS  ir           2 of 2 items passed, 8742 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS vfu_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures, written to ``runs/signoff.csv``, are listed below against
revision A's slice (run sign-off-slice-6).

=========================== ==================== ====================
Figure                      Revision A           Revision B
=========================== ==================== ====================
Setup slack at SS           +5.4 ps              +17.7 ps
Hold slack at FF            +8.3 ps              +5.5 ps
Static IR drop, VDD and VSS 0.72% and 0.73%      0.72% and 0.78%
Power on the workload       93.6 mW              94.0 mW
Die area                    38,857 um2           36,425 um2
Cell area                   10,449 um2           10,280 um2
Frozen logic changes        n/a                  0
Gate-level runs             24 of 24             24 of 24
=========================== ==================== ====================

The frozen check found no change of ports, logic or pin order against
revision A's final slice. In the gate-level runs of revision B's routed
slice, the workload printed 0.8266 pixels per lane cycle from all four
start states (at least 0.55 required), and the latency run, which fails
above 27 cycles, printed 27 from all four. The mutants
check drew the same 30 mutants as revision A's run, with the same four
survivors, because the testbench of this run predates bench run victim.
