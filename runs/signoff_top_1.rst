.. ===========================================================================
.. signoff_top_1.rst
.. First whole sign-off run of the top
.. ===========================================================================

=================================================
Run sign-off-top-1: first whole run on the top
=================================================

The sign-off command ran every check on the routed top of run route-1
(``signoff run signoff/vfu_top.toml``), rebuilt on commit 72f7ae8 after the
clock tree's buffers were renamed. A first attempt on the layout before
that stopped in every check that reads the final netlist, because the
trunk buffer and the net it drove were both named ``clock_centre``.

The checks that failed, with the fix made or the reason that none was
made, are listed below.

=============== =========================================================== ===========================================
Check           Failure                                                     Action
=============== =========================================================== ===========================================
structure       ``ahb_hresp`` tied to OKAY, ``ahb_htrans[0]`` and the       listed under ``[[allow]]`` (commit ec90249)
                upper half of ``ahb_hwdata`` unread
gatesim         latency run from random start states: no beat counted as    the bench counts holds only outside the
                unstalled, because a result held during the core reset      core reset (commit 647e9f1); the gate-level
                marked every later beat as stalled                          runs then passed 24 of 24
slack           setup -42.3 ps at SS, 6 of 42,455 endpoints (coalesce to    open, in ``signoff/pending``
                dispatch's south record strip), one result output -3.4 ps,
                and the slices' clock pins 1.4 ps under their minimum
                period
electrical      29 pins over the 320 ps slew limit at SS, all on repair     open, in ``signoff/pending``
                buffers (worst 408.5 ps)
=============== =========================================================== ===========================================

The checks that passed include lock, size, design, equivalence and the
RTL comparison, the bench (16 of 16 items), coverage, mutants (both bars
met), crossings, grid, placement, macros, LVS,
power and DRC. The slice is timed by its routed Liberty views as given, so
paths inside it are left to the slice's own run and to flat timing. DRC ran
on 747 of the die's 3,731 windows. The power check counts each slice with
the 93.9 mW of its own run.

The static IR drop on VDD at the top reached 2.06% (14.4 mV), above the
top's 1% share of the 3% limit, while the slice's 0.73% and the top's
together stay at 2.79%. When this record was written, the run had not yet
finished its clocks, routing, constraint and exception checks, nor the IR
drop on VSS.
