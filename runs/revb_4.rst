.. ===========================================================================
.. revb_4.rst
.. Revision B with revision A's tie-fed buffers kept
.. ===========================================================================

=====================================================
Run revb-4: revision B with its constant outputs kept
=====================================================

Run sign-off-top-revb-2 failed LVS because 72 constant outputs of revision
B's slice shared one tie net (run record sign-off-top-revb). A first fix
(commit 5e2f56f) gave each shared port a new buffer. Rebuilt with it, the
slice's frozen check failed with 98 logic changes (new buffers and split
tie cells), and setup missed by 2.1 ps at ``record_out[190]``.

.. code-block:: text

   FAIL  frozen       2 of 3 items passed, 289 s
         fail logic: 98 changes: _076185__11757 (added), _076193__11756 (added), ...

The fix now kept (commit 47d5d55) leaves in place every buffer of revision
A that a tie cell feeds (88 in the slice, one in the top), so each constant
output keeps revision A's own buffer and net, and takes out the other
17,991 of the slice. The top's placement seed keeps the same buffers. The
rebuilt slice's netlist has no port that shares a net.

The figures below are sign-off's (``--only slack,electrical,frozen``) for
the slice and the flow's own for the top, whose sign-off was not run.

============================== ==================== ====================
Figure                         Slice                Top
============================== ==================== ====================
Frozen check                   3 of 3 passed        not run
Setup at SS                    -0.6 ps (sign-off)   +7.0 ps (flow)
Hold at FF                     +6.9 ps (sign-off)   +5.2 ps (flow)
Router violations              0                    0
============================== ==================== ====================

The slice's one miss is ``u_payload.u_evictor.brick[2]`` to
``wd_in[122]`` of payload bank 7, one of the payload bank inputs that the
flow's timer reads several ps better than sign-off (run timer-2). A setup
margin of 6 ps in revision B's routed repair was tried and left the same
path at the same -0.6 ps, because the flow's timer never saw it as late,
so it was not kept. Neither level of this layout has had a whole run, and
its LVS has not been read.
