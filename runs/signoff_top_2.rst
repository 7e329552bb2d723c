.. ===========================================================================
.. signoff_top_2.rst
.. Whole sign-off run of the route-2 top
.. ===========================================================================

================================================
Run sign-off-top-2: whole run on the route-2 top
================================================

The sign-off command ran every check on the top of run route-2, rebuilt
from commit 8563e03 (``signoff run signoff/vfu_top.toml --record``, 89
minutes). The layout reproduced route-2 exactly (placement +17.8 ps, clock
tree -5.7 ps, routed repair -0.8 ps and +0.8 ps). The run ended
``SIGNOFF FAIL``: 25 checks passed, ir and record failed, and slack,
electrical and levels stayed open under their pending rows.

1. Failures
===========

The lines of the report for each check that did not pass are below.

.. code-block:: text

   OPEN  electrical   12 of 19 items passed
         fail slew/func/SS: 1 pins over; worst u_front.u_dispatch.record_north[656]$_DFF_P_/D 0.4367 ns (at most 0.32)
         fail port_buffers: 25 ports meet logic with no buffer or pad between: hresetn, pix_tdata[10], ...
   OPEN  slack        41 of 42 items passed
         fail setup/func/SS: -0.052048 ns (at least 0), pix_tdata[264] to u_front.u_input.beat_data[264]$_DFFE_PP_/D;
              720 of 42455 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 1.1891 % (at most 1), 8.32 mV at _078747_ (899.235, 170.37)
         fail drop/VSS: 1.1273 % (at most 1), 7.89 mV at clkbuf_leaf_3_clock_tap_inner_west (249.615, 211.14)
   OPEN  levels       0 of 1 items passed
         fail vfu_slice: no run of its own has judged this GDS
   FAIL  record       0 of 1 items passed
         fail pending/run: nothing fails under the pending row vfu_top:record:run: remove the row

The slack and electrical failures are the subject of run route-4. The
record check failed only because its pending row was still listed while
this run recorded the top's figures. The levels check failed because the
slice's GDS had been written again with a new timestamp after the slice's
own whole run, so that run no longer matched it. The GDS is now written
without timestamps.

2. Static IR drop
=================

This run counted no power for the slices (35.2 mW in all), because the
slice's GDS no longer matched its own run. With the slices' power the drop
is 2.06% on VDD (run sign-off-top-3). Without it the drop is local. Summed
in boxes of 100 x 100 um, the mean drop on VDD is under 0.9 mV everywhere,
and the worst points are single cells far from an M5 strap of their net:

============================ ========== ===================================================
Place                        Drop       Cause
============================ ========== ===================================================
East edge, x = 899 um        8.3 mV     the last M5 strap stands at 897.4 um, 4 um from the
                                        die edge, and a clock leaf buffer sits beyond it
Central channel, x = 259 um  8.0 mV     the slice halos cut the channel's outer M5 straps,
                                        so VSS has one strap left in the 12 um channel
West region, x = 40-51 um    3.6 mV     clock leaf buffers between the straps
============================ ========== ===================================================

Straps at half the pitch were tried in run route-4 against these spots and
made the top unroutable.

3. Passed
=========

lock, size, structure, design, equiv, bench (16 of 16), crossings,
coverage, gatesim (24 of 24), rtl, mutants, lvs, placement, grid,
parasitics, corners, drc (on 747 of 3,731 windows), macros, exceptions,
constrained, clocks, sdc, power, routing and goals passed. The slice is
timed by its Liberty views as given, and flat timing is left to the
project's own script.
