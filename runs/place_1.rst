.. ===========================================================================
.. place_1.rst
.. First placement of both levels
.. ===========================================================================

==========================================
Run place-1: first placement, both levels
==========================================

Both levels were taken from the RTL through synthesis, floorplan, power
grid, scan stitching and timing-driven placement with repair (``make
place``, eight threads, 1 min 42 s from a clean build). The RTL was the
working tree after commit 613d00d, with one lane a slice.

================================= ================ ==================
Figure                            vfu_slice        vfu_top
================================= ================ ==================
Synthesized cells                 44,579           65,927
Placed cells without taps         53,240           79,990
Utilization                       54.8%            88.0% with slices
SLVT share                        18.3%            18.1%
WNS at SS                         -83.1 ps         -1,245.4 ps
TNS at SS                         -9,710 ps        -1,522,476 ps
Violating endpoints               431              4,173
================================= ================ ==================

In the slice the worst paths are the allocator's ``prior_valid`` to
``look_referenced`` (-83 ps), the lane queue's input selection from
``record_in`` (-78 ps) and ``evict_in_ready``, which is a gate after a flop
rather than a flop (-72 ps). Fencing each edge's output registers into a
12 um strip along that edge took the slice's TNS from -32.7 ns to -9.7 ns.

At the top the front end and the result merge exchange ``rob_*``,
``rob_ready`` and the hit returns across the whole die in one cycle, which
the plan does not allow, and the front end is packed into a west region
about 52 um wide, so its paths from coalescing to dispatch run over most of
the die's height:

::

   [INFO LPN-0116] The worst path runs from u_front.u_coalesce.update\[74\]$_DFFE_PP_/CLK
   to u_front.u_dispatch.room_one\[1\]$_DFF_P_/D, with slack -1149.514.

``ahb_hreadyout`` was combinational from the ``hresetn`` pin and missed by
0.6 ns. Register stages along the channels for the cross-die signals, a
flop for ``ahb_hreadyout`` and a registered ``evict_in_ready`` follow in the
next change. Hold, clock trees and shift-mode timing were not run.

Both placed DEFs passed ``signoff run --early`` for the slice (lock,
placement, exceptions, constrained, sdc). The top's early run is recorded
with the next placement.
