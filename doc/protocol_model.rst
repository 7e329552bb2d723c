.. ===========================================================================
.. protocol_model.rst
.. Brick-table protocol models, rules and tests
.. ===========================================================================

=======================================
Brick-Table Protocol Models
=======================================

1. Design
=========

The brick-table protocol of ``vfu_slice`` (Barcoo-VFU Voxel Fusion Unit,
sections 6 and 7.4) is checked by two Murphi models. Both run at the smallest
size at which requests collide, so every bound below is a model size and not
a slice size.

The message model (``model/brick_messages.m``) treats the lanes, the
allocator with its sweeper, the evictor and the payload as agents that
exchange messages over ordered channels. A message that its receiver does
not expect in its current state is an error.

The pipeline model (``model/brick_pipeline.m``) steps the lookup, the
allocator and the payload cycle by cycle as the RTL builds them. It holds
the table read that returns the old way in the cycle of a write, the set
copies of the probe's read and compare stages, the compare stage's request
states, the allocator's take, choose and decide steps, the reserve refill
and the free pool's search, the reference bits and the clock rule, the
sweeper, the eviction queue with its issue-register check, the evictor's
hold, the init word, and the four update stages with their forwarding and
merge.

Both models check the same four properties, listed below.

=============== =============================================================
Property        Check
=============== =============================================================
Ownership       No key is held in two ways or maps to two bricks, and no
                brick is held in two ways. An update reaches only a brick
                initialized for its own key. The pipeline model also keeps
                every brick in exactly one place (pool, reserve, table,
                eviction path or a reused victim).
Data            A new brick starts from the init word of its own key. No
                update is lost in the read-modify-write, and an eviction
                reads the value of the last update that the brick took. In
                the pipeline model the last check rests on the order check,
                because its store holds every write-back (rule 6.3).
Order           No update reaches a brick after its eviction read, and every
                update taken by a lane is applied once before the slice
                drains. The pipeline model also fails an eviction read while
                any compare, issue register or update stage still holds an
                update for the brick.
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
Updates in flight    1 queued, 2 in the       2 in lane 0, 3 in lane 1,
                     issue channel            3 in the slice
Eviction queue       2 messages               2 entries (slice 4)
Write buffer         not modeled              one forwarding store
Data                 owner key only           value mod 2 and key per brick
==================== ======================== ===============================

K0 and K1 are twin keys. They share set and tag and differ only in the home
lane bit (tag bit 19), so a compare that drops that bit would merge them. K0,
K1 and K2 fall in one set of two ways, so that set overflows, and the lanes'
reserved bricks leave the pool short, so the sweeper runs and meets sets
whose reference bits are all set.

In the pipeline model an update is in flight from its pop into the read
stage to its write-back. A lane pops an update only when the RTL's probe is
ready and the limits above allow it.

3. Results
==========

``make model`` builds each model with rumur 2025.02.02 (``--threads 4``),
compiles the checker with ``cc -O2 -mcx16`` (GCC 12.4) and runs it with a
limit of 300 s. The table below gives the figures of the final models from
that command. The machine carried other work during the runs, so the times
vary from run to run.

=============== =========== ============== ========= ===============
Model           States      Rules fired    Time (s)  Result
=============== =========== ============== ========= ===============
brick_messages  6,248,439   25,479,608     193       No error found
brick_pipeline  4,535,419   8,890,076      83        No error found
=============== =========== ============== ========= ===============

The message model's time includes the liveness proof of "slice drains". The
pipeline model carries no liveness property (section 7).

The pipeline model found no fault in the RTL. To show that its checks can
fail, it was run with one rule of the RTL removed at a time. The results
are listed below.

=============================================== ======================================= =========
Rule removed                                    First failing check                     States
=============================================== ======================================= =========
Issue-register check on the eviction request    eviction read while an update holds     11,025
                                                the brick
Stage 3 in the evictor's hold                   update after its brick was read for     3,499
                                                eviction
Prior-write exclusion in the choice             none                                    4,538,563
=============================================== ======================================= =========

The prior-write exclusion is not reached at these sizes. After a retag or a
drop, the way that the take cycle's write rewrote shows a held brick or an
invalid way, and neither is a candidate. The exclusion is needed only after
a decision that puts a reserved brick in a victim's way, when the other
lane is taken again in the next cycle and its view still shows the victim,
which no allocation holds. A run with a fourth key (K3 in lane 1) and one
update in flight per lane (854,614 states) passes with and without the
exclusion, so that case is left to simulation.

4. Rules for the slice
======================

The rules below are those of the RTL that the pipeline model follows,
including the decisions that the specification, section 6, leaves open.
Rules 4.2, 4.5, 4.6, 4.7, 4.8 and 4.10 go back to the counterexamples in
section 5.

4.1 The table compare uses all 20 tag bits, including the home lane bit, and
matches only valid ways.

4.2 The table macro returns the set as it was before a write in the same
cycle. The probe's read and compare stages each keep a copy of their set and
patch it with the previous cycle's table write, so every compare sees the
table as it stands at the start of its cycle. A compare in the cycle of a
write still sees the old way. The pipeline model asserts in every cycle that
each held copy equals the table.

4.3 A miss that sees an invalid way asks the allocator only while its lane
holds a reserved brick. A miss into a full set asks at once. The request
holds the compare stage, and the full flag of its first compare stays with
it until it is served.

4.4 The allocator takes the requests of both lanes in one cycle, chooses a
way for each in the next and serves one of them, lane 0 first, in the third.
No request is taken and the sweeper rests while a choice or decision is
under way, so at most one miss is served in three cycles. A lane that is not
served keeps its request and is taken again with a fresh view of the set.

4.5 The choice sees the set of the take cycle with the take cycle's table
write and the current cycle's write (only ever a sweeper drop) applied. The
candidates are the valid ways whose brick no allocation holds and that
neither write rewrote. The choice takes the first candidate whose reference
bit is clear. When every candidate is referenced, their bits are cleared and
the first candidate after the set's last victim is taken. The last-victim
pointer changes only on a set-conflict victim. An allocation holds its brick
from its service until its first update leaves the compare stage.

4.6 A choice of an invalid way is served when an init can start and the miss
saw an invalid way, its lane holds a reserved brick or the pool has a brick
ready. It takes the reserved brick first and a pool brick otherwise. A
choice in a full set is served when it found a victim and the eviction queue
has room, and for a miss that saw an invalid way also when an init can
start. A lane that is not served asks again. A miss that saw
the set full rewrites the victim's way with its own tag and the victim's
brick, and that brick is initialized for the new key after its eviction
read, in place of that cycle's service. A miss that saw an invalid way puts
its reserved brick in the victim's way, and the victim returns to the pool
after its eviction read.

4.7 The sweeper counts only the pool and the bricks that are draining into
it. A brick held in a lane's reserve register is not free for this count.
The sweeper skips a brick that an allocation holds, clears a set reference
bit and takes a brick only when its bit is clear.

4.8 The table write of a decision or a drop is made in the next cycle,
together with the victim's entry into the eviction queue. A request leaves
the queue only while no issue register holds its brick, and the evictor
reads only while update stages 1 to 3 do not hold it. A compare in the cycle
of the write can still hit the old way. Its update is then in the issue
register in the next cycle, which is the first cycle in which the request
can leave the queue.

4.9 One init starts per cycle. An accepted init word is forwarded to every
later read and drops the write-buffer words of the brick's earlier contents.
A lane loads the first update of a new brick into its issue register in the
cycle in which the brick's init is accepted, and not before.

4.10 A bank read returns in the update's stage 1, where the result of the
update in stage 3, else that in stage 4, else the bank word with the write
buffers and the init word is taken. Stage 2 takes the result of the update
in stage 3 when both address the same word.

4.11 An evicted brick's words are undefined for the models until its next
init, so any read of a brick that has not been initialized since power-up
or since its eviction is an error.

5. Counterexamples and directed tests
=====================================

The final models find no counterexample. Each counterexample found while the
protocol was being modeled is listed with the rule that it led to and a
directed test at the ports of ``vfu_slice``. P4 and P5 were found on an
earlier pipeline model with a table of pending allocations, which the set
copies of rule 4.2 have since replaced. Their tests still apply.

Keys are given as (set, tag) in the records' updates for slice 0. A, B, C
and D are lane 0 tags 0x00010, 0x00020, 0x00030 and 0x00040, and A' is
0x80010, the twin of A in lane 1. Every test compares each result (label and
value) and each evicted brick (all eight words, coordinate bits included)
with a model that applies the updates in order, and it fails if results or
credits stop returning.

The counterexamples are listed below.

===== ================ =========================================================
Test  Source           Failing case and rule
===== ================ =========================================================
P1    message model    Both lanes allocated the twins K0 and K1 into one set.
                       Lane 0 then missed K2 into the full set with all
                       reference bits set, and the clock rule took K1's way
                       before K1's first update had issued. The evictor found
                       no holder, read the brick, and K1's update reached it
                       after the read. Rule 4.5.
P2    message model    Lane 0 missed K2 into a full set and stalled. The
                       sweeper then freed a way of that set, and the free
                       brick went to lane 0's reserve register. The request
                       waited for a pool brick that never came. Rule 4.6.
P3    message model    With lane reserves counted as free, lane 0 held the
                       only free brick while only hitting, and lane 1 missed
                       with an empty reserve. The sweeper stayed idle and
                       lane 1 stopped. Rule 4.7.
P4    pipeline model   A new brick was visible to the missed update's lane
                       only until the end of the table write cycle. The
                       missed update, whose own compare came one cycle later,
                       found neither the brick nor a usable read and the lane
                       stopped. Rule 4.2.
P5    pipeline model   The allocator gave lane 1's twin K1 the way of K0 (its
                       bit cleared by the sweeper) in cycle t. Lane 0 read the
                       table for K0 in cycle t and got the old way. With the
                       hold check on issued updates only, the evictor passed
                       in the cycle in which lane 0's compare moved the stale
                       hit into its issue register, and that update reached
                       the brick after the eviction read. Rule 4.8.
P6    pipeline model   Two updates to one word accepted two cycles apart. The
                       second read missed the first, which was in the write
                       stage and not yet in the write buffer, and one
                       increment was lost. Rule 4.10 (forwarding).
P7    pipeline model   Two updates to one word accepted in consecutive
                       cycles. Without the merge the second add used the old
                       word. Rule 4.10 (merge).
===== ================ =========================================================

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

P6. Send two updates to one voxel so that they reach the bank two and three
cycles apart, and repeat with the other lane's updates to the same bank in
between. The second result shows both increments.

P7. Send two updates to one voxel in consecutive cycles, and repeat with
three. Each result shows every earlier increment.

6. Decisions in the pipeline model
==================================

The points below had to be decided to model the RTL at this size. Each is
either exact for the checked properties or a stated restriction.

6.1 The slice reloads its take registers in every cycle and decides from the
load of the choose cycle. The model carries the key and full flag of the take
cycle into the decision instead. It asserts at every decision that they equal
the served lane's request, which holds because a request keeps its compare
stage.

6.2 The model holds each set copy already patched with the cycle's table
write, where the RTL holds it unpatched and patches it with the previous
cycle's write. A compare sees the same set either way, and the model keeps
no stale word that the RTL would overwrite.

6.3 The write buffers, the held init word and the bank are one store per
brick. A write-back is seen by every read that returns in a later cycle, and
an accepted init replaces the brick's word. Buffer depth and the early drain
are not modeled.

6.4 A brick out of the table keeps no reference bit and no back-pointer in
the model. Neither is read again before the brick's next allocation sets
them, except the back-pointer of a victim that a stalled miss will reuse,
which is kept.

6.5 The bank has one user per cycle, which is one lane, the evictor or none.
A cycle with no user writes a held init word. A bank closed by a full write
buffer is covered only by the other users' cycles and the init word's
cycles.

6.6 The reference bits used by a choice are those of the take cycle,
including that cycle's hits and sweeper clear, as in the RTL. A hit in the
choose or decide cycle therefore does not protect its way from being taken
as the first unreferenced candidate. This changes only which way is
replaced, not the checked properties.

7. Left out
===========

The message model leaves out the table read latency (a probe sees the table
as it stands), the set copies (a missed update waits for its brick
instead), the payload data path, more than one voxel word per brick, bank
conflicts, flush and reset. Its lane queue holds one update and its channels
hold two messages. Per-voxel order rests on its ordered channels and is not
checked by a counter.

The pipeline model leaves out the second set and key K3, so the sweeper and
set conflicts meet in one set, and the case that needs the prior-write
exclusion of rule 4.5 is not reached (section 3). It has one bank and one word per brick, so
the eight-word eviction read, bank conflicts between lanes on different
banks, two users of different banks in one cycle and the crossbar are not
modeled. Updates in flight are limited to two in lane 0, three in lane 1 and
three in the slice, because deeper lanes did not finish within the 300 s
limit. The update stages of a lane therefore hold at most three updates,
where the slice can hold four, and at most one lane holds more than one
update at a time. Data is a counter mod 2, so a loss of two increments
would not show. The lane queue, its side queue, credits, results, flush,
reset, the 128-cycle table clear and the eviction stream are not modeled.
The evictor takes a new request in the cycle after its last one is done,
where the slice waits for its eviction buffer to empty. The free pool
searches one window, so it has no brick ready for exactly one cycle after a
take, where the slice can search up to sixteen windows. The pipeline
model carries no liveness property, so a request that waits forever while
the sweeper keeps turning would not be reported.

Model status: complete
