.. ===========================================================================
.. mutants_slice_4.rst
.. Slice mutants with the victim-choice sequence listed
.. ===========================================================================

Run mutants-slice-4: victim choice inside bench run core_reset
==============================================================

Sign-off's design check allows twelve bench runs, so bench run victim,
which kills two of the slice's four surviving mutants, had stayed off the
list. Commit d1496a9 runs the same sequence at the end of bench run
core_reset, after a further core reset that leaves the map empty and the
pool full. The slice's checks were then run on that testbench
(``signoff run signoff/vfu_slice.toml --only design,bench,mutants -j 4``,
21 minutes).

.. code-block:: text

   PASS  design       14 of 14 items passed, 8 s
   PASS  bench        15 of 15 items passed, 672 s
   PASS  mutants      2 of 2 items passed, 1249 s
         survivor 101 (control): rtl/slice/vfu_allocator.sv:331: bit 0 of 'start + 2'(k)' stuck at 0 ...
         survivor 107 (control): rtl/slice/vfu_probe.sv:249: 'state == COMPARE && request_valid' stuck at 1 ...

============================ ==================== ====================
Figure                       Run mutants-slice-3  This run
============================ ==================== ====================
All mutants caught           28 of 30             30 of 30
Control mutants caught       18 of 20             18 of 20
Bench runs, simulation time  73.1 s               69 s
============================ ==================== ====================

The two survivors are those that the README argues cannot be seen at the
ports with one lane a slice. The top's function step of a clean-clone
trial of continuous integration on the same testbench passed (27 of 30
mutants, control 16 of 20, from the top's own draw). No whole sign-off run
has used this testbench yet.
