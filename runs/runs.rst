==============
Lusk-TDU Runs
==============

1. Run table
============

Table 1 lists every layout run that decided something, newest last. Slack is
in ps at the SS corner with 5% OCV and 30 ps setup uncertainty, hold at the
worse of SS and FF with 5 ps. Timing before routing uses the flow's estimated
parasitics and is marked (est.), or (GR est.) for the global router's. DRC is the router's marker count. Area is
standard-cell area. Each run has a record of its own, named in the last
column.

.. list-table:: Table 1. Runs
   :header-rows: 1
   :widths: 10 12 10 10 9 9 8 10 22

   * - Level
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area um2
     - Record
   * - tdu_slice
     - placement
     - +5.2 (est.)
     - 0
     - n/a
     - n/a
     - n/a
     - 4,067
     - `slice_r0_place.rst`
   * - tdu_slice
     - GDS
     - +45.4
     - 0
     - +2.5
     - 0
     - 0
     - 4,894
     - `slice_r1_route.rst`
   * - lusk_tdu
     - clock tree
     - -434.6 (est.)
     - -4,466.5
     - +8.8
     - n/a
     - n/a
     - 4,401
     - `top_r3_cts.rst`
   * - tdu_slice
     - GDS
     - +77.2
     - 0
     - +3.4
     - 0
     - 0
     - 4,870
     - `slice_r2_route.rst`
   * - lusk_tdu
     - clock tree
     - +4.9 (est.)
     - 0
     - +7.6
     - n/a
     - n/a
     - 4,250
     - `top_r5_cts.rst`
   * - tdu_slice
     - GDS
     - +39.4
     - 0
     - +3.4
     - 0
     - 0
     - 4,943
     - `slice_r3_route.rst`
   * - lusk_tdu
     - global route (stopped)
     - -67.5 (GR est.)
     - -126.9
     - -156.9 (GR est.)
     - 0
     - n/a
     - 4,394 at the tree
     - `top_r9_route.rst` (run 8)
   * - lusk_tdu
     - global route (GRT-0232)
     - -143.2 (GR est.)
     - -10,452
     - -170.8 (GR est.)
     - 0
     - n/a
     - 4,744 at the tree
     - `top_r9_route.rst` (run 9)
   * - lusk_tdu
     - global route, repaired
     - +8.5 (GR est.)
     - 0
     - +6.9 (GR est.)
     - 0
     - n/a
     - n/a
     - `top_r9_route.rst` (run 11)
   * - tdu_slice
     - GDS
     - +48.2
     - 0
     - +3.0
     - 0
     - 0
     - 4,942
     - `slice_r4_route.rst`
   * - lusk_tdu
     - GDS
     - -32.3
     - -100.8
     - +3.6
     - 0
     - 0
     - 4,909
     - `top_r13_route.rst`
   * - lusk_tdu
     - repair on the routed top (DRT-1231)
     - +10.8 (extracted and est.)
     - 0
     - +10.1 (extracted and est.)
     - n/a
     - 25,022 after the first pass
     - n/a
     - `top_r13_route.rst` (run 14)
   * - lusk_tdu
     - global route (overflow)
     - n/a
     - n/a
     - n/a
     - 18
     - n/a
     - n/a
     - `top_r13_route.rst` (run 15)
   * - lusk_tdu
     - global route, repaired
     - +8.1 (GR est.)
     - 0
     - +2.6 (GR est.)
     - 0
     - n/a
     - 5,018
     - `top_r13_route.rst` (run 16)
   * - tdu_slice
     - GDS, whole sign-off PASS
     - +43.2
     - 0
     - +2.6
     - 0
     - 0
     - 4,942
     - `slice_r5_drc.rst`
   * - lusk_tdu
     - clock tree (probes, runs 17 and 18)
     - +11.9 (est.)
     - 0
     - +18.4 (est.)
     - n/a
     - n/a
     - 4,522 at the tree
     - `top_r19_route.rst`
   * - lusk_tdu
     - GDS without the repair stage (run 19b), whole sign-off FAIL
     - -111.4 (4 scan_out outputs)
     - -157.1 in all
     - +9.4
     - 0
     - 0
     - 4,675.5
     - `top_r19_route.rst`
   * - tdu_slice (ECO revision)
     - repair done, detailed route stopped (DRT-1231)
     - n/a
     - n/a
     - n/a
     - n/a
     - 772 after the second pass
     - n/a
     - `slice_eco_try.rst`
   * - tdu_slice (ECO revision)
     - GDS, every signal net routed again, whole sign-off PASS
     - +51.6
     - 0
     - +1.6 (10 ps uncertainty)
     - 0
     - 0
     - 4,950.4
     - `slice_eco_try.rst`
   * - lusk_tdu
     - GDS, run 20 (make alone), whole sign-off OPEN (slew, listed)
     - +10.7
     - 0
     - +4.5
     - 0
     - 0
     - 4,798.9
     - `top_r20_route.rst`
   * - lusk_tdu
     - GDS, run 21 (repair stage in two rounds on run 20's route), sign-off stopped: routing (patches taken off by the stage's own extraction)
     - +13.8
     - 0
     - +17.9 (slices derated)
     - 0
     - 0 (router); 24,824 M2 minimum-area markers at sign-off
     - n/a
     - `top_r22_repair.rst`
   * - lusk_tdu
     - GDS, run 22 (first route extracted apart), whole sign-off PASS
     - +13.7
     - 0
     - +18.3
     - 0
     - 0
     - 4,821.4
     - `top_r22_repair.rst`
   * - tdu_slice (ECO revision)
     - GDS, third revision (wires inside the base abstract's boxes), whole sign-off PASS
     - +51.6
     - 0
     - +1.6 (10 ps uncertainty)
     - 0
     - 0
     - 4,950.4
     - `slice_eco_try.rst`
   * - lusk_tdu (ECO revision)
     - GDS, first revision on run 22, whole sign-off FAIL (macros, electrical; power and ir stopped on a slice folder moved during the run)
     - +13.1
     - 0
     - +8.2 (10 ps uncertainty, slices derated)
     - 0
     - 0
     - 4,917.8
     - `top_eco_r22.rst`
   * - lusk_tdu (ECO revision)
     - GDS, second revision on run 22 (ports buffered, ECO slice's abstract equal to the base's), whole sign-off OPEN (one clock-tree pin's slew, listed)
     - +13.3
     - 0
     - +8.2 (10 ps uncertainty)
     - 0
     - 0
     - 4,923.2
     - `top_eco_r22.rst`
   * - tdu_slice
     - GDS, clean build (``make signoff``, commits 92c1e65 and 47615e1), whole sign-off PASS
     - +46.4
     - 0
     - +2.7
     - 0
     - 0
     - 4,942.0
     - `release_build.rst`
   * - tdu_slice (ECO revision)
     - GDS, clean build, whole sign-off PASS, 0.19% changed
     - +49.9
     - 0
     - +1.4 (10 ps uncertainty)
     - 0
     - 0
     - 4,948.2
     - `release_build.rst`
   * - lusk_tdu
     - repair stage of the clean build of 92c1e65, stopped in detailed routing (DRT-1231, then 503 violations and an open net)
     - +21.6 (est.)
     - n/a
     - n/a
     - n/a
     - 503
     - n/a
     - `release_build.rst`
   * - lusk_tdu
     - GDS, clean build of 47615e1 (repair stage's first round routes every signal net), whole sign-off FAIL (electrical: scan_out[8] 316.8 ps)
     - +19.5
     - 0
     - +18.3
     - 0
     - 0
     - 4,811.9
     - `release_build.rst`
   * - tdu_slice
     - GDS, release 1.0 (``make signoff``, commit 729239c), whole sign-off PASS
     - +46.4
     - 0
     - +2.7
     - 0
     - 0
     - 4,942.0
     - `release_build.rst`
   * - tdu_slice (ECO revision)
     - GDS, release 1.0, whole sign-off PASS, 0.19% changed
     - +49.9
     - 0
     - +1.4 (10 ps uncertainty)
     - 0
     - 0
     - 4,948.2
     - `release_build.rst`
   * - lusk_tdu
     - GDS, release 1.0 (repair stage of 4433e02's build, with port buffers), whole sign-off PASS
     - +21.0
     - 0
     - +18.0
     - 0
     - 0
     - 4,814.1
     - `release_build.rst`
   * - lusk_tdu (ECO revision)
     - GDS, release 1.0, whole sign-off PASS, 1.66% changed
     - +11.8
     - 0
     - +9.6 (10 ps uncertainty)
     - 0
     - 0
     - 4,881.4
     - `release_build.rst`
   * - lusk_tdu
     - tree stage only, trials 23a to 23i on estimated slice views (23i: every tree pin at most 66.6 ps, estimated skew 76.9 ps on global-route wires)
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
     - `top_r23_tree.rst`
   * - lusk_tdu
     - run 24, routed with the planned tree (trunk nets lost in extraction, STA-1652)
     - +7.4 (GR est.)
     - 0
     - +20.0 (GR est.)
     - 0
     - 0
     - 4,553.4
     - `top_r24_route.rst`
   * - lusk_tdu
     - run 24b, run 24's route with the tree nets renamed, repair stage's first round (every tree pin at most 60.8 ps)
     - +8.3
     - 0
     - +17.8
     - 0
     - 0
     - 4,582.3
     - `top_r24_route.rst`
   * - lusk_tdu
     - run 24b, GDS; ``make checks`` pass (flat skew 64.9 ps SS, 47.5 ps FF; clock pins at most 65.5 ps); sign-off FAIL (clocks: 4 APB pins 63.0 ps at TT against 60; electrical: one data pin 210.7 ps)
     - +9.9
     - 0
     - +2.7 (flat, FF)
     - 0
     - 0
     - 4,632.8
     - `top_r24_route.rst`
   * - lusk_tdu
     - run 25, the committed flow from the tree stage on run 24's placement, routed (estimated skew 84.1 ps, every tree pin at most 55.1 ps)
     - +5.5
     - 0
     - +13.9
     - 0
     - 0
     - 4,534.4
     - `top_r24_route.rst`
   * - lusk_tdu
     - build of commit ``24e32de`` (for release 1.1): run 25's repair stage and GDS; sign-off PASS; ``make checks`` pass (flat skew 59.6 ps SS, 47.2 ps FF; clock pins at most 57.1 ps)
     - +18.7
     - 0
     - +2.7 (flat, FF)
     - 0
     - 0
     - 4,587.6
     - `release11_build.rst`
   * - lusk_tdu_eco
     - build of commit ``24e32de``: the late change on that base, GDS; ``make checks`` pass (flat skew 60.5 ps SS, 47.7 ps FF; clock pins at most 56.4 ps); sign-off FAIL (electrical: four data nets detoured by the second round's route, up to 176.9 ps against 110)
     - +6.4
     - 0
     - +2.2 (flat, FF)
     - 0
     - 0
     - 4,667.7
     - `release11_build.rst`
   * - lusk_tdu_eco
     - build of commit ``a359b79``: the late change with its third round on the same base (kept by content), GDS; ``make checks`` pass (flat skew 60.5 ps SS, 47.7 ps FF; clock pins at most 56.4 ps); sign-off FAIL (electrical: net13906, detoured by the third round's route, 122.6 ps against 110); the other three revisions as in the build of ``24e32de``
     - +6.4
     - 0
     - +2.2 (flat, FF)
     - 0
     - 0
     - 4,669.7
     - `release12_build.rst`
   * - lusk_tdu_eco
     - build of commit ``a0b5b88`` (release 1.1): the late change with its split rounds repeated (four split, the fifth found nothing) on the same base (kept by content), GDS; ``make checks`` pass (flat skew 60.5 ps SS, 47.7 ps FF; clock pins at most 56.4 ps); sign-off PASS (data-net slew at most 101.1 ps against 110); the other three revisions as in the build of ``24e32de``, the slice's late change kept
     - +6.4
     - 0
     - +2.2 (flat, FF)
     - 0
     - 0
     - 4,670.5
     - `release13_build.rst`
   * - tdu_slice
     - RTL of commit ``5f56e90``, first run: GDS; sign-off FAIL (clocks: 75.1 ps at TT against 60, two banks on one leaf net; goals: die 16,400 um2 against 15,100)
     - +26.8
     - 0
     - +1.9
     - 0
     - 0
     - 5,674.3
     - `rtl_5f56e90_layout.rst`
   * - tdu_slice
     - RTL of commit ``5f56e90``, second run (one SRAM per leaf net): GDS; sign-off 27 passed, goals open (die area, pending), run again with ``--record``; ``make checks`` pass
     - +23.2
     - 0
     - +5.7
     - 0
     - 0
     - 5,664.1
     - `rtl_5f56e90_layout.rst`
   * - tdu_slice_eco
     - RTL of commit ``5f56e90``, late change on the second run with the later split rounds of commit ``4721249`` (round 2 split ten nets, round 3 none): GDS; sign-off 28 passed, goals open (die area, pending), ``--record``; 186 changed instances (0.47%)
     - +14.1
     - 0
     - +2.0
     - 0
     - 0
     - 5,689.2
     - `rtl_5f56e90_layout.rst`
   * - lusk_tdu
     - RTL of commit ``5f56e90``: detailed route stopped at its 41st pass, 34 to 42 violations on M6 (32 shorts and 2 spacing at the end) from the 7th pass on, not converging; no database after the tree stage
     - +11.4 (global route)
     - 0
     - +20.0 (global route, FF)
     - 0
     - 34
     - n/a
     - `rtl_5f56e90_layout.rst`
   * - tdu_slice
     - Build of commit ``3f65f66`` from an empty folder (``make signoff``): GDS; SIGNOFF PASS, 28 checks, ``--record``; ``make checks`` pass
     - +23.2
     - 0
     - +5.7
     - 0
     - 0
     - 5,664.1
     - `rtl_5f56e90_build2.rst`
   * - tdu_slice_eco
     - Build of commit ``3f65f66``: late change (round 2 split ten nets, round 3 none); SIGNOFF PASS, 29 checks, ``--record``; 186 changed instances (0.47%); ``make checks`` pass
     - +14.1
     - 0
     - +2.0
     - 0
     - 0
     - 5,689.2
     - `rtl_5f56e90_build2.rst`
   * - lusk_tdu
     - Build of commit ``3f65f66``: route clean after 16 passes, repair stage routed every signal net again (clean), 14 ports split; SIGNOFF PASS, 29 checks, ``--record``; ``make checks`` pass (reset bound, flat skew 90.8 ps at SS)
     - +41.6
     - 0
     - +4.2
     - 0
     - 0
     - 4,334.9
     - `rtl_5f56e90_build2.rst`
