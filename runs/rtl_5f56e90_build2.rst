=====================================================================
make signoff from a clean clone of commit 3f65f66
=====================================================================

This build runs ``make signoff SIGNOFF_JOBS=3 SIGNOFF_CORES=10
SLICE_THREADS=14 SLICE_ECO_THREADS=4 TOP_LAYOUT_THREADS=12`` in a clean
clone of commit ``3f65f66``, in a build folder outside the repository
that started empty at 00:43 on 30 December. The build of commit
``76877a0`` with the same command (``runs/rtl_5f56e90_build.rst``) was
lost with its folder before its records were copied; this one builds
every stage of every revision again, from synthesis, on the same layout
inputs (commits after ``76877a0`` change records, the README and the
reset-bound check only) and the same pinned thread counts.

1. Slice, base revision
=======================

The slice's layout and views ran from 00:43 to 01:30 on 14 threads. Its
sign-off run, with ``--record``, ended at 01:40::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures equal the rows of ``runs/signoff.csv`` (setup
+23.2 ps, hold +5.7 ps, 5,664.1 um2 of cells, 33,462 cells synthesized),
so the ``--record`` run left the file unchanged. ``make checks`` passed
every check (SLVT 0.6%, hold buffers 4.3% of cell area, utilization
53.9% at the floorplan) and the hand-off folder was written. The top's
layout started at 01:30 on 12 threads, and the slice's late change at
01:41 on 4.

2. Top, base revision: layout
=============================

The top's layout ran from 01:30 on 12 threads, beside the slice's late
change on 4. Its tree stage ended at 01:57 and its route stage from then
to 03:03, with the counts of the earlier builds: at global route setup
+11.6 ps and hold +35.2 ps at SS, hold +20.0 ps at FF, 141 hold buffers;
the detailed route's violations pass by pass::

   9067 1034 848 84 17 10 10 4 3 3 3 1 1 1 1 0

and on its own extraction setup +18.3 ps and hold +32.7 ps at SS, setup
+185.9 ps and hold +13.5 ps at FF, clock slew 105.5 ps at worst with 24
tree pins over 80 ps (the repair stage's clock repair takes them).

3. Slice, late change
=====================

The slice's late change ran from 01:41 to 04:31 on 4 threads, beside the
top's layout. Its first round added 150 cells, resized 18 and moved 8,
and routed the signal nets again; the second split 10 slow nets and
routed 20 nets again with no violation; the third found no net to
split. Its sign-off run, with ``--record``, ended at 04:51::

   PASS  electrical   13 of 13 items passed, 145 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  frozen       6 of 6 items passed, 207 s
   PASS  clocks       10 of 10 items passed, 311 s
   SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +14.1 ps at SS, hold +2.0 ps at FF with 10 ps of uncertainty,
IR drop 0.409%, 5,689.2 um2 of cells: the figures of the rows already in
``runs/signoff.csv``, which the ``--record`` run left unchanged. ``make
check-eco-changes``::

   PASS eco_changes/changed: 186 of 39291 instances (0.47%, at most 3%): 160 added, 18 resized, 8 moved

``make checks`` ended "checks: every check as expected" (clock slew
65.7 ps at SS, skew 56.9 ps at SS and 35.0 ps at FF, hold buffers 4.3% of
cell area), and the hand-off folder was written.

4. Top, base revision: repair stage and finish
==============================================

The repair stage ran from 03:03 to about 05:00. Its first round repaired
no clock net for slew, and routed again 799 nets with changed pins and
the 30,290 other signal nets; its detailed route read::

   9112 863 490 55 33 28 28 4 4 4 4 2 2 2 2 0

The second round split 14 slow nets, changed 208 cells and routed 399
nets again with no violation; the third found no slow net. The finish
stage wrote ``7_final.odb`` at 05:05, and its report on its own
extraction::

   7_final
   cells        32017
   flops        4364
   cell_area    4334.9 um2
   slvt_share   1.1 %
   utilization  60.5 %
   timing       SS setup WNS 41.6 TNS 0.0 hold WNS 42.0 TNS 0.0 ps
   timing       FF setup WNS 205.4 TNS 0.0 hold WNS 4.2 TNS 0.0 ps
   clock slew: 7066 pins, worst 59.2 ps, 0 over 80 ps

These equal the build of ``76877a0``, and the placement picture drawn by
``flow/layout_image.py`` from this build's ``7_final.boxes`` is byte for
byte the one committed from that build, ``runs/lusk_tdu_5f56e90_final.png``.
The top's sign-off run and ``make checks`` started at about 05:10.

The build is running; this record is written as its steps end.
