=====================================================================
make signoff from a clean checkout: the builds up to release 1.0
=====================================================================

Release 1.0 is made by ``make signoff`` in a clean clone, with a build
folder kept outside the repository. This record holds every such build.
The first stopped in the top's repair stage, which was then mended
(sections 1 and 2); in the second, the slice in both revisions passed and
the top's sign-off failed on one output port's slew, which the repair
stage now also repairs (sections 3 and 4); the third stopped in the
slice's late change on a stale abstract beside its DEF (section 5).
Release 1.0 is the fourth, of commit ``729239c`` (section 6).

Each layout stage is rebuilt when the content of its inputs changes (the
flow's stamps), and each late change when its inputs are newer; every
sign-off run and every project check runs again in each ``make signoff``.

1. Build of commit 92c1e65
==========================

The build folder was filled by ``make signoff SIGNOFF_JOBS=2`` in a clean
clone of commit ``3c2894d`` with an empty build folder, which built the
slice and the top through its detailed route. The commits from
``3c2894d`` to ``92c1e65`` change no input of those stages (they change
the late change's scripts, the checks and documents), so the second
``make signoff SIGNOFF_JOBS=2``, in a clean clone of ``92c1e65``, kept
them and ran the rest.

1.1 Slice, base revision
------------------------

The slice's route is not byte-equal to run r5's, and its whole sign-off
run reads::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +46.4 ps at SS (r5: +43.2), hold +2.7 ps at FF (r5: +2.6), static
IR drop 0.364%, 32,595 placed cells, 4,942.0 um2 of cells, wire
200,070 um, no DRC marker beyond the stock classes. ``make checks``
(``DESIGN=tdu_slice``): every check as expected.

1.2 Slice, late change
----------------------

``eco/tdu_slice_eco.tcl`` on that slice, with the parasitics of its
sign-off run::

   eco_before
   SS     slew nets   23 pins  184  hold endpoints short    0  setup WNS    46.4  hold WNS    6.1 ps
   FF     slew nets    1 pins    2  hold endpoints short    1  setup WNS   346.2  hold WNS   -2.3 ps
   [INFO RSZ-0038] Inserted 35 buffers in 26 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: 45 added, 14 resized, 0 removed, 3 moved
   eco: 0 violations after detailed routing
   eco_final
   SS     slew nets    0 pins    0  hold endpoints short    0  setup WNS    49.9  hold WNS   11.3 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   339.8  hold WNS    1.4 ps

Its whole sign-off run::

   SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +49.9 ps, hold +1.4 ps at 10 ps of hold uncertainty.
``make check-eco-changes``::

   PASS eco_changes/changed: 62 of 32595 instances (0.19%, at most 3%): 45 added, 14 resized, 3 moved

``make checks`` on the ECO revision: every check as expected. Both
hand-off folders were written.

1.3 Top
-------

The top's route ended with no violation; with its extracted wires the
routing stage read setup -68.8 ps at SS (``u_scheduler.remaining[72]_reg``)
and hold +2.7 ps at FF. The repair stage (``flow/eco.tcl``) repaired nine
clock nets' drivers, 103 slew violations (106 buffers), setup to +21.6 ps
on estimates and hold with 123 buffers: 510 new or resized cells and 990
nets to route again. Its detailed route of those nets then stopped::

   [INFO DRT-0199]   Number of violations = 273.
   [INFO DRT-0195] Start 2nd optimization iteration.
   [ERROR DRT-1231] Pin u_xbar.queue\[42\]_reg/SI does not have access point
   eco: no access point on u_xbar.queue\[42\]_reg, 4 nets on it and its neighbours taken off for attempt 2
   [ERROR DRT-1231] Pin u_scheduler.avail_count_q\[20\]_reg/SE does not have access point
   eco: no access point on u_scheduler.avail_count_q\[20\]_reg, 6 nets on it and its neighbours taken off for attempt 3
   [INFO DRT-0199]   Number of violations = 503.     (passes 5 to 18 of attempt 3)
   Error: checkConnectivity break, net scan_out[8]
   [ERROR DRT-0206] checkConnectivity error.

The two pins are scan pins of kept registers whose neighbours did not
change (the saved state ahead of the route, ``6_eco_groute.odb``, has
the same cells beside them as the routed database). Each retry runs the
router again in the same session, and the violations after its second
pass grew from 273 to 528 to 776: the router's state of a stopped pass
stays with it. The late change's scripts met the same stop on scan pins
with the touched nets alone and route every signal net but the clock's
again (``ECO_REROUTE=all``).

2. Mending the repair stage
===========================

Commit ``5a1aa1f`` kept a free site on either side of every new and
resized cell. The stage was run again on the same route and stopped on
the same pin in the same pass (245 violations after the second pass):
the neighbours were not the cause, and the change was taken back.

Commit ``47615e1`` has the repair stage's first round route every signal
net but the clock's again, as the late change's scripts do, and saves the
globally routed state ahead of each detailed route
(``6_eco_groute.odb``, ``6_eco_second_groute.odb``).

3. Build of commit 47615e1
==========================

``make signoff SIGNOFF_JOBS=3`` in the same build folder, from a clean
clone of ``47615e1``. The slice's and the slice ECO's layouts were kept
(their inputs unchanged), and their sign-off runs and checks ran again::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

3.1 Top repair stage
--------------------

First round (33,412 more signal nets taken off, 34,402 routed)::

   eco: 510 new or resized cells, 0 removed
   eco: 33412 more signal nets to route again
   [INFO DRT-0199]   Number of violations = 8052.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.      (21st pass)
   eco: 0 violations after detailed routing (6_eco)
   6_eco_first
   timing       SS setup WNS 9.6 TNS 0.0 hold WNS 25.9 TNS 0.0 ps
   timing       FF setup WNS 192.1 TNS 0.0 hold WNS -2.4 TNS -5.0 ps
   clock slew: 7814 pins, worst 101.8 ps, 9 over 80 ps

Second round, on the first round's own extraction (touched nets only)::

   eco: 2 idle tree buffers removed
   eco: 0 clock nets repaired for slew      (seven nets over 75 ps, each driver already BUFx16f)
   eco: 62 slow nets split
   eco: 245 new or resized cells in the second round
   eco: 424 nets to route again
   eco: 0 violations after detailed routing (6_eco_second)
   6_eco
   cells        35743
   cell_area    4811.9 um2
   timing       SS setup WNS 19.5 TNS 0.0 hold WNS 30.2 TNS 0.0 ps
   timing       FF setup WNS 200.9 TNS 0.0 hold WNS 18.3 TNS 0.0 ps
   clock slew: 7810 pins, worst 100.3 ps, 9 over 80 ps

The nine clock pins over 80 ps are the inputs of nine leaf buffers
(``clkbuf_leaf_494`` to ``clkbuf_leaf_521``, 91.3 to 100.3 ps); run 22 had
11 pins up to 128.0 ps.

The stage's own final report at SS::

   max slew
   Pin                                    Limit    Slew   Slack
   scan_out[8]                           150.00  316.82 -166.82 (VIOLATED)

``scan_out[8]`` is an output port on the channel below ``u_slice0``
(233.1, 0 um), driven by the BUFx16f ``wire23333`` in the column gap
(204.8, 42.2 um). The routing stage had routed it in 70 um (M2 to M5,
down the gap and along the channel); the first round's full reroute took
it north round ``u_slice0`` to 81.4 um, east to 290.3 um on M6, down on
M7 and back west on M6 in the channel: 266 um (as read from ``6_route.def``
and ``6_eco.def``). After the first round's route the port read 340.6 ps,
and the second round's splits act on input pins only (``repair_design``
leaves output ports alone).

3.2 Top, project checks
-----------------------

``make checks`` (``DESIGN=lusk_tdu``) failed on three::

   FAIL clock_slew/func/SS: worst 100.3 ps at clkbuf_leaf_511_clk_regs/A, 9 of 7431 pins over 80 ps
   FAIL clock_slew/func/FF: worst 96.6 ps at clkbuf_leaf_511_clk_regs/A, 9 of 7431 pins over 80 ps
   PASS setup/SS: WNS 19.5 ps, TNS 0.0 ps
   PASS hold/SS: WNS 11.1 ps, TNS 0.0 ps
   PASS insertion_delay/SS: 615.4 to 736.2 ps, mean 690.3 ps over 53669 clock pins, top's own 660.0 ps over 4325 pins, slices' 693.0 ps
   FAIL clock_skew/SS: 120.8 ps (limit 100), earliest u_scheduler.bin_entries_q[84]_reg/CLK, latest u_slice1/u_reader.g_queue[3].g_word[1].word[40]_reg/CLK
   PASS setup/FF: WNS 200.5 ps, TNS 0.0 ps
   PASS hold/FF: WNS 2.7 ps, TNS 0.0 ps
   PASS clock_skew/FF: 70.2 ps (limit 100)
   PASS hold_share: 5.8% of cell area (3843 hold* cells, 280.2 of 4811.9 um2, limit 10%)
   FAIL flat_clock_skew/SS: 120.8 ps (limit 100)
   checks: failed: check-clock-slew check-flat-timing check-targets

Scan shift, the scan false-path check, X-propagation, the slots and every
channel's width and use pass. The picture is
``lusk_tdu_build_47615e1.png`` (``flow/layout_image.py`` on the finished
database's ``7_final.boxes``).

3.3 Top, sign-off
-----------------

The whole sign-off run (``signoff run signoff/lusk_tdu.toml --record``,
about an hour)::

   FAIL  electrical   7 of 13 items passed, 245 s
           fail slew/func/SS: 1 pins over; worst scan_out[8] 0.3168 ns (at most 0.15)
           fail slew/func/FF: 1 pins over; worst scan_out[8] 0.3036 ns (at most 0.15)
   PASS  ir           2 of 2 items passed, 814 s
   PASS  drc          3 of 3 items passed, 3555 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL lusk_tdu (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, faults, record

Setup +19.5 ps at SS, hold +18.3 ps, 35,743 placed cells, 4,811.9 um2 of
cells, wire 525,017 um, static IR drop 0.832% VDD (5.24 mV at
``u_slice0``) and 0.890% VSS (5.6 mV at ``eng0_ref_data[2]_reg``), no DRC
marker beyond the stock classes. Its figures stay in this record;
``runs/signoff.csv`` keeps run 22's rows for the top.

The top's hand-off folder was written, and the top's late change had
just started when ``make signoff`` was stopped by hand: it could not end
within the working session, and its base fails sign-off.

4. Port buffers in the repair stage
===================================

Commit ``754576b`` adds to the second round's splits every output port
over the round's limit (112.5 ps on extracted wires): a BUFx6f halfway
from the port's driver, driving the port, as ``eco/lusk_tdu_eco.tcl``
does for the late change. ``make top-eco TOP_THREADS=10`` was started on
a copy of the build folder (the routed top of section 3 and its stamps,
so that only the repair stage runs), beside the sign-off run of section
3.3.

Its first round repeated section 3.1's figures (setup +9.6 ps, hold
-2.4 ps at FF, clock slew 101.8 ps after the first route). The second
round buffered 15 output ports over 112.5 ps, among them::

   eco: port eng3_ref_data[4] over 112.5 ps, buffer at (211.8, 1.4)
   eco: port scan_out[8] over 112.5 ps, buffer at (218.8, 21.2)
   eco: port scan_out[6] over 112.5 ps, buffer at (218.6, 30.1)
   eco: 77 slow nets split
   eco: 260 new or resized cells in the second round
   eco: 454 nets to route again

and its detailed route had made its first pass (1,673 violations) when
the working session closed and stopped it. The build of section 5 ran
the same stage to its end, with the same figures up to that pass.

5. Build of commit 4433e02
==========================

``make signoff SIGNOFF_JOBS=3`` in the same build folder, from a clean
clone of ``4433e02`` (commit ``754576b``'s repair stage; the later
commits change documents and the pending list). The slice's layout was
kept and its sign-off run read SIGNOFF PASS again (28 checks, setup
+46.4 ps, hold +2.7 ps); the top's repair stage ran again from the
routed top.

5.1 Top repair stage
--------------------

The first round repeated section 3.1. The second round::

   eco: 2 idle tree buffers removed
   eco: port scan_out[8] over 112.5 ps, buffer at (218.8, 21.2)
   eco: 77 slow nets split                  (15 of them output ports)
   eco: 260 new or resized cells in the second round
   eco: 454 nets to route again
   [INFO DRT-0199]   Number of violations = 1673.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations after detailed routing (6_eco_second)
   6_eco
   cells        35758
   cell_area    4814.1 um2
   timing       SS setup WNS 21.0 TNS 0.0 hold WNS 30.2 TNS 0.0 ps
   timing       FF setup WNS 199.0 TNS 0.0 hold WNS 18.0 TNS 0.0 ps
   clock slew: 7810 pins, worst 100.3 ps, 9 over 80 ps

5.2 Top, project checks
-----------------------

``make checks`` (``DESIGN=lusk_tdu``) read the figures of section 3.2
but setup (+21.0 ps at SS, +199.5 ps at FF) and the cell counts (hold
buffers 5.8% of 4,814.1 um2): clock slew 100.3 ps at 9 pins, flat skew
120.8 ps at SS (earliest ``u_scheduler.bin_entries_q[84]_reg``, latest a
register of ``u_slice1``), 70.2 ps at FF, flat hold +11.1 ps at SS and
+2.7 ps at FF. The top's sign-off run had started and passed, among
others, ``electrical`` (13 of 13 items: ``scan_out[8]`` and the other
ports now under their limits) when the build was stopped (5.3).

5.3 Stop in the slice's late change
-----------------------------------

The slice's late change runs after each slice sign-off, whose parasitics
it reads. In this build it ran again in a folder that held the views of
its earlier run, routed clean and stopped while writing its GDS::

   eco: 0 violations after detailed routing
   RuntimeError: Duplicate MACRO name: tdu_slice (inside MACRO) (line=8, cell=tdu_slice, file=tdu_slice.lef) in Layout.read

KLayout's DEF reader reads every LEF file beside the DEF, and the ECO
folder held both of the ECO slice's abstracts (``tdu_slice.lef`` and
``tdu_slice.routed.lef``). ``flow/stream_gds.py`` on a copy of that DEF
with its ``klayout`` folder wrote the GDS (753 cells) in a folder with no
LEF, and stopped with the same error with two copies of the slice's
abstract beside it. Without the slice's late change, neither late change
could be judged, so the build was stopped (the top's sign-off run with
it). Commit ``729239c`` removes an ECO folder's abstracts before its ECO
runs, and runs the slice's late change on 8 threads (it took 1 h 45 min
on 4).

6. Release 1.0: build of commit 729239c
=======================================

``make signoff SIGNOFF_JOBS=3`` in the same build folder, from a clean
clone of ``729239c``, started at 07:15 and ended at 11:09 (3 h 54 min). The slice's layout
and the top's through its repair stage (section 5) were kept, their
inputs' content unchanged; both late changes, every sign-off run, every
check and the hand-off folders ran in this build.

6.1 Slice, base revision
------------------------

::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +46.4 ps at SS, hold +2.7 ps at FF (+11.1 ps at SS), static IR
drop 0.349% VDD and 0.364% VSS, 4,942.0 um2 of cells. ``make checks``:
every check as expected (clock slew 69.1 ps at SS, flat skew 36.9 ps at
SS and 27.8 ps at FF, hold buffers 4.4% of cell area).

6.2 Slice, late change
----------------------

``eco/tdu_slice_eco.tcl`` on 8 threads, on the parasitics of 6.1's run::

   eco_before
   SS     slew nets   23 pins  184  hold endpoints short    0  setup WNS    46.4  hold WNS    6.1 ps
   FF     slew nets    1 pins    2  hold endpoints short    1  setup WNS   346.2  hold WNS   -2.3 ps
   [INFO RSZ-0038] Inserted 35 buffers in 26 nets.
   [INFO RSZ-0032] Inserted 10 hold buffers.
   eco: 45 added, 14 resized, 0 removed, 3 moved
   eco: 1661 nets touched by the change, 30694 nets to route again (ECO_REROUTE=all)
   eco: 0 violations after detailed routing
   eco_final
   SS     slew nets    0 pins    0  hold endpoints short    0  setup WNS    49.9  hold WNS   11.3 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   339.8  hold WNS    1.4 ps
   clock slew: 10916 pins, worst 69.0 ps, 0 over 80 ps

Its whole sign-off run and changed-instance count::

   SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS eco_changes/changed: 62 of 32595 instances (0.19%, at most 3%): 45 added, 14 resized, 3 moved

Setup +49.9 ps, hold +1.4 ps at FF with 10 ps of hold uncertainty, worst
data slew 109.4 ps at SS against 110 ps, static IR drop 0.350% VDD and
0.366% VSS, 4,948.2 um2 of cells, frozen items unchanged. ``make
checks``: every check as expected (flat hold +1.2 ps at FF, hold buffers
4.4%).

6.3 Top, base revision
----------------------

The repair stage of section 5.1, kept. Whole sign-off run::

   PASS  electrical   13 of 13 items passed, 266 s
   PASS  ir           2 of 2 items passed, 792 s
   PASS  drc          3 of 3 items passed, 3578 s
   SIGNOFF PASS lusk_tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +21.0 ps at SS (``u_xbar.queue_read[3]_reg`` to
``eng1_ref_data[9]_reg``), hold +18.0 ps, worst data slew 113.4 ps at SS
(``place11654/A``), static IR drop 0.832% VDD (5.24 mV at ``u_slice0``)
and 0.888% VSS (5.6 mV at ``eng0_ref_data[2]_reg``), 35,758 placed cells,
4,814.1 um2 of cells, wire 524,800 um, 283.1 mW, no DRC marker beyond
the stock classes. ``make checks`` failed on the three listed items
(section 5.2's figures): clock slew 100.3 ps at 9 leaf-buffer inputs,
flat skew 120.8 ps at SS, and the targets check's skew. The picture is
``lusk_tdu_release.png`` (``flow/layout_image.py`` on
``7_final.boxes``).

6.4 Top, late change
--------------------

``eco/lusk_tdu_eco.tcl`` on 10 threads, on the parasitics of 6.3's run
and the views of 6.2's slice::

   eco_before
   SS     slew nets   29 pins   80  hold endpoints short    0  setup WNS    11.1  hold WNS   25.2 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   191.6  hold WNS    8.6 ps
   [INFO RSZ-0038] Inserted 270 buffers in 187 nets.
   [INFO RSZ-0033] No hold violations found.
   eco: 311 of 35758 cells changed (0.87%)
   eco: 34932 nets to route again
   [INFO DRT-0199]   Number of violations = 8100.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.      (20th pass)
   eco_first_route
   SS     slew nets   33 pins   60  hold endpoints short    0  setup WNS    -8.0  hold WNS   25.9 ps
   FF     slew nets    7 pins    7  hold endpoints short    0  setup WNS   196.4  hold WNS    7.6 ps
   [INFO RSZ-0038] Inserted 128 buffers in 118 nets.
   eco: 126 slow nets split                   (output ports over 101.2 ps among them)
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 1398 nets to route again
   [INFO DRT-0199]   Number of violations = 3967.   (first pass)
   [INFO DRT-0199]   Number of violations = 0.
   eco: 525 added, 52 resized, 0 removed, 17 moved
   eco: 577 of 35758 cells changed (1.61%)
   eco_final
   SS     slew nets    0 pins    0  hold endpoints short    0  setup WNS    11.8  hold WNS   30.7 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   202.2  hold WNS    9.6 ps
   clock slew: 7810 pins, worst 105.9 ps, 10 over 80 ps

The full reroute moved the worst clock-tree pin from 100.3 ps to
105.9 ps (``clkbuf_leaf_496_clk_regs/A``), under the late change's
110 ps. ``make checks`` (``DESIGN=lusk_tdu_eco``) failed on the three
listed items::

   FAIL clock_slew/func/SS: worst 105.9 ps at clkbuf_leaf_496_clk_regs/A, 10 of 7431 pins over 80 ps
   PASS setup/SS: WNS 11.8 ps, TNS 0.0 ps
   PASS hold/SS: WNS 15.3 ps, TNS 0.0 ps
   FAIL clock_skew/SS: 115.9 ps (limit 100), earliest u_scheduler.bin_entries_q[84]_reg/CLK, latest u_slice1/u_reader.g_queue[3].g_word[1].word[40]_reg/CLK
   PASS setup/FF: WNS 200.8 ps, TNS 0.0 ps
   PASS hold/FF: WNS 2.2 ps, TNS 0.0 ps
   PASS clock_skew/FF: 65.4 ps (limit 100)
   PASS hold_share: 5.7% of cell area (3844 hold* cells, 280.2 of 4881.4 um2, limit 10%)
   checks: failed: check-clock-slew check-flat-timing check-targets

Scan shift through both levels, X-propagation and the other targets
pass.

6.5 Top, late change, sign-off
------------------------------

Whole sign-off run (``signoff run signoff/lusk_tdu_eco.toml --record``)::

   PASS  frozen       6 of 6 items passed, 105 s
   PASS  electrical   13 of 13 items passed, 127 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  mutants      2 of 2 items passed, 2899 s
   PASS  drc          3 of 3 items passed, 3655 s
   SIGNOFF PASS lusk_tdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +11.8 ps at SS (``core_rst_n_reg`` to ``u_scheduler.req_q[1]_reg``),
hold +9.6 ps at FF with 10 ps of hold uncertainty, worst slew 107.8 ps at
SS (``u_xbar.in_pointer[150]_reg/D``; the clock-tree pin
``clkbuf_leaf_496_clk_regs/A`` reads 102.0 ps at TT and 100.8 ps at FF)
against 110 ps, static IR drop 0.832% VDD and 0.879% VSS, 4,881.4 um2 of
cells, wire 525,150 um, 283.1 mW, frozen ports, pins, outline, clock tree
and logic unchanged, no DRC marker beyond the stock classes. Changed
instances from sign-off's frozen figures::

   PASS eco_changes/changed: 594 of 35758 instances (1.66%, at most 3%): 525 added, 52 resized, 17 moved

6.6 Summary
-----------

``make signoff``'s own summary::

   PASS  tdu_slice/layout, signoff, checks, handoff
   PASS  tdu_slice_eco/layout, signoff, checks, check-eco-changes, handoff
   PASS  lusk_tdu/layout, signoff, handoff
   OPEN  lusk_tdu/check-clock-slew, check-flat-timing, check-targets
   PASS  lusk_tdu_eco/layout, signoff, check-eco-changes, handoff
   OPEN  lusk_tdu_eco/check-clock-slew, check-flat-timing, check-targets
   signoff: not signed off, 6 open items, each listed in signoff/pending

(one line a step in the log, gathered here by revision). All four
whole sign-off runs read SIGNOFF PASS; the six open items are the
project's clock-slew, flat-skew and targets checks of the two top
revisions, each listed in ``signoff/pending`` with its figure and cause.
Sign-off's mutant draws passed at both levels and named their survivors
(slice 4 of 30 and 3 of 20, top 2 of 30 and 5 of 20); the bench has no
test for them yet. ``runs/signoff.csv`` holds the four revisions' rows of
this build.

The pictures of this build, each by ``flow/layout_image.py`` on the
finished database's boxes: ``lusk_tdu_release.png`` (base top),
``lusk_tdu_eco_release.png`` (the top's late change, ``eco_final.boxes``)
and ``tdu_slice_release.png`` (base slice).
