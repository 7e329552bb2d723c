.. ===========================================================================
.. revb_5.rst
.. Revision B slice with surplus hold buffers taken out
.. ===========================================================================

======================================================
Run revb-5: surplus hold buffers in revision B's slice
======================================================

Run revb-4 left revision B's slice 0.6 ps short of setup at sign-off, on
the path from ``u_payload.u_evictor.brick[2]`` to ``wd_in[122]`` of
payload bank 7. The flow's timer read the same path at -3.3 ps on its own
extraction, so the routed repair did see it. It did not mend it, because
its first setup pass was taken back as a whole and the second spent its
moves on output ports that the flow's timer reads as late and sign-off
does not (run timer-2). The path ends in four hold buffers beside the
macro, added by the earlier stages' repair on estimated wires, and on the
extracted wires it kept 54 ps of hold at FF.

.. code-block:: text

   u_payload.g_bank[7].u_ram.u_macro/wd_in[122] (fakeram_256x128)  246.74  300.97   54.23 (MET)    hold, FF
   u_payload.g_bank[7].u_ram.u_macro/wd_in[122] (fakeram_256x128)  892.37  895.71   -3.34 (VIOLATED) setup, SS

The fix (commit 726bde7) lets revision B's slice routed repair take out
surplus hold buffers as the top's repair already does: a hold buffer on a
path that misses setup goes while its hold slack exceeds 25 ps. One buffer
was taken out. Revision A's slice repair is unchanged, so revision A's
layouts stay as signed off. Both revision B levels were then rebuilt from
this commit (eight threads, slice 6 minutes, top 13 minutes), the top on
the new slice's views.

Sign-off's figures below are those of ``--only slack,electrical,frozen``
for the slice. The project's checks of revision B ran on both rebuilt
levels and all passed: pin comparison, scan shift through every chain,
equivalence of both final netlists to the RTL, flat timing, the hand-off
folder and its readback, the SLVT share and the clock arrival check in
both modes at SS, TT and FF.

============================== ==================== ====================
Figure                         Run revb-4           Run revb-5
============================== ==================== ====================
Slice setup at SS, sign-off    -0.6 ps              +7.9 ps
Slice hold at FF, sign-off     +6.9 ps              +6.9 ps
Slice frozen check             3 of 3 passed        3 of 3 passed
Slice repair, flow's timer     -7.9 / -2.2 ps       -8.2 / -2.4 ps
Top repair, flow's timer       +7.0 / +5.2 ps       +8.1 / +4.0 ps
Flat timing, func SS / FF      not run              +2.9 / +4.0 ps
Router violations              0 and 0              0 and 0
============================== ==================== ====================

The flow's slice figures are its output ports, which it reads several ps
worse than sign-off. A first attempt to run sign-off's top checks
(slack, electrical, frozen, clocks and LVS) beside the slice's whole run
was stopped by the kernel for want of memory, 15 minutes in, while the
frozen check compared the two tops' netlists (11.8 GB), so the top was
judged only in its whole run.
