.. ===========================================================================
.. flat_3.rst
.. Flat timing with the top's own budget reference
.. ===========================================================================

=====================================================
Run flat-3: flat timing with the top's own reference
=====================================================

Flat timing (``make flat-timing CHECK_THREADS=2``, commands in
``tools/checks.mk``) ran on the routed netlists and parasitics of the slice
of run route-2 and the top of run grid-1 (commit 0ed9ff8), every slice copy
with its own parasitics, one mode and corner a session. The four sessions
took 4 minutes on two threads.

1. Cause
========

Run grid-1 missed hold at FF in the functional mode by 13.0 ps, from
``res_tready`` into ``u_result_merge.occupied[0]``, where the top's
sign-off passes (hold +1.4 ps). The budget of that input counts from the
register nearest the mean clock arrival. The flat session read the
committed constraints before the parasitics, and sign-off's
``at_mean_arrival`` ranked every register of the linked design. The top's
sign-off differs in both respects. It times each slice as a macro, so only
the top's own registers are ranked, and it reads the constraints after its
extraction.

The four rankings were measured at FF in the functional mode, and each
hold figure comes from a session that counts from that ranking. The table
lists the ``clk`` register chosen, the mean of the ranked registers'
arrivals (midway between early and late) at the time of the choice, the
chosen register's early arrival on the extracted wires, and the hold slack
of ``res_tready`` that follows.

================== ============= ===================================================== ========= ========== =========
Registers ranked   Wires         Reference register                                    Mean      Early,     Hold
                                                                                       (ps)      extracted  (ps)
                                                                                                 (ps)
================== ============= ===================================================== ========= ========== =========
Every register     not read      ``u_slice1/u_payload.u_crossbar.init_held_coord[0]``  222.7     340.9      -13.0
Top's own          not read      ``u_front.g_pixel[0].u_samples.voxel_q[199]``         242.0     359.9      +6.0
Every register     extracted     ``u_front.g_pixel[1].u_samples.key[234]``             386.4     360.3      +6.4
Top's own          extracted     ``u_front.evidence[1898]``                            390.2     363.6      +9.7
================== ============= ===================================================== ========= ========== =========

Without wires the slices' registers pull the mean 19.3 ps earlier at FF
(30.2 ps at SS, 347.8 against 378.0 ps), and the register nearest it was a
slice register whose clock, once the wires are read, arrives 19 to 23 ps
ahead of the top registers that the other rankings choose. That gap is the
whole miss, since the input path itself is unchanged. Either correction
alone clears it, and on the extracted wires the slices move the mean by
only 3.9 ps. In the shift mode the former session also counted from slice
registers (``u_slice1/u_lookup.u_allocator.look_brick[13]`` at SS,
``u_slice6/record_out[308]`` at FF). Every ``hclk`` register lies in the
top, so both rankings of ``hclk`` agree.

2. Fix
======

``scripts/flat_timing.tcl`` now reads the parasitics first and then a copy
of the mode's constraints without the line that sources sign-off's budget
procedures. Its own ``at_mean_arrival`` ranks the rising-edge flip-flops of
the clock outside ``u_slice0`` to ``u_slice7``, leaving out macros, clock
gates and dividers. Each register's arrival is taken midway between early
and late at its clock pin, and the register nearest the mean is the
reference (ties go to the first name). The session fails if the line to
leave out is not found exactly once, if a clock reaches none of the top's
registers, if a register has no arrival, or if the constraints ask for
other than two references. The chosen registers are printed in the log and
at the head of each report. ``FLAT_REFERENCE=all`` runs the former session.

The references of this run are listed below. Both modes choose the same
registers, from 16,326 ``clk`` and 128 ``hclk`` registers.

====== ===== =============================================== ============ =========
Corner Clock Reference register                              Arrival (ps) Mean (ps)
====== ===== =============================================== ============ =========
SS     clk   ``u_result_merge.slot_data_q[116]``             578.6        578.6
SS     hclk  ``u_regfile.data_word[3]``                      88.0         87.8
FF     clk   ``u_front.evidence[1898]``                      390.2        390.2
FF     hclk  ``u_regfile.u_snapshot_send.hold_free_step[1]`` 53.4         53.4
====== ===== =============================================== ============ =========

The output loads are now set after the parasitics are read. Reading the
top's parasitics again after the constraints left the setup slack of
``res_tdata[10]``, ``pix_tready``, ``evict_valid`` and ``ahb_hrdata[0]`` at
FF unchanged (``res_tdata[10]`` at +150.2 ps), so the later loads are
timed correctly.

3. Results
==========

Every session now passes. Setup and hold slack of each session are listed
below, before (run grid-1) and after, with the worst hold path after.

========== =============== =============== ===============================================
Session    Grid-1 (ps)     Flat-2 (ps)     Worst hold path, flat-3
           setup, hold     setup, hold
========== =============== =============== ===============================================
func SS    +0.3, +18.4     +0.3, +18.4     inside ``u_slice1`` (``issue_pos[0]`` to
                                           ``s1_pos[0]``)
func FF    +127.6, -13.0   +137.7, +1.0    scan path in the result merge
shift SS   +149.9, +7.2    +149.9, +18.4   inside ``u_slice1``, as at func SS
shift FF   +426.3, +1.0    +426.3, +1.0    scan path in the result merge
========== =============== =============== ===============================================

The hold path of ``res_tready`` at FF in the functional mode now starts from
the new reference's early arrival (lines from its report).

.. code-block:: text

      0.0    0.0   clock clk (rise edge)
    363.6  363.6   clock network delay (propagated)
      0.0  363.6 v input external delay
      4.1  367.7 v res_tready (in)
     10.4  447.2 v _121364_/Y (AO32x1_ASAP7_75t_SL)
      0.0  447.3 v u_result_merge.occupied[0]$_SDFF_PP0_/D (SDFHx2_ASAP7_75t_R)
    424.0  424.0   clock network delay (propagated)
           437.6   data required time
             9.7   slack (MET)

The worst hold path at FF in both modes (+1.0 ps) runs from
``u_result_merge.g_entry[21].u_entry.key[45]`` to the scan input of
``g_entry[22].u_entry.key[55]``, between two registers of the top, and was
the same in run grid-1. The later ``clk`` reference gives the outputs more
room and the inputs less. At FF in the functional mode the worst setup
moved from ``res_tdata[10]`` (+127.6 ps, now +150.2 ps) to the clock-gating
check from ``res_tready`` into ``clockgate$_1298`` (+137.7 ps). The worst
setup at SS stays inside ``u_slice3`` (+0.3 ps).

4. Bad input
============

``make flat-timing-all-registers`` runs the functional mode at FF with
``FLAT_REFERENCE=all`` and must fail on hold. It failed as required.

.. code-block:: text

   flat_timing: FAIL func FF: hold slack -13.0 ps (report build/checks/flat/all_registers/func.FF.rpt)

The target itself failed when the session was given ``FLAT_REFERENCE=top``
and passed. ``make flat-timing-truncated`` still fails on drivers without
parasitics in every slice (530,656 drivers, hold -44.1 ps).

5. Not checked
==============

The reference is chosen on the flow's extracted parasitics with the slices'
netlists loading the top's clock tree. Sign-off extracts the top afresh and
loads the tree with the slice's timing view, so its choice and arrivals can
differ by a few picoseconds. The references that the top's sign-off chose in
run grid-1 were not read, so the match of the registers above with it is
not confirmed. The ``res_tready`` figures of section 1 and the output slack
of section 2 come from separate sessions of the same script with added
reports, because each report lists the five worst paths of a group only.
The dry run on placed netlists (``FLAT_INPUT=place``) ran at SS in the
functional mode with ideal clocks, where both budgets count from the clock
edges as before. Its setup of -7.0 ps was not compared with the former
script.
