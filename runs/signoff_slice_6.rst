.. ===========================================================================
.. signoff_slice_6.rst
.. Whole sign-off run of the slice that passed
.. ===========================================================================

=====================================================
Run sign-off-slice-6: slice whole run, SIGNOFF PASS
=====================================================

The slice of run route-2, the GDS that both revision A tops use, was run
whole with ``patience = 4`` (``signoff run signoff/vfu_slice.toml
--record``, configuration of commit 4f68e1d, testbench of commit 8eaaa3a).
The layout is the one that the flow of commit 9c0ca10 rebuilds bit for bit.
Layout runs of revision B, a rebuild of revision A in another folder and
project checks shared the machine (load 10 to 27 on its 15 cores). The run
took 127 minutes and ended as below.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 93 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 99 s
   PASS  structure    7 of 7 items passed, 131 s
   PASS  placement    4 of 4 items passed, 143 s
   PASS  crossings    2 of 2 items passed, 273 s
   PASS  grid         7 of 7 items passed, 310 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  bench        15 of 15 items passed, 560 s
   PASS  coverage     4 of 4 items passed, 575 s
   PASS  macros       11 of 11 items passed, 679 s
   PASS  lvs          7 of 7 items passed, 713 s
   PASS  parasitics   3 of 3 items passed, 972 s
   PASS  electrical   19 of 19 items passed, 972 s
   PASS  slack        36 of 36 items passed, 981 s
   PASS  corners      11 of 11 items passed, 983 s
   PASS  rtl          7 of 7 items passed, 991 s
   PASS  routing      6 of 6 items passed, 2319 s
   PASS  drc          3 of 3 items passed, 2488 s
   PASS  exceptions   3 of 3 items passed, 4642 s
   PASS  clocks       10 of 10 items passed, 4644 s
   PASS  constrained  19 of 19 items passed, 4644 s
   PASS  sdc          20 of 20 items passed, 4650 s
   PASS  mutants      2 of 2 items passed, 6024 s
   PASS  gatesim      24 of 24 items passed, 6212 s
   PASS  power        3 of 3 items passed, 7328 s
   PASS  ir           2 of 2 items passed, 7634 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vfu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are listed below.

============================== =================================================
Figure                         Value
============================== =================================================
Setup and hold slack           +5.4 ps at SS, +8.3 ps at FF
Static IR drop                 0.72% on VDD, 0.73% on VSS (limit 1.5%)
Power on the workload          93.6 mW
Mutants caught                 28 of 30, control 18 of 20
Gate-level runs                24 of 24
Die area                       38,857 um2 (goal 38,858)
Latency of the workload        27 cycles (26 before the testbench of 8eaaa3a)
============================== =================================================

The four surviving mutants are listed by the command. Two lie in the
allocator's victim choice (``look_referenced`` under a sweep, bit 0 of the
rotating start of ``has_victim``), one in the free pool's ``free`` count on
the last brick, and one in the probe's ``full`` in its compare state. The
testbench has no directed test for them, which stays an open weakness.

``runs/signoff.csv`` holds the figures of this run. The IR-drop figure is
read against the new 1.5% share of the slice.
