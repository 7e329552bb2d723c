.. ===========================================================================
.. signoff_slice_3.rst
.. Whole sign-off run of the slice on its new GDS
.. ===========================================================================

=================================================
Run sign-off-slice-3: whole run on the slice GDS
=================================================

The slice's layout of run route-2 was written to GDS again without
timestamps (commit 6a19ab4), and the sign-off command ran every check on
it (``signoff run signoff/vfu_slice.toml --record``, 48 minutes). The
working copy then held testbench changes that had not landed, the
replacement-policy checks of run mutants-slice-3 in an unfinished state.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed
         fail pending/all: nothing fails under the pending row vfu_slice:mutants:all: remove the row
   SIGNOFF FAIL vfu_slice (not signed off): 26 passed; failed: mutants

Every other check passed, with the figures of the route-2 slice: setup
+5.4 ps at SS, hold +8.3 ps at FF, 93.6 mW and 0.73% of static drop on
each rail. The mutant row has since been removed, with the landed checks
(run mutants-slice-3). The run was not made again on the landed
testbench, so the top's levels check, which needs a passing slice run on
the same GDS, stays open.
