.. ===========================================================================
.. signoff_top_5.rst
.. Whole sign-off run of the top on the repaired RTL
.. ===========================================================================

===========================================================
Run sign-off-top-5: revision A's top on the repaired RTL
===========================================================

The top of run route-5, laid out from the repaired top-level RTL of commit
00a27fc with the routed repair of commit 17a1efe, was run whole after the
slice's run sign-off-slice-7 had passed on the same RTL and testbench
(``signoff run signoff/vfu_top.toml --record``, commit c517d97, testbench
of commit afff168). It started at 15:28 and took 146 minutes, beside
revision B's build and checks for its first hour.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 267 s
   PASS  crossings    8 of 8 items passed, 378 s
   PASS  gatesim      24 of 24 items passed, 1243 s
   PASS  mutants      2 of 2 items passed, 1353 s
   PASS  lvs          7 of 7 items passed, 1746 s
   PASS  slack        42 of 42 items passed, 3157 s
   PASS  drc          3 of 3 items passed, 3988 s
   PASS  clocks       16 of 16 items passed, 7286 s
   PASS  routing      6 of 6 items passed, 8720 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vfu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The crossings check takes the three flops that a reset pin sets or clears
directly under their own entries (scheme other, listed with a reason and
not verified). The recovery check of the two valid enables passes with
352 ps against their two-period bound.

================================ ==================== ====================
Figure                           sign-off-top-4       sign-off-top-5
================================ ==================== ====================
Layout                           grid-1               route-5
Setup at SS, functional mode     +2.6 ps              +7.4 ps
Hold at FF, functional mode      +1.4 ps              +5.7 ps
Setup at SS, shift mode          see record           +207.3 ps
Worst output port, setup at SS   see record           +73.9 ps (res_tdata)
IR drop, VDD and VSS             1.005% and 1.059%    1.10% and 1.29%
Block power on the workload (TT) 783.6 mW             784.8 mW
Synthesized cells                65,194               65,503
Gate-level runs                  24 of 24             24 of 24
All mutants, top's draw          27 of 30             27 of 30
Control mutants, top's draw      16 of 20             16 of 20
Bench runs, simulation time      91.8 s               48 s
================================ ==================== ====================

The worst setup path runs from ``pix_tvalid`` to the ``pix_tready``
register, and the worst hold path is internal to the result merge. The IR
hot spots lie at the east edge (VDD at ``clkbuf_leaf_73_clock_tap_east``,
VSS at x = 900.1 um), within the top's 1.5% share. With the slice's 0.72%
and 0.73% the drops add to 1.82% and 2.02% of the 3% limit.

The top's mutant draw lands in the slice's RTL. Its survivors are 0, 9
and 24 of the full draw (an allocator reinitialization compare, a probe's
pending-write patch and a payload bank's RAM enable) and 93, 100, 103 and
107 of the control draw (the lookup's credit flag, the allocator's
last-victim update, its free-pool reinitialization and the evict path's
last flag). They are the survivors of run mutants-slice-3's top draw, and
no test was added for them in this run. The bench still exceeds the 40 s
budget.
