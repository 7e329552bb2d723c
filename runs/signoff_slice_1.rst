.. ===========================================================================
.. signoff_slice_1.rst
.. First whole sign-off run of the slice
.. ===========================================================================

=====================================================
Run sign-off-slice-1: first whole run on the slice
=====================================================

The sign-off command ran every check on the routed slice of run route-1
(``signoff run signoff/vfu_slice.toml``, 45 minutes). It passed 25 checks
and failed three:

::

   FAIL  structure    4 of 6 items passed, 49 s
   FAIL  mutants      0 of 2 items passed, 1460 s
           fail all: 63.333 % (at least 85), 19 of 30 caught
           fail control: 60 % (at least 70), 12 of 20 caught
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL vfu_slice (not signed off): 25 passed; failed: mutants, structure, record

The structure check found the 88 tied outputs and 110 unread inputs of the
lane-1 result and credit slots, which a one-lane slice keeps so that its
pin list and the top's hops stay those of a two-lane slice. They are now
listed under ``[[allow]]`` with that reason, and the check passes alone.
The record check needs ``runs/signoff.csv``, which a run with ``--record``
writes. The slice's own mutant draw differs from the top's, and its
survivors (the allocator's back-pointer and last-victim updates, a victim
candidate select, the probe's issue load and full flag) are listed in
``signoff/pending``.

The main figures of the passing checks are listed below.

============================== ===================== =====================
Figure                         Measured              Limit
============================== ===================== =====================
Setup slack, func, SS          +5.3 ps               0
Hold slack, func, FF           +8.0 ps               0
Clock skew                     25.0 ps               n/a
Port register skew, SS         8.2 ps                34.5 ps
Clock latency, SS              232 ps                n/a
Clock pin slew, TT             28.1 ps               60 ps
IR drop, VDD and VSS           0.72% and 0.73%       2% inside a slice
Power on the workload, TT      93.9 mW               n/a
DRC outside stock rules        0                     0
LVS opens and shorts           0 and 0               0
Router violations              0                     0
Utilization                    57.8%                 n/a
Synthesized cells              45,591                108,000
============================== ===================== =====================

The IR drop counts the macros' power from their Liberty and the limits of
the specification, and the power comes from a simulation without cell
delays, so both are estimates. DRC ran on 80 of the die's 400 windows.
Macros are black boxes in LVS. The ``rtl`` check rests on 20,000 random
cycles for three allocator coordinate bits. The scan outputs are not
compared by the equivalence checks.
