.. ===========================================================================
.. signoff_slice_4.rst
.. Whole sign-off runs of the slice on the landed testbench
.. ===========================================================================

===================================================
Run sign-off-slice-4: slice on the landed testbench
===================================================

The slice of run route-2 (same layout and GDS, rebuilt from commit fa541d3
with identical results) was run whole twice with the testbench of commit
45f0816 (``signoff run signoff/vfu_slice.toml --record``, in a clean
checkout beside the working one, so the lock was not compared). The top
needs a passing run for its levels check.

Both runs failed only in ``gatesim``. The gate-level runs ``workload`` and
``table`` gave no verdict within the command's 20-minute limit, and the
runs after them were not started.

.. code-block:: text

   FAIL  gatesim      16 of 24 items passed, 4729 s
         fail final/test=workload: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
         fail final/test=table: fails from seed1, seed2, seed3: no verdict after 20 minutes
         fail final/test=backpressure: ... not run, since test=workload.seed3 had timed out

The machine carried layout runs of both revisions at the same time (load
average 15 to 26 on 15 cores), and the testbench's RTL runs took 74 s
together against 34.6 s in run sign-off-slice-3, whose gate-level runs
passed. The command tests the slice in all eight of its places in the top
(its note: ``tested through a level above``). The second
run was stopped after ``gatesim``, so power, IR drop and the goals were not
read again. Every other check passed in it: size, design, structure,
placement, crossings, grid, equiv, bench, coverage, lvs, macros,
electrical, parasitics, slack, corners, rtl, routing, drc, mutants,
exceptions, clocks, constrained and sdc.

The slice's configuration now sets ``patience = 2``, which doubles the
command's time limits. The levels check of the top stays open until a
whole run of the slice passes.
