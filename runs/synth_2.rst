.. ===========================================================================
.. synth_2.rst
.. Slice synthesis after the lookup was re-pipelined
.. ===========================================================================

====================================================
Run synth-2: slice synthesis with the new lookup
====================================================

The allocator now serves a miss in three registered steps (take, choose,
decide), the free pool searches sixteen bricks a cycle in the background
instead of encoding 256 at once, ``slice_id`` is registered, and the lane
queue stages a record's updates for a cycle before writing them. A hit
still issues three cycles after its record arrives, while an allocating miss
now issues six cycles after it.

============================ =========== ===========
Figure                       synth-1     synth-2
============================ =========== ===========
Cells                        42,640      44,579
Registers                    12,188      13,651
Area (um2)                   18,473      19,019
Worst slack (est.)           -4,035 ps   -215 ps
============================ =========== ===========

The worst remaining paths, as the estimate gives them, run from
``record_in`` through the staged update selection to the side-queue pointer
and the table read address (-215 to -169 ps), from the flush walk to the
table write (-189 ps), and in the payload from the update stage's brick
register to the bank macros (-116 ps). The Murphi model was not run again
for the three-step allocator.
