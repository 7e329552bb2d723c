.. ===========================================================================
.. skew_1.rst
.. Clock arrival at port registers and slice clock pins
.. ===========================================================================

=================================================================
Run skew-1: clock arrival at port registers and slice clock pins
=================================================================

The specification (section 10.4) holds the slice clock pins and the top's
port registers within 34 ps of their mean clock arrival, and the same
window applies to the slice's own port registers. ``make clock-skew``
(``scripts/clock_skew.tcl``) measures them on the routed netlists and
extracted parasitics of both levels, in the functional and shift modes at
SS, TT and FF, one mode and corner a session on two threads. The layouts
are those named in the README's status, the slice of run route-2 and the
top of run grid-1 for revision A, and those of run revb-1 for revision B.
Revision A's twelve sessions took 535 s and revision B's 487 s.

1. Method
=========

The arrival of a pin is that of the rising ``clk`` edge, taken midway
between its early and late arrival, as the port budgets take the mean
clock arrival. Each session reads the mode's constraints after the
parasitics, with the clock tree marked as built and every clock
propagated, as the flow's final stage does. At the top every slice is
linked from its routed netlist with its own parasitics, so that the slice
clock pins (``u_slice*/clk``) and the registers inside the slices are
timed on the same clock as the top's own registers.

A port register is an edge-triggered register on the rising edge of
``clk`` whose data come from an input port or go to an output port with a
budget on ``clk``. The clock and reset ports have no budget, set and clear
pins carry no data, and a port held by case analysis reaches nothing.
Macros and clock gates are not counted. The groups of each session are
listed below.

============================= ======= ======= ==========================
Group                         Level   Pins    Use
============================= ======= ======= ==========================
Port registers                slice   4,013   judged
Port registers                top     960     judged
Slice clock pins              top     8       judged
Slice port registers          top     31,520  compared
Port registers of both levels top     32,480  judged
============================= ======= ======= ==========================

``u_slice0`` and ``u_slice4`` hold 3,730 port registers and the other
slices 4,010, because the inputs that the top ties reach no register. A
pin of a judged group that lies more than ``SKEW_WINDOW`` (34 ps, set in
the Makefile) from the group's mean fails the session. A session that
finds no pin in a group, reads no arrival at a pin or finds a clock driver
without parasitics fails as well.

The slice clock pins and the top's port registers are judged as two
groups. A slice's clock pin leads its port registers by the slice's own
insertion delay, 218.7 to 219.1 ps at SS, and the top's tree places the
slice pins 227.2 ps before its own port registers on average (350.7
against 577.9 ps at SS), so one group of both could never meet the
window. The port registers of both levels are judged together across the
hierarchy instead, since every hop between slices runs register to
register. The runs of this record were made with that group compared
only, and its figures below were then judged against the window by hand.
The script now judges it, and a session of the functional mode at SS was run again to see it pass.

2. Revision A
=============

Every session of revision A passed. The shift mode gave the same figures
as the functional mode in every group, to 0.1 ps. The judged groups are
listed below, in ps, where the worst figure is the largest distance of a
pin from its group's mean.

====== ====== ================ =============== ====== ====== ====== =======
Level  Corner Group            Arrival         Mean   Skew   Worst  Verdict
====== ====== ================ =============== ====== ====== ====== =======
slice  SS     port registers   212.6 to 235.1  223.8  22.6   11.3   pass
slice  TT     port registers   164.1 to 183.0  173.1  18.9   9.9    pass
slice  FF     port registers   136.7 to 156.0  146.7  19.3   10.0   pass
top    SS     port registers   566.8 to 587.2  577.9  20.4   11.1   pass
top    SS     slice clock pins 328.6 to 362.0  350.7  33.4   22.1   pass
top    TT     port registers   443.1 to 463.1  454.7  20.0   11.6   pass
top    TT     slice clock pins 264.7 to 293.1  279.5  28.4   14.8   pass
top    FF     port registers   376.4 to 400.5  390.1  24.1   13.7   pass
top    FF     slice clock pins 231.6 to 257.3  242.1  25.7   15.2   pass
====== ====== ================ =============== ====== ====== ====== =======

The pins farthest from their group's mean are listed below, with their
distance at SS, TT and FF.

================ ========================================================== =====================
Group            Worst pin                                                  Distance (ps)
================ ========================================================== =====================
slice, port      ``u_lookup.g_lane[0].u_queue.staged_common[13]$_DFF_P_``   +11.3, +9.9 (SS, TT)
slice, port      ``u_lookup.u_allocator.back_way[503]$_DFFE_PP_``           -10.0 (FF)
top, port        ``g_rob_pipe[0].u_rob_pipe.data_out[57]$_DFFE_PP_``        -11.1, -11.6 (SS, TT)
top, port        ``g_rob_pipe[0].u_rob_pipe.data_out[77]$_DFFE_PP_``        -13.7 (FF)
top, slice pins  ``u_slice5/clk``                                           -22.1, -14.8 (SS, TT)
top, slice pins  ``u_slice4/clk``                                           +15.2 (FF)
================ ========================================================== =====================

Across the hierarchy each slice's port registers follow its clock pin.
The lines of the SS report are shown below.

.. code-block:: text

   u_slice0  clk 351.2 ps, port registers 560.8 to 581.6 ps, mean 570.2 ps (219.1 ps after clk)
   u_slice4  clk 362.0 ps, port registers 571.3 to 592.1 ps, mean 580.8 ps (218.8 ps after clk)
   u_slice5  clk 328.6 ps, port registers 536.1 to 558.7 ps, mean 547.3 ps (218.7 ps after clk)

The groups across the hierarchy are listed below. At SS the early port
registers of ``u_slice5``, whose clock pin is the earliest, come within
0.4 ps of the window when the port registers of both levels are taken
together, which passes.

====== =============== ====== ====== ========================= =================================================
Corner Slice port      Mean   Skew   Worst, slices and both    Worst pin
       registers                     levels
====== =============== ====== ====== ========================= =================================================
SS     536.1 to 592.1  569.4  56.0   -33.3, -33.6              ``u_slice5/u_payload.u_evict_path.queue_entry[225]``
TT     426.4 to 473.9  450.2  47.5   -23.8, -23.9              ``u_slice5/u_payload.u_evict_path.queue_entry[225]``
FF     367.1 to 412.2  387.5  45.1   +24.7, +24.6              ``u_slice4/u_lookup.g_lane[0].u_queue.staged_common[13]``
====== =============== ====== ====== ========================= =================================================

The top was also timed once with the slice's timing view in place of its
netlist (``SKEW_SLICE_LIB=build/vfu_slice/vfu_slice_slow.lib``, functional
mode at SS). The top's port registers came out the same, and every slice
clock pin 1.7 to 1.8 ps later (330.3 to 363.8 ps, worst 22.2 ps at
``u_slice5/clk``), which passes too.

3. Bad input
============

``make clock-skew-shifted`` times revision A's top in the functional mode
at SS with 60 ps added to every arc of ``u_slice0_clock_pad1_buffer``,
which drives ``u_slice0/clk``, the slice pin nearest the mean (+0.5 ps).
The session failed as it must, and the target passes only when the
failure names that pin.

.. code-block:: text

   clock_skew: bad input, 60 ps added to the arcs into u_slice0_clock_pad1_buffer/Y, u_slice0/clk moved by 60.0 ps
   clock_skew: FAIL vfu_top func SS: u_slice0/clk 53.0 ps from the mean of the slice clock pins, window 34 ps (report build/checks/skew/shifted/vfu_top.func.SS.rpt)

4. Revision B
=============

``make REVISION=b clock-skew`` passed in every session. The shift mode
again gave the functional mode's figures. The judged groups are listed
below, in ps.

====== ====== ================ =============== ====== ====== ====== =======
Level  Corner Group            Arrival         Mean   Skew   Worst  Verdict
====== ====== ================ =============== ====== ====== ====== =======
slice  SS     port registers   200.9 to 222.2  212.7  21.3   11.7   pass
slice  TT     port registers   154.4 to 174.6  164.9  20.2   10.5   pass
slice  FF     port registers   129.5 to 150.1  140.1  20.5   10.5   pass
top    SS     port registers   609.8 to 652.6  634.5  42.7   24.7   pass
top    SS     slice clock pins 403.6 to 437.1  416.6  33.5   20.5   pass
top    TT     port registers   477.5 to 519.6  503.1  42.1   25.6   pass
top    TT     slice clock pins 317.2 to 352.2  330.3  35.0   21.9   pass
top    FF     port registers   406.7 to 449.7  433.4  43.0   26.7   pass
top    FF     slice clock pins 270.7 to 307.1  284.2  36.4   22.9   pass
====== ====== ================ =============== ====== ====== ====== =======

The worst port register of the top is ``u_evict_merge.evict_data[124]``,
24.7 to 26.7 ps early, and the worst slice pin ``u_slice4/clk``, 20.5 to
22.9 ps late. Across the hierarchy the slices' port registers span 54.7 ps
at SS and 56.9 ps at FF. The latest of them, ``u_slice4/record_out[725]``,
lies 30.4 ps (SS) to 33.2 ps (FF) after their mean, and 30.1 to 32.9 ps
with the top's port registers taken in.

Revision B's top was expected to fail, because run revb-1 found the
result merge's capturing registers clocked 98 ps before the port budgets'
reference register. It passes. The top's port registers of the east
region are clocked before those of the west region, by 19.7 ps for the
result merge and 26.8 ps for the eviction merge on average at SS (622.0
and 614.9 ps, against 641.7 ps for the front end), but every one lies
within 24.7 ps of their mean at SS and 26.7 ps at FF. The 98 ps of run
revb-1 sets the reference register's late arrival against the capturing
register's early arrival.

The reference register is ``u_front.g_pixel[1].u_lift.g_axis[1].partial_q[60]``
in revision B and ``u_front.g_pixel[0].u_lift.u_ray.g_axis[1].partial_q[100]``
in revision A, and the capturing register of run revb-1 is
``u_result_merge.occupied[5]``. Their clock arrival at SS is listed below,
in ps.

======== ============ ====== ====== =======
Revision Register     Early  Late   Arrival
======== ============ ====== ====== =======
B        reference    593.0  679.9  636.5
B        capturing    582.3  665.7  624.0
A        reference    537.8  619.4  578.6
A        capturing    545.6  624.8  585.2
======== ============ ====== ====== =======

Of the 97.7 ps between 679.9 and 582.3 ps, 85.2 ps is the spread between
early and late arrival that the derates give on some 630 ps of insertion
delay, and 12.5 ps is the capturing register's place in the tree. In
revision A the same register is clocked 6.6 ps after the reference, so
revision B's tree moved it 19.0 ps earlier. The figures were read with
``report_arrival`` in a session of the top with the slice's timing view,
and those of the capturing register agree with the linked session's
report.

5. Open points
==============

The following were not checked or remain open.

* The specification's sentence can be read as one group of slice clock
  pins and port registers, which the slices' insertion delay rules out.
  The check judges them apart and compares the registers of both levels,
  and the specification should say which is meant.
* The registers of both levels are compared, not judged. Revision A comes
  within 0.4 ps of the window at SS.
* Revision B's setup miss behind ``res_tready`` (run revb-1) is not a
  skew beyond the window, and this check does not find it.
* ``hclk`` was not measured. Macros count as no port register, so a port
  whose data reach only a payload bank or table macro adds none.
* Port registers are found through the timer's arcs. A register reached
  only through a pin that the mode holds constant is left out.
* Every corner reads the same extraction, as the flow writes it.
* The bad input moves one slice clock pin. A slice session on parasitics
  cut after their first 1,000 nets failed on 1,862 clock drivers without
  parasitics, but it has no make target. No bad input was run for the port
  register groups.
