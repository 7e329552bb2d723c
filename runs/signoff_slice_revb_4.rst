.. ===========================================================================
.. signoff_slice_revb_4.rst
.. Whole sign-off run of revision B's slice on the repaired RTL
.. ===========================================================================

=====================================================================
Run sign-off-slice-revb-4: revision B's slice on the repaired RTL
=====================================================================

Revision B's slice of run revb-6 was run whole on the RTL of commit 00a27fc
and the testbench of commit afff168 (``signoff run
signoff/vfu_slice_revb.toml --record``, commit 8377ebd). It started at
17:56 and took 59 minutes, beside a clean-clone trial of continuous
integration.

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  bench        15 of 15 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1476 s
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed, 2409 s
   PASS  power        3 of 3 items passed, 3083 s
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS vfu_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of run sign-off-slice-revb-3 on the revb-5 slice,
apart from the mutants, where the victim-choice sequence of the testbench
catches the two that survived there.

================================ ========================= =========================
Figure                           sign-off-slice-revb-3     sign-off-slice-revb-4
================================ ========================= =========================
Setup at SS / hold at FF         +7.9 / +6.9 ps            +7.9 / +6.9 ps
IR drop, VDD and VSS             0.72% and 0.74%           0.72% and 0.74%
Power on the workload (TT)       94.05 mW                  94.05 mW
Frozen check against revision A  0 changes                 0 changes
All mutants caught               28 of 30                  30 of 30
Control mutants caught           18 of 20                  18 of 20
Die area (goal 36,426 um2)       36,425 um2                36,425 um2
================================ ========================= =========================

The gate-level workload reads 0.8266 pixels per lane cycle with a latency
of 27 cycles.
