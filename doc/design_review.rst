.. ===========================================================================
.. design_review.rst
.. Review findings on the plan and their cover
.. ===========================================================================

========================
Barcoo-VFU Design Review
========================

1. Findings
===========

The plan was reviewed against the requirements before design work began,
by working concrete cases through its units, budgets, floorplan, clocks and
resets. Rows R1 to R16 come from the first review and rows R17 to R21 from a
second review of the same plan. Rows R22 to R25 were found in the unit
tests and the first placement of the design. Each row gives the failing case, the fix now
in the specification or the reason for none, and the testbench run or
implementation run that covers it. A row stays open until that run has
passed. Work that changes the architecture is reviewed in the same way.
A row marked closed is covered by bench runs that pass in the function step
of continuous integration, or by the first synthesis for R10.

The findings are listed below. Section numbers refer to the specification,
and the bench runs are those of the top-level testbench. After its last
core reset, bench run core_reset fills slice 0 to the sweeper's reserve,
checks which brick each set-conflict miss evicts while the sweeper runs,
and checks that the four free bricks and the lane's reserved brick are all
allocated while ``evict_ready`` is low. The same sequence runs alone as
``+test=victim``, which is not one of the twelve listed runs.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 18 8

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - State
   * - R1
     - Two keys that differ only in the home lane share slice, set and 19
       tag bits. With a 19-bit stored tag, lane 1 hits the brick of lane 0
       and writes into it.
     - serious
     - The stored tag has 20 bits and includes the home lane (2.5, 6).
     - bench run table, protocol model
     - closed
   * - R2
     - Both lanes miss in one cycle and one table write lands late, so the
       lane's next update to that brick misses again and takes a second
       brick.
     - serious
     - Each lane matches its own allocations until the allocator reports
       them visible, and the allocator serializes misses into one set (6).
     - bench run table, protocol model
     - closed
   * - R3
     - A reused brick, or one first used after a core reset, keeps old or
       power-up log-odds, and its spare bits mix two coordinates.
     - serious
     - Allocation writes the zero word with the coordinate bits to all
       eight banks through the forwarding write buffers (3.2, 6).
     - bench runs table and core_reset
     - closed
   * - R4
     - A new brick maps to a full set whose four reference bits are all set
       while the sweeper is idle, and the lane waits forever.
     - serious
     - The four bits are cleared and the way after the set's last victim is
       taken (6).
     - bench runs table and core_reset, protocol model
     - closed
   * - R5
     - A brick allocated by one update becomes the victim of the next miss
       into its set before the first update is written, which then lands in
       the brick's next owner.
     - serious
     - A victim waits until no lane, write-back stage or write buffer holds
       it, and allocation sets the reference bit (6).
     - bench run table, protocol model
     - closed
   * - R6
     - Two bricks on one ray share a home lane, so one record brings eight
       updates to a lane queue that takes four a cycle.
     - serious
     - Dispatch splits the beat, hits first, and the split counts as a
       stall (5, 7.2).
     - bench run split, split rate from bench run workload
     - closed
   * - R7
     - Neighbouring pixels keep one lane busy, and hits queue behind carve
       updates for 28 to 36 cycles with no stall listed.
     - serious
     - A beat's hit goes first in its lane, and dispatch stalls when a hit
       would wait behind more than two updates (4.1, 5).
     - bench run latency
     - closed
   * - R8
     - A diagonal ray puts a carve sample in the hit voxel and two samples
       in one voxel, and a short depth carves the camera's own voxel and
       the space behind it.
     - serious
     - Samples are taken only while d - k is at least one voxel, and
       repeats of the hit or the previous sample are dropped (2.4).
     - bench run geometry
     - closed
   * - R9
     - The ``clk`` pin lies in a channel without cell rows, about 370 um
       from the nearest row, giving a slew near 0.7 ns and about 145 ps of
       skew between slice clock pins.
     - serious
     - The channels hold rows for clock buffers, repeaters and boundary
       buffers, and the clock is an H-tree from the central crossing (10).
     - top clock tree, port skew at SS
     - closed; on the routed top the slice clock pins lie within 22.1 ps
       of their mean, the top's port registers within 11.1 ps and the port
       registers of both levels within 33.6 ps at SS (run skew-1)
   * - R10
     - The planned storage alone needs about 9,500 flops a slice, so the
       planned cell area was low and the slice would sit at 59%.
     - serious
     - The outline and pins are set from the first synthesis (10.1).
     - first synthesis, utilization check
     - closed
   * - R11
     - At SS about 520 ps of a cycle is left for logic, and a 16 x 16
       multiply (about 655 ps) and a tournament argmax (about 860 ps) do not
       fit.
     - serious
     - Each multiply-add is one tree cut by a register over two cycles, and
       argmax compares all 105 pairs at once.
     - placed timing at SS, then sign-off timing of both levels
     - closed. Sign-off setup slack at SS is +5.4 ps in the slice (run
       sign-off-slice-7) and +7.4 ps at the top (run sign-off-top-5)
   * - R12
     - A fabric reset while the core captures a snapshot gives the core
       defaults or a mixture, and a core reset alone returns the core's
       copy to defaults.
     - serious
     - The snapshot comes from a holding register that ``hresetn`` does not
       clear, the request falls after the acknowledge, and the core asks for
       a fresh snapshot after its reset (8.3).
     - bench runs core_reset, fabric_reset and reset_length
     - closed
   * - R13
     - Under continuous traffic the pipeline is never idle, so a
       configuration or flush that waits for idle never takes effect.
     - minor
     - A snapshot applies at the next header, increments and bounds travel
       with each beat, and a flush travels as a marker (3.1, 8.3).
     - bench runs registers and flush
     - closed
   * - R14
     - The hits of both lanes of one slice finish in one cycle and share one
       result slot.
     - minor
     - One result slot for each lane, with a pixel mask for a hit coalesced
       from both pixels (7.3).
     - bench run latency
     - closed
   * - R15
     - Folding the intrinsics into the rotation needs 1/fx and 1/fy, and
       there is no divider.
     - minor
     - The header carries the inverse focal lengths (2.2).
     - bench run geometry
     - closed
   * - R16
     - A core reset in the fourth beat of an eviction ends the brick without
       ``evict_last``, and the map DMA sees the next brick as twelve beats.
     - minor
     - The map DMA and the result sink must be reset with ``rst_n``
       (interface, integration notes).
     - bench run core_reset
     - closed
   * - R17
     - Raster-order frames put neighbouring pixels in the same voxels for
       many beats. With a random hash some bricks of one ray share a lane in
       a third of the beats, and the block falls to about 0.75 pixels a
       cycle against 1.1.
     - serious
     - The hash gives neighbouring bricks different lanes (2.5). A wall seen
       square on still gives each brick's lane two updates a beat, which
       limits such frames to 1.0 pixel a cycle, because no carve update is
       merged into one already queued. The workload is measured on
       raster-order frames (11), and the row stays open with its figure if
       the throughput falls short.
     - bench run workload
     - closed
   * - R18
     - The top-level IR-drop check has no figure for the current of the
       slices, whose macros are hidden in the slice abstract, so it loads
       the M7 straps with the top's own cells only and can pass a weak grid.
     - serious
     - The top's sign-off configuration carries each slice's power, macros
       and logic on the workload, as a macro load on its supply pins, and
       the 3% limit is shared equally between the two levels (10.5).
     - sign-off IR drop at the top
     - closed. 1.10% on VDD and 1.29% on VSS against the top's 1.5%
       share in the top's whole run on the route-5 layout (run
       sign-off-top-5), 1.82% and 2.02% with the slice's drop
   * - R19
     - Two hits of one beat, in the same lane of two columns, need one
       result slot in one cycle. Four such beats make the last result four
       cycles late, and with no queue a result is lost.
     - serious
     - Each source lane has its own result slot, shifted by one position at
       each hop (7.3).
     - bench run latency
     - closed
   * - R20
     - Pixel beats that follow a core reset in mid-frame have no pose or
       configuration, and would write false evidence into the emptied map.
     - serious
     - Beats before the first header after a core reset update nothing and
       return dropped records (2.4).
     - bench run core_reset
     - closed
   * - R21
     - A reset asserted asynchronously reaches the synchronous reset logic
       of different flops at different times, so a live snapshot can load a
       mixture and ``pix_tready`` can go metastable.
     - serious
     - Two flops without reset follow each reset synchronizer, and their
       delay is counted in the minimum reset length (8.2).
     - bench runs core_reset, fabric_reset and reset_length
     - closed
   * - R22
     - A lane stalled on a set-conflict eviction keeps taking hit records
       within its sixteen queue credits, while its side queue of class
       vectors holds four, so the side queue overflows.
     - serious
     - The side queue holds eight entries and dispatch keeps at most eight
       hits outstanding per lane, counted until each result reaches the
       east region (4.1).
     - bench runs table (every lane queue) and random (one drawn lane
       queue). A lane stopped on a set-conflict eviction with
       ``evict_ready`` low takes a gapless stream of one-hit beats, and the
       pixel port must stop after exactly eight hits. A run fails if no
       lane is seen held at the limit. The lane queue's own assertion
       reports a side-queue overflow in every RTL run.
     - closed. Both runs pass, and every lane queue tried stopped at eight
       hits.
   * - R23
     - The reorder buffer's ready limit of 30 ignored three allocations in
       flight, so 33 beats could be held in 32 entries.
     - serious
     - The limit counts every allocation stage between dispatch and the
       buffer, including the relay stages across the die.
     - every bench run, which bounds the occupancy from below at the ports
       once the pixel port has been stopped for eight cycles and fails
       above 32, and bench run backpressure, which fills the buffer at one
       beat a cycle with the results stopped. A 33rd beat would also reuse
       a live sequence number and lose a result, which the result checks
       of every run catch.
     - closed. The filled buffer holds 32 beats, and no run shows more.
   * - R24
     - The front end and the result merge exchanged allocations, ready and
       hit returns across the whole die in one cycle, which the plan forbids.
     - serious
     - Three or four relay stages along the channels on each link, fenced
       into windows of the central channel at the crossings (10.4).
     - placed timing at SS
     - closed at placement (+17.2 ps, run route-1 top)
   * - R25
     - An allocating miss passes the allocator's three registered steps, so
       its result reaches the east region three cycles after a hit's and a
       beat with an allocating hit uses the whole latency reserve.
     - minor
     - Accepted. The latency run measures the bound on such beats (7.4).
     - bench run latency, with 48 beats whose hits allocate in sets with a
       free way, spaced so that they meet no stall event, then the same
       beats on resident bricks.
     - closed. Allocating beats take 27 cycles at most (24 for the same
       beats resident), and resident beats 26 over the whole run.
   * - R26
     - The allocator's choice excludes a way that the take cycle's table
       write rewrote. Without the exclusion, a decision that puts a reserved
       brick into a victim's way, followed in the next cycle by a retake of
       the other lane whose view still shows the victim, could evict that
       brick twice. The pipeline model never reaches this case at its size,
       and passes with the exclusion removed.
     - minor (two lanes only)
     - The RTL has the exclusion. The case needs two lanes in a slice, and
       the block is built with one, so it cannot occur here. A slice of two
       lanes would need a directed test: misses E (lane 0) and F (lane 1)
       into one set with one empty way in one record, and a lane 0 miss G
       right behind E, with every result and evicted brick compared with an
       in-order model.
     - none (protocol model, section 3, shows the gap)
     - open
