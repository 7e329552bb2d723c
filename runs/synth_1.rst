.. ===========================================================================
.. synth_1.rst
.. First synthesis of the slice and the lane count
.. ===========================================================================

=====================================
Run synth-1: first slice synthesis
=====================================

The complete slice RTL was synthesized at the SS corner with the project's
synthesis script, once with two update lanes and once with one, to set the
sizing parameter from the cell count as the plan asks. Both runs used commit
7dd4066 with four threads.

======== ======== =========== ============= =====================
Lanes    Cells    Registers   Area (um2)    Worst slack (est.)
======== ======== =========== ============= =====================
2        59,672   16,089      21,748.6      -2,142.9 ps
1        42,640   12,188      18,473.3      -4,034.7 ps
======== ======== =========== ============= =====================

One lane comes nearest the plan's estimate of 36,000 cells, so the shared
package now sets one lane a slice. The block then holds two table macros a
slice instead of four. The estimate of the plan's storage (9,500 flops) was
low: the allocator's per-brick state, the forward register and the eight
lane queues alone pass 12,000 registers.

The estimated worst slack showed that the lookup could not close. With one
lane, the worst path ran from the probe's queue entry through the tag
compare and the allocator's choice to the write mask of a table macro, in
33 logic levels:

::

   Endpoint u_lookup.g_lane[0].g_half[1].u_table.u_macro/wmask_in[31], slack -4034.6646
   Startpoint u_lookup.g_lane[0].u_probe.entry[65]$_DFFE_PP_/CLK, rising edge of clk

With two lanes the worst path ran from ``slice_id`` through the lane
queue's update selection into its write pointer. Both were taken up in run
synth-2. The estimates use ideal wires and no repair, so they are
pessimistic for the buffered paths and mean only that the logic depth was
wrong.
