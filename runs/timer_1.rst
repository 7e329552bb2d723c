.. ===========================================================================
.. timer_1.rst
.. Output port budgets in the flow's timer and sign-off's
.. ===========================================================================

==========================================================
Run timer-1: output port budgets as sign-off times them
==========================================================

The slice's routed repair read -4.1 ps of setup at SS on its output ports
(``scan_out[2]``, ``credit_out[6]``) and +0.9 ps of hold at FF. Sign-off
read +5.4 ps and +8.3 ps on the same layout. Those worst figures belong to
different endpoints. Sign-off's worst setup is a memory input and its worst
hold a scan input. On the two output ports themselves sign-off reads 21 to
26 ps more setup slack and 14 to 19 ps more hold slack than the flow. The
layout was timed in small sessions of one thread each, on the final
database of the slice and on sign-off's own parasitics, so that each cause
could be measured alone. No flow file was changed and no layout was run.

1. Sessions
===========

The sessions below time the same layout. The flow's sessions run in the
layout tool with SS and FF loaded together, as every stage does from the
clock tree on. Sign-off's runs OpenSTA in OpenROAD, one session for each
mode and corner, and reads its constraints after its parasitics. Its
reference register and the slacks were read from its timing folder and
reproduced to 0.01 ps by a session of the same kind. Slack is given in ps,
setup at SS and hold at FF, and the reference register's arrival at SS as
mid, early and late.

================================= ======== ============== ================= ======== ========== ======== ==========
Session                           Wires    Reference      SS arrival (ps)   Setup    Setup      Hold     Hold
                                                                            scan[2]  credit[6]  scan[2]  credit[6]
================================= ======== ============== ================= ======== ========== ======== ==========
Routed repair, read before wires  flow     entries[568]   225.9/206.3/245.6 -4.10    -3.48      +17.68   +6.29
SS and FF, read after extraction  flow     side[1647]     223.3/203.7/242.9 -0.13    -6.06      +24.33   +8.77
SS only, read after extraction    flow     brick[364]     223.2/207.4/239.1 -8.75    -2.39      n/a      n/a
SS only, sign-off's parasitics    sign-off column[270]    224.0 (mid)       -4.12    -4.24      n/a      n/a
Sign-off, one corner a session    sign-off side[359] (SS) 223.9/204.4/243.5 +16.97   +22.56     +32.07   +24.80
                                           logodds[108]
                                           (FF)
================================= ======== ============== ================= ======== ========== ======== ==========

The reference registers are listed below with their arrival at FF (mid,
early and late), each on the parasitics of the session that chose it.

============ =========================================================== =================
Short name   Register                                                    FF arrival (ps)
============ =========================================================== =================
entries[568] ``u_lookup.g_lane[0].u_queue.entries[568]$_DFFE_PP_``       147.2/135.3/159.1
side[1647]   ``u_lookup.g_lane[0].u_queue.side_entries[1647]$_DFFE_PP_`` 145.0/133.5/156.6
brick[364]   ``u_payload.u_evict_path.brick_word[364]$_DFFE_PP_``        n/a
column[270]  ``u_lookup.g_lane[0].u_queue.staged_column[270]$_DFF_P_``   n/a
side[359]    ``u_lookup.g_lane[0].u_queue.side_entries[359]$_DFFE_PP_``  n/a
logodds[108] ``u_payload.g_lane[0].u_update.s3_logodds[108]$_DFF_P_``    146.0/135.4/156.5
============ =========================================================== =================

The mean clock arrival is 223.2 ps at SS and 144.9 ps at FF on the flow's
extraction, and 223.9 ps and 146.0 ps on sign-off's.

2. Causes
=========

The gap was taken apart one step at a time, from the flow's session to
sign-off's. Each row changes one thing and gives the change in slack (ps),
setup at SS and hold at FF.

============================================== ======== ========== ======== ==========
Step                                           Setup    Setup      Hold     Hold
                                               scan[2]  credit[6]  scan[2]  credit[6]
============================================== ======== ========== ======== ==========
Flow's routed repair                           -4.10    -3.48      +17.68   +6.29
Flow's extraction to sign-off's parasitics     +1.39    +0.64      -0.78    -0.50
SS and FF together to one corner               0.00     0.00       0.00     0.00
entries[568] to sign-off's reference           -3.23    -3.22      +4.17    +4.17
Flow's timer to sign-off's timer               +22.91   +28.62     +11.00   +14.84
Sign-off's copies of the sequential libraries  0.00     0.00       not run  not run
Sign-off                                       +16.97   +22.56     +32.07   +24.80
============================================== ======== ========== ======== ==========

2.1 Reference in the timer
--------------------------

Nearly all of the gap lies in how the two timers use the reference pin of
an output budget. Sign-off's timer takes the reference register's late
arrival for setup and its early arrival for hold, and removes no
pessimism. The flow's timer takes the capture side, early for setup and
late for hold, and removes the pessimism that the reference shares with
the launching register. With sign-off's register and parasitics in both,
the required time of ``scan_out[2]`` at SS reads:

.. code-block:: text

   flow's timer      204.416  side_entries[359]/CLK (early)
                     -20.000  clock uncertainty
                     +16.144  clock reconvergence pessimism
                    -539.600  output external delay      350.560 required, -5.935 slack
   sign-off's timer  243.462  side_entries[359]/CLK (late)
                     -20.000  clock uncertainty
                       0.000  clock reconvergence pessimism
                    -539.600  output external delay      373.463 required, +16.973 slack

The pessimism removed depends on the launching register (16.1 ps for
``scan_out[2]``, 10.4 ps for ``credit_out[6]``), so no single margin can
stand for the gap. Input budgets are timed alike by both. With the same
register and parasitics, ``record_in[528]`` reads +19.12 ps against +19.18
ps at SS and ``scan_in[1]`` +12.55 ps against +12.53 ps at FF.

2.2 Reference register
----------------------

The slice's routed repair reads its constraints before extraction (its
route settings keep the reference of the earlier stages), so the register
was chosen on a clock tree without wires (141.9 ps against a mean of 141.7
ps at SS). After extraction it stands 2.7 ps late at SS and 2.3 ps late at
FF. Read after extraction with two corners, the register nearest at every
corner is ``side[1647]``, and neither corner alone would choose it.
Sign-off chooses ``side[359]`` at SS and ``logodds[108]`` at FF. The layout
tool's reading of the choice counts 14,078 registers against sign-off's
14,068 and puts the mean 0.05 ps later, so on sign-off's parasitics it
chose ``column[270]``.

The choice is fragile. About 1,240 registers lie within 0.5 ps of the mean
at SS, and their late arrivals spread from 239.0 to 244.1 ps (0.9 ps
standard deviation). At FF, 1,090 registers have early arrivals from 132.6
to 134.9 ps. A change of a few tenths of a picosecond in the clock tree
therefore moves sign-off's reference and the output slacks by up to 5 ps.

2.3 Parasitics
--------------

The flow's written parasitics give a net 15% more wire capacitance than
sign-off's (median over all nets) and about 2% less resistance. On the two
port paths this costs at most 1.4 ps. On the flow's extraction the
launching clock arrives 1.6 ps earlier, the data path is 1.5 ps slower on
the larger loads (``evict_out_data[50]/QN`` 55.23 against 54.48 ps, 7.28
against 6.80 fF), and the reference's clock arrives 1.3 ps earlier. The memory inputs carry longer data paths, where
the same capacitance costs about 5 ps: ``g_bank[1]`` ``wd_in[124]`` reads
+0.60 ps on the flow's extraction and +5.41 ps in sign-off, and OpenSTA on
the flow's parasitics reads +0.35 ps as the worst setup slack.

2.4 Other items
---------------

The constraints as read are the same in both, with 5% derates on cells and
nets, 10% on the payload and table macros, 20 ps and 8 ps of uncertainty, a
BUFx4_ASAP7_75t_R driver on every input and 4 fF on every output. Loading
SS and FF together changes no delay on these paths. Sign-off's copies of
the sequential libraries, which drop the clock gates' ``when`` conditions,
change nothing at SS.

3. Proposed change
==================

A proc in the flow's library file sets every output budget that has a
reference pin again, from the clock edge, moved by the late arrival at the
first corner for setup and the early arrival at the last corner for hold.
The arrival is the mean over the registers within 0.5 ps of the mean
arrival, which stands in for sign-off's register better than any single
choice. The clock tree, global routing and routed repair stages call it
once their wires have parasitics. Input budgets keep their reference pin.
The proc stops the stage on an output budget that it cannot read and on a
port with budgets of two clocks, and both were seen to stop it. The change
is in the proposal file beside this record.

With the change, the flow's session on the same layout reads the ports as
follows (ps).

=============================== =================== ===================== ===================== ======
Item                            Flow now            Flow with the change  Sign-off              Gap
=============================== =================== ===================== ===================== ======
``scan_out[2]`` setup at SS     -4.10               +15.94                +16.97                -1.03
``credit_out[6]`` setup at SS   -3.48               +22.30                +22.56                -0.26
``scan_out[2]`` hold at FF      +17.68              +33.08                +32.07                +1.01
``credit_out[6]`` hold at FF    +6.29               +25.53                +24.80                +0.73
Worst output setup at SS        -4.10 (scan_out[2]) +15.94 (scan_out[2])  +16.97 (scan_out[2])  -1.03
Worst output hold at FF         +0.87               +18.18                +16.38                +1.80
                                (credit_out[4])     (evict_out_data[1])   (evict_out_data[1])
Worst hold, all endpoints       +0.87               +8.11                 +8.26                 -0.15
                                                    (passed_body[96])     (passed_body[96])
Worst setup, all endpoints      -4.10               +0.33                 +5.41                 -5.08
                                                    (g_bank[2] ce_in)     (g_bank[1] wd_in)
=============================== =================== ===================== ===================== ======

The ports then lie within 1.8 ps of sign-off. The residue is the flow's
extraction of the clock tree (sign-off's reference arrives 1.1 ps later at
SS and 1.5 ps later at FF on its own parasitics) and the spread of the
registers near the mean. The worst setup moves to the memory inputs, where
the 5 ps left is the parasitics of section 2.3, not the budgets. The proc
took 5 to 11 s on one thread.

4. Not checked
==============

* The change was tried in timing sessions only, on the final database and
  on the clock tree database. No layout was built with it, so its effect on
  the repair's cell count and on the top's placement is not known.
* At the top, the change also moves the output budgets of both clocks. Its
  8 ps setup margin was sized on the old reading of the input ports, which
  the change leaves alone, and was not measured again.
* Hold at FF on the output ports reads up to 1.8 ps optimistic, and the
  routed repair mends hold without a margin.
* Setup at FF and hold at SS on the output ports read optimistic with the
  change, because one budget serves both corners. Sign-off keeps more than
  50 ps on both.
* The input ports keep the repair's reference register, which reads
  ``record_in[528]`` 3.4 ps worse and ``scan_in[1]`` 1.3 ps better than
  sign-off.
* The routing and final stages, and the timing views, still report the
  output ports with the old reading. The final stage's reading after its
  parasitics chooses ``side[1647]``, not sign-off's register, and reports
  -6.06 ps on ``credit_out[6]``.
* With SS and FF loaded together, the layout tool drops the unconditional
  arcs of the FF views of ``XNOR2`` and ``XOR2`` (RVT), which one-corner
  sign-off keeps. No path of this record passes them.
* Sign-off's copies of the sequential libraries were compared at SS only.
