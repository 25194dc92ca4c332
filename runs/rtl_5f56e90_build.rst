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

The top's layout started at 04:33 on 12 threads, beside the slice's
late change on 4. Its global route read as in the stage-by-stage build
(setup +11.6 ps at SS, hold +20.0 ps at FF, 141 hold buffers), and its
detailed route's first pass 9,067 violations, the same count.

The build is running; this record is written as its steps end.
