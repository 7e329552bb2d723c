.. ===========================================================================
.. timer_2.rst
.. Flow timer against sign-off on both final layouts
.. ===========================================================================

=====================================================
Run timer-2: flow timer against sign-off, both levels
=====================================================

Run timer-1 found that the flow's timer counts an output budget from the
reference register's capture-side arrival with the reconvergence credit,
where sign-off takes its late arrival. This run applied the correction
proposed there (each output budget counted again from the clock edge, moved
by the late arrival of the registers near the mean at SS and the early one
at FF) in a scratch session on revision A's final layouts, route-2 slice and
grid-1 top, with each corner's parasitics read back as the final stage
writes them (four threads). No layout was changed, and the correction is
not in the flow.

.. code-block:: text

   Arrival of clk at SS: mean 223.2, 1242 registers near it, early 204.1, late 242.3   (slice)
   Output budgets counted from the clock edge: 2390
   Arrival of clk at SS: mean 578.6, 1051 registers near it, early 538.0, late 619.1   (top)
   Output budgets counted from the clock edge: 608

The figures below are the worst slacks, in ps, at SS (setup) and FF (hold).

============ ================ ================ ======================
Level        Flow, as built   Flow, corrected  Sign-off
============ ================ ================ ======================
Slice setup  -6.1             +0.3             +5.4 (sign-off-slice-6)
Slice hold   +3.3             +8.1             +8.3
Top setup    +7.7             +7.8             +2.6 (sign-off-top-4)
Top hold     +1.0             +1.0             +1.4
============ ================ ================ ======================

The correction brings the slice's hold within 0.2 ps of sign-off, and its
output ports within 2 ps as run timer-1 found, but two other differences
remain, so the flow is still not within 2 ps of sign-off at either level.

* The slice's worst corrected endpoints are the payload banks' inputs
  (``ce_in`` of bank 2 at +0.3 ps, ``wd_in`` of bank 1 at +0.6 ps), where
  sign-off's worst slack over the whole slice is +5.4 ps. The cause was not
  found.
* The top's worst endpoint at sign-off is ``beat_data[266]`` behind
  ``pix_tdata[266]``, +2.6 ps, where the flow reads +13.5 ps on the same
  path. Of the 10.9 ps, 6.1 ps come from the budget reference: the flow's
  timer takes ``partial_q[100]`` of the ray unit (late arrival 619.4 ps)
  and sign-off takes ``record_south[482]`` of dispatch (625.5 ps), since
  the two timers' arrivals differ by about 1% and the register nearest the
  mean changes. The input port's driver adds 28.5 ps at sign-off and 21.8 ps
  in the flow (6.7 ps), and the cells and wires of the path differ by
  about 1.5 ps more. The capture clock arrives 3.7 ps later at sign-off,
  which gives some of it back.

A flow that times as sign-off does within 2 ps would need the same
reference register and the same port driver delay. Neither was changed,
because each changes every layout of both revisions. The pending row
``routed_slack`` and the open list of the overview keep this item.
