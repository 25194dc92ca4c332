=====================================================================
make signoff from a clean clone of commit a0b5b88: release 1.1
=====================================================================

This build ran ``make signoff SIGNOFF_JOBS=3 SIGNOFF_CORES=10`` in a
clean clone of commit ``a0b5b88``, from 16:08 to 20:33 on 27 December
(4 h 25 min), in the build folder of the build of commit ``a359b79``
(``runs/release12_build.rst``). It ended "signoff: every step passed":
all four revisions SIGNOFF PASS with every project check, so commit
``a0b5b88`` is release 1.1.

Commit ``a0b5b88`` differs from ``a359b79`` in three ways: the late
change's split rounds go on until one finds nothing to split (commit
``9e2a466``), ``signoff/pending`` is empty, and both late changes rerun
on the content of their inputs and settings, not on their dates (content
stamps in ``flow/eco.mk``, as the stages have in the ``Makefile``).

Stages kept and run
===================

* Kept by the flow's content stamps, their inputs' content unchanged
  since the build of ``24e32de`` (``runs/release11_build.rst``), which
  made them in this build folder: the slice's layout and views, and the
  top's stages from synthesis through the repair stage, finish and views
  (the top's stages through detailed route were made there by run 25,
  commit ``ebc1e96``).
* Kept, the slice's late change (its database, GDS, netlist and
  parasitics), made by the build of ``a359b79`` in this folder. Its
  content stamp is new in ``a0b5b88``, so the folder held none: before
  this build the stamp was written by ``make
  build/tdu_slice_eco/stamps/eco.hash`` in the clone, from the inputs
  and settings at ``a0b5b88``, and dated 11:50, before that late
  change's database (11:57 in the build of ``a359b79``). None of its
  inputs changed between ``a359b79`` and ``a0b5b88`` (``git diff``
  touches only ``flow/eco.mk``'s rule lines, the top's late-change
  script and records), and its base is the slice kept above. Its views
  were written again, and equal the kept ones.
* Run in this build: the top's late change (its script changed), every
  sign-off run, every project check and the hand-off folders.

The new stamps make ``make`` warn "overriding recipe for target
'build/tdu_slice_eco/stamps/eco.hash'" (and the same for
``7_final.odb``) when ``make checks`` runs with ``OUT`` set to a late
change's folder: the flow's own ``eco`` stage (``flow/eco.tcl``, the
top's repair) names its stamp ``$(OUT)/stamps/eco.hash`` too, and the
finish stage its database ``$(OUT)/7_final.odb``. The
checks have no file prerequisites, so neither recipe runs there; the
clash is listed, not removed, since renaming the stamp would rerun the
slice's late change in the next build.

1. Slice and top, base revisions
================================

Figure for figure as in the builds of ``24e32de`` and ``a359b79``::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lusk_tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS eco_changes/changed: 62 of 32595 instances (0.19%, at most 3%): 45 added, 14 resized, 3 moved

``make checks`` passed every check at each of the three (the top:
clock slew 57.1 ps at SS and 48.3 ps at FF, flat skew 59.6 ps at SS and
47.2 ps at FF, hold buffers 3.4%).

2. Top, late change
===================

``eco/lusk_tdu_eco.tcl`` on the base top, started at 16:49 on ten
threads. Its first three rounds read as in the build of ``a359b79``
(the run repeats on pinned threads): 139 nets split in the second round,
14 in the third, each route with no violation, and on the third route's
extraction::

   eco_third_route
   SS     slew nets    1 pins    9  hold endpoints short    0  setup WNS     6.4  hold WNS   30.1 ps
   FF     slew nets    1 pins    7  hold endpoints short    0  setup WNS   211.6  hold WNS    8.8 ps

The fourth round split the five nets over the margin's 101.2 ps,
``net13906`` among them, as the trial on the database of ``a359b79``
had (``runs/release12_build.rst``, section 4), and routed the 76 nets
that this touched in 43 minutes::

   eco: net net13906, 9 loads over 101.2 ps, buffer at (35.4, 191.6)
   eco: 5 slow nets split
   eco: 76 nets to route again
   eco: 0 violations after detailed routing (eco_fourth)
   eco_fourth_route
   SS     slew nets    0 pins    0  hold endpoints short    0  setup WNS     6.4  hold WNS   30.1 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   211.6  hold WNS    8.8 ps
   eco: 0 slow nets split
   eco: 645 added, 42 resized, 0 removed, 11 moved
   eco: 687 of 33512 cells changed (2.05%)

The fifth round found nothing to split, so the rounds ended there. The
final extraction::

   eco_final
   SS     slew nets    0 pins    0  hold endpoints short    0  setup WNS     6.4  hold WNS   30.1 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   211.6  hold WNS    8.8 ps
   clock slew: 6856 pins, worst 54.8 ps, 0 over 80 ps

3. Top, late change: sign-off and checks
========================================

::

   SIGNOFF PASS lusk_tdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``electrical``: 0 pins over, worst ``_29945_/B`` 101.1 ps at SS
(110 ps), 91.1 ps at TT, 90.3 ps at FF, in both modes. Setup +6.4 ps at
SS (``u_xbar.queue_read[5]_reg`` to ``eng1_ref_data[9]_reg``), hold
+9.1 ps at FF at 10 ps of hold uncertainty, static drop 0.832% VDD and
0.864% VSS, no DRC marker beyond the stock classes (the deck on 429 of
2,142 windows), 34,157 placed cells, 4,670.5 um2 of cells; mutants 29
of 30 and 16 of 20. ``make checks`` passed every check::

   PASS clock_slew/func/SS: worst 56.4 ps at u_apb_regs.ack_sync_reg/CLK, 0 of 6528 pins over 80 ps
   PASS clock_slew/func/FF: worst 49.9 ps at u_apb_regs.ack_sync_reg/CLK, 0 of 6528 pins over 80 ps
   PASS setup/SS: WNS 6.4 ps, TNS 0.0 ps
   PASS hold/SS: WNS 17.1 ps, TNS 0.0 ps
   PASS clock_skew/SS: 60.5 ps (limit 100)
   PASS hold/FF: WNS 2.2 ps, TNS 0.0 ps
   PASS clock_skew/FF: 47.7 ps (limit 100)
   PASS slvt_share: 1.6% (545 of 34157 cells, limit 32%)
   PASS hold_share: 3.4% of cell area (2150 hold* cells, 156.7 of 4670.5 um2, limit 10%)

and the changed-instance count, from sign-off's frozen figures::

   PASS eco_changes/changed: 698 of 33512 instances (2.08%, at most 3%): 645 added, 42 resized, 11 moved

.. image:: lusk_tdu_eco_a0b5b88.png

``lusk_tdu_eco_a0b5b88.png``: the late change's final placement, drawn
by ``flow/layout_image.py`` from the late change's ``eco_final.boxes``
(cells by unit, flops darker, slices grey).

4. End of the build
===================

::

   PASS  lusk_tdu/signoff  SIGNOFF PASS lusk_tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  lusk_tdu_eco/signoff  SIGNOFF PASS lusk_tdu_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   PASS  lusk_tdu_eco/checks
   PASS  lusk_tdu_eco/check-eco-changes
   PASS  lusk_tdu_eco/handoff
   signoff: every step passed

with every step of the slice's revisions passed as well.
``runs/signoff.csv`` holds this build's ``--record`` rows; against the
build of ``a359b79`` only the late change's changed (cell area 4,670.5
um2 against 4,669.7, hold 9.149 ps against 9.145, wire length 518,149
um against 518,119).
