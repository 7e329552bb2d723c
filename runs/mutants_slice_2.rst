.. ===========================================================================
.. mutants_slice_2.rst
.. Slice mutants under every bench run
.. ===========================================================================

==================================================
Run mutants-slice-2: slice mutants, all bench runs
==================================================

The slice's own mutant draw was run again with
``signoff run signoff/vfu_slice.toml --only design,bench,mutants`` after
the slice's design file was given all twelve runs of the top's testbench.
Its first whole run (sign-off-slice-1) tested the mutants with the
workload run alone, so the directed runs never saw them.

1. Figures
==========

The figures before and after are listed below. The mutants are placed in
``u_slice0``, and the run took 385 s.

=============== ================== ================== ===========
Draw            sign-off-slice-1   mutants-slice-2    Bar
=============== ================== ================== ===========
All modules     19 of 30           23 of 30           26
Control logic   12 of 20           17 of 20           14
=============== ================== ================== ===========

2. Survivors
============

Six of the seven survivors of the full draw change which brick the
allocator evicts, or when, and leave every result and every evicted word
consistent: the sweep's clear of the looked-up reference bit, the clear of
a reference bit on a served eviction and on a sweep, two bits of a set's
last victim, and the free pool's consume flag. The seventh is a write
buffer's drain flag. The bench checks the contents of each evicted brick,
not the choice of victim, so these need tests that predict the victim from
the replacement rules of the specification (section 6). The control draw's survivors are a victim-candidate select,
the last-victim update and the probe's full flag.
