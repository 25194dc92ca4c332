=====================================================================
make signoff from a clean clone of commit 76877a0
=====================================================================

This build runs ``make signoff SIGNOFF_JOBS=3 SIGNOFF_CORES=10
SLICE_THREADS=14 SLICE_ECO_THREADS=4 TOP_LAYOUT_THREADS=12`` in a clean
clone of commit ``76877a0`` (the RTL of commit ``5f56e90``, the
constraints of commit ``5675ff6`` and the route stage of commit
``c71128a``), in a build folder outside the repository that started
empty at 03:46 on 29 December. Every stage of every revision runs in it,
from synthesis. The thread counts are pinned on the command line: the
slice's layout runs alone first and takes 14 threads; the slice's late
change, which the top's late change needs only hours later, takes 4; the
top's layout and late change take 12.

Commits after ``76877a0`` change records and the README only, so the
layout's inputs are those of the latest commit.

1. Slice, base revision
=======================

The slice's layout and views ran from 03:46 to 04:33 (detailed route
from about 04:00 to 04:28). Its sign-off run, with ``--record``, ended
at 04:44::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures equal the rows of ``runs/signoff.csv`` from the
stage-by-stage build (``runs/rtl_5f56e90_layout.rst``, section 2), which
ran its last layout on the same 14 threads: setup +23.2 ps, hold +5.7 ps,
16,399.6 um2 of die, 5,664.1 um2 of cells, 33,462 cells synthesized, so
the ``--record`` run left the file unchanged. The clock slew reads 65.7
ps at SS, as there. ``make checks`` passed every check and the hand-off
folder was written.

2. Top, base revision: layout
=============================

The top's layout ran from 04:33 to 07:58 on 12 threads, beside the
slice's late change on 4. Its global route read as in the stage-by-stage
build (setup +11.6 ps at SS, hold +20.0 ps at FF, 141 hold buffers), and
its detailed route (05:00 to 06:01) read the same counts pass by pass,
9,067 after the first and none after the sixteenth. Its report on its own
extraction equals that build's (section 5 there): setup +18.3 ps and hold
+32.7 ps at SS, setup +185.9 ps and hold +13.5 ps at FF.

The repair stage (06:01 to 07:51) repaired one clock net for slew
(``clock_tap_remote_4_net``, 105.5 ps at its loads), added or resized
421 cells and routed all 30,290 signal nets again; its detailed route
read 9,112, 863, 490, 55, 33, 28, 28, 4, 4, 4, 4, 2, 2, 2, 2 and 0
violations. Its second round split 14 output ports over 112.5 ps
(``apb_ready``, ``eng3_ref_data[39]``, ``scan_out[13]`` among them),
changed 208 cells and routed 399 nets with no violation after the sixth
pass; the third found no slow net. The finish stage's report on its own
extraction::

   7_final
   cells        32017
   flops        4364
   cell_area    4334.9 um2
   slvt_share   1.1 %
   utilization  60.5 %
   timing       SS setup WNS 41.6 TNS 0.0 hold WNS 42.0 TNS 0.0 ps
   timing       FF setup WNS 205.4 TNS 0.0 hold WNS 4.2 TNS 0.0 ps
   clock network pins 7066, worst slew 59.2 ps at SS, 0 over 80 ps

.. image:: lusk_tdu_5f56e90_final.png

``lusk_tdu_5f56e90_final.png``: the top's final placement, drawn by
``flow/layout_image.py`` from ``reports/7_final.boxes`` (cells by unit,
flops darker, slices grey, keep-outs outlined red).

3. Top, base revision: checks
=============================

``make checks`` on the top, run by the build at 07:58, failed one check,
the reset bound, at 16 items::

   FAIL reset_bound/presetn/apb_rdata[16]: no path from presetn
   ...
   FAIL reset_bound/presetn/apb_rdata[31]: no path from presetn
   CHECK FAIL: 16 items

The register file reads 0 in bits 31 to 16 of every register, and
synthesis ties those outputs low: each is a ``TIELOx1`` through a
``BUFx2`` to the port, so no path runs from ``presetn`` to it and nothing
is left to bound. Commit ``d748101`` traces such an output through
buffers and inverters to a tie cell and passes it as a constant; any
other output with no path still fails, as ``make check-reset-bound-bad``
shows on ``tests/cases/reset_bound_tied.v``. The clone was brought to that
commit (records, the check and its case change; no layout input) and
the top's checks were run again at 08:25.

The top's late change needs the parasitics of the top's sign-off run,
which that run wrote in its first two minutes, and its DRC takes about an
hour more. To start the late change then, the make processes of the build
were ended at 07:59 (the steps they had started ran on), and the remaining
steps run by their own recipes, in the same order. The late change's first
start was stopped by the kernel for memory at 08:09, beside the sign-off
run's parallel items (18.9 GB resident); it was started again at 08:16.

4. End of the build
===================

The sign-off run of the top's base revision, with ``--record``, ended
at about 08:50 with ``SIGNOFF PASS lusk_tdu: 29 passed``, and the
slice's late change, its sign-off run (``SIGNOFF PASS``, 29 checks),
``make check-eco-changes`` (186 of 39,291 instances, 0.47%) and its
checks had passed before that. The top's late change was in the first
detailed route of its first round (278 of 32,017 instances changed,
31,551 nets to route again, 8,854 violations after the first pass) when
the session's runs were ended, before its end.

The machine was then replaced. Neither the build folder nor the clone
survived, so the ``--record`` rows of that build were never copied into
``runs/signoff.csv``, no report of it is left to quote beyond the lines
above, and the top's hand-off step and late change did not run. Nothing
of this build stands as a sign-off of the present design; ``make
signoff`` from a clean clone of commit ``3f65f66``
(``runs/rtl_5f56e90_build2.rst``) builds all four revisions again.
