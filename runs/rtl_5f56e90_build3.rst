=====================================================================
make signoff from a clean clone of commit f7a6277 (partial)
=====================================================================

This build runs ``make signoff SIGNOFF_JOBS=3 SIGNOFF_CORES=10
SLICE_THREADS=14 SLICE_ECO_THREADS=4 TOP_LAYOUT_THREADS=12`` in a clean
clone of commit ``f7a6277``, in a build folder outside the repository
that started empty at 07:11 on 30 December. The build folder of commit
``3f65f66`` (``runs/rtl_5f56e90_build2.rst``) was lost before the top's
late change finished, so every stage is built again from synthesis. The
commits after ``3f65f66`` change records, the README and the review
table only, so the layout inputs are the same.

Each stage ran about twice as long as in the build of ``3f65f66`` on
the same thread counts (the slice's layout 92 minutes against 47, its
sign-off run 20 against 10); the counts and figures that each stage
wrote are those of that build.

1. Slice, base revision
=======================

The slice's layout and views ran from 07:11 to 08:43 on 14 threads. Its
sign-off run, with ``--record``, ended at about 09:05::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures (setup +23.2 ps, hold +5.7 ps, 5,664.1 um2 of cells, 33,462
cells synthesized, IR as before) equal the rows of
``runs/signoff.csv``, so the ``--record`` run left the file unchanged.
``make checks`` ended "checks: every check as expected".

2. Top, base revision, through its route
========================================

The top's layout started at 08:43 on 12 threads. Its tree stage ended at
09:31 and its route stage from then to 11:56, with the counts of the
build of ``3f65f66``: at global route setup +11.6 ps and hold +35.2 ps
at SS, hold +20.0 ps at FF, 141 hold buffers; the detailed route's
violations pass by pass::

   9067 1034 848 84 17 10 10 4 3 3 3 1 1 1 1 0

and on its own extraction setup +18.3 ps and hold +32.7 ps at SS, setup
+185.9 ps and hold +13.5 ps at FF, clock slew 105.5 ps at worst with 24
tree pins over 80 ps. The repair stage started at 11:56.

3. Not finished in this build
=============================

The slice's late change (started at 09:06 on 4 threads), the top's
repair stage and finish, the top's sign-off run and checks, and the
top's late change with its sign-off run were still running or not
started when this session stopped, so they have no result here. The
three revisions signed off in the build of ``3f65f66`` keep its rows in
``runs/signoff.csv``; ``lusk_tdu_eco`` has no sign-off of this RTL.
