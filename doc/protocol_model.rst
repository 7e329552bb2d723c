.. ===========================================================================
.. protocol_model.rst
.. Brick-table protocol models, rules and tests
.. ===========================================================================

=======================================
Brick-Table Protocol Models
=======================================

1. Design
=========

The brick-table protocol of ``vfu_slice`` (specification, section 6) is
checked by two Murphi models before its RTL is written. Both run at the
smallest size at which requests collide, so every bound below is a model
size and not a slice size.

The message model (``model/brick_messages.m``) treats the lanes, the
allocator with its sweeper, the evictor and the payload as agents that
exchange messages over ordered channels. A message that its receiver does
not expect in its current state is an error. The pipeline model
(``model/brick_pipeline.m``) steps the lookup and the payload cycle by cycle,
with the table read that returns the old way in the cycle of a write, the
pending-allocation tables, the allocator, the reference bits and the clock
rule, the sweeper, the hold check, the write buffer with forwarding, the
same-voxel merge and the eviction read.

Both models check the same four properties, listed below.

=============== =============================================================
Property        Check
=============== =============================================================
Ownership       No key is held in two ways or maps to two bricks, and no
                brick is held in two ways. An update reaches only a brick
                initialized for its own key.
Data            A new brick starts from the init word. No update is lost in
                the read-modify-write, and an eviction reads the value of the
                last update that the brick took.
Order           No update reaches a brick after its eviction read, and every
                update taken by a lane is applied once before the slice
                drains.
Deadlock        The message model proves that the slice can always drain.
                The pipeline model reports a state from which no cycle
                changes anything.
=============== =============================================================

2. Model sizes
==============

Both models use two lanes and three bricks, and keep one free brick in the
pool where the slice keeps four of 256. The remaining sizes are listed below.

==================== ======================== ===============================
Item                 Message model            Pipeline model
==================== ======================== ===============================
Sets x ways          2 x 2                    1 x 2
Keys                 4                        3
Lane 0 keys          K0 (set 0), K2 (set 0)   K0, K2
Lane 1 keys          K1 (set 0), K3 (set 1)   K1
Voxel words          1 per brick              1 per brick, one bank
Updates in a lane    1 queued, 2 in the       probe, issue, read and write
                     issue channel            stages
Write buffer         not modeled              2 entries
Data                 owner key only           value mod 2 per brick
==================== ======================== ===============================

K0 and K1 are twin keys. They share set and tag and differ only in the home
lane bit (tag bit 19), so a compare that drops that bit would merge them. K0,
K1 and K2 fall in one set of two ways, so that set overflows, and the lanes'
reserved bricks leave the pool short, so the sweeper runs and meets sets
whose reference bits are all set.

3. Results
==========

``make model`` builds each model with rumur 2025.02.02 (``--threads 4``),
compiles the checker with ``cc -O2 -mcx16`` (GCC 12.4) and runs it with a
limit of 300 s. The table below gives the figures of the final models from
that command, with the peak memory from ``/usr/bin/time -v`` on the same
checkers.

=============== =========== ============== ========= ========= ===============
Model           States      Rules fired    Time (s)  Memory    Result
=============== =========== ============== ========= ========= ===============
brick_messages  6,248,439   25,479,608     108       511 MB    No error found
brick_pipeline  12,370,075  35,946,918     115       604 MB    No error found
=============== =========== ============== ========= ========= ===============

The message model's time includes the liveness proof of "slice drains". The
pipeline model carries no liveness property, because its proof did not end
within the 300 s limit (section 6).

4. Rules for the slice
======================

The rules below are the decisions that the models needed and that the
specification, section 6, leaves open. Rules 4.3, 4.4, 4.6, 4.8 and 4.10
come from counterexamples in section 5.

4.1 The table compare uses all 20 tag bits, including the home lane bit, and
matches only valid ways.

4.2 A probe that misses sends a request to the allocator and holds its
update in the compare stage. The allocator serves one request per cycle,
lane 0 first. It decides from its own state at the time it serves the
request and not from the table read that the lane made, because another
lane, an earlier miss or the sweeper may have changed the set since then.

4.3 A miss that saw an invalid way takes the lane's reserved brick. A miss
that saw a full set and then finds an invalid way when it is served also
takes the lane's reserved brick, or a pool brick when the lane has none.
Otherwise such a miss can wait for a pool brick while the only free brick
sits in its own lane's reserve.

4.4 The sweeper counts only the pool and the bricks that are draining into
it. A brick held in a lane's reserve register is not free for this count.
Otherwise one lane can hold the last free brick while the other lane's miss
waits forever with the sweeper idle.

4.5 When a miss finds the set full, the allocator takes a victim by the
clock rule. For a miss that already holds a reserved brick, the victim's way
is rewritten with the new tag and that brick in one write, and the victim's
brick returns to the pool after its eviction read. For a miss that saw the
set full, the lane stalls. The victim's way is rewritten with the new tag
and the victim's own brick, and that brick is initialized for the new key
only after its eviction read, when the lane is released.

4.6 A brick that an allocation still holds is never a victim. This covers a
brick in a pending-allocation entry of either lane and a brick whose way is
claimed by a stalled miss (rule 4.5). The clock rule and the sweeper both
skip such ways. The rule "clear all bits and take the way after the last
victim" runs over the remaining ways only, and the last-victim pointer of a
set changes only on a set-conflict victim.

4.7 The allocator writes the way in both lane copies and hands the init word
to the write buffers in the same cycle. A lane issues no update to a new
brick before that cycle. One init enters the write buffers per cycle, so the
init of a reused victim brick (rule 4.5) takes the place of that cycle's
allocator service.

4.8 A pending-allocation entry stays until the end of the cycle after the
table write. A probe whose table read was made in the cycle of the write
gets the old way, and it must still find the entry when it compares in the
next cycle.

4.9 The pending-allocation table holds two entries per lane. The pipeline
model asserts that it never overflows under rules 4.2 and 4.8.

4.10 The hold check before an eviction read covers the probe compare
(including a match in the pending-allocation table), the issue register,
every payload stage and the write buffers. It is evaluated in every cycle in
which the evictor waits, and the read starts only in a cycle that follows a
cycle with no holder. A probe that read the table in the cycle of the
invalidating write holds the old pointer, so the check must see it.

4.11 A bank read forwards from the write stage of the same cycle, then from
the write buffer from newest to oldest, then from the bank. The merge stage
takes the result of the update one stage ahead when both address the same
word. Every update between a word's read and its entry into a write buffer
must be covered by one of these two paths.

4.12 An evicted brick's words are undefined for the models until its next
init, so any read of a brick that has not been initialized since power-up
or since its eviction is an error.

5. Counterexamples and directed tests
=====================================

Each counterexample found during the modeling is listed with the fix that it
led to and a directed test at the ports of ``vfu_slice``. Keys are given as
(set, tag) in the records' updates for slice 0. A, B, C and D are lane 0
tags 0x00010, 0x00020, 0x00030 and 0x00040, and A' is 0x80010, the twin of
A in lane 1. Every test compares each result (label and value) and each
evicted brick (all eight words, coordinate bits included) with a model that
applies the updates in order, and it fails if results or credits stop
returning.

The counterexamples are listed below.

===== ================ =========================================================
Test  Source           Failing case and fix
===== ================ =========================================================
P1    message model    Both lanes allocated the twins K0 and K1 into one set.
                       Lane 0 then missed K2 into the full set with all
                       reference bits set, and the clock rule took K1's way
                       before K1's first update had issued. The evictor found
                       no holder, read the brick, and K1's update reached it
                       after the read. Fixed by rule 4.6.
P2    message model    Lane 0 missed K2 into a full set and stalled. The
                       sweeper then freed a way of that set, and the free
                       brick went to lane 0's reserve register. The request
                       waited for a pool brick that never came. Fixed by rule
                       4.3.
P3    message model    With lane reserves counted as free, lane 0 held the
                       only free brick while only hitting, and lane 1 missed
                       with an empty reserve. The sweeper stayed idle and
                       lane 1 stopped. Fixed by rule 4.4.
P4    pipeline model   A pending entry retired at the end of the table write
                       cycle. The missed update, whose own compare came one
                       cycle later, found neither the entry nor a usable read
                       and the lane stopped. Fixed by rule 4.8.
P5    pipeline model   The allocator gave lane 1's twin K1 the way of K0 (its
                       bit cleared by the sweeper) in cycle t. Lane 0 read the
                       table for K0 in cycle t and got the old way. With the
                       hold check on issued updates only, the evictor passed
                       in the cycle in which lane 0's compare moved the stale
                       hit into its issue register, and that update reached
                       the brick after the eviction read. Fixed by rule 4.10.
P6    pipeline model   Two updates to one word accepted two cycles apart. The
                       second read missed the first, which was in the write
                       stage and not yet in the write buffer, and one
                       increment was lost. Fixed by rule 4.11 (forwarding).
P7    pipeline model   Two updates to one word accepted in consecutive
                       cycles. Without the merge the second add used the old
                       word. Fixed by rule 4.11 (merge).
===== ================ =========================================================

P4 to P7 were found by running the pipeline model with the rule in question
removed. The model with the rule passes.

The directed tests for these cases are given below.

P1. Fill set 5 through lane 0 with A, B and C and hit each of them so that
their reference bits are set. Send A' (lane 1) into set 5, and in the record
on the next cycle send D (lane 0) into set 5. Repeat with A' one to four
cycles before D. A''s first result must be fresh and show only its own
increment, no evicted brick may mix A' with another key, and a flush must
evict A' with exactly its own updates.

P2. Fill the map until the pool holds the sweeper's reserve, with set 5 full
of lane 0 bricks whose bits are set. Send a lane 0 miss E into set 5, and
keep lane 1 idle so that the sweeper invalidates a set 5 way while E waits.
E's result must return, and the eviction stream must carry exactly the one
victim.

P3. Fill the map until the pool is empty apart from the lane reserves. Then
send only hits through lane 0 and a stream of distinct misses through
lane 1. Every lane 1 result must return, and the sweeper must evict bricks.

P4. Send one update to a new brick, then a second update to the same voxel
on the next cycle, then a third two cycles later. Only the first result is
fresh, the results show one, two and three increments, and a flush evicts
one brick for that key.

P5. Fill set 5 with A, B, C and D through lane 0 with A's bit clear. Send A'
(lane 1) into set 5 and, on the same cycle and on each of the next three
cycles in separate runs, an update to A through lane 0. The increments to A
must appear either in A's eviction or in a fresh brick for A, never in no
brick and never in A'.

P6. Send two updates to one voxel so that they reach the bank two cycles
apart, and repeat with the other lane's updates to the same bank in between.
The second result shows both increments.

P7. Send two updates to one voxel in consecutive cycles, and repeat with
three. Each result shows every earlier increment.

6. Left out
===========

The message model leaves out the table read latency (a probe sees the table
as it stands), the pending-allocation table (a missed update waits for its
brick instead), the payload data path, more than one voxel word per brick,
bank conflicts, flush and reset. Its lane queue holds one update and its
channels hold two messages. Per-voxel order rests on its ordered channels
and is not checked by a counter.

The pipeline model leaves out the second set and key K3, so the sweeper and
set conflicts meet in one set. It has one bank, so the eight-word eviction
read, bank conflicts between lanes on different banks and the crossbar are
not modeled. Its payload stages are one read stage, one merge and add stage
and one write stage, where the slice has a two-cycle read and an argmax
stage, so rule 4.11 must be applied to the slice's own stage count. Data is
a counter mod 2, so a loss of two increments would not show. Updates enter
a lane only into an empty probe, so the lane queue, its side queue, credits,
results, flush, reset and the 128-cycle table clear are not modeled.
Per-voxel order rests on the in-order lane stages and the eviction-read
check, because an order counter made the model too large for the limit, and
the liveness proof was dropped for the same reason. The allocator's priority
is fixed (lane 0 first), and the bank's user is chosen freely in every
cycle, which covers eviction back-pressure.

Model status: complete
