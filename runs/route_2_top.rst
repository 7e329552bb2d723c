.. ===========================================================================
.. route_2_top.rst
.. Top routed on the new slice, with two rounds of repair
.. ===========================================================================

==========================================================
Run route-2 (top): the new slice and the routed repair
==========================================================

The top was rebuilt from synthesis on the slice of run route-2 with
``make THREADS=8 top-gds``, through two rounds of the repair stage on the
routed layout.

1. Congestion of the west region
================================

Global routing of the top ended between -170 ps and -310 ps in every
attempt, with 1,600 to 9,900 tracks of overflow, all in the west region.
The global router's congestion report of the first attempt, summed in
boxes of 10 x 25 um, put all of it at x = 20 to 52 um and in two bands,
y = 100 to 150 um and y = 200 to 250 um. These are the ends of the front
end's logic, which the placer packs between the two record strips (the
south strip at y = 4 to 109 um, the north one at y = 215 to 319 um), and
1,766 record bits leave that logic for the two strips. The worst paths
run from the front end's evidence registers into dispatch's record
registers, on nets that the global router leads round the crowded boxes
(a 34 um connection was routed over 262 um).

Six placements were judged at global routing, each from the same
netlist and slice views. None gave a clear gain, and the spread between
them was as large as any effect, so the floorplan was left as it was.

=================================================== ========== ============ =======
Placement                                           GR WNS     Overflow     Threads
=================================================== ========== ============ =======
as before (strip 8 um, density 0.80)                -172.6     1,868        8
record strips 12 um wide                            stopped    too high     4
density 0.70, routability-driven                    -126.7     31,256       4
strips 12 um, density 0.70, routability-driven      -199.4     1,089        4
strips reaching 40 um above the pins                -306.1     9,853        8
the two rows above together                         -292.5     5,118        8
strips 24 um wide                                   -237.8     1,567        4
=================================================== ========== ============ =======

The rows after the first were run on copies of the flow and are not
in the repository. A second ``repair_design`` after the setup repair of
global routing, tried on the same clock tree, gave -240.9 ps and was
dropped.

2. Repair on the routed layout
==============================

Detailed routing found a way for every net (0 violations) and came out
better than global routing, and the repair stage then closed nearly all
that was left. Its second round routes again only what the first round's
rerouting made worse.

======================== ========== ============ ========== ===========================
Stage                    WNS (ps)   TNS (ps)     Hold (ps)  Other
======================== ========== ============ ========== ===========================
Placement                +17.8      0            n/a        ideal clocks
Clock tree               -5.7       -5.7         +5.8
Global routing           -172.6     -6,813.5     -45.1      1,868 tracks over
Detailed routing         -94.9      -15,181.1    -1.3       0 violations
Repair, round 1          -4.9       -43.2        +0.8       1,843 cells changed,
                                                            3,059 nets routed again
Repair, round 2          -0.8       -3.5         +0.8       60 cells changed,
                                                            137 nets routed again
======================== ========== ============ ========== ===========================

One slew miss is left in the flow's own reading: the net into
``u_front.u_dispatch.record_north[656]`` (420 ps against 320 ps), which
the router leads over 262 um for a 34 um span.
