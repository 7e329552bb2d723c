.. ===========================================================================
.. place_2.rst
.. Placement with relay stages on the cross-die links
.. ===========================================================================

================================================
Run place-2: relay stages on the cross-die links
================================================

Commit a924025 puts three relay stages on the allocation and ready links
between the front end and the result merge and four on the hit returns,
registers ``ahb_hreadyout`` and the slice's ``evict_in_ready``, and makes the
unused lane-1 slots of a one-lane slice constant. Both levels were placed
again with ``make place`` (eight threads).

====================== ================ ================ ================ ================
Figure                 slice place-1    slice place-2    top place-1      top place-2
====================== ================ ================ ================ ================
Synthesized cells      44,579           44,607           65,927           61,699
WNS at SS              -83.1 ps         -107.7 ps        -1,245.4 ps      -1,702.3 ps
TNS at SS              -9,710 ps        -16,000 ps       -1,522,476 ps    -1,299,026 ps
SLVT share             18.3%            15.9%            18.1%            15.3%
====================== ================ ================ ================ ================

``ahb_hreadyout`` now meets its budget with about 1.1 ns to spare, and the
early check of the top no longer finds unconstrained slice inputs. The
top's worst path did not improve, because the placer put every relay stage
at the east end, beside the result merge, where the soft blockages over
the channels leave the only free rows. The crossing therefore moved into
the stages' own hops:

::

   [INFO LPN-0116] The worst path runs from g_ready_pipe\[2\].u_ready_pipe.flag_out$_SDFF_PP0_/CLK
   to u_front.u_dispatch.hit_count\[20\]$_DFF_P_/D, with slack -1702.313.

Two trial placements with the stages fenced into the channel crossings
(outside the committed flow) gave -1,930.9 ps and, with a fence for the
whole front end, -16,492.3 ps, because repair left single small inverters
driving the 210 um hops between fences. The next floorplan change must give
the relay stages rows inside the channels, as the plan allows for
repeaters, and let repair size the hops. The slice's worst path is the lane
queue's input selection from ``record_in`` (-107.7 ps, 77% of the period
beside the port delay).

Clock trees, hold and shift-mode timing were not run.
