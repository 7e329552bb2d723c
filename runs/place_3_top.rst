.. ===========================================================================
.. place_3_top.rst
.. Top placement with relay stages at the channel crossings
.. ===========================================================================

========================================================
Run place-3 (top): relay stages at the channel crossings
========================================================

The top was placed again on the slice views of run place-2 (four threads),
from the working tree after commit 3b784cb. Besides the top's floorplan and
placement scripts, that tree registers the eviction merge's ready to the
slices and carries the eviction count on the return link. Run place-2 was
first repeated unchanged, and it gave the same -1,702.3 ps.

Three effects made up the miss of run place-2. The relay stages stood at the
east end, because the soft blockages left no other free rows. Global
placement left pipeline registers of the front end (``hit_key``,
``rob_key``, ``room_*``, ``record_*``) over the slices on their way to the
relays, and legalization then moved them into the channels or the east
region, up to 850 um from the rest of their logic. The scan stitch snaked
each of the top's chains across the whole die, two crossings of some 850 um
for every 6 um row. Scan inputs are timed in the functional mode too (the
scan flops' timing views put no condition on the scan enable), so these
hops failed on their own and held flops of both regions together:

::

   u_result_merge.slot_data_q[104]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   ...  13 buffers ...
   u_front.u_dispatch.record_south[561]$_DFF_P_/SI  891.9  arrival
                                                   -266.2  slack (VIOLATED)

The floorplan now opens a 60 um window of the central channel's blockage at
each crossing and fences the relay stages there. Crossing c holds
allocation stage c-1 and return stage 3-c, and crossings 2 and 3 hold ready
stage 3-c. The last ready stage and the west return register stand in a
10 um box at the east edge of the west region beside the central channel,
because the ready flag fans out through the stall logic to 1,152 clock
gates. A fence closes the east region to all but the merges and the logic in
front of their registers, with a 3 um strip along the east and north edges
for port buffers, and the merge registers that drive a slice pin stand in
5 um boxes beside that pin. Dispatch's record registers are fenced into
8 um strips beside the record pins of ``u_slice0`` and ``u_slice4``. Before
global placement the core scan chains are reordered by region: most stay in
the west region, and the others reach the east region through the relay
stages and end on a few flops beside the scan pins, so no scan hop is
longer than a crossing apart. The target density went
from 0.70 to 0.80, which cut TNS by about a quarter in each of three trial
placements (two seeds at 0.80, one at 0.85).

The figures below are the placer's own reports at SS with ideal clocks.

============================== ================ ================
Figure                         place-2          place-3
============================== ================ ================
WNS, all groups                -1,702.3 ps      -564.4 ps
WNS, clk                       -1,702.3 ps      -125.3 ps
TNS                            -1,299,026 ps    -27,259.0 ps
Failing endpoints after repair 4,547            961
SLVT share                     15.3%            12.1%
============================== ================ ================

Every hop of the three links now meets, the relay hops with 182 ps to
276 ps to spare and the last ready and return hops into the front end with
28 ps and 50 ps. The worst paths left are outside the relays:

================================================ ========== ===================================
Path                                             Slack      Cause
================================================ ========== ===================================
``hresetn`` to ``ahb_hreadyout``                 -564.4 ps  scan bypass merged into an OA222
``u_ray`` partial products to ``ray``            -125.3 ps  adder depth
slice ``record_out`` to next ``record_in``       -98.2 ps   slice view, 629 ps input setup
``record_north`` to ``u_slice0/record_in``       -80.6 ps   slice view, 629 ps input setup
``record_south`` to ``u_slice4/record_in``       -71.9 ps   slice view, 629 ps input setup
``res_tready`` to ``u_result_merge.occupied``    -40.1 ps   port budget and merge logic
================================================ ========== ===================================

The synthesized reset synchronizer is clean (an OR2 and an OAI21 that
``scan_mode`` cuts), but placement's repair rebuilds the two cells into an
OA222 that takes ``hresetn``, so case analysis no longer cuts the pin from
the bus. A dont_touch on the synchronizer's cells before placement did not
stop it in this run. The slice-to-slice record hop is 2 um of wire, so
its slack is the slice's own (137 ps clock to output and 629 ps input
setup). With the committed RTL the clk group stood at -383.5 ps, from the
eviction merge's ready, which was combinational from
``reset_out`` of slices 2 and 6 and met 511 ps of setup in the slice, and
from ``brick_sent``, which crossed the die without a register. With those
paths and the slice-to-slice hop set false in a trial session (not in the
constraints), the committed RTL reached -71.8 ps and -6,613 ps TNS
(-98.1 ps with placement seed 2).

The region script must be an input of the top's floorplan stage, as it is
for the slice, or a change to it does not rerun the floorplan. Hold,
routing and the shift mode were not run at this stage. The floorplan check
and the early sign-off check passed on the layout of this run.
