.. ===========================================================================
.. checks_1.rst
.. First runs of the project checks on the routed levels
.. ===========================================================================

=====================================================
Run checks-1: project checks on the routed levels
=====================================================

The project's own checks (``make checks``, commands in ``tools/checks.mk``)
ran on the routed netlists of run route-1 of both levels, and the
four-state run on the RTL. Each check also
has a target that feeds it a bad input, and each of those was seen to fail.

================== ======================================== ============================================
Check              Result on route-1                        Bad input, which failed
================== ======================================== ============================================
Scan shift         PASS, 40 chains, 128,994 flops shifted   two scan inputs of different chains swapped
Four-state reset   PASS on the RTL, no control output       one reset never asserted
                   unknown after reset
Equivalence        PASS, both levels, RTL to synthesis      first AND2 of the slice made an OR2
                   and to the routed netlist (scan_en 0)
Flat timing        FAIL, see below                          slice parasitics cut after 1,000 nets
Unrouted nets      0 in both levels                         one wire destroyed in the routed slice
Routed slack       PENDING, listed in ``signoff/pending``   a miss not on the list, a log with no figure
================== ======================================== ============================================

Flat timing reads the top's and every slice copy's routed netlist and
parasitics, in both modes, one corner a session. Its first routed run timed
every port from an ideal clock (setup -618.7 ps and hold -520.7 ps at SS),
because the script read the constraints without the tree marked as built;
it now does as the flow does after its clock tree. It then showed -300.6 ps
in the shift mode, from ``hresetn`` through the scan bypass to
``ahb_hreadyout``, because the resets were bounded to a fifth of the shift
period against that output's delay of a fifth. The bound is now one shift
period. The figures that remain are listed below and in
``signoff/pending``.

========== ============= =============================================
Session    Setup, hold   Worst path
========== ============= =============================================
func SS    -75.5, +2.6   result outputs behind their hold buffers
func FF    +106.9, -2.5  ``res_tready`` into the result merge
shift SS   +170.1, +1.9  met
shift FF   +431.8, -7.7  ``pix_tdata`` into the input skid register
========== ============= =============================================

The scan check has no timing. The equivalence proofs leave registers free
rather than paired, and the top's proof runs with its control rule off, so
glitches on clocks and resets are left to the crossing check.
