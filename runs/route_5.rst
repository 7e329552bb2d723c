.. ===========================================================================
.. route_5.rst
.. Revision A's top from the repaired top-level RTL
.. ===========================================================================

==========================================================
Run route-5: revision A's top from the repaired RTL
==========================================================

The top-level RTL of commit 00a27fc carries each header's snapshot with
the beat, keeps the AHB-Lite slave ready in reset and gates ``res_tvalid``
and ``evict_valid`` with enables that ``rst_n`` clears asynchronously. The
slice's RTL is unchanged, and its flow rebuilt a final DEF identical to
the signed-off one. The top was synthesized again (65,511 cells against
65,202) and laid out from synthesis at eight threads, about ten minutes a
build.

The first build bounded ``rst_n`` to the two new enables at one core
period, like the reset synchronizers. The pin stands at the west end of the
south edge and the enables in the east region, about 1.2 ns of buffered
wire away at SS. The placement repair worked on that path first and left
the lift 145 ps short, and the routed result was -222 ps.
Commit 00a27fc bounds those two clears at two core periods, since their
release cannot go metastable (each enable loads the synchronous core
reset, which is still high when ``rst_n`` rises). The next build closed in
the flow at +7.4 ps setup and +7.2 ps hold.

Flat timing at SS then failed every east output (228 endpoints):

.. code-block:: text

   flat_timing: reference clk  u_front.g_pixel[1].u_lift.depth_times_3[6]$_DFFE_PP_/CLK at 604.1 ps, mean 604.1 ps of 16390 registers
   flat_timing: FAIL func SS: setup slack -38.4 ps (report build/checks/flat/func.SS.rpt)
   res_tdata[7] (output)                 901.1  939.5  -38.4 (VIOLATED)

Flat timing, like sign-off, takes the budget reference nearest the mean
at the one corner loaded. At SS that register stood in the west region, so
an east output path shares only the clock root with it and earns 14 ps of
reconvergence credit, against 57 ps on the signed-off layout, whose SS
reference stood in the east. The flow's repair loads SS and FF together
and took the register nearest the mean at both, and saw the outputs met.
They also carried hold buffers that FF did not need: with sign-off's FF
reference every east output kept 38 to 77 ps of hold.

The fix (commit 17a1efe) makes the top's routed repair read the
constraints with the register nearest the slow corner's mean
(``flow/budget_reference.tcl``, setting ``eco_budget_corner``). The three
repair rounds then mended the east outputs by sizing. The slice keeps its
repair unchanged.

================================= ==================== ====================
Figure                            Before the fix       After the fix
================================= ==================== ====================
Flow's timer, setup / hold        +7.4 / +7.2 ps       +7.2 / +7.2 ps
Flat timing, func SS setup        -38.4 ps (outputs)   +0.3 ps (in slice)
Worst top port, func SS setup     -38.4 ps             above +5 ps
Flat timing, func FF hold         +7.2 ps              +7.2 ps
Hold buffers in the top           7,985                7,622
Router and antenna violations     0 and 0              0 and 0
================================= ==================== ====================

The +0.3 ps at SS is the slice's own payload bank input, as in run flat-3.
The flat figures come from the project's flat timing sessions on the
final netlists and parasitics of each build. The layout of commit 17a1efe
is the one that sign-off judges. Run revb-6 builds revision B from it.
