.. ===========================================================================
.. specification.rst
.. Barcoo-VFU functional and implementation specification
.. ===========================================================================

=======================================
Barcoo-VFU Voxel Fusion Unit
=======================================

1. Function
===========

Barcoo-VFU fuses per-pixel semantic class evidence and depth into a sparse
voxel map held on chip. Each input beat carries two pixels or one frame
header. Every pixel is lifted into the vehicle frame, its hit voxel takes the
pixel's 15 class log-likelihoods, and up to seven voxels in front of the hit
along the ray take the free-class increment. Voxels are stored in bricks of
2 x 2 x 2 voxels, found through a bijective hash of the brick coordinate. Each
voxel holds 15 clamped 8-bit log-odds and the index of the largest of them.

The block is built as one top level (``vfu_top``) and eight copies of one
hardened slice (``vfu_slice``). The top lifts, hashes, coalesces and
dispatches the updates, merges the results in input order and holds the
registers. Each slice owns one eighth of the brick space, its brick table and
its eight payload banks.

All geometry is in voxel units. Fixed-point values are given below as a
width and the weight of their least significant bit (LSB). ``>>>`` is an
arithmetic shift right (floor), and every product is exact.

2. Number formats
=================

2.1 Pixel
---------

A pixel beat (``pix_tuser`` = 0) carries two pixels, pixel 0 in
``pix_tdata[159:0]`` and pixel 1 in ``pix_tdata[319:160]``. The fields of one
pixel are listed below.

=========== ========= ========================================================
Bits        Field     Format
=========== ========= ========================================================
119:0       evidence  15 signed 8-bit log-likelihoods, class c in [8c+7:8c]
135:120     depth     unsigned 16 bits, LSB 2^-8 voxel; 0 means no return
147:136     u         unsigned 12-bit column, pixels
159:148     v         unsigned 12-bit row, pixels
=========== ========= ========================================================

2.2 Frame header
----------------

A header beat (``pix_tuser`` = 1) carries the camera intrinsics and pose of
the frame that follows. Its fields are listed below.

=========== ========= ========================================================
Bits        Field     Format
=========== ========= ========================================================
143:0       R         rotation, r_ij in [16(3i+j)+15:16(3i+j)], signed 16 bits,
                      LSB 2^-14, row i is the output axis (x, y, z)
215:144     t         translation, t_i in [144+24i+23:144+24i], signed 24 bits,
                      LSB 2^-10 voxel
231:216     ifx       1/fx, unsigned 16 bits, LSB 2^-20 per pixel
247:232     ify       1/fy, unsigned 16 bits, LSB 2^-20 per pixel
263:248     cx        principal point column, unsigned 16 bits, LSB 2^-4 pixel
279:264     cy        principal point row, unsigned 16 bits, LSB 2^-4 pixel
295:280     frame     frame number, echoed in the header's result beat
319:296     reserved  ignored
=========== ========= ========================================================

2.3 Per-frame coefficients
--------------------------

For each header the block folds the intrinsics into the rotation. With
``sat16`` saturating to a signed 16-bit value, for each axis i:

* ``a_i = sat16((r_i0 * ifx) >>> 12)``, LSB 2^-22
* ``b_i = sat16((r_i1 * ify) >>> 12)``, LSB 2^-22
* ``c_i = sat16((r_i2 >>> 1) - ((cx * a_i) >>> 13) - ((cy * b_i) >>> 13))``,
  LSB 2^-13

2.4 Ray, hit point and carve samples
------------------------------------

For a pixel (u, v) with depth d, for each axis i:

* ray ``q_i = sat16((u * a_i + v * b_i + (c_i <<< 9)) >>> 9)``, LSB 2^-13
* hit point ``p_i = t_i + ((d * q_i) >>> 11)``, 26-bit signed, LSB 2^-10
* carve sample k: ``s_i(k) = p_i - ((k * q_i) >>> 3)``, LSB 2^-10
* voxel of a point: ``w_i = point_i >>> 10``

A point lies in the map window when 0 <= w_x < 4096, 0 <= w_y < 4096 and
0 <= w_z < 512. Carve sample k (1 <= k <= N, N from the CARVE register) is
taken only when d >= (k + 1) * 256, that is while d - k is at least one
voxel. A taken sample is dropped when its voxel equals the hit voxel or the
voxel of sample k - 1 (sample 0 is the hit point), and when it lies outside
the window. A pixel with depth 0 gives no hit and no samples. A hit outside
the window is not applied, and the pixel's result is flagged as dropped. Its
samples are still taken.

After a core reset the block has no pose until a header arrives. Pixel beats
accepted before the first header after a reset update nothing, and every
pixel in them with a depth other than 0 is flagged as dropped.

2.5 Voxel key and brick hash
----------------------------

The voxel key is 33 bits: ``key[2:0]`` is the position in the brick
``{w_z[0], w_y[0], w_x[0]}``, ``key[13:3]`` is bx = ``w_x[11:1]``,
``key[24:14]`` is by = ``w_y[11:1]`` and ``key[32:25]`` is bz = ``w_z[8:1]``.

The hash maps the 30-bit brick coordinate one to one onto a slice, a set and
a tag. It first mixes the coordinates so that neighbouring bricks along any
axis or diagonal fall in different lanes:

* ``m = (bx + 5 * by + 9 * bz) mod 2048``
* slice ``= m[2:0]``, home lane ``= m[3]``
* set ``= {m[6:4], by[3:0]}``
* tag ``= {m[3], m[10:7], by[10:4], bz[7:0]}`` (20 bits, bit 19 is the home lane)

The inverse, used by a slice to recover the coordinate of a brick it
allocates, is ``by = {tag[14:8], set[3:0]}``, ``bz = tag[7:0]``,
``m = {tag[18:15], set[6:4], tag[19], slice}`` and
``bx = (m - 5 * by - 9 * bz) mod 2048``.

2.6 Voxel word
--------------

Payload bank b (0 to 7) holds voxel position b of each of the slice's 256
bricks. A voxel word is 128 bits.

=========== ========= ========================================================
Bits        Field     Format
=========== ========= ========================================================
119:0       logodds   15 signed 8-bit log-odds, class c in [8c+7:8c]
123:120     label     index of the largest log-odds, lowest index on a tie
127:124     coord     bits [4b+3:4b] of {2'b00, bz, by, bx} in bank b
=========== ========= ========================================================

2.7 Result beat
---------------

Each input beat gives one result beat, in input order. ``res_tlast`` and
``res_tuser`` copy the input beat's ``pix_tlast`` and ``pix_tuser``. A
header's result beat carries the frame number in ``res_tdata[15:0]`` and
zeros above. A pixel beat carries pixel 0's record in ``res_tdata[47:0]`` and
pixel 1's in ``res_tdata[95:48]``.

=========== ========= ========================================================
Bits        Field     Meaning
=========== ========= ========================================================
32:0        key       voxel key of the hit; 0 unless valid is 1
36:33       label     label of the hit voxel after its update
44:37       value     log-odds of that label after the update, signed
45          valid     the hit updated the map
46          fresh     the update allocated the hit's brick
47          dropped   the depth was not 0 but the hit was not applied
=========== ========= ========================================================

2.8 Eviction record
-------------------

An evicted brick leaves as exactly eight 128-bit beats on ``evict_data``,
the voxel words of banks 0 to 7 in that order, with ``evict_last`` on the
eighth. The brick coordinate is the concatenation of the coord fields.

3. Map update
=============

3.1 Update
----------

Within one beat the block forms the updates in this order: pixel 0's hit,
pixel 1's hit, pixel 0's samples in order of k, pixel 1's samples in order of
k. Updates with equal voxel keys are coalesced into the first of them. A
coalesced update carries a mask of the pixels whose hit it holds and the
number of carve samples that it holds (0 to 2).

An update adds to class c the increment ``e_c``: the sum of the evidence of
the pixels in its mask, plus the carve count times FREE_STEP when c is
FREE_CLASS (a FREE_CLASS of 15 selects no class, so carve samples then
change nothing). The sum is formed exactly (11 bits), then
``L_c = min(max(L_c + e_c, CLAMP_LOW), CLAMP_HIGH)``. Then the label is
recomputed. The increments and clamp bounds in force are those of the
snapshot applied at the last header (section 8.3), and they travel with
every beat.

3.2 Bricks
----------

A key whose brick is not resident allocates a brick. The new brick starts
with all log-odds 0, label 0 and its coordinate bits, and then takes the
update. A brick leaves the map only by eviction (section 6) or by a core
reset, which empties the map without eviction. The map holds at most 256
bricks in each slice, 2,048 in all. An evicted brick's data is exactly the
result of the updates that it took since it was allocated, in order.

3.3 Results
-----------

The result for a pixel with a valid hit shows the hit voxel's label and the
log-odds of that label after the coalesced update that holds the hit, that
is after every earlier update to that voxel. When both pixels of a beat hit
one voxel, both records show the same values and both are flagged fresh if
the update allocated the brick.

4. Pipeline and latency
=======================

4.1 Latency
-----------

The latency of a beat is counted from the clock edge that accepts it on the
pixel port to the first edge at which its result beat is valid on the result
port. For a beat that meets no stall event (section 5) the latency is at most
27 cycles. The pipeline is planned as listed below, with k the column of the
slice (0 at the west).

============================================== ========
Step                                           Cycles
============================================== ========
Input register, ray, hit point, samples        6
Hash, coalesce, dispatch                       5
Forward path to column k                       k + 1
Lane queue, probe, bank read, add, argmax      6
Result path from column k to the east region   4 - k
Reorder buffer and output register             2
Total                                          24
============================================== ========

Each lane keeps the class vectors of its queued hits in a side queue of
eight entries. Dispatch counts the hits that it has sent to each lane and
whose results have not yet reached the east region, and holds a beat that
would raise a count above eight, as a "no credit" stall.

A beat whose hit waits behind at most two earlier updates in its lane queue
is counted as not stalled, and can take up to two more cycles.

5. Stall events
===============

A stall holds the whole front end: ``pix_tready`` is low and every stage
west of dispatch keeps its contents. The events listed below stall the front
end or delay a beat. A beat that meets any of them is excluded from the
latency bound.

======================== ====================================================
Event                    Where
======================== ====================================================
no snapshot              after a core reset, until the snapshot arrives
no credit                a lane of the beat lacks queue credit
split                    a lane would take more than four updates
backlog                  a hit would wait behind more than two updates
coefficients             the coefficient engine after a header
reorder full             the reorder buffer holds 32 beats
result back-pressure     ``res_tready`` low with a result ready
eviction back-pressure   ``evict_ready`` low, reaching a slice's buffer
bank conflict            two lanes or the evictor on one bank in one cycle,
                         or a full write buffer or pending initialization
                         word closing a bank
set conflict             a miss into a full set waits for its eviction
empty pool               a miss finds no free brick
allocator busy           a miss waits while the allocator serves an earlier
                         miss of the slice
flush                    a slice evicts every resident brick
======================== ====================================================

6. Brick table protocol
=======================

The number of update lanes in a slice is the sizing parameter LANES (1 or
2, in the shared package). The first synthesis gave 42,640 cells for a
slice with one lane and 59,672 with two, against the plan's estimate of
36,000, so the block is built with one lane a slice. Tag bit 19 (the home
lane) is still part of the stored tag. With one lane every update of a
slice passes through lane 0.

Each lane of a slice has its own copy of the brick table, 128 sets of four
32-bit ways in two 1R1W macros (ways 0 and 1, ways 2 and 3). A way holds a
valid bit, the 20-bit tag, an 8-bit brick pointer and 3 reserved bits. Both
copies always hold the same contents. Only the allocator writes them, with
one masked write to both copies.

The home lane of a brick never changes, so every update to one voxel passes
through one lane in order. A lane probes its copy and compares the four tags.
The probe's read and compare stages each keep a copy of the set that they
hold, updated with every table write of the cycle before. An allocation is
therefore visible to the lane's next compare although the macro still
returns the old way, and this copy takes the place of a table of the lane's
pending allocations. A miss into a set with an invalid way takes the lowest
invalid way and the lane's reserved free brick at once. The new brick is
initialized by writing the zero word with its coordinate bits to all eight
banks through the bank write buffers, which forward it to later reads.

A miss into a full set evicts the set's first way whose reference bit is
clear. When all four bits are set they are cleared and the way after the
set's last victim is taken (way 3 after a core reset, so the first such miss
in a set takes way 0). The lane stalls until the victim has been read for
eviction. A hit or an allocation sets the reference bit.

The sweeper runs only while fewer than four bricks are free or on their way
back to the pool, the lanes' reserved bricks not counted. It clears
reference bits as it passes and takes a brick only when its bit is clear.
The sweeper can therefore start to evict once its slice holds 252 bricks
(251 with two lanes), and a slice holds up to 256 when bricks arrive faster
than the sweeper frees them.

Every victim is handled the same way. Its way is invalidated through its
back-pointer, the evictor waits until no update in either lane, the
write-back stage or a write buffer holds the brick, and then reads the eight
words over idle bank cycles and queues them for eviction. A flush marker
evicts every resident brick after the updates ahead of it.

7. Partition interface
======================

7.1 Slice ports
---------------

The slices form two rows of four, fed from the west: ``u_slice0`` to
``u_slice3`` in the north row and ``u_slice4`` to ``u_slice7`` in the south
row. Every data signal between partitions joins neighbours and is registered
at its source. The ports of ``vfu_slice`` are listed below. Widths use the
sizes of the shared package (RECORD_W, RESULT_W and SLOTS = 8). The record
and result-slot formats (``record_t`` and ``result_t`` in that package) are
internal to ``vfu_top``, and the slice is verified only through the ports of
``vfu_top``.

================ ====== ========== ==========================================
Port             Dir    Width      Meaning
================ ====== ========== ==========================================
clk              in     1          core clock
scan_en          in     1          scan shift enable
scan_in          in     4          scan chain inputs
scan_out         out    4          scan chain outputs
slice_id         in     3          tied slice number
reset_in         in     1          core reset from the west, active high
reset_out        out    1          registered reset to the east
record_in        in     RECORD_W   beat record from the west
record_out       out    RECORD_W   registered beat record to the east
result_in        in     8 slots    result slots from the west
result_out       out    8 slots    registered result slots to the east
credit_in        in     8          credit slots from the east
credit_out       out    8          registered credit slots to the west
evict_in_data    in     128        eviction stream from the west
evict_in_valid   in     1
evict_in_last    in     1
evict_in_ready   out    1
evict_out_data   out    128        eviction stream to the east, registered
evict_out_valid  out    1
evict_out_last   out    1
evict_out_ready  in     1
================ ====== ========== ==========================================

7.2 Forward path
----------------

A slice registers ``record_in`` into ``record_out`` every cycle and keeps the
updates whose slice field equals ``slice_id``. Lane l of the slice takes the
updates whose tag bit 19 equals l (every update of the slice with one lane),
in index order, at most four in one record. A record with ``flush`` set carries no updates.

7.3 Result and credit slots
---------------------------

A slot is a ``result_t``. A slice places its own lanes' results in slots 0
(lane 0) and 1 (lane 1) of ``result_out`` and moves input slots 0 to 5 to
output slots 2 to 7, so that no two sources ever share a slot. At the east
end slot ``2(3-k)+l`` carries lane l of column k.

Credits move west the same way: a slice places one bit for each lane that
released a queue entry in bits 0 and 1 of ``credit_out`` and moves
``credit_in[5:0]`` to ``credit_out[7:2]``. At the west end bit ``2k+l``
belongs to lane l of column k. After a reset a slice clears its tables in
128 cycles and then returns 16 credits to each lane, one a cycle.

7.4 Slice timing
----------------

A hit update whose record is on ``record_in`` in cycle T, and whose lane
queue is empty, has its result on ``result_out`` in cycle T + 7 at the
latest. An update that misses passes through the allocator's three
registered steps (take, choose, decide) and issues once its initialization
has been accepted, so its result arrives in cycle T + 10 when the allocator
is idle. The allocator takes one miss every three cycles. The block's bound
of 27 cycles keeps three cycles in reserve, which such a beat uses up.

8. Clocks, resets and modes
===========================

8.1 Clocks
----------

The core clock ``clk`` runs at 1.45 GHz (period 0.6896 ns) and the fabric
clock ``hclk`` at 400 MHz (2.5 ns). They are asynchronous. In the shift mode
both ports carry a 200 MHz shift clock.

``hclk`` may have any frequency up to 400 MHz. It may stop once STATUS has
read BUSY = 0 and no AHB-Lite transfer is in progress, and it must run again
after a core reset, because the core then waits for a snapshot. While
``clk`` is stopped, CTRL, STATUS, CARVE and CLAMP are served with no wait
state. A counter read then waits, and a transfer started by COMMIT or FLUSH
keeps BUSY at 1, until ``clk`` runs again.

8.2 Resets
----------

``rst_n`` and ``hresetn`` assert asynchronously. Each passes through a
two-flop reset synchronizer with asynchronous clear in its own domain,
followed by two flops without a reset, whose output is the synchronous reset
of the domain. The core reset reaches each slice through one register in
every slice of the row.

* ``rst_n`` must stay low for at least 16 ``clk`` cycles.
* ``hresetn`` must stay low for at least 8 ``hclk`` cycles.

A reset of ``clk`` alone empties the map without eviction, clears the
pipeline and the reorder buffer, keeps the registers, and requests a fresh
snapshot. A reset of ``hclk`` alone returns the registers to their defaults
and leaves the core running with its last snapshot. No port accepts a
transfer while the logic behind it is in reset.

8.3 Configuration snapshot
--------------------------

The configuration reaches the core as a snapshot under a four-phase request
and acknowledge handshake through two-flop synchronizers. The data comes
from an ``hclk`` holding register that ``hresetn`` does not clear, and the
request falls only after the acknowledge. A transfer starts on a write of
CTRL.COMMIT or CTRL.FLUSH, or when the core asks for a snapshot after its
reset. Each beat carries the snapshot that the core holds at its
acceptance, and a header applies the one that it carries, so a frame
never mixes two configurations. A flush flag in the snapshot takes effect at
once.
Status counters are read through a second handshake of the same kind.

8.4 Modes
---------

There are two modes, func and shift. In shift both clock ports carry the
shift clock and ``scan_en`` is 1. Every flop is a scan flop except those of
the two reset synchronizers and the three flops that a reset pin sets or
clears directly (the AHB-Lite ready flop and the enables of ``res_tvalid``
and ``evict_valid``). Each slice has four chains and the top has six
``clk`` chains and two ``hclk`` chains of its own, 40 in all.

9. Registers
============

The AHB-Lite slave decodes ``ahb_haddr[11:0]``. Registers are 32 bits and
word aligned, and writes honour the byte lanes that ``ahb_hsize`` and the low
address bits select. Unmapped addresses read 0 and ignore writes. Every
response is OKAY. Reads of the status counters wait (``ahb_hreadyout`` low)
until the value has crossed from the core clock domain. ``hresetn`` sets
the flop behind ``ahb_hreadyout`` asynchronously, so it is high during a
fabric reset. An address phase that comes after ``hresetn`` has risen but
before the register file has left reset is taken, and its data phase is
held with ``ahb_hreadyout`` low until the reset has ended. It then
completes normally, and a counter read then waits for its value as usual.

======= ============= ==== =========== ========================================
Offset  Name          Acc  Reset       Fields
======= ============= ==== =========== ========================================
0x000   CTRL          W    0           [0] COMMIT: start a snapshot transfer;
                                       [1] FLUSH: start one with the flush flag
0x004   STATUS        R    0           [0] BUSY: a transfer is in progress;
                                       [1] PENDING: a commit waits for it
0x008   CARVE         RW   0x0000_0807 [2:0] N, carve samples (0 to 7);
                                       [7:4] FREE_CLASS; [15:8] FREE_STEP, signed
0x00C   CLAMP         RW   0x0000_7F80 [7:0] CLAMP_LOW, signed;
                                       [15:8] CLAMP_HIGH, signed
0x020   BEATS         R    0           pixel beats accepted
0x024   HEADERS       R    0           header beats accepted
0x028   OUTSIDE       R    0           hits and samples dropped outside the window
0x02C   EVICTIONS     R    0           bricks evicted
0x030   STALLS        R    0           cycles with ``pix_tvalid`` high and
                                       ``pix_tready`` low
======= ============= ==== =========== ========================================

A write of COMMIT or FLUSH while a transfer is in progress is held as
PENDING and starts a new transfer, with the register values of that moment,
when the current one ends. The core's counters are 32 bits, wrap, and are
cleared by the core reset.

10. Floorplan and clocking
==========================

10.1 Partitions and outline
---------------------------

The block has two levels, ``vfu_top`` and ``vfu_slice``. The slice is
hardened once and placed eight times, all in R0, with ``u_slice0`` to
``u_slice3`` in the north row from west to east and ``u_slice4`` to
``u_slice7`` in the south row. Slices are routed on M1 to M6 and the top on
M1 to M7.

The outline is set from the cell area of the first synthesis, at 54%
utilization of a slice with its macros counted and a die 2.2 times as wide
(west to east) as it is tall. The pins are fixed only after that. The
plan's estimate is derived below. It rests on about 9,500 flops of named
storage in each slice, and the measured figures replace it.

====================== ============================ =========================
Quantity               Derivation                   Plan estimate
====================== ============================ =========================
Payload banks          8 x 16.72 x 84.0 um          11,236 um2
Table macros           4 x 8.36 x 33.6 um           1,124 um2
Macros in a slice      sum of the two above         12,360 um2
Standard cells         from the named storage       6,100 um2
Slice                  (12,360 + 6,100) / 0.54      34,200 um2, 180 x 190 um
Die height             2 x 190 + 12                 392 um
Die width              2.2 x 392                    862 um
Slice columns          4 x 180 + 3 x 12             756 um
West and east regions  862 - 756                    106 um together
====================== ============================ =========================

The first synthesis with one lane a slice measured far more standard-cell
area than the plan's estimate, so the outline was set from the netlist of
that time after the scan swap: 8,796 um2 of standard cells, 152 um2 of
taps and 11,798 um2 of macros. At 54% these need a core of
20,746 / 0.54 = 38,419 um2. The slice's width is set by the top, whose die
must be 2.2 times as wide as it is tall with two rows of four slices, and
the core is rounded to whole sites (0.054 um) and rows (0.270 um). The rows
stop 0.54 um inside the die on every side. The RTL is frozen as of commit
db6719b, and the outlines that follow are stated in the table below. After
the freeze an RTL change needs a reason from a report, a review or a
failing test.

====================== ============================ =========================
Quantity               Derivation                   Measured
====================== ============================ =========================
Payload banks          8 x 16.72 x 84.0 um          11,236 um2
Table macros           2 x 8.36 x 33.6 um           562 um2
Standard cells         set at the outline           8,796 um2
Taps                   columns 25 um apart          152 um2
Core needed            (8,796 + 152 + 11,798)       38,419 um2
                       / 0.54
Slice core             194.724 x 197.370 um         38,433 um2
Slice outline          core + 2 x 0.54 um           195.804 x 198.450 um,
                                                    die_area_um2 38,857
Channels               222 sites and 44 rows        11.988 and 11.880 um
Top height             2 x 198.450 + 11.880         409.860 um
                       + 2 x 0.54
Top width              2.2 x 409.860, whole sites   901.692 um,
                                                    die_area_um2 369,567
East region            556 sites                    30.024 um
West region            901.692 - 30.024             52.488 um
                       - 4 x 195.804 - 3 x 11.988
====================== ============================ =========================

The frozen netlist holds 8,633 um2 of standard cells after the scan swap
and 154 um2 of taps, 53.6% of the slice core with the macros (the scan
database of commit 81df7ad's flow). Run synth-1 reported 18,473 um2 for
the slice, macros included, before the lookup was pipelined again.

The slice stands at 54.8% after placement and at 57.8% once the clock
tree, hold buffers and repair are in (sign-off of run route-1).

The west region holds the input, lift, hash, coalesce and dispatch units,
with the register file in its south-west corner. The east region holds the
result merge and the eviction merge.

10.2 Slice floorplan
--------------------

The eight banks of a slice stand in one row, 84 um tall, along its north
edge. They form four mirrored pairs (MY and R0) whose pins face a shared
channel of about 10 um, which holds the bank-side crossbar flops and hold
buffers. The four pairs take about 174 um (4 x (2 x 16.72 + 10)) of the
slice width. The logic band below the banks holds the forward, result and
eviction paths near the west and east edges, and the lanes, the allocator
and the two table macros of the lane between them. Banks are never stacked, because
revision B leaves a slice about 178 um tall, too short for two banks and a
logic band.

10.3 Pins
---------

The signal pins of ``vfu_slice`` lie on its west and east edges at equal
heights, so that every hop between neighbours is a straight wire across a
12 um channel. Its supply pins are M6 straps.

At the top the pixel pins lie on the west edge, the result pins on the east
edge and the eviction pins at the east end of the north edge. The AHB-Lite,
clock, reset and test pins lie on the south edge, the AHB-Lite pins with
``hclk`` and ``hresetn`` at its west end and ``clk`` at the central vertical
channel. West, east and south pins lie below 90% of the die height from the
start (353 um of the estimated 392 um), so that revision B keeps their
coordinates and layers. The north pins keep their order in revision B.

10.4 Channels and clocks
------------------------

The channels between slices are 12 um wide. They hold rows for the top's
clock buffers, repeaters and boundary buffers. The only functional logic in
them is the relay stages of the cross-die links, which are fenced into
60 um windows of the central horizontal channel at the crossings with the
vertical channels, because they act as the links' repeaters.

The ``clk`` tree is an H-tree whose root sits at the crossing of the central
vertical and horizontal channels, fed from the ``clk`` pin at the south end
of the central vertical channel. Its arms feed taps in the west region, at
the first and third crossings and in the east region, below which the
registers get a conventional tree. The window for port registers at both
levels is 34 ps from their mean clock arrival, because every hop between
slices runs register to register. At the top it holds for the slice clock
pins, for the top's port registers, and for the port registers of the
slices and the top taken together. A slice's clock pin leads its own
registers by the slice's insertion delay (about 219 ps at SS), so the slice
clock pins form a group of their own. ``make clock-skew`` measures these
groups on the routed layouts of both levels (run skew-1). ``hclk`` serves only the register file.
Clock gates are integrated clock-gate cells behind a wrapper, with their
test enable on ``scan_en``.

The port budgets of ``vfu_top`` (interface description, section 2.6) count
from a reference register inside ``vfu_top``, chosen for ``clk`` and
``hclk`` apart at each corner. It is the register outside the eight slices
and the macros whose clock arrival on the extracted wires, midway between
its early and late values, lies nearest the mean arrival of those
registers. The slices are left out because ``vfu_top`` is delivered as a
block whose timing views and sign-off time every slice as a macro, and the
integrator's budgets must count from the same register. Flat timing across
the hierarchy uses the same reference (run flat-3).

``scan_en``, the scan chains of the slices and the core reset reach the
slices through repeaters in the channels. The core reset then passes
through one register in each slice of a row, like the beat records.

10.5 Power grid and IR drop
---------------------------

Each slice carries its supply on M6 straps, which the M7 straps of the top
join. The static IR-drop limit of 3% is shared out equally, 1.5% inside a
slice and 1.5% at the top, because the drops of the two levels add. The
share was set from the measured drops, 0.73% in the slice (run
sign-off-slice-3) and 1.00% on VDD and 1.06% on VSS at the top (run
grid-1). The slice check uses
2.5 mW for each payload bank and 1.2 mW for each table macro, 22.4 mW for
a slice of one lane.

At the top each slice is an abstract, so the top's sign-off configuration
carries it as a macro load of its total power on the workload, spread over
its M6 supply pins. The plan estimates that power at 50 to 65 mW a slice
(24.8 mW of macros and 25 to 40 mW of logic), 400 to 520 mW for the eight.
The power measured on the workload replaces this estimate.

10.6 Revision B
---------------

Revision B removes a strip of 6% of the die height along the north edge. It
keeps the die width and the south edge and lowers the north edge. Each
slice row gives up 46 cell rows (12.42 um), so the outlines are those in
the table below, and the strip is 24.84 um (6.06% of revision A's height).

====================== ============================ =========================
Quantity               Revision A                   Revision B
====================== ============================ =========================
Slice outline          195.804 x 198.450 um         195.804 x 186.030 um
Top outline            901.692 x 409.860 um         901.692 x 385.020 um
Slice utilization      54% (outline)                57.6% (same cells)
====================== ============================ =========================

The netlist stays frozen. Revision B starts from revision A's final
netlist at each level, with every buffer taken out, the clock trees' among
them, so the logic that revision A's repair rebuilt and its scan chains are
kept. Both levels are then placed and routed again, and repair may only
size cells and add buffers, since a repair that rebuilds cones of logic on
its own makes the two revisions' logic differ. The top's placement checks
that each chain still holds revision A's order. The sign-off configuration
of each level in revision B compares its final netlist, ports and pin order
with revision A's final layout.

The west, east and south pins of the top keep revision A's coordinates and
layers, because they lie below 88% of revision A's height (360.68 um). The
``evict_*`` pins keep their places along the lowered north edge and their
order. The pins of the slice keep their order on its west and east edges.
Their band shrinks with the slice (4.0 to 96.03 um), and an M6 pin that
comes within one M6 pitch of a supply strap moves to M4.

The RTL, the constraints and the flow's scripts are shared by both
revisions, so that the flow rebuilds revision A's layout unchanged. The
settings that differ by revision are listed below.

========================== ==================== ==================== ==============================
Setting                    Revision A           Revision B           Reason
========================== ==================== ==================== ==============================
Slice die height           198.450 um           186.030 um           the strip of the late change
Top die height             409.860 um           385.020 um           two slice rows and a channel
Netlist                    synthesis            revision A's final,  frozen netlist, same chains
                                                buffers taken out
Repair                     sizing, buffers,     sizing and buffers   only buffers and sizes may
                           rebuilt logic        only                 differ (run revb-3)
Top core chain order       from placement       revision A's, kept   same scan chains
Top placement start        none                 revision A's final   its own placement overflowed
                                                placement, scaled    global routing (run revb-1)
Slice clock pins of the    on the tree's        leaf beside its      a long shared branch clocked
top                        leaves               driver, own buffer   u_slice4 45 ps late (run
                                                beside the pin       revb-3)
Column 0 slice clock pins  as the other slices  leaf on the trunk's  the west region's edge left
of the top                                      west arm, in the     u_slice4's feed no straight
                                                channel              track (run revb-6)
Record strips of the top   8.0 um               9.5 um               record pins 12% closer, same
                                                                     register density (run revb-1)
Slice routed repair        keeps hold buffers   takes out surplus    a payload bank input kept 54 ps
                                                hold buffers         of hold and missed setup by
                                                                     0.6 ps (run revb-5)
========================== ==================== ==================== ==============================

Each revision's sign-off configuration holds a goal on its die area
(38,858 um2 and 369,568 um2 in revision A, 36,426 um2 and 347,170 um2 in
revision B, slice and top), and the project's floorplan check holds the
slice's placed utilization to 60% in revision A and 65% in revision B.

11. Workload
============

11.1 Frames
-----------

The workload run drives the pixel input with raster-order frames of a
synthetic scene, as a camera delivers them. Each frame starts with a header
and sends its rows in order, two horizontally neighbouring pixels a beat,
with ``pix_tlast`` on its last beat. The scene holds a ground plane and walls
square to a map axis that the camera faces. Raster order matters because
neighbouring pixels then fall in the same voxels for many beats, which loads
single lanes far more than scattered pixels do. The camera moves between
frames, so that the map fills and bricks are evicted. The registers keep
their reset values, ``res_tready`` and ``evict_ready`` stay 1, and the run
ends with a flush.

11.2 Allocation rate
--------------------

The eviction port moves one brick in eight cycles. At 1.1 pixels a cycle it
keeps up with at most 1 / (8 x 1.1) = 0.114 new bricks a pixel, so the
workload must allocate fewer than 0.11 bricks a pixel. It must still evict,
so that the figures include eviction traffic.

11.3 Figures
------------

The run reports the figures listed below. Cycles are counted from the first
accepted beat to the last, and every pixel beat counts as two pixels.

====================== ================================================ =======
Figure                 Definition                                       Limit
====================== ================================================ =======
pixels per lane cycle  pixels accepted per ``clk`` cycle, divided by    >= 0.55
                       the number of lanes in a slice
stall share            cycles with ``pix_tvalid`` = 1 and               \-
                       ``pix_tready`` = 0, divided by cycles with
                       ``pix_tvalid`` = 1
split rate             pixel beats that dispatch splits into more than  \-
                       one record, divided by pixel beats
allocation rate        bricks allocated, divided by pixels accepted     < 0.11
====================== ================================================ =======

A split depends only on the updates of a beat, so the reference model gives
the split rate. Because the run ends with a flush, the bricks allocated equal
the final EVICTIONS count. The first figure is printed as
``FIGURE pixels_per_lane_cycle``. The run also writes the switching activity
that the power and IR-drop checks use.

12. Resets at the ports
=======================

The table below gives the state of each port during a reset of one domain
alone and in the cycles after its release. Edges are counted on the port's
own clock from the fall of the reset pin, starting with the first edge that
comes after the fall (a fall at the same instant as an edge counts from the
next one). A value given from an edge is driven just after that edge, so a
receiver samples it from the next edge. A reset reaches the flops of its
domain through the synchronizer and its two further flops, and the core
reset reaches the east region through the slices of a row, so the outputs
change a few edges after the pin. ``res_tvalid`` and ``evict_valid`` are the
exception: each passes through an enable that ``rst_n`` clears
asynchronously, so they fall with the pin, after the wire from the pin to
the east region (bounded to two ``clk`` periods). Section 8.2 gives what each reset does
inside the block.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - Port
     - During ``rst_n``
     - After ``rst_n``
     - During ``hresetn``
     - After ``hresetn``
   * - ``pix_tready``
     - 0 from the third edge at the latest. Beats accepted after the fall
       of ``rst_n`` are lost without results.
     - 0 until the core holds a snapshot and every lane has credit, no
       earlier than 128 cycles after the release. Pixel beats before the
       first header are dropped (section 2.4).
     - unaffected
     - unaffected
   * - other ``pix_*``
     - ignored
     - normal
     - unaffected
     - unaffected
   * - ``res_tvalid``
     - 0 while ``rst_n`` is low. Beats in flight get no result.
     - 0 until the result of the first beat accepted after the release.
     - unaffected
     - unaffected
   * - ``evict_valid``
     - 0 while ``rst_n`` is low. A brick can end before
       ``evict_last``, and resident bricks are lost without eviction.
     - 0 until a brick allocated after the release is evicted.
     - unaffected
     - unaffected
   * - ``res_tdata``, ``res_tlast``, ``res_tuser``, ``evict_data``,
       ``evict_last``
     - no meaning while the valid is 0
     - no meaning while the valid is 0
     - unaffected
     - unaffected
   * - ``res_tready``, ``evict_ready``
     - ignored
     - normal
     - unaffected
     - unaffected
   * - ``ahb_hreadyout``
     - 1, except that a status counter read waits until the core has left
       reset
     - normal
     - 1 (section 9)
     - 1, except in the data phase of a transfer whose address phase is
       sampled before the register file has left reset, at the fourth edge
       after the release (the fifth when the release meets an edge). That
       data phase is held with 0 until the edge after and then completes
       normally.
   * - ``ahb_hrdata``
     - registers read normally
     - counters read 0 plus the events since the release
     - no meaning
     - CTRL, STATUS, CARVE and CLAMP read their reset values, and the
       counters keep their counts
   * - ``ahb_hresp``
     - 0
     - 0
     - 0
     - 0
   * - other ``ahb_*``
     - normal
     - normal
     - ignored
     - normal
   * - ``scan_out``
     - not reset, no meaning in the functional mode
     - no meaning
     - not reset
     - no meaning

When both resets overlap, the core requests its snapshot only once the
register file has left reset, so ``pix_tready`` stays 0 until then and the
core takes the reset values of CARVE and CLAMP. The outcome of a reset that
meets a snapshot transfer or a status read is listed with the other requests
that meet, in section 5 of the Barcoo-VFU Interface.
