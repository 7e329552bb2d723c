.. ===========================================================================
.. signoff_slice_7.rst
.. Whole sign-off run of the slice on the repaired RTL
.. ===========================================================================

===============================================================
Run sign-off-slice-7: revision A's slice on the repaired RTL
===============================================================

The slice's RTL and layout are unchanged by the top-level repair of commit
00a27fc, and the flow rebuilt its final DEF identical to the one of run
route-2. Its sign-off runs the bench of the top, so the slice was run whole
again on the RTL of commit 00a27fc and the testbench of commit afff168,
which holds a test for each repaired fault and the victim-choice sequence
in run core_reset (``signoff run signoff/vfu_slice.toml --record``, commit
17a1efe). It started at 14:30 and took 55 minutes, beside revision B's
layout build and the project's checks of revision A.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 302 s
           note: the runs took 53 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        36 of 36 items passed, 621 s
   PASS  drc          3 of 3 items passed, 1039 s
   PASS  gatesim      24 of 24 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 2382 s
           note: survivor 101 (control): rtl/slice/vfu_allocator.sv:331: bit 0 of 'start + 2'(k)' stuck at 0 ...
           note: survivor 107 (control): rtl/slice/vfu_probe.sv:249: 'state == COMPARE && request_valid' stuck at 1 ...
   PASS  power        3 of 3 items passed, 3061 s
   PASS  ir           2 of 2 items passed, 3258 s
   SIGNOFF PASS vfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures equal those of run sign-off-slice-6 on the same layout, apart
from the bench's time and the mutants, where the victim-choice sequence now
catches the two mutants that survived there.

================================ ==================== ====================
Figure                           sign-off-slice-6     sign-off-slice-7
================================ ==================== ====================
Setup at SS / hold at FF         +5.4 / +8.3 ps       +5.4 / +8.3 ps
IR drop, VDD and VSS             0.72% and 0.73%      0.72% and 0.73%
Power on the workload (TT)       93.6 mW              93.6 mW
All mutants caught               28 of 30             30 of 30
Control mutants caught           18 of 20             18 of 20
Bench runs, simulation time      73.1 s               53 s
================================ ==================== ====================

The 24 gate-level runs pass, and the workload reads 0.8266 pixels per lane
cycle with a latency of 27 cycles. The two control survivors are the ones that the design review argues
cannot be seen at the ports (the wrap choice's bit 0 with one lane a
slice, and the probe's full flag in a miss's own take cycle). The bench
still exceeds sign-off's 40 s budget.
