.. ===========================================================================
.. mutants_slice_3.rst
.. Slice mutants after the replacement-policy checks
.. ===========================================================================

=====================================================
Run mutants-slice-3: replacement-policy checks
=====================================================

The table run of the testbench now predicts each victim of the slice's
brick table from the replacement rules of the specification, and drives
bursts of hits into one bank so that its write buffer fills and drains.
The slice's draw was run with
``signoff run signoff/vfu_slice.toml --only design,bench,mutants -j 4``
and the top's with ``--only design,bench,mutants,coverage``, on the
testbench that commit 45f0816 holds.

1. Figures
==========

The draws before and after are listed below.

=============== ================== ================== ===========
Draw            mutants-slice-2    mutants-slice-3    Bar
=============== ================== ================== ===========
Slice, all      23 of 30           28 of 30           26
Slice, control  17 of 20           18 of 20           14
Top, all        n/a                27 of 30           26
Top, control    15 of 20           16 of 20           14
=============== ================== ================== ===========

The top's coverage stayed at 99.70% of lines and 99.18% of branches.

2. Survivors
============

Four survivors are left. Each changes only what the specification leaves
open, so no test written from it can tell them apart:

* the sweep's clear of the looked-up reference bit (slice 0), which acts
  only when a lookup meets a sweep clear, and the sweeper's order and pace
  are not specified;
* the free pool's consume flag for one brick, which changes only brick
  numbering, the sweeper's first targets and empty-pool stalls;
* the wrap's candidate select (control), which matters only for a way held
  by an allocation in flight during a wrap, which the wrap rule does not
  describe;
* the probe's full flag (control), which changes only whether the reserved
  brick or a pool brick is used.

3. Limits
=========

The checks assume that the sweeper stays idle while a slice holds 248
bricks or fewer, and take the last victim as unknown after a core reset.
Only slice 0 is followed in detail. One caught mutant (a last-victim bit
that flips every cycle) depends on timing: it was caught with the table
run's default seed and on six of seven other seeds. The testbench's twelve
runs took 34.6 s of CPU time in the slice's run; on a loaded machine the
sign-off command measured up to 61 s, against the 40 s budget.
