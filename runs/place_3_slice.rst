.. ===========================================================================
.. place_3_slice.rst
.. Slice placement with the lane queue split over two cycles
.. ===========================================================================

=====================================================================
Run place-3 (slice): lane queue split over two cycles, output tiles
=====================================================================

The slice was placed with ``make slice-place`` (four threads) on commit
3b784cb with the changes below in the working tree. The same run with
eight threads gave an identical layout. The run of place-2, repeated on
the same tree with the slice's RTL and regions of commit 3b784cb, gave the
same figures as before (-107.7 ps, -16,000.5 ps).

1. Causes
=========

The 334 failing endpoints of place-2 fell into four groups:

* The lane queue's compaction from ``record_in`` (-107.7 ps, 124 endpoints
  of ``staged``). The match count of each update was a 5-bit population
  count, compared against the slot number, and the slot multiplexers were
  built as chains of sixteen. The first-match bypass to the table address
  and ``read_entry`` (-81.1 ps) also came from the port through a chain of
  sixteen, and every one of these paths started at the record's valid bit,
  which has the largest fanout of the port.
* Output hops (``record_out``, ``result_out``, ``credit_out``,
  ``evict_out_*`` and ``scan_out``, down to -69.9 ps). The output registers
  were fenced into one strip per edge, but inside it they settled up to 90 um
  north or south of their pins, and the scan chains' last flops were not
  fenced at all.
* The allocator's reference lookup (-83.5 ps). A 256-way lookup of the
  reference bits was indexed by the probe's patched way, so it waited for
  the set compare against the last table write.
* The argmax of stage 3 (-83.0 ps). The scores fed fourteen comparators each
  and also went back to stages 1 and 2 from one register.

2. Fixes
========

No cycle was added, and the largest latency in the bench stays 26 cycles.

* In ``vfu_lane_queue.sv`` the slot picks are made from the port as
  one-hot vectors from thermometer match counts (groups of four, summed in a
  tree) and registered with the updates' fields. The multiplexers that they
  steer run in the next cycle, which replaces the old register of compacted
  slots. The first-match fields are chosen in two levels of four. The
  record's valid bit now gates only the final selects.
* The probe (``vfu_probe.sv``, wired in ``vfu_slice_lookup.sv``) also gives
  the unpatched bricks of its set copy and the ways that the last write
  replaced. The allocator (``vfu_allocator.sv``) looks up the reference
  bits of those bricks and of the last written word, and the patch only
  picks between them.
* In ``vfu_update.sv`` the argmax reads its own copy of the stage-3 scores.
* In ``vfu_slice.regions.tcl`` each edge's output strip is cut into tiles
  of sixteen pins, and every output register is fenced into the tile that
  holds its pin.
* The new ``vfu_slice.pre_place.tcl`` puts the port buffers and the scan
  chains' last flops into the tile of their pin, once they exist.

The intermediate runs are listed below in order.

============================================================ ========== ============
Change                                                       WNS (ps)   TNS (ps)
============================================================ ========== ============
Place-2, repeated                                            -107.7     -16,000.5
Slot multiplexers moved to the staging cycle                 -56.3      -7,824.9
Thermometer match counts                                     -39.0      -1,894.1
Table macros 40 um from the west edge (trial, dropped)       -51.7      -2,061.4
Output tiles and the pre-place hook                          -2.1       -5.4
Valid bit late in the selects                                -74.2      -1,946.1
Two-level first match, argmax copy, reference lookup split   +9.0       0.0
============================================================ ========== ============

The swing of the fifth and sixth rows came from paths that the RTL change
did not touch (the reference lookup at -74.2 ps and the argmax at -71.3 ps),
which the repair closed in one run and not in the other. Those two paths
were then shortened in the RTL.

3. Results
==========

The figures are from the end of placement at SS with ideal clocks.

====================== ================ ================
Figure                 slice place-2    slice place-3
====================== ================ ================
Synthesized cells      44,607           45,601
Placed cells           53,409           54,414
Design area            21,033 um2       21,246 um2
Utilization            54.7%            55.3%
WNS at SS              -107.7 ps        +9.0 ps
TNS at SS              -16,000.5 ps     0.0 ps
Failing endpoints      334              0
Hold WNS (estimate)    +27.4 ps         +27.3 ps
SLVT share             15.9%            14.9%
====================== ================ ================

::

   final |    1524 |    5653 |     1268 |      0 |    25 |    +0.0% |    9.033 |        0.0 |      0 | u_payload.g_lane\[0\].u_update.s1_increment\[108\]$_DFF_P_/D
   worst slack max 9.0
   tns max 0.0

Before repair the placement stood at -121.9 ps, and the repair keeps only
about 9 ps in hand, so the nearest paths lie between +9 and +20 ps: the
issue register to ``s1_increment``, the output hops, the allocator's
pending set and the bypass to the table address (+14.3 ps). A trial that
asked the repair for a 20 ps setup margin (outside the committed flow) ended
worse, at -10.9 ps and -13.5 ps TNS. Global
placement ended at an overflow of 0.1019, just above its 0.10 target,
because of the tiles, and the floorplan check passes.

4. Not checked
==============

Clock trees, routing, shift-mode timing and the top level were not run on
this slice. Hold is only the placed estimate with ideal clocks. The bench
passed (16 of 16 items, 0.8266 pixels per lane cycle, 3,781 bricks evicted,
largest latency 26 cycles). A bounded model check of the old against the
new lane queue, with the queue's own overflow checks as assumptions, found
no difference at the ports in the six cycles after reset, and did not
finish the seventh within its 15 minutes. The netlist was not checked against
the RTL for equivalence. ``scan_out`` keeps the 130 ps hop budget in the
functional constraints, although the next slice's scan input is not read in
functional mode. A chain whose last flop is an output register of another
edge tile cannot be moved to its scan pin.
