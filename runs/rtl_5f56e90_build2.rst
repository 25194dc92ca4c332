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

The build is running; this record is written as its steps end.
