=====================================================
tdu_slice, ECO try on run 4: hold 10 ps, slew 110 ps
=====================================================

The late change was tried on a copy of slice run 4 (``build/eco_base_r4``)
with the ECO script on 4 threads::

    make slice-eco BASE=build/eco_base_r4 ECO_OUT=build/tdu_slice_eco_try \
      BASE_PARASITICS=build/signoff/slice_r4/parasitics NUM_THREADS=4

The script reads run 4's final database and the parasitics that run 4's
sign-off extracted, one file per corner, with the ECO revision's SDC (hold
uncertainty 10 ps, data nets 110 ps, clock nets 80 ps). The try stopped in
detailed routing, so it left no final database and no sign-off run was made
on it. Two other starts ended on faults of the script's own making (a wrong
option to the log copy around the router, and an edit of the script while
it ran) and are not counted below.

Run 4 against the new limits. Table 1 gives the script's first report
(``eco_before.late_change.rpt``), read before any change. Its setup slack
(+48.2 ps at SS) equals run 4's sign-off figure, and its hold slack is run 4's
less the 5 ps of added uncertainty.

.. list-table:: Table 1. Run 4 against the late change's limits
   :header-rows: 1

   * - Corner
     - Data nets over 110 ps
     - Pins over 110 ps
     - Hold endpoints short at 10 ps
     - Hold WNS
   * - SS
     - 19
     - 154
     - 0
     - +7.3 ps
   * - FF
     - 0
     - 0
     - 1
     - -2.0 ps

The worst slew is 123.9 ps at ``u_reader.queue_head[1][116]_reg/SE``. Four of
the 19 nets are scan-enable leaf nets and carry 91 of the 154 pins. The one
hold endpoint short is ``u_bank2.u_macro/wd_in[24]``. Run 4 has 32,595 cells
(81,991 instances with taps and fill), so 3% is 977 cells, and the change
needed is far below it.

Repair. With ``scan_en`` free, ``repair_design`` at a 5% margin (104.5 ps)
found 47 slew violations. The hold repair used a 5 ps margin::

    [INFO RSZ-0034] Found 47 slew violations.
    [INFO RSZ-0039] Resized 16 instances.
    [INFO RSZ-0038] Inserted 69 buffers in 45 nets.
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 183 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 94 hold buffers.
    eco: 233 added, 16 resized, 0 removed, 5 moved

The detailed placer moved only the 249 new and resized cells (largest move
10.6 um, no failure). By the script's count 254 cells changed, 0.78% of
32,595. That count is the script's own. Sign-off's ``frozen`` figures, which
the changed-instance check reads, do not exist yet.

Routing. The wires of 476 nets were taken off. The detailed router stopped
twice on a pin without an access point::

    [ERROR DRT-1231] Pin u_free_list.g_link\[35\].link\[0\]_reg/SE does not have access point
    [ERROR DRT-1231] Pin u_reader.g_queue\[4\].g_word\[3\].word\[49\]_reg/SI does not have access point

The first stop came in the 0th iteration. With the wires of that cell's
other four nets taken off, the second attempt passed it. Its 0th iteration
ended with 1,560 violations after 19.8 minutes and its 1st with 704. The
second stop came at the start of the 2nd iteration, 45 minutes into that
attempt, and the try was ended there after 59 minutes. Track assignment
covered the whole design (147,359 vertical wires) in each attempt, so a
detailed route of the changed slice costs about as much as a full one.

Cause. Both cells kept their place and master. The repair moved one pin of
each to a new net (a scan-enable buffer, a hold buffer on the scan input),
and the cell's other nets kept their wires. The script now takes off every
signal net of a cell with a pin on a changed net, clock nets aside. On the
same repair that is 3,668 nets of 32,637. A last try with that list passed
the 0th iteration with no stop, in 21.8 minutes, but left 6,393 violations
(1,560 with 476 nets). It was ended at the start of the 1st iteration, so
whether the router converges and whether another pin stops it is not known.

Table 2 compares run 4 with the try as far as it went. The try's figures are
from the repair tools, whose wires are estimated.

.. list-table:: Table 2. Run 4 and the ECO try
   :header-rows: 1

   * - Figure
     - Run 4
     - ECO try
   * - Data nets over 110 ps, SS
     - 19
     - 0 left by repair_design (estimated)
   * - Hold WNS at 10 ps, worst corner
     - -2.0 ps (FF)
     - +5.0 ps after hold repair (estimated)
   * - Setup WNS, SS
     - +48.2 ps
     - no violation before the hold repair
   * - Cells added, resized, moved
     - none
     - 233, 16, 5 (0.78%)
   * - Nets routed again
     - none
     - 476, then 3,668 in the last try
   * - Detailed route
     - 0 violations
     - not finished (6,393 violations after the 0th iteration)

Open. The ECO has not reached a routed database, so its equivalence,
timing, slew, frozen and changed-instance checks have not run. The lock
check of ``signoff/tdu_slice_eco.toml`` fails in this checkout, because the
locked limits of both levels now hold a die-area goal that the project's
copies lack. The same check passes on a scratch copy of the configurations
with the locked files synced.

Second try, on run r5
=====================

The second try ran on the signed-off slice (run r5, ``build/tdu_slice``) with
sign-off's own run-r5 parasitics, margins of 3% on slew and 2 ps on hold
(``flow/eco.mk`` defaults since), and the routing stage's V1 enclosure rule
given to the router for its detailed route:
``make -o build/tdu_slice/7_final.odb slice-eco BASE=build/tdu_slice
ECO_OUT=build/tdu_slice_eco BASE_PARASITICS=build/signoff/tdu_slice/parasitics
NUM_THREADS=4`` (``-o`` keeps make from rebuilding the base, whose stamps
came from another folder).

::

   eco_before
   SS     slew nets   22 pins  170  hold endpoints short    0  setup WNS    43.2  hold WNS    5.7 ps
   FF     slew nets    0 pins    0  hold endpoints short    1  setup WNS   346.0  hold WNS   -2.4 ps
   [INFO RSZ-0038] Inserted 45 buffers in 32 nets.
   [INFO RSZ-0032] Inserted 14 hold buffers.
   eco: 59 added, 13 resized, 0 removed, 3 moved
   eco: 1861 nets to route again

The change is 75 instances of 32,595 (0.23%, by the script's own count). The
detailed route stopped twice on pins without access points, first on a scan
flop's SE pin and then, after 772 markers at the end of its second pass, on
the SI pin of ``u_reader.g_queue[4].g_word[3].word[49]_reg``, the same pin as
in the first try. Each stop sends the script round again with the wires of
the cell and its row neighbours taken off, and each round starts the router
afresh (4,161 markers after the first pass of the third round). A third
stop, on ``u_free_list.g_link[126].link[6]_reg``, started a fourth round
(4,917 markers after its first pass), which was still running at this
landing, so the ECO revision has no routed database and no sign-off run.

Third try, on run r5: every signal net routed again
===================================================

Each of the three stops above came on a pin of a cell that the change had
left alone, and each new round cost a fresh start of the router. The third
try takes the wires off every signal net but the clock nets before its
detailed route and routes them again from the global routes, so that every
pin gets its access points afresh (``ECO_REROUTE=all``, the default in
``flow/eco.mk`` since). The clock tree keeps its wires. The repair is the
second try's, with the same margins, on the same base and parasitics::

   make -o build/tdu_slice/7_final.odb slice-eco BASE=build/tdu_slice \
     ECO_OUT=build/tdu_slice_eco BASE_PARASITICS=build/signoff/tdu_slice/parasitics NUM_THREADS=4

::

   eco: 59 added, 13 resized, 0 removed, 3 moved
   eco: 1753 clock nets keep their wires
   eco: 1861 nets touched by the change, 30707 nets to route again (ECO_REROUTE=all)
   [INFO DRT-0199]   Number of violations = 10909.
   [INFO DRT-0199]   Number of violations = 1542.
   [INFO DRT-0199]   Number of violations = 1143.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations after detailed routing
   eco_final
   SS     slew nets    0 pins    0  hold endpoints short    0  setup WNS    51.6  hold WNS   10.8 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   338.8  hold WNS    1.6 ps
   clock slew: 10916 pins, worst 68.3 ps, 0 over 80 ps

No pin stopped the router. The detailed route took 1 hour 49 minutes on 4
threads (7 hours of processor time), about as long as the base's own route,
and the whole ECO 1 hour 54 minutes. The figures above are the flow's own
extraction of the ECO layout. The abstract written from it differs from the
base's only in its obstruction box, whose lower edge moved from 0.256 to
0.211 um inside the outline; pins, size and site are the same.

Third revision: wires kept inside the base's abstract
=====================================================

The top's late change on run 22 was made with the base slice's abstract
and judged with the ECO slice's, and sign-off's ``macros`` check failed on
the difference (``runs/top_eco_r22.rst``). The ECO layout above had an M2
wire on the track at y = 0.225 um, under the base's box. The slice's ECO
now blocks, on M1 to M6 while it routes, the bands of the die outside the
base's obstruction box that hold no signal pin (every signal pin is on M5
at the north edge, inside the box), and frees them before its views; the
views then take the base's boxes, after ``scripts/keep_abstract_obstructions.py``
has checked that each of the ECO's own lies inside them (commits
``2eed65c`` and ``fa98df1``)::

   make -o build/tdu_slice/7_final.odb -o build/tdu_slice/tdu_slice.lef slice-eco NUM_THREADS=4
   make -o build/tdu_slice/7_final.odb -o build/tdu_slice/tdu_slice.lef slice-eco-views NUM_THREADS=4

::

   eco: bottom band (0.000 0.000) (199.152 0.256) blocked on 6 layers
   eco: left band (0.000 0.256) (2.160 75.600) blocked on 6 layers
   eco: right band (196.992 0.256) (199.152 75.600) blocked on 6 layers
   eco: 59 added, 13 resized, 0 removed, 3 moved
   eco: 1861 nets touched by the change, 30707 nets to route again (ECO_REROUTE=all)
   [INFO DRT-0199]   Number of violations = 10908.
   [INFO DRT-0199]   Number of violations = 1537.
   [INFO DRT-0199]   Number of violations = 1143.
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations after detailed routing
   eco_final
   SS     slew nets    0 pins    0  hold endpoints short    0  setup WNS    51.6  hold WNS   10.8 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   338.8  hold WNS    1.6 ps
   clock slew: 10916 pins, worst 68.2 ps, 0 over 80 ps
   PASS containment: 12 layers inside the base's boxes, 12 smaller (LVTN, LVTP, M1, M2, M3, M4, M5, M6, RVTN, RVTP, SLVTN, SLVTP)

The repair is the same as before, the route's markers nearly so. The
layout's own boxes now start at 0.301 um, inside the base's 0.256 um, and
the abstract written for the top equals the base top's byte for byte. The
ECO took 1 hour 33 minutes on 4 threads, beside the release build's top
route and the top's first ECO sign-off. The abstract check fails on its bad
input (``make check-keep-abstract-bad``, boxes 45 nm below the base's).

Whole sign-off of this revision, ``signoff run signoff/tdu_slice_eco.toml
--record -j 4``: **SIGNOFF PASS**, 29 checks (setup +51.6 ps, hold +1.6 ps
at 10 ps of uncertainty, 21,023 nets rerouted by sign-off's frozen
figures). ``make check-eco-changes``::

   PASS eco_changes/changed: 75 of 32595 instances (0.23%, at most 3%): 59 added, 13 resized, 3 moved

``make checks`` with the revision's variables (``CHECKS_tdu_slice_eco`` in
``flow/project.mk``, now with the ECO's own SDC): every check passes; flat
hold +10.8 ps at SS and +1.6 ps at FF (as sign-off at 10 ps of
uncertainty), clock slew 68.2 ps at most, clock skew 37.6 ps at SS.
