.. ===========================================================================
.. route_4_top.rst
.. Routed repair of the top on sign-off's budgets
.. ===========================================================================

======================================================
Run route-4 (top): routed repair on sign-off's budgets
======================================================

The top was rebuilt with ``make THREADS=8 top-gds`` on the placement and
routes of run route-2, with a new routed repair stage (commit d059667). The
slice was not changed: its routed repair and its final database came out
identical to route-2 (same checksums), so the top's placement did not move.

1. Cause
========

Sign-off's timing and electrical checks on the route-2 top failed on three
items (run sign-off-top-2 lists them). The flow chose the port budgets'
reference register when the constraints were read, before the wires had
parasitics, and that register's clock stood 58 ps earlier than the one that
sign-off chooses on the extracted layout. Hold repair therefore padded the
input paths with up to seven buffers each, and setup missed by 52.0 ps on
720 input endpoints. The padding showed on ``pix_tdata[100]``:

.. code-block:: text

   hold52962/Y ... hold52968/Y (7 x BUFx2)   230 ps at SS, 89 ps at FF
   hold slack at FF with sign-off's reference  +54.2 ps
   setup slack at SS                          -16.3 ps

Earlier repairs had also taken the port buffers out of 25 inputs, and one
net into ``u_front.u_dispatch.record_north[656]`` had been routed round the
crowded north record strip.

2. Changes
==========

The routed repair (``flow/eco.tcl``) of the top now:

* reads the constraints after extraction, so its reference register is
  sign-off's. The slice keeps the reference of its earlier stages
  (``eco_budgets_extracted`` in each level's route settings), because its
  sign-off timing passes and a new slice layout moves the top's placement;
* takes out every hold buffer on a path that misses setup while the hold
  slack through it exceeds 25 ps (20 ps for the buffer at FF and 5 ps of
  margin). The repair tool's own buffer removal leaves hold buffers alone,
  as a trial with removal as its only move showed (no buffer removed);
* puts a buffer back on every data input that meets logic, ahead of the
  repair and after it;
* repairs setup with an 8 ps margin, for the gap to sign-off's reading of
  the input ports (6.4 ps in the first trial);
* runs three rounds instead of two.

The final stage reads the constraints after the parasitics too, so its
reports and the written constraints name the same reference register.

3. Results
==========

The rounds of the repair are listed below.

======================== ========== ========== =============================================
Round                    Before     After      Changes
======================== ========== ========== =============================================
1                        -130.3 ps  -5.2 ps    1,599 hold buffers out, 27 port buffers back,
                                               1,157 cells changed, 0 router violations
2                        -4.8 ps    -134.0 ps  44 cells changed; the net into
                                               ``record_north[656]`` routed round the strip
3                        -134.0 ps  +1.1 ps    17 cells changed, 0 router violations
Final (flow's reading)   n/a        +0.8 ps    hold +0.8 ps at FF
======================== ========== ========== =============================================

Sign-off's timing and electrical checks on this layout
(``signoff run signoff/vfu_top.toml --only slack,electrical``) then passed
every item but the pending rows that no longer fail:

.. code-block:: text

   figures: period_ns=0.6896 setup_slack_ns=0.00016 hold_slack_ns=0.001872
   fail pending/setup/func/SS: nothing fails under the pending row ...
   fail pending/port_buffers: nothing fails under the pending row ...

=============================== ================ ================
Item                            route-2          route-4
=============================== ================ ================
Setup at SS, sign-off           -52.0 ps, 720    +0.2 ps
Hold at FF, sign-off            +1.9 ps          +1.9 ps
Slew pins over 320 ps           1 (436.7 ps)     0
Inputs that meet logic          25               0
=============================== ================ ================

The setup margin left is 0.16 ps, so a small change in the top's routing
can reopen it.

4. Trials not kept
==================

Three variants were run on copies of the flow and dropped:

* The same repair at both levels. The slice's repair ended at -7.9 ps
  (from -4.1 ps), the top was placed anew on the new slice views and its
  first repair round left 35 router violations.
* The first trial of the top's repair without the hold trimming: -33.9 ps
  after two rounds, because setup repair only resized cells.
* M5 supply straps at half the pitch (2.7 um), against the top's static IR
  drop. Global routing overflowed by 4,671 tracks (1,868 before), and the
  first repair round left 30 router violations at x = 47 to 52 um,
  y = 210 to 232 um, the mouth of the central channel beside the first
  slice column. Routing every net within 6 um of them again, in the same
  session, had not cleared them after 40 passes of the router, and the run
  was stopped.
