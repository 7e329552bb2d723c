.. ===========================================================================
.. route_1_top.rst
.. Top clock tree, routing, final stage and GDS
.. ===========================================================================

================================================
Run route-1 (top): clock tree, routing and GDS
================================================

The top was taken from placement to GDS on the views of the routed slice,
from the working tree after commit a68a66a, with ``make top-route
top-final top-gds`` at eight threads and the slice's views and GDS held as
they were. The trials named below ran the same stage scripts from copies of
the top's settings in a build folder of their own.

Clock tree
==========

The top's clock hook ran to its end on every fenced placement of this run
and its trials. It failed once, on an older placement without the fence of
the east region, where the east tap was added to a group that did not
exist. The tap now joins the fence only where one was made. The type error
reported earlier at the hook's line 41 did not recur.

The tree is balanced against the slices' insertion delay, the middle of
the earliest and latest register of the slice's timing view (229.6 ps at
SS). The table below gives the spread of the 952 port registers and of the
slices around the port registers' mean, at the clock tree stage (placement
parasitics) and after routing (extracted parasitics, SS).

============================ ===================== =====================
Figure                       Clock tree stage      Routed
============================ ===================== =====================
Port registers, mean         646.3 ps              618.0 ps
Port registers, spread       -10.2 to +14.1 ps     -21.3 to +13.3 ps
Slices, spread from mean     -8.9 to +15.2 ps      -31.0 to +7.5 ps
Largest clock slew, register 64.5 ps               not measured
============================ ===================== =====================

Congestion in the west region
=============================

The west region (52.4 x 409.9 um) holds about 9,000 um2 of cells, some 40%
of its area. The slices block M1 to M6 and M7 runs north and south, so no
wire leaves the region sideways except through the central channel. At the
target density of 0.80 the placer packs the cells at about 80% between
y = 50 and 330 um and leaves both ends of the region nearly empty. Dispatch's record logic stands between the slice rows and
feeds two record strips of 883 registers each, 8 um wide, beside the record
pins of ``u_slice4`` (y = 21 to 98 um) and ``u_slice0`` (y = 231 to 308 um).
A strip is too narrow to take its bus from the end, so the bus turns in
along the strip's west side. Every congested gcell of the global route lay
in the west region, most of them between x = 30 and 53 um around the south
end of the north strip, where the router put the tightest area at 127% of
what detailed routing can fill.

On the earlier netlist this left the route at about 1,800 violations, the
worst of them "more nets than tracks" at x = 37 to 45 um. On the present
netlist the router works the hot spot down, slowly. With the placement of
the flow's last run it stood at 10 violations after nine minutes and was
stopped. With the placement of this run it closed after 12.6 minutes in
a trial (14.8 minutes in the run below), its count swinging
between 3 and 83 for the last eight minutes at the south end of the north
strip.

A second fault stopped every route that got the west region clean. The
north and south pins are on M5, whose supply strap pairs run to the die
edge every 5.4 um. Some of the AHB, scan and eviction pins stood about
20 nm from a strap end and left 49 violations on M5 (metal spacing,
end-of-line spacing and keep-out, corner spacing) between the pin and the
strap, at y = 0.5 um and 409.3 um, which the router reported as pins
hemmed in by supply wires. These pins now take only the M5 tracks at least
0.1 um clear of a strap pair, which the router then closed. The router's
lines of both routes are kept with the tool's other log excerpts.

Trials
======

Each trial changed one setting of the top and ran to global routing, and
those that looked routable on to detailed routing. The congestion total is
the last column of the global router's first report.

============================ ============= =========== =====================
Trial                        Congestion    Tightest    Detailed route
============================ ============= =========== =====================
Density 0.80 (flow's last)   3,152         127%        10 left, stopped
Density 0.70                 2,435         120%        not run
Density 0.60                 518           113%        49 at pins
Density 0.50                 869           109%        49 at pins
East region 18 um, 0.80      14,700        134% east   not run
East region 18 um, 0.60      9,314         126% east   not run
Screens beside strips, 0.80  fails         n/a         not run
============================ ============= =========== =====================

A lower density spreads the west region over its height and routes fast,
but costs setup. At 0.60 with the pins cleared, the top routed clean in
3.4 minutes and closed at -187.2 ps and -48,786 ps TNS at SS and -1.0 ps
of hold at FF, against -57.7 ps, -2,377 ps and +4.2 ps at 0.80. Most of
the loss is at the pixel input registers of ``u_input`` (544 endpoints,
-29.4 ns), whose port paths carry chains of hold buffers and longer wires
once the input stage spreads along the west edge. The east region has no width to give, because at 18 um its
own routes overflowed. Density screens of 50% beside the strips pushed the
front end north and south, so that 2,349 nets had to cross the south edge
of the region's north half against 2,274 tracks, and the global route
failed. The density therefore stays at 0.80, and 0.60 is the fallback
should a later netlist stall the router at the strips.

Results
=======

The figures below are the stages' own reports, setup at SS and hold at FF.
The run before is the flow's last placement with the first pin plan.

============================ ===================== =====================
Figure                       Before                Route-1
============================ ===================== =====================
Placement WNS and TNS        -73.1 ps, -7,082 ps   +17.2 ps, 0 ps
Clock tree WNS and TNS       -51.6 ps, -4,162 ps   -9.2 ps, -32.5 ps
Global route WNS and TNS     -118.0 ps, -16,360 ps -146.7 ps, -4,526 ps
Global route congestion      3,152, 127%           3,100, 121%
Detailed route violations    10, stopped           0
Detailed route time          9 min, stopped        14.8 min
Routed WNS and TNS           not reached           -57.7 ps, -2,377 ps
Routed hold at FF            not reached           +4.2 ps
Antenna violations           not reached           0
============================ ===================== =====================

The routed setup misses at 135 endpoints. The result stream outputs
(``res_tdata``, 76 endpoints, -2,023 ps of the TNS, worst -46.7 ps) carry
chains of five or six hold buffers, about 170 ps at SS. Their hold budget
(``-min 0``) is taken from a reference register in the west region, so 5%
OCV acts on both clock paths without common credit, and hold repair at FF
then costs setup at SS. The worst path (-57.7 ps) runs into dispatch's
south record strip. The slices of columns 2 and 3 stand 22 to 31 ps early
after routing, because the tree was balanced on placement parasitics.

The whole run from floorplan to GDS took 18.4 minutes at eight threads.
Final added fill and found both supply nets connected. The GDS merge left
the payload and table macros empty, as they have no layout in the kit.

Unchecked
=========

The shift mode, the sign-off command's timing and electrical checks, DRC
and LVS of the merged GDS, IR drop and flat timing through the slices were
not run. Setup at SS and hold at FF are the layout tool's figures on its
own extraction. The clock slew after routing was not measured.
