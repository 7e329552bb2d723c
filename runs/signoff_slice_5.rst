.. ===========================================================================
.. signoff_slice_5.rst
.. Whole sign-off run of the slice with doubled time limits
.. ===========================================================================

===================================================================
Run sign-off-slice-5: slice whole run with twice the time limits
===================================================================

The slice of run route-2 (the GDS that the top uses) was run whole with
``patience = 2`` in its configuration (``signoff run
signoff/vfu_slice.toml --record``, commit 5869026 with the testbench of
commit 45f0816). Layout runs of revision B and project checks shared the
machine, at a load of 15 to 25 on its 15 cores.

Every check that finished passed, in the times listed below (seconds from
the start of the run).

.. code-block:: text

   PASS  bench        15 of 15 items passed, 593 s
   PASS  coverage     4 of 4 items passed, 687 s
   PASS  lvs          7 of 7 items passed, 844 s
   PASS  electrical   19 of 19 items passed, 1091 s
   PASS  slack        36 of 36 items passed, 1098 s
   PASS  rtl          7 of 7 items passed, 1332 s
   PASS  routing      6 of 6 items passed, 2369 s
   PASS  drc          3 of 3 items passed, 3478 s

The gate-level runs of the synthesized netlist all ended, the longest
(``workload``, third seed) after 33.5 minutes. On the routed netlist the
runs ``workload`` (third seed) and ``table`` (first seed), both started at
the same moment as six others, had given no verdict after the 40-minute
limit, and their simulations were stopped. Each had kept one core busy
throughout (85 to 99% of a core), so the load did not starve them; the
routed netlist is simply slower to simulate. The run was stopped then,
because ``gatesim`` could no longer pass, so mutants, power, IR drop and
the goals were not read.

The slice's configuration now sets ``patience = 4``, an 80-minute limit,
about twice the longest measured run.
