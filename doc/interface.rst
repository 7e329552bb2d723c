.. ===========================================================================
.. interface.rst
.. Ports, registers and integration of vfu_top
.. ===========================================================================

====================
Barcoo-VFU Interface
====================

1. Block
========

``vfu_top`` takes two pixels a beat on a 320-bit AXI4-Stream at its west
edge and returns one 96-bit result beat for every input beat at its east
edge, in input order. Evicted bricks leave for the map DMA on a 128-bit
valid/ready stream at the east end of the north edge. An AHB-Lite slave at
the west end of the south edge holds the configuration and the status
counters. The three streams run on the core clock ``clk``, and the AHB-Lite
slave runs on the fabric clock ``hclk``, which is asynchronous to it.

The beat, record and word formats are those of sections 2.1 to 2.8 of the
specification, and the clock rates and reset lengths those of section 8.
Latency is specified in section 4, stall events in section 5 and the
workload throughput in section 11.

2. Ports
========

2.1 Pixel input
---------------

The pixel input lies on the west edge and is timed by ``clk``. Its ports are
listed below.

============== ==== ===== ===================================================
Port           Dir  Width Function
============== ==== ===== ===================================================
pix_tdata      in   320   two pixels (section 2.1 of the specification) or a
                          frame header (section 2.2)
pix_tvalid     in   1     beat valid
pix_tready     out  1     the block accepts the beat
pix_tlast      in   1     copied to ``res_tlast`` of the beat's result,
                          otherwise unused
pix_tuser      in   1     1 for a header beat, 0 for a pixel beat
============== ==== ===== ===================================================

2.2 Result output
-----------------

The result output lies on the east edge and is timed by ``clk``. Its ports
are listed below.

============== ==== ===== ===================================================
Port           Dir  Width Function
============== ==== ===== ===================================================
res_tdata      out  96    two pixel records, or the frame number of a header
                          (section 2.7 of the specification)
res_tvalid     out  1     result beat valid
res_tready     in   1     the sink accepts the result beat
res_tlast      out  1     ``pix_tlast`` of the input beat
res_tuser      out  1     ``pix_tuser`` of the input beat
============== ==== ===== ===================================================

2.3 Eviction output
-------------------

The eviction output lies at the east end of the north edge and is timed by
``clk``. Its ports are listed below.

============== ==== ===== ===================================================
Port           Dir  Width Function
============== ==== ===== ===================================================
evict_data     out  128   voxel word of bank 0 to 7 of the evicted brick, in
                          that order (section 2.8 of the specification)
evict_valid    out  1     eviction beat valid
evict_ready    in   1     the map DMA accepts the beat
evict_last     out  1     marks the eighth beat of a brick
============== ==== ===== ===================================================

2.4 Configuration
-----------------

The AHB-Lite slave lies at the west end of the south edge and is timed by
``hclk``. Its ports are listed below. HBURST, HPROT and HMASTLOCK are not
ports of the block, and a burst is served as a sequence of single
transfers.

============== ==== ===== ===================================================
Port           Dir  Width Function
============== ==== ===== ===================================================
ahb_hsel       in   1     slave select
ahb_haddr      in   12    byte address
ahb_htrans     in   2     transfer type (NONSEQ and SEQ are served alike)
ahb_hwrite     in   1     1 for a write
ahb_hsize      in   3     0 byte, 1 halfword, 2 word
ahb_hwdata     in   32    write data, in the data phase
ahb_hready     in   1     bus ready from the interconnect
ahb_hreadyout  out  1     slave ready
ahb_hrdata     out  32    read data
ahb_hresp      out  1     always 0 (OKAY)
============== ==== ===== ===================================================

2.5 Clocks, resets and test
---------------------------

The clock, reset and test ports lie on the south edge, at the positions
given in section 10.3 of the specification. They are listed below.

============== ==== ===== ===================================================
Port           Dir  Width Function
============== ==== ===== ===================================================
clk            in   1     core clock, and the shift clock in the shift mode
rst_n          in   1     core reset, active low, asserted asynchronously
hclk           in   1     fabric clock, and the shift clock in the shift mode
hresetn        in   1     fabric reset, active low, asserted asynchronously
scan_en        in   1     shift enable, 0 in the functional mode
scan_mode      in   1     1 throughout test, 0 in the functional mode
scan_in        in   40    scan chain inputs
scan_out       out  40    scan chain outputs
============== ==== ===== ===================================================

The scan chains are assigned to the ports as listed below, with s the slice
number (0 to 7) and j the chain of that slice (0 to 3).

====================== ========= ==========================================
Bits                   Clock     Chain
====================== ========= ==========================================
4s + j                 clk       chain j of slice s (``u_slice0`` to
                                 ``u_slice7``)
37:32                  clk       top chains 0 to 5
39:38                  hclk      top chains 6 and 7
====================== ========= ==========================================

2.6 Port timing
---------------

The external delays below are taken from the requirements and apply at
every corner. Input delays are measured to the pin from the launching edge
and output delays from the pin to the capturing edge, both against the
port's own clock.

================================================ ====== ===== ====== =======
Ports                                            Edge   Clock Input  Output
================================================ ====== ===== ====== =======
pix_tdata, pix_tvalid, pix_tlast, pix_tuser      west   clk   275 ps
pix_tready                                       west   clk          310 ps
res_tdata, res_tvalid, res_tlast, res_tuser      east   clk          345 ps
res_tready                                       east   clk   345 ps
evict_data, evict_valid, evict_last              north  clk          310 ps
evict_ready                                      north  clk   310 ps
ahb_* inputs                                     south  hclk  1.0 ns
ahb_hreadyout, ahb_hrdata, ahb_hresp             south  hclk         1.1 ns
================================================ ====== ===== ====== =======

The scan ports in the functional mode and every port in the shift mode are
timed with the budgets listed below. The scan ports carry no data in the
functional mode. In the shift mode the tester drives and samples every port
at a fifth of the 5 ns shift period.

================================================ ====== ===== ====== =======
Ports                                            Mode   Clock Input  Output
================================================ ====== ===== ====== =======
scan_in, scan_out 37:0                           func   clk   100 ps 100 ps
scan_in, scan_out 39:38                          func   hclk  100 ps 100 ps
pix_*, res_*, evict_*, scan_in, scan_out 37:0    shift  clk   1.0 ns 1.0 ns
ahb_*, scan_in, scan_out 39:38                   shift  hclk  1.0 ns 1.0 ns
================================================ ====== ===== ====== =======

Each input is driven by ``BUFx4_ASAP7_75t_R`` and each output drives 6 fF,
which is one buffer input and about 30 um of wire. Every port has its own
buffer at the boundary, so a pin loads its driver with one buffer input.
``rst_n`` and ``hresetn`` are asynchronous to every clock. They reach the
clear inputs of their reset synchronizers, the enables of ``res_tvalid`` and
``evict_valid`` (``rst_n``) and the set input of the flop behind
``ahb_hreadyout`` (``hresetn``).

3. Transfers
============

3.1 Pixel and result streams
----------------------------

The pixel and result streams follow AXI4-Stream without TKEEP, TSTRB, TID
and TDEST, so every byte of a beat is valid.

``pix_tready`` is driven from a register and does not depend on
``pix_tvalid`` in the same cycle. It can fall in any cycle, with or without
a beat offered, on each stall event of section 5 of the specification.

Every accepted beat gives exactly one result beat, in input order. This
holds for a header beat and for a pixel beat accepted before the first
header after a core reset. At most 44 beats are accepted and not yet
returned (32 in the reorder buffer, one in the output register and 11 in
the front end). A sink that holds ``res_tready`` low stalls the pixel input
after at most 44 beats, or fewer when another stall event comes first. While
``res_tvalid`` is 0, ``res_tdata``, ``res_tlast`` and ``res_tuser`` carry no
meaning. In a record whose valid bit is 0 the label and value fields are 0.

3.2 Eviction stream
-------------------

The eviction stream uses the same valid/ready rule. A brick is exactly eight
beats with ``evict_last`` on the eighth, and the beats of two bricks never
interleave. ``evict_valid`` may fall between two beats of one brick. Bricks
of different coordinates leave in any order, and two evictions of one
coordinate leave in the order in which they took place. A map DMA that holds
``evict_ready`` low stalls the slices that have a brick to evict, and
through their credits the pixel input.

3.3 AHB-Lite transfers
----------------------

Writes and reads of CTRL, STATUS, CARVE, CLAMP and unmapped addresses
complete with no wait state. A read of a status counter (0x020 to 0x030)
holds ``ahb_hreadyout`` low until the value has crossed from the core clock
domain, and returns the count of some ``clk`` cycle between the read's
address phase and its last data cycle. IDLE and BUSY transfers get a
zero-wait OKAY response. Byte and halfword writes change only the bytes
that ``ahb_hsize`` and ``ahb_haddr[1:0]`` select, and reads return the whole
word.

3.4 Configuration and flush
---------------------------

A write of 1 to CTRL.COMMIT starts a snapshot transfer that copies CARVE
and CLAMP, with their values at the start of the transfer, to the core.
STATUS.BUSY is 1 until the transfer has ended. A header takes the latest
snapshot that the core holds when the header is accepted, and every beat
uses the pose and configuration of the last header accepted before it. A header
accepted after STATUS has read BUSY = 0 for a transfer uses that transfer's
snapshot. A header accepted while BUSY is 1 may use the old or the new one.

A write of 1 to CTRL.FLUSH starts the same transfer with the flush flag
set, so the register values are committed as well. When the flag reaches
the core, a flush marker is placed between two accepted beats. Every brick
resident at the marker is evicted after all updates of the beats ahead of
it, and beats behind the marker allocate new bricks. The marker lies after
every beat accepted before the data phase of the FLUSH write ends and before
every beat accepted after STATUS has read BUSY = 0. One flush evicts at most
2,048 bricks (16,384 beats), because each slice can hold all 256 of its
bricks (section 6 of the specification). The end of a flush is not
signalled.

4. Registers
============

4.1 Register map
----------------

The AHB-Lite slave decodes ``ahb_haddr[11:0]``, and its registers are 32
bits wide and word aligned. They are listed below. Unmapped addresses read 0
and ignore writes.

======= ========== ==== ============ ========================================
Offset  Name       Acc  Reset        Reset by
======= ========== ==== ============ ========================================
0x000   CTRL       W    0            holds no state, reads 0
0x004   STATUS     R    0            ``hresetn``
0x008   CARVE      RW   0x0000_0807  ``hresetn``
0x00C   CLAMP      RW   0x0000_7F80  ``hresetn``
0x020   BEATS      R    0            ``rst_n``
0x024   HEADERS    R    0            ``rst_n``
0x028   OUTSIDE    R    0            ``rst_n``
0x02C   EVICTIONS  R    0            ``rst_n``
0x030   STALLS     R    0            ``rst_n``
======= ========== ==== ============ ========================================

Writes to the read-only registers are ignored. Reserved bits read 0 and
ignore writes.

4.2 Control and status
----------------------

The fields of CTRL and STATUS are listed below. COMMIT and FLUSH act on a
write of 1 and hold no state, so a write of 0 does nothing. A write that sets
both starts one transfer with the flush flag.

======== ======== ========== ===============================================
Register Bits     Field      Function
======== ======== ========== ===============================================
CTRL     0        COMMIT     start a snapshot transfer
CTRL     1        FLUSH      start a snapshot transfer with the flush flag
CTRL     31:2     \-         reserved
STATUS   0        BUSY       a snapshot transfer is in progress
STATUS   1        PENDING    a write of COMMIT or FLUSH waits for the
                             current transfer
STATUS   31:2     \-         reserved
======== ======== ========== ===============================================

A write of COMMIT or FLUSH while BUSY is 1 sets PENDING, and one more
transfer starts when the current one ends, with the register values of that
moment. Further writes while PENDING is 1 start nothing more, but a FLUSH
among them sets the flush flag of the waiting transfer. A transfer that the
core requests after its own reset also sets BUSY.

4.3 Configuration
-----------------

The fields of CARVE and CLAMP are listed below. They reach the core only
through a snapshot transfer.

======== ======== ============ ======= =======================================
Register Bits     Field        Reset   Function
======== ======== ============ ======= =======================================
CARVE    2:0      N            7       carve samples for each pixel (0 to 7)
CARVE    3        \-           0       reserved
CARVE    7:4      FREE_CLASS   0       class that a carve sample adds to
CARVE    15:8     FREE_STEP    8       increment of a carve sample, signed
CARVE    31:16    \-           0       reserved
CLAMP    7:0      CLAMP_LOW    -128    lower log-odds bound, signed
CLAMP    15:8     CLAMP_HIGH   127     upper log-odds bound, signed
CLAMP    31:16    \-           0       reserved
======== ======== ============ ======= =======================================

4.4 Status counters
-------------------

The counters are 32 bits wide and wrap. They count in the core clock
domain, so a core reset clears them and a fabric reset leaves them alone.
Their events are listed below.

========== ==================================================================
Counter    Event
========== ==================================================================
BEATS      pixel beat accepted, including one before the first header after
           a core reset
HEADERS    header beat accepted
OUTSIDE    hit, or carve sample that is taken and not a repeat, whose voxel
           lies outside the map window, except in beats before the first
           header after a core reset
EVICTIONS  eighth beat of an evicted brick transferred
STALLS     ``clk`` cycle with ``pix_tvalid`` = 1 and ``pix_tready`` = 0
========== ==================================================================

BEATS, HEADERS and STALLS count an event at the second ``clk`` edge after
it. OUTSIDE counts the drops of a beat at the second edge after the beat
leaves the sample stage, which is the ninth edge after its acceptance when
the front end does not stall. The eviction event crosses the die from the
eviction port to the counters, so EVICTIONS counts a brick at the sixth
``clk`` edge after the transfer of its eighth beat. A read can therefore
miss bricks transferred up to six cycles before the count that section 3.3
gives.

5. Requests that meet
=====================

Where two requests meet on one voxel, brick, set, bank or register, the
outcome is the one listed below. Where the order is free, the testbench must
accept each order named. Cases inside a slice are visible at the ports only
through the results, the evicted bricks and the latency.

.. list-table::
   :header-rows: 1
   :widths: 26 56 18

   * - Case
     - Outcome
     - Order
   * - Both pixels of a beat hit one voxel
     - One update holds the evidence of both pixels. Both records show the
       same label and value, and both are flagged fresh when the update
       allocated the brick.
     - fixed
   * - A hit and a carve sample, or two carve samples, in one voxel of one
       beat
     - One update carries the summed increment and is clamped once. The
       hit's record includes the carve increment.
     - fixed
   * - One voxel in consecutive beats
     - The updates are applied in beat order with no stall, and the later
       record shows the voxel after both.
     - fixed
   * - Several updates to one new brick, in one beat or in consecutive beats
     - One brick is allocated. Only the record of a hit whose update
       allocated it is flagged fresh.
     - fixed
   * - Misses from both lanes of a slice into one set in one cycle
     - The misses are served one after the other, and each key gets its own
       brick. If the set has one invalid way, the second miss evicts a
       victim chosen at that moment.
     - either lane first
   * - A probe of a set in the cycle in which the allocator writes it
     - The probe reads the old ways, and the lane also matches its own
       allocations that are not yet visible, so no key takes a second brick.
       An update that hits a way being invalidated is written before the
       victim is read, and appears in its eviction.
     - fixed
   * - Two lanes, the evictor or a brick initialization on one bank in one
       cycle
     - One of them waits (bank conflict). Map contents and results are
       unchanged, and the beat is outside the latency bound.
     - free
   * - A victim with updates in flight
     - The victim is read only after every update that holds it has been
       written, and its eviction contains them. The next update to that key
       allocates a new brick.
     - fixed
   * - One brick coordinate evicted twice
     - The first eviction leaves before the second. Bricks of different
       coordinates leave in any order, a whole brick at a time.
     - fixed for one coordinate
   * - AHB-Lite write of CARVE or CLAMP during a snapshot transfer
     - The register takes the write at once. The transfer carries the values
       at its start, and the new value reaches the core with the next COMMIT
       or FLUSH.
     - fixed
   * - COMMIT or FLUSH while a transfer is in progress
     - Handled as PENDING (section 4.2).
     - fixed
   * - Two snapshots reach the core before a header is accepted
     - The header applies the later one.
     - fixed
   * - FLUSH during traffic
     - The flushed bricks hold the map exactly as the beats ahead of the
       marker left it. Evictions of the flush and later set-conflict
       evictions interleave a whole brick at a time.
     - marker at any beat boundary in the window of section 3.4
   * - A header with the previous frame in flight
     - Beats ahead of the header keep their own pose and configuration, and
       the result beats keep input order. The input stalls while the
       coefficients are formed.
     - fixed
   * - Pixel beats after a core reset and before the first header
     - Accepted and counted in BEATS. They update nothing, and every pixel
       with a depth other than 0 returns a record flagged dropped.
     - fixed
   * - Status counter read during a core reset
     - The read waits until the core has left reset and returned the count,
       which is then 0 or the count since the reset.
     - fixed
   * - COMMIT during a core reset
     - BUSY stays 1 until the core has left reset. The transfer then
       delivers the snapshot that the core needs after its reset.
     - fixed
   * - Core reset during a snapshot transfer
     - After the reset the core receives a complete snapshot, never part of
       one.
     - fixed
   * - Fabric reset during a snapshot transfer
     - The core keeps its previous snapshot or receives the complete new
       one, never a mixture. A PENDING write is lost.
     - either
   * - AHB-Lite transfer in the first cycle after ``hresetn`` rises
     - The transfer is held in its data phase until the register file has
       left reset, and then completes normally.
     - fixed

6. Resets
=========

The state of every port during each reset and in the cycles after it is
given in section 12 of the specification, and the minimum reset lengths in
section 8.2. Each clock must run while its own reset is low, because every
flop outside the two reset synchronizers is reset synchronously, apart
from the three that a reset pin sets or clears directly (specification,
section 8.4).

After a core reset the pixel input stays closed until the core has received
a snapshot, so ``hclk`` must also run then. A reset of one domain alone
leaves the other domain's ports working, apart from the cases of section 5
that cross between the domains.

7. Integration notes
====================

The notes below concern the blocks that connect to ``vfu_top``.

* The map DMA and the result sink must be reset with ``rst_n``. A core reset
  can end a brick before ``evict_last`` and drops the results of the beats in
  flight, and a sink that stays out of reset would join the cut brick to the
  next one. For the same reason neither may be reset alone while the block
  runs.
* The pixel source need not be reset with ``rst_n``. Pixel beats that it
  sends after a core reset and before the next header are accepted, update
  nothing and return dropped records, so the source should restart with a
  header.
* The AHB-Lite master and its interconnect are reset with ``hresetn``.
* Software configures the block by writing CARVE and CLAMP, writing
  CTRL.COMMIT and waiting for STATUS.BUSY = 0. The new values apply from the
  next header.
* The map DMA must accept a whole flush, up to 2,048 bricks. Holding
  ``evict_ready`` low stalls the pixel input once the eviction buffers of
  the slices are full.
* The neighbouring blocks must drive each input at least as strongly, and
  load each output no more, than section 2.6 assumes.
* In the functional mode ``scan_en`` and ``scan_mode`` are tied to 0.
