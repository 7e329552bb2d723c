.. ===========================================================================
.. place_4_slice.rst
.. Slice placement with more setup repair
.. ===========================================================================

==============================================
Run place-4 (slice): more rounds of repair
==============================================

The slice's placement of run route-1 ended at -41.4 ps at SS, against the
-35 ps that placement must reach. The repair log showed why it stopped:

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-9933] Room was not short (15881 um^2 free, 167.6 % of the cells):
   further steps gained less than they cost (rows marked x).

The worst path ran from the stage-3 scores through the argmax's pairwise
compares and one-hot select into ``result_value`` (fourteen compares on
each score bit, then a 15-way select). The RTL is frozen and was left as
it is, since the repair settings alone closed the gap.

1. Change
=========

Three settings of the layout tool's placement repair were tried on commit
aa050b4 with four threads each, from the same synthesis. The setting kept
is the higher effort, which runs more rounds of setup repair. It stands in
the layout tool's hook for the slice's placement (``tools/hooks``).

=============================== ============= ============= ===============
Placement repair                WNS (ps)      Design area   Threads
=============================== ============= ============= ===============
as in route-1                   -41.4         21,268 um2    8
higher price of period          +4.6          21,230 um2    4
higher effort                   +7.5          21,245 um2    4
both                            +4.6          21,230 um2    4
higher effort (kept)            +7.5          21,245 um2    8
=============================== ============= ============= ===============

The SLVT share of the placed slice is 17.1% (``make count-vt``).

2. After placement
==================

The routed slice of this placement is recorded in run route-2.
