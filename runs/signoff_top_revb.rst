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

The second run (configuration of commit e1bb78a) started at 18:52. By
20:10 the checks below had reported, and its LVS check failed.

.. code-block:: text

   PASS  design       14 of 14 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  bench        16 of 16 items passed, 613 s
   PASS  frozen       3 of 3 items passed, 1198 s
   PASS  rtl          7 of 7 items passed, 2334 s
   PASS  gatesim      24 of 24 items passed, 2660 s
   PASS  mutants      2 of 2 items passed, 3211 s
   FAIL  lvs          6 of 7 items passed, 3683 s
         fail shorts: 104 shorts: _023455_ to _023457_ to _023459_ to _023461_,
         _021073_ to _021075_ to _021077_ to _021079_, ... and 99 more

The shorted nets join one slice's constant outputs to the next slice's
unread inputs, ``u_slice1``'s ``credit_out[1]``, ``[3]``, ``[5]`` and
``[7]`` to ``u_slice0``'s ``credit_in`` for the first group. Revision A's
slice drove each such output from its tie cell through a buffer of its
own. Revision B took every buffer out of revision A's netlist, so 72 of the
slice's outputs came to share the tie net (``assign credit_out[3] =
credit_out[1]`` in its netlist), and its router joined their pins with M5
stubs at x = 260.76 um inside ``u_slice1``. The slice's own LVS passes,
because the four pins are one net there. At the top they are four nets,
which the slice's metal shorts.

The fix (commit 5e2f56f) gives each such port its buffer back after the
buffers are taken out. A scratch build of revision B's slice to placement
gave each of the 72 ports a net of its own. Revision B's slice and top have
not been rebuilt with it, so both need new layouts and whole runs, and the
rest of this run describes a layout that will be replaced.
