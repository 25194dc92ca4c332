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

1. Progress
===========

The build is running; this record is written as its steps end.
