.. ===========================================================================
.. signoff_top_revb_4.rst
.. Whole sign-off run of revision B's top on the repaired RTL
.. ===========================================================================

Run sign-off-top-revb-4: revision B's top on the repaired RTL
=============================================================

The top of run revb-7 (commit 34777e9), which holds the slice of run
revb-6 and sign-off-slice-revb-4, was run whole (``signoff run
signoff/vfu_top_revb.toml --record``, testbench of commit afff168) with
revision B's two pending rows taken out. It started at 20:18 and ended at
22:12 with SIGNOFF PASS, with nothing else running on the machine.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 375 s
   PASS  gatesim      24 of 24 items passed, 965 s
   PASS  mutants      2 of 2 items passed, 1108 s
   PASS  lvs          7 of 7 items passed, 2536 s
   PASS  electrical   19 of 19 items passed, 2679 s
   PASS  slack        42 of 42 items passed, 2686 s
   PASS  ir           2 of 2 items passed, 2926 s
   PASS  drc          3 of 3 items passed, 3973 s
   PASS  clocks       16 of 16 items passed, 5746 s
   PASS  routing      6 of 6 items passed, 6229 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS vfu_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record

Both failures of run sign-off-top-revb-3 are gone. VSS drops 1.24% at the
same spot as before, ``clkbuf_13_2__f_clock_tap_inner_west`` at
(258.822, 198.72), with ``u_slice1``'s pad buffer now beside its pin.
``scan_out[39]`` has a port buffer again (``output696``), which the
placement stage has inserted since the repaired netlist (runs revb-6 and
revb-7):

.. code-block:: text

   drop/VDD: 0.94743 % (at most 1.5), 6.63 mV at clkbuf_leaf_6_clock_tap_inner_west (258.66, 200.07)
   drop/VSS: 1.2441 % (at most 1.5), 8.71 mV at clkbuf_13_2__f_clock_tap_inner_west (258.822, 198.72)
   port_buffers: 0 ports meet logic with no buffer or pad between
   ir_budget: PASS VDD: slice 0.716% + top 0.947% = 1.663% (at most 3%)
   ir_budget: PASS VSS: slice 0.744% + top 1.244% = 1.989% (at most 3%)

================================ ====================== ======================
Figure                           sign-off-top-revb-3    sign-off-top-revb-4
================================ ====================== ======================
Layout                           revb-5                 revb-7
RTL                              before the repair      repaired
Setup at SS, functional mode     +13.6 ps               +8.4 ps
Hold at FF, functional mode      +5.1 ps                +2.3 ps
Setup at SS, shift mode          see record             +179.3 ps
Worst output port, setup at SS   see record             +69.2 ps (res_tdata)
IR drop, VDD and VSS             1.25% and 2.19%        0.95% and 1.24%
Port buffers                     scan_out[39] missing   every port
Block power on the workload (TT) 788.0 mW               789.4 mW
Gate-level runs                  24 of 24               24 of 24
All mutants, top's draw          see record             27 of 30
Control mutants, top's draw      see record             16 of 20
Bench runs, simulation time      see record             37.3 s
================================ ====================== ======================

The worst setup path runs from ``pix_tdata[253]`` into the input register,
and the worst hold path is a scan path between two dispatch record
registers (``record_north[84]`` to ``record_north[64]``), 2.3 ps at FF in
both modes. The hold margin is smaller than revision A's 5.7 ps, and flat
timing read the same 2.6 ps as the flow (run revb-7). The bench's twelve
runs took 37.3 s of simulation here, on an otherwise idle machine, against
48 to 53 s in the runs that shared it with layout work.

The top's mutant draw has the same seven survivors as run sign-off-top-5
(0, 9 and 24 of the full draw, 93, 100, 103 and 107 of the control draw),
and no test was added for them. The levels check found the slice's run
sign-off-slice-revb-4 passed on the same slice views.
