.. ===========================================================================
.. signoff_slice_revb_3.rst
.. Whole sign-off run of revision B's rebuilt slice
.. ===========================================================================

===================================================================
Run sign-off-slice-revb-3: revision B's rebuilt slice, SIGNOFF PASS
===================================================================

The slice of run revb-5 (commit 726bde7, with revision A's tie-fed buffers
kept and surplus hold buffers taken out in the routed repair) was run whole
(``signoff run signoff/vfu_slice_revb.toml --record``, configuration and
testbench of commit 726bde7). It started at 23:02 and took 121 minutes.
Revision B's project checks and a build of its top shared the machine for
the first 25 minutes, and a top timing run for the last 25.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 724 s
   PASS  bench        15 of 15 items passed, 806 s
   PASS  lvs          7 of 7 items passed, 1004 s
   PASS  drc          3 of 3 items passed, 2471 s
   PASS  clocks       10 of 10 items passed, 4095 s
   PASS  mutants      2 of 2 items passed, 4737 s
   PASS  gatesim      24 of 24 items passed, 5644 s
   PASS  power        3 of 3 items passed, 6977 s
   PASS  ir           2 of 2 items passed, 7265 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS vfu_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures, written to ``runs/signoff.csv``, are listed below against the
superseded revision B slice (run sign-off-slice-revb-2, layout of run
revb-3) and revision A's slice (run sign-off-slice-6).

=========================== ============== ============== ==============
Figure                      Revision A     revb-3 slice   revb-5 slice
=========================== ============== ============== ==============
Setup slack at SS           +5.4 ps        +17.7 ps       +7.9 ps
Hold slack at FF            +8.3 ps        +5.5 ps        +6.9 ps
Static IR drop, VDD and VSS 0.72%, 0.73%   0.72%, 0.78%   0.72%, 0.74%
Power on the workload       93.6 mW        94.0 mW        94.1 mW
Die area                    38,857 um2     36,425 um2     36,425 um2
Cell area                   10,449 um2     10,280 um2     10,330 um2
Frozen logic changes        n/a            0              0
Gate-level runs             24 of 24       24 of 24       24 of 24
Mutants, all and control    28/30, 18/20   28/30, 18/20   28/30, 18/20
=========================== ============== ============== ==============

The frozen check found no change of ports, logic or pin order against
revision A's final slice (6,967 cells added, 7,985 removed and 16,087
resized, all buffers and sizes). In the gate-level runs of the routed
slice, the workload printed 0.8266 pixels per lane cycle from all four
start states (at least 0.55 required), and the latency run, which fails
above 27 cycles, printed 27 from all four. The mutants check drew the same
30 mutants as before with the same four survivors, because bench run
victim is not among the listed runs. The bench runs took 79 s of
simulation against the 40 s budget.
