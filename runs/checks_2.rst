.. ===========================================================================
.. checks_2.rst
.. Flat timing of the route-4 layouts
.. ===========================================================================

=================================================
Run checks-2: flat timing of the route-4 layouts
=================================================

Flat timing (``make flat-timing``, commands in ``tools/checks.mk``) ran on
the routed netlists and parasitics of the slice of run route-2 and the top
of run route-4 (commit d059667), every slice copy with its own parasitics,
one mode and corner a session. It took 87 s on four threads.

========== ============= ============================================= =============
Session    Setup, hold   Worst path                                    Route-1
========== ============= ============================================= =============
func SS    +0.3, +18.4   met                                           -75.5, +2.6
func FF    +110.4, -5.6  ``res_tready`` into the result merge          +106.9, -2.5
shift SS   +159.4, +13.2 met                                           +170.1, +1.9
shift FF   +426.8, -6.2  ``res_tready`` into the result merge          +431.8, -7.7
========== ============= ============================================= =============

Setup now meets in both modes, since the top's routed repair times the
input ports as sign-off does (run route-4). The two hold misses are on the
same input. Sign-off's own timing of the top alone passes hold on it
(+1.9 ps), and the difference is the budget reference. In the flat session
the reference register is the one nearest the mean clock arrival of every
register, the slices' own included, and its early arrival at FF is 353.4
ps, against 377.0 ps in the top's analysis. The input path itself is
unchanged. The miss stays listed in ``signoff/pending`` with its figures.
The bad input of this check (slice parasitics cut after 1,000 nets) was
not run again.
