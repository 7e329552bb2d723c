.. ===========================================================================
.. revb_7.rst
.. Revision B top with column 0 fed from the trunk
.. ===========================================================================

=============================================================
Run revb-7: revision B's top with column 0 fed from the trunk
=============================================================

Revision B's top was built again from the route-5 netlists (commit
34777e9, ``make REVISION=b slice-gds slice-views top-gds``, eight
threads). The slice and the top's placement are those of run revb-6, and
only the clock stage changed.

In run revb-6 the feed of ``u_slice4``'s clock pin buffer was routed
355 um long for a 129 um run. Its leaf stood beside the west tap's root in
the west region, and the straight run down the region's east edge found no
free vertical track there: 135 M7 wires crossed y = 100 um in the 12.5 um
beside the slice, and M5 was as full. The router went round the die's
north-west, over the slice and back along the south edge. The clock stage
now hangs the leaves of both column-0 slices on the trunk's west arm, which
runs along the central channel, and places them in the channel beside the
slice's west edge. ``u_slice4``'s feed then runs 204 um down over the slice
on M7, which the slice leaves free, and round its south-west corner to the
pin buffer, and ``u_slice0``'s runs up the last 18 um to its pin. These
leaves stand two buffers earlier in the tree, and the stage's balance pads
them to the target (four pads for ``u_slice0``, one for ``u_slice4``). Every
slice clock pad now stands beside the slice's pin buffer rather than at the
slice's origin, which put ``u_slice1``'s pad among the channel crossing's
clock buffers where the VSS drop peaked (run sign-off-top-revb-3).

An M5 strap pair at the east edge of each vertical channel, repeated at
the slice pitch, was tried on the way and dropped. Its straps met pins on
M5 at the south and north edges (ten router violations), and at global
route the west region's registers were clocked about 230 ps later than the
clock stage had estimated, against about 50 ps without the pair. The upper
nets of the west tap's tree, whose buffers stand under the pair's copy at
x = 50.6 um, were routed about half as long again as their span.

The three repair rounds ended at -29.9, +8.1 and +8.1 ps, and the router
left no violation. The clock arrival check passes at every corner and in
both modes:

.. code-block:: text

   clock_skew: vfu_top func SS slice clock pins (judged): 8 pins, 327.1 to 349.2 ps, mean 336.6 ps, skew 22.1 ps, worst 12.6 ps from the mean (u_slice1/clk)
   clock_skew: vfu_top func SS port registers of both levels (judged): 32484 pins, 535.9 to 584.7 ps, mean 557.4 ps, skew 48.7 ps, worst 27.2 ps from the mean (u_front.u_input.skid_data[211]$_DFFE_PP_/CLK)
   clock_skew: PASS vfu_top func SS, every pin of the port registers and the slice clock pins and the port registers of both levels within 34 ps of its group's mean

Flat timing across both levels, equivalence of both final netlists to the
RTL, scan shift through every chain, the pin comparison and the hand-off
readback pass:

.. code-block:: text

   flat_timing: func SS setup 2.9 ps, hold 15.3 ps, 0 drivers without parasitics (189 ties and unloaded outputs left out)
   flat_timing: func FF setup 128.2 ps, hold 2.6 ps, 0 drivers without parasitics (189 ties and unloaded outputs left out)
   prove: vfu_slice PASS (RTL to build/vfu_slice/1_synth.v and to build/revb/vfu_slice/9_final.v)
   prove: vfu_top PASS (RTL to build/vfu_top/1_synth.v and to build/revb/vfu_top/9_final.v)
   scan_shift: 3645 shift cycles, 129057 flops shifted as traced
   PASS  west, east and south pins match, north pins keep their order
   handoff_check: PASS build/handoff/b/vfu_top, 0 failed

============================== ==================== ====================
Figure                         Run revb-6           Run revb-7
============================== ==================== ====================
Top after routing              -145.2 / -38.5 ps    -31.6 / +3.7 ps
Top repair, flow's timer       -21.5 / +8.2 ps      +8.1 / +2.6 ps
Slice clock pins, SS skew      84.1 ps              22.1 ps
Worst pin from its mean        69.0 ps              27.2 ps
Flat timing, setup and hold    not run              +2.9 / +2.6 ps
Router violations              0                    0
============================== ==================== ====================

Before this layout was made, sign-off's static IR and electrical checks
were run alone on the revb-6 layout. VSS dropped 1.30% at
``u_slice1_clock_pad0_buffer`` (258.957, 198.72), within the 1.5% share,
and every port had its buffer, ``scan_out[39]`` included. The two pending
rows of revision B's top were taken out on that evidence. Hold at FF is
2.6 ps in both the flow and flat timing, less than the 5.1 ps of the
revb-5 layout. The whole run of this layout is run sign-off-top-revb-4.
