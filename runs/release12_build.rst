=====================================================================
make signoff from a clean clone of commit a359b79, for release 1.1
=====================================================================

This build ran ``make signoff SIGNOFF_JOBS=3 SIGNOFF_CORES=10`` in a
clean clone of commit ``a359b79``, started at 10:31 on 27 December, in
the build folder of the build of commit ``24e32de``
(``runs/release11_build.rst``). It is not release 1.1: the top's late
change failed sign-off again on one data net (section 3). Commit
``a359b79`` differs from ``24e32de`` by the late change's third round
(commit ``4bd91c2``) and an empty ``signoff/pending``. The flow's content
stamps decided which stages ran:

* kept, their inputs' content unchanged since the build of ``24e32de``:
  the slice's layout and views, and the top's stages from synthesis
  through the repair stage, finish and views;
* run in this build: both late changes (each is rebuilt when its inputs
  are newer, and a clone's files are), every sign-off run, every project
  check and the hand-off folders.

1. Slice and top, base revisions
================================

The three revisions whose inputs did not change read the same as in the
build of ``24e32de``, figure for figure::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lusk_tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS eco_changes/changed: 62 of 32595 instances (0.19%, at most 3%): 45 added, 14 resized, 3 moved

The slice: setup +46.4 ps, hold +2.7 ps, 4,942.0 um2 of cells; its late
change: setup +49.9 ps, hold +1.4 ps, 4,948.2 um2; the top: setup
+18.7 ps, hold +18.2 ps, 4,587.6 um2, 16 figures in ``runs/signoff.csv``
each equal to that build's. ``make checks`` passed every check at each of
the three (the top: clock slew 57.1 ps at SS and 48.3 ps at FF, flat
skew 59.6 ps at SS and 47.2 ps at FF, hold buffers 3.4%).

2. Top, late change
===================

``eco/lusk_tdu_eco.tcl`` on the base top, started at 12:00 on ten
threads. Its first two rounds read as in the build of ``24e32de`` (the
run repeats on pinned threads)::

   eco_first_route
   SS     slew nets   23 pins   43  hold endpoints short    0  setup WNS     8.0  hold WNS   29.9 ps
   eco: 139 slow nets split
   eco: 1795 nets to route again
   eco: 0 violations after detailed routing (eco_second)
   eco_second_route
   SS     slew nets    4 pins   16  hold endpoints short    0  setup WNS     6.4  hold WNS   29.9 ps
   FF     slew nets    1 pins    3  hold endpoints short    0  setup WNS   211.9  hold WNS    8.8 ps

The third round (commit ``4bd91c2``) split the 14 nets over the margin's
101.2 ps on that extraction, ``net22835`` (176.9 ps) among them, and
routed the 192 nets that this touched with no violation::

   eco: net net22835, 3 loads over 101.2 ps, buffer at (182.0, 135.6)
   eco: 14 slow nets split
   eco: 192 nets to route again
   eco: 0 violations after detailed routing (eco_third)
   eco: 640 added, 42 resized, 0 removed, 11 moved
   eco: 682 of 33512 cells changed (2.04%)

Its final extraction left one net over 110 ps::

   eco_final
   SS     slew nets    1 pins    9  hold endpoints short    0  setup WNS     6.4  hold WNS   30.1 ps
   FF     slew nets    1 pins    7  hold endpoints short    0  setup WNS   211.6  hold WNS    8.8 ps
   clock slew: 6856 pins, worst 54.8 ps, 0 over 80 ps
   SS _34298_/A                             110.00  122.55  -12.55 (VIOLATED)

The four nets of the build of ``24e32de`` are gone. The new one,
``net13906``, runs from a ``BUFx5`` at (63.6, 196.1) um to nine loads at
(2.6 to 12.0, 184 to 189) um. On the second round's extraction it read
under the margin's 101.2 ps, since the third round did not split it.
Before the third round its route ran 43 um
on M4 at y = 194.3 um (72 lines of the net in a DEF written from the
second round's database); after the third round's route it runs along
y = 188.3 to 188.7 um on M2 and M3 with short M4 jumps, from the
driver to loads within 12 um of the core's west edge (165 lines).
Whether it was one of the 192 nets that the round took off, or the
router's repair ripped it up, was not read. The route of the
nets that a round touches can thus make a new slow net, and the late
change has no round after its third.

3. Top, late change: sign-off and checks
========================================

Views and the whole sign-off run::

   SIGNOFF FAIL lusk_tdu_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

``electrical`` read::

   fail slew/func/SS: 9 pins over; worst _34298_/A 0.1226 ns (at most 0.11), _38204_/B2 0.1224 ns (at most 0.11)
   fail slew/func/TT: 7 pins over; worst _34298_/A 0.1158 ns (at most 0.11), _38204_/B2 0.1156 ns (at most 0.11)
   fail slew/func/FF: 7 pins over; worst _34298_/A 0.1169 ns (at most 0.11), _38204_/B2 0.1168 ns (at most 0.11)

and the same in the shift mode; every other item passed.
Setup +6.4 ps at SS (``u_xbar.queue_read[5]_reg`` to
``eng1_ref_data[9]_reg``), hold +9.1 ps at FF at 10 ps of hold
uncertainty, register clock pins at most 51.5 ps at TT, static drop
0.832% VDD and 0.864% VSS, no DRC marker beyond the stock classes,
34,152 placed cells, 4,669.7 um2 of cells; mutants 29 of 30 and 16 of
20. ``make checks`` passed every check::

   PASS clock_slew/func/SS: worst 56.4 ps at u_apb_regs.ack_sync_reg/CLK, 0 of 6528 pins over 80 ps
   PASS clock_slew/func/FF: worst 49.9 ps at u_apb_regs.ack_sync_reg/CLK, 0 of 6528 pins over 80 ps
   PASS setup/SS: WNS 6.4 ps, TNS 0.0 ps
   PASS hold/SS: WNS 17.1 ps, TNS 0.0 ps
   PASS clock_skew/SS: 60.5 ps (limit 100)
   PASS hold/FF: WNS 2.2 ps, TNS 0.0 ps
   PASS clock_skew/FF: 47.7 ps (limit 100)
   PASS slvt_share: 1.6% (545 of 34152 cells, limit 32%)
   PASS hold_share: 3.4% of cell area (2150 hold* cells, 156.7 of 4669.7 um2, limit 10%)

and the changed-instance count, from sign-off's frozen figures (the
late change's own count, 682, leaves out the 11 moved cells)::

   PASS eco_changes/changed: 693 of 33512 instances (2.07%, at most 3%): 640 added, 42 resized, 11 moved

So the third round took the four nets of the build of ``24e32de`` under
the limit and its route made one new one, 12.6 ps over it.

.. image:: lusk_tdu_eco_a359b79.png

``lusk_tdu_eco_a359b79.png``: the late change's final placement, drawn
by ``flow/layout_image.py`` from the late change's ``eco_final.boxes``
(cells by unit, flops darker, slices grey).

4. A further round, tried on this build's database
==================================================

Commit ``9e2a466`` lets the split rounds go on until one finds nothing
to split. A trial of one such round was started at 14:30 on this
build's late-change database, with its fill taken off and its final
extraction read (5 threads, with its OOM score raised so that it and not
the build would be stopped for memory; an earlier trial of the third
round beside the build was stopped by the kernel for memory at 11:00).
On that extraction it split five nets over the margin's 101.2 ps::

   SS     slew nets    1 pins    9  hold endpoints short    0  setup WNS     6.4  hold WNS   30.1 ps
   eco: net _04334_, 4 loads over 101.2 ps, buffer at (160.8, 219.1)
   eco: net net12657, 2 loads over 101.2 ps, buffer at (58.4, 182.7)
   eco: net net14339, 8 loads over 101.2 ps, buffer at (55.3, 191.6)
   eco: net net13906, 9 loads over 101.2 ps, buffer at (35.4, 191.6)
   eco: net _07822_, 1 loads over 101.2 ps, buffer at (8.3, 192.6)
   eco: 5 slow nets split
   eco: 76 nets to route again
   eco: no access point on u_xbar.queue\[63\]_reg, 8 nets on it and its neighbours taken off for attempt 2

The router's second attempt ended its first pass with 369 markers and
was in its second pass at 15:40, when this record was written; the
round's result is not known. Each pass of the router sweeps the whole
top, 15 to 25 minutes on these 5 threads for 76 nets, so
each further round of the late change costs some 35 to 40 minutes on
its ten threads (the third round's route took 35 minutes in this build).

5. End of the build
===================

The build ended at 15:05 (4 h 34 min)::

   PASS  lusk_tdu/signoff  SIGNOFF PASS lusk_tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   MISS  lusk_tdu_eco/signoff  SIGNOFF FAIL lusk_tdu_eco (not signed off): 29 passed; failed: electrical; ...
   PASS  lusk_tdu_eco/checks
   PASS  lusk_tdu_eco/check-eco-changes
   PASS  lusk_tdu_eco/handoff
   signoff: 1 misses (MISS above)

Every other step of the four revisions passed. ``runs/signoff.csv`` holds
this build's ``--record`` rows; only the late change's changed (cell
area 4,669.7 um2 against 4,667.7, setup 6.361 ps against 6.402, hold
9.145 ps against 9.152, wire length 518,119 um against 518,011).
