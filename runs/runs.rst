.. ===========================================================================
.. runs.rst
.. Table of implementation runs
.. ===========================================================================

====
Runs
====

Every run that decided something is listed below, with the stage that it
reached. WNS and TNS are setup figures at the SS corner with ideal clocks,
as the layout tool reported them at the end of the stage, or as synthesis
estimated them before any repair. Hold is read at FF after the clock tree.
A sign-off row gives the sign-off command's own figures.

========= ============ ========== ================ ================== ====== ======== ===== ================ ==========================
Run       Level        Stage      WNS (ps)         TNS (ps)           Hold   Overflow DRC   Cell area (um2)  Source
========= ============ ========== ================ ================== ====== ======== ===== ================ ==========================
synth-1   vfu_slice    synthesis  -2,143 (est.)    -11,564,315 (est.) n/a    n/a      n/a   21,749           two lanes, commit 7dd4066
synth-1   vfu_slice    synthesis  -4,035 (est.)    -7,273,111 (est.)  n/a    n/a      n/a   18,473           one lane, commit 7dd4066
synth-2   vfu_slice    synthesis  -215 (est.)      see record         n/a    n/a      n/a   19,019           commit 613d00d
place-1   vfu_slice    placement  -83.1            -9,710             n/a    n/a      n/a   see record       working tree after 613d00d
place-1   vfu_top      placement  -1,245.4         -1,522,476         n/a    n/a      n/a   see record       working tree after 613d00d
place-2   vfu_slice    placement  -107.7           -16,000            n/a    n/a      n/a   see record       commit a924025
place-2   vfu_top      placement  -1,702.3         -1,299,026         n/a    n/a      n/a   see record       commit a924025
place-3   vfu_slice    placement  +9.0             0                  n/a    n/a      n/a   see record       commit 58635d5
place-3   vfu_top      placement  -544.2           -40,500            n/a    n/a      n/a   see record       commit afd6ada, old slice view
route-1   vfu_slice    placement  -41.4            -1,737             n/a    n/a      n/a   10,243           commit dedcfe7
route-1   vfu_slice    route      -17.5            -553               -1.5   0        0     10,243           commit dedcfe7
sign-off  vfu_slice    sign-off   +5.3             n/a                +8.0   n/a      0     10,243           commit dedcfe7, whole run
route-1   vfu_top      placement  +17.2            0                  n/a    n/a      n/a   see record       commit 3e0acd7
route-1   vfu_top      route      -57.7            -2,377             +4.2   3,100    0     see record       commit 3e0acd7
flat-1    both         route      -75.5            see record         -2.5   n/a      n/a   n/a              commit 41c2bdb, flat timing
sign-off  vfu_top      sign-off   -42.3            see record         met    n/a      0     see record       commit 72f7ae8, whole run
place-4   vfu_slice    placement  +7.5             0                  n/a    n/a      n/a   21,245 (design)  commit b1a9690
route-2   vfu_slice    route      -36.3            -443               +1.6   227      0     22,399 (design)  commit 9c75420
route-2   vfu_slice    repair     -4.1             -10                +0.9   n/a      0     22,401 (design)  commit 9c75420
sign-off  vfu_slice    sign-off   +5.4             n/a                +8.3   n/a      0     10,449           commit 9c75420, whole run
route-2   vfu_top      placement  +17.8            0                  n/a    n/a      n/a   see record       commit 9c75420
route-2   vfu_top      route      -94.9            -15,181            -1.3   1,868    0     see record       commit 9c75420
route-2   vfu_top      repair     -0.8             -4                 +0.8   n/a      0     see record       commit 9c75420, two rounds
route-3   vfu_top      route      -286.3           -86,204            +3.1   1,603    0     see record       not kept
sign-off  vfu_top      sign-off   -52.0            see record         +1.9   n/a      0     13,335           commit 8563e03, whole run
route-4   vfu_top      repair     +1.1             0                  +0.8   n/a      0     see record       commit d059667, three rounds
sign-off  vfu_top      sign-off   +0.2             n/a                +1.9   n/a      n/a   see record       commit d059667, timing only
flat-2    both         route      +0.3             see record         -6.2   n/a      n/a   n/a              commit d059667, flat timing
sign-off  vfu_slice    sign-off   +5.4             n/a                +8.3   n/a      0     10,449           commit 6a19ab4, whole run
sign-off  vfu_top      sign-off   +0.2             n/a                +1.9   n/a      0     13,241           commit 6a19ab4, whole run
sign-off  vfu_slice    sign-off   +5.4             n/a                +8.3   n/a      0     10,449           commit fa541d3, whole, gatesim timed out
revb-1    vfu_slice    placement  +11.0            0                  n/a    n/a      n/a   21,223 (design)  commit 7fd0b87, revision B
revb-1    vfu_slice    route      -39.0            -1,201             +0.3   613      0     22,145 (design)  commit 7fd0b87, revision B
revb-1    vfu_slice    repair     -7.7             -141               +0.3   n/a      0     22,153 (design)  commit 7fd0b87, revision B
sign-off  vfu_slice    sign-off   +4.4             n/a                +5.0   n/a      n/a   see record       revision B, timing only
revb-1    vfu_top      global     see record       see record         n/a    31,620   n/a   see record       own placement, not routed
revb-1    vfu_top      route      n/a              n/a                n/a    2,954    122   see record       seeded placement, not kept
grid-1    vfu_top      route      -0.6             -1                 -0.4   1,960    0     see record       commit 0ed9ff8
grid-1    vfu_top      repair     +7.7             0                  +1.0   n/a      0     see record       commit 0ed9ff8, three rounds
sign-off  vfu_top      sign-off   +2.6             n/a                +1.4   n/a      n/a   see record       commit 0ed9ff8, timing and IR only
revb-1    vfu_top      route      -82.8            -12,490            n/a    2,672    0     see record       commit 0ed9ff8, revision B
revb-1    vfu_top      repair     -10.6            -86                +4.3   n/a      0     see record       commit 0ed9ff8, revision B
flat-3    both         route      +0.3             see record         +1.0   n/a      n/a   n/a              grid-1 layouts, top's own reference
timer-1   vfu_slice    sign-off   -4.1 / +17.0     n/a                +17.7  n/a      n/a   n/a              route-2 slice, flow's timer against sign-off's on scan_out[2]
skew-1    both         clock      n/a              n/a                n/a    n/a      n/a   n/a              grid-1 and revb-1 layouts, clock arrival check
sign-off  vfu_slice    sign-off   see record       n/a                see r. n/a      0     see record       commit 5869026, whole, gatesim timed out
revb-2    vfu_top      route      -83.4            -5,364             +2.6   3 edges  0     see record       revision B, taps unpadded
revb-2    vfu_top      repair     +8.0             0                  +5.6   n/a      0     see record       revision B, three rounds
sign-off  vfu_slice    sign-off   +5.4             n/a                +8.3   n/a      0     10,449           commit 8eaaa3a, whole run, SIGNOFF PASS
sign-off  vfu_top      sign-off   +2.6             n/a                +1.4   n/a      0     see record       grid-1 layout, whole run, SIGNOFF PASS
timer-2   both         sign-off   see record       n/a                see r. n/a      n/a   n/a              route-2 slice and grid-1 top, flow timer against sign-off
sign-off  vfu_slice    sign-off   n/a              n/a                n/a    n/a      n/a   see record       revb-1 slice, whole, frozen logic failed, stopped
revb-3    vfu_slice    placement  +14.4            0                  n/a    n/a      n/a   21,370 (design)  commit 9843a5d, revision B from A's final netlist
revb-3    vfu_slice    repair     -0.3             -1                 -0.7   n/a      0     22,224 (design)  commit 9843a5d, revision B
sign-off  vfu_slice    sign-off   +17.7            n/a                +5.5   n/a      0     10,280           revb-3 slice, whole run, SIGNOFF PASS
revb-3    vfu_top      route      -52.5            -4,025             +1.6   2,565    0     see record       commit 15afaad, revision B
revb-3    vfu_top      repair     +8.0             0                  +3.0   n/a      0     see record       commit 15afaad, revision B, three rounds
sign-off  vfu_top      sign-off   n/a              n/a                n/a    n/a      n/a   see record       revb-3 top, whole, 13 bench runs failed design, stopped
sign-off  vfu_top      sign-off   see record       n/a                see r. n/a      n/a   see record       revb-3 top, whole, LVS failed (104 shorts)
sign-off  vfu_slice    sign-off   -0.6             n/a                +6.9   n/a      n/a   see record       revb-4 slice, slack, electrical, frozen only
revb-4    vfu_top      repair     +7.0             0                  +5.2   n/a      0     see record       commit 47d5d55, revision B, three rounds
revb-5    vfu_slice    repair     -8.2             -1,379             -2.4   n/a      0     22,275 (design)  commit 726bde7, revision B, flow reads outputs late
sign-off  vfu_slice    sign-off   +7.9             n/a                +6.9   n/a      0     10,330           revb-5 slice, whole run, SIGNOFF PASS
revb-5    vfu_top      repair     +8.1             0                  +4.0   n/a      0     see record       commit 726bde7, revision B, three rounds
sign-off  vfu_top      sign-off   +13.6            n/a                +5.1   n/a      0     see record       revb-5 top, whole, IR and port buffer failed
mutants-4 vfu_slice    bench      n/a              n/a                n/a    n/a      n/a   n/a              commit d1496a9, 30 of 30 mutants caught
route-5   vfu_top      placement  -91.3 (clk)      -9,182             n/a    n/a      n/a   see record       commit 17a1efe, repaired top RTL
route-5   vfu_top      route      -123.7           -19,881            +7.2   1,239    0     see record       commit 17a1efe
route-5   vfu_top      repair     +7.2             0                  +7.2   n/a      0     see record       commit 17a1efe, SS budget reference
route-5   both         route      +0.3             see record         +7.2   n/a      n/a   n/a              route-5 layouts, flat timing
sign-off  vfu_slice    sign-off   +5.4             n/a                +8.3   n/a      0     10,449           commit 17a1efe, whole run, SIGNOFF PASS
sign-off  vfu_top      sign-off   +7.4             n/a                +5.7   n/a      0     13,146           route-5 layout, whole run, SIGNOFF PASS
revb-6    vfu_top      route      -145.2           -8,860             -38.5  see r.   0     see record       commit 17a1efe, revision B
sign-off  vfu_slice    sign-off   +7.9             n/a                +6.9   n/a      0     10,330           revb-6 slice, whole run, SIGNOFF PASS
revb-6    vfu_top      repair     -21.5            -1,481             +8.2   n/a      0     see record       commit 17a1efe, revision B, three rounds
revb-7    vfu_top      route      -31.6            -873               +3.7   3 edges  0     see record       commit 34777e9, revision B
revb-7    vfu_top      repair     +8.1             0                  +2.6   n/a      0     see record       commit 34777e9, revision B, three rounds
sign-off  vfu_top      sign-off   +8.4             n/a                +2.3   n/a      0     13,414           revb-7 top, whole run, SIGNOFF PASS
========= ============ ========== ================ ================== ====== ======== ===== ================ ==========================

The records of these runs are in this folder: ``synth_1.rst``,
``synth_2.rst``, ``place_1.rst``, ``place_2.rst``, ``place_3_slice.rst``,
``place_3_top.rst``, ``route_1_slice.rst``, ``route_1_top.rst``,
``signoff_slice_1.rst``, ``signoff_top_1.rst``, ``checks_1.rst``,
``place_4_slice.rst``, ``route_2_slice.rst``, ``route_2_top.rst``,
``route_3.rst``, ``mutants_slice_2.rst``, ``signoff_top_2.rst``,
``route_4_top.rst``, ``checks_2.rst``, ``signoff_top_3.rst``,
``mutants_slice_3.rst``, ``signoff_slice_3.rst``, ``signoff_slice_4.rst``,
``revb_1.rst``, ``grid_1.rst``, ``flat_3.rst``, ``timer_1.rst``, ``skew_1.rst``, ``signoff_slice_5.rst``, ``revb_2.rst``, ``signoff_slice_6.rst``, ``checks_3.rst``, ``signoff_top_4.rst``, ``timer_2.rst``, ``revb_3.rst``,
``signoff_slice_revb_2.rst``, ``signoff_top_revb.rst``, ``revb_4.rst``,
``revb_5.rst``, ``signoff_slice_revb_3.rst``, ``signoff_top_revb_3.rst``,
``mutants_slice_4.rst``, ``route_5.rst``, ``signoff_slice_7.rst``,
``revb_6.rst``, ``signoff_top_5.rst``, ``signoff_slice_revb_4.rst``,
``revb_7.rst`` and ``signoff_top_revb_4.rst``.
