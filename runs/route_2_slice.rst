.. ===========================================================================
.. route_2_slice.rst
.. Slice routed with a repair on extracted wires
.. ===========================================================================

==================================================
Run route-2 (slice): repair on the routed layout
==================================================

The slice of run place-4 was taken through the clock tree, global and
detailed routing, the new repair stage on the routed layout (``flow/eco.tcl``)
and fill, with ``make THREADS=8 slice-gds slice-views``.

1. Causes
=========

Detailed routing left the slice at -36.3 ps at SS, all on output ports,
and sign-off's first run on such a layout found two more faults that the
flow did not see:

* Slew on the scan enable's buffer tree (19 pins up to 369 ps against
  320 ps). The functional constraints hold ``scan_en`` at 0 by case
  analysis, and a constant net carries no slew in the flow's timer, so
  no repair ever looked at that tree. Sign-off reads slew in every mode.
* The slice's timing view gave a minimum period of 691.4 ps, 1.8 ps over
  the clock, from a memory enable path whose last two hold buffers were
  added on the routed wires (``u_payload.g_bank[2].u_ram.u_macro/ce_in``).
  The top's sign-off fails every slice clock pin on it.

2. Fix
======

The repair stage reads the routed layout, extracts it, repairs slew and
capacitance with a 10% margin and with the scan enable's case analysis
lifted, then setup, then hold only where it fails, then setup once more
with every buffer kept, and the limits last. New and changed cells are
legalized with all others locked, and only the nets that they touch are
routed again.

======================== ========== ========== ========== =========================
Stage                    WNS (ps)   TNS (ps)   Hold (ps)  Other
======================== ========== ========== ========== =========================
Placement                +7.5       0          n/a        21,245 um2
Clock tree               -23.5      -217.6     +1.0       22,146 um2
Global routing           -38.4      -435.5     +0.8       227 tracks over
Detailed routing         -36.3      -442.9     +1.6       0 violations
Repair on routed wires   -4.1       -10.1      +0.9       626 cells changed,
                                                          1,267 nets routed again
======================== ========== ========== ========== =========================

All misses left after the repair are on output ports (``scan_out[2]``,
``credit_out[6]`` and three more under 1.3 ps). The timing view's minimum
period is now 689.3 ps. Sign-off's timing and electrical checks on this
layout (``signoff run signoff/vfu_slice.toml --only slack,electrical``)
passed with a setup slack of +5.4 ps at SS and a hold slack of +8.3 ps
at FF.

A first version of the stage repaired hold with the 10 ps margin of the
earlier stages. On the extracted wires that margin asked for 1,528 hold
buffers and routed 3,677 nets again, so the stage now repairs only hold
that fails.

3. Whole sign-off run
=====================

The whole sign-off run on this layout (``signoff run
signoff/vfu_slice.toml --record``) ended OPEN, with 26 checks passed and
the mutant draw open (23 of 30). It recorded the slice's figures in
``runs/signoff.csv`` (setup +5.4 ps, hold +8.3 ps, 93.6 mW, cell area
10,449 um2). The testbench files were being extended in the working tree
during that run, so its bench and mutant results are those of the
committed testbench only where the two agree; the committed testbench
gave the same mutant figures in run mutants-slice-2.
