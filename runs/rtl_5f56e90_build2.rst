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

The build is running; this record is written as its steps end.
