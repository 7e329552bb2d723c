.. ===========================================================================
.. route_1_slice.rst
.. First routed slice
.. ===========================================================================

==================================
Run route-1 (slice): first routing
==================================

The slice was taken from placement through the clock tree, global and
detailed routing, fill, extraction, the GDS merge and its routed timing
views with ``make THREADS=8 slice-gds slice-views`` on commit dedcfe7. Each
stage took under two minutes, and the whole slice about four.

1. Cause and fix
================

The first detailed route of the placed slice of run place-3 stopped with
952 violations in three places. The M6 pin rows tested their clearance
from the supply straps against the track offset instead of the straps'
own offset, so about 120 pins on each edge landed on a strap. The last M5
strap pair stood at x = 195.18 to 195.30 um, and the via stacks under it
put M4 shapes 4 nm from the east M4 pins (about 400 markers). The 6 um
channel between the two table macros was too tight for the east table's
M4 pins next to its own supply stripes (about 250 markers). The pin script
now measures from the strap edge, the M5 grid starts at 2.7 um, and the
table channel is 12 um. With all three changes the router ends clean:

::

   [INFO DRT-0199]   Number of violations = 0.
   Router violations: 0
   Antenna violations: 0
   Unrouted nets: 0

The memories' clock pins are taken off before the tree and hung on buffers
beside the nearest register leaf afterwards, so that the banks are clocked
with the registers that read and write them.

2. Figures
==========

The flow's own figures at each stage are listed below. Setup is read at SS
and hold at FF, the placement and clock-tree stages on estimated wires and
the routed stages on extracted ones.

=================== ========== ========== ========== ==============================
Stage               WNS (ps)   TNS (ps)   Hold (ps)  Other
=================== ========== ========== ========== ==============================
Placement           -41.4      -1,736.5   n/a        ideal clocks
Clock tree          -19.3      -69.1      +0.8       skew 25 ps, latency 232 ps
Global routing      -23.6      -739.7     +0.6       302 tracks over, none short
Detailed routing    -17.5      -553.1     -1.5       0 violations, 0 unrouted
=================== ========== ========== ========== ==============================

The placement's WNS moved from +9.0 ps (run place-3) to -41.4 ps with the
wider table channel, which takes 6 um from the logic band. The misses left
after routing are all on output ports (``scan_out[2]`` at -17.5 ps,
``credit_out[4]`` at -12.8 ps, hold on ``credit_out[6]`` at -1.5 ps). The
sign-off timing of the same layout passed with +5.3 ps of setup and
+8.0 ps of hold (run sign-off-slice-1), so the flow reads the port paths
about 23 ps more pessimistically. The flow's own figures stay listed in
``signoff/pending`` under ``routed_slack``.

No repair runs after detailed routing, and the scan outputs keep the
functional hop budget of 130 ps although the next slice does not read them
in the functional mode.
