.. ===========================================================================
.. revb_6.rst
.. Revision B from the repaired revision A netlists
.. ===========================================================================

=====================================================
Run revb-6: revision B from the repaired netlists
=====================================================

Revision B was built again from revision A's final netlists of run
route-5 (commit 17a1efe, ``make REVISION=b slice-gds slice-views
top-gds``, eight threads). The slice's netlist is unchanged, so its
layout is built by the same flow from the same netlist as in run revb-5,
and its routed repair reads -8.2 ps setup and -2.4 ps hold on its output
ports, as there. The top takes the new netlist with its buffers taken out
and its routed repair now reads the constraints with the slow corner's
budget reference, as revision A's does.

The top's pins match revision A's (``make compare-pins``):

.. code-block:: text

   compare_pins: 727 signal pins, 596 on the west, east and south edges, 131 on the north edge
   PASS  west, east and south pins match, north pins keep their order

The top does not close. Its three repair rounds ended at -145.2, -54.0
and -21.5 ps, and a fourth round run by hand on the result changed no cell
("further steps gained less than they cost"). The worst path runs from
``u_slice4`` to ``u_slice5``, whose clock pins differ by 123 ps, and the
clock arrival check fails at every corner and in both modes:

.. code-block:: text

   clock_skew: vfu_top func SS slice clock pins (judged): 8 pins, 325.5 to 409.5 ps, mean 351.5 ps, skew 84.1 ps, worst 58.1 ps from the mean (u_slice4/clk)
   clock_skew: FAIL vfu_top func SS: u_slice4/clk 58.1 ps from the mean of the slice clock pins

The clock-tree stage had the slice clock pins within 28 ps of its target
(636.1 ps estimated for ``u_slice4`` against a target of 642.1 ps). Its
leaf buffer was moved beside the west tap's root, 129 um from the pin
buffer at the slice's west edge, as for ``u_slice5`` (115 um). After
routing, the pin buffer of ``u_slice4`` reads 115.9 ps at SS from the
leaf's output, against 36.6 ps for ``u_slice5``, because the router took
that net 355 um long (253 um on M7 and 102 um on M6) where the straight
run is 129 um, while ``u_slice5``'s net is 117 um. Why the router detoured
that net, and the fix, are still open.

============================== ==================== ====================
Figure                         Run revb-5           Run revb-6
============================== ==================== ====================
Top repair, flow's timer       +8.1 / +4.0 ps       -21.5 / +8.2 ps
Slice clock pins, SS skew      27.7 ps              84.1 ps
Pins against revision A        match                match
Router violations              0 and 0              0 and 0
============================== ==================== ====================

Both final netlists of revision B are equivalent to the RTL
(``make equivalence`` with revision A's synthesis hints):

.. code-block:: text

   prove: vfu_slice PASS (RTL to build/vfu_slice/1_synth.v and to build/revb/vfu_slice/9_final.v)
   prove: vfu_top PASS (RTL to build/vfu_top/1_synth.v and to build/revb/vfu_top/9_final.v)

The hand-off folder of revision B (``make REVISION=b handoff
handoff-check``) was built from this layout and every view read back
(``handoff_check: PASS build/handoff/b/vfu_top, 0 failed``). Revision B's
flat timing, scan shift and whole sign-off runs were not run on this
layout.
