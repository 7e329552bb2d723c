.. ===========================================================================
.. signoff_top_revb_3.rst
.. Whole sign-off run of revision B's rebuilt top
.. ===========================================================================

Run sign-off-top-revb-3: revision B's rebuilt top
=================================================

The top of run revb-5 (commit 726bde7), which holds the slice of run
sign-off-slice-revb-3, was run whole (``signoff run
signoff/vfu_top_revb.toml --record``, configuration and testbench of
commit 726bde7) from 01:03 and ended at 04:17 with SIGNOFF FAIL (28
checks passed, IR drop and electrical failed). A clean-clone trial of continuous integration
shared the machine from 02:45 to 03:20, after the top's gate-level runs
and mutants had passed.

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 1079 s
   PASS  gatesim      24 of 24 items passed, 2131 s
   PASS  mutants      2 of 2 items passed, 2530 s
   PASS  lvs          7 of 7 items passed, 3022 s
   PASS  slack        42 of 42 items passed, 4580 s
   PASS  drc          3 of 3 items passed, 5900 s
   PASS  power        4 of 4 items passed, 7618 s
   FAIL  ir           1 of 2 items passed, 8570 s
         fail drop/VSS: 2.1941 % (at most 1.5), 15.4 mV at clkbuf_leaf_7_clock_tap_inner_west (258.957, 198.72)
   FAIL  electrical   18 of 19 items passed, 4556 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[39]
   PASS  routing      6 of 6 items passed, 11339 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL vfu_top_revb (not signed off): 28 passed; failed: ir, electrical

LVS, which failed with 104 shorts on the layout of run revb-3, passes, and
so do the frozen check, the 24 gate-level runs and DRC. In the gate-level
runs of the routed top the workload printed 0.8266 pixels per lane cycle
and the latency run 27 cycles, from all four start states. The top meets
setup by 13.6 ps at SS and hold by 5.1 ps at FF in the ``clk`` group
(functional mode), above the 5 ps and 3 ps aimed for. The drop on VDD is
1.25% (8.75 mV, same place), within the top's 1.5% share, and the drop on
VSS is not.

The worst VSS pins lie in one row pair of the vertical channel between
``u_slice0`` and ``u_slice1``, just north of the central horizontal
channel, and the drop climbs from 1.28% at x = 249 um to 2.19% at
x = 259 um, the channel's east edge. The cells there are the clock
buffers of the inner west tap's tree (``clkbuf_12_*``, ``clkbuf_13_*`` and
leaf buffers 4 and 7 of ``clock_tap_inner_west``) and ``u_slice1``'s clock
pad buffer, which the clock stage starts at the slice's origin. In
revision A's whole run (sign-off-top-4) the same spot read 7.2 mV, with
only ``u_slice1``'s pad buffers there. The channel's M5 straps run the
full height only at x = 249.456, 254.640 and 254.856 um, because the pair
at the east edge is cut where it enters the slice's halo, so these cells
draw their current through 4 to 5 um of M1 and M2 rails.

The second failure is ``scan_out[39]``, the last stage of the ``hclk``
chain. Revision A drives it through its output buffer ``output696``.
Revision B takes that buffer out with the others, and its repair leaves
the net alone because it also feeds the fabric reset synchronizer, whose
cells the flow keeps untouched, so the flop drives the port and an
inverter directly. The fix is to keep revision A's port buffers in
revision B as its tie-fed buffers are kept. The block power on the
workload is 788.0 mW.

The IR fix is in revision B's clock stage or grid at that spot: the tap's
buffers and the pad buffer kept beside the channel's full-height straps
rather than at its east edge, or a strap pair at the channel's east edge
in revision B. It has not been made, and the top needs a new layout and
another whole run.
