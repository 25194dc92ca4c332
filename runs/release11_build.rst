=====================================================================
make signoff from a clean clone of commit 24e32de, for release 1.1
=====================================================================

This build ran ``make signoff SIGNOFF_JOBS=3 SIGNOFF_CORES=10`` in a
clean clone of commit ``24e32de``, started at 04:15 on 27 December. It is
not release 1.1: the top's late change failed sign-off (section 5).
Its build folder, outside the repository, is the one in which the slice
and run 25 were built (``runs/top_r24_route.rst``, section 6). The flow's
content stamps decided which stages ran:

* kept, their inputs' content unchanged: the slice's layout and views
  (rebuilt in that folder from an empty one, with the same sign-off
  figures as release 1.0), and the top's synthesis, floorplan, grid,
  placement, tree stage and detailed route (run 25, commit ``ebc1e96``,
  whose flow files equal ``24e32de``'s);
* run in this build: the top's repair stage, finish and views; both late
  changes (each is rebuilt when its inputs are newer, and a clone's files
  are); every sign-off run, every project check and the hand-off folders.

``SIGNOFF_CORES=10`` gives each sign-off run ten cores in place of five;
the DRC windows run side by side, so a run's figures do not depend on it.

1. Slice, base revision
=======================

::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same figures as release 1.0: setup +46.4 ps at SS, hold +2.7 ps at FF
(+11.1 ps at SS), static drop 0.364%, 32,595 placed cells, 4,942.0 um2
of cells; mutants 90% over all logic and 90% in control logic (27 of 30,
18 of 20). ``make checks``: every check passed (clock slew 69.1 ps).

2. Slice, late change
=====================

``eco/tdu_slice_eco.tcl`` on that slice, with its sign-off parasitics,
read the same as in release 1.0 (45 added, 14 resized, 3 moved; 0
violations after detailed routing; setup +49.9 ps at SS, hold +1.4 ps at
FF). Its whole sign-off run::

   SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make checks`` passed every check (clock slew 69.0 ps at SS, 47.2 ps at
FF), and the changed-instance count::

   PASS eco_changes/changed: 62 of 32595 instances (0.19%, at most 3%): 45 added, 14 resized, 3 moved

3. Top, base revision: repair stage
===================================

The repair stage (``flow/eco.tcl``) ran on run 25's routed database, with
its extracted parasitics. Its first round repaired 93 slow nets (108
buffers) and 142 hold endpoints (76 hold buffers), and routed every
signal net again with no violation::

   timing       SS setup WNS -3.3 TNS -7.5 hold WNS 41.1 TNS 0.0 ps
   timing       FF setup WNS 203.5 TNS 0.0 hold WNS 17.9 TNS 0.0 ps
   clock slew: 6824 pins, worst 58.3 ps, 0 over 80 ps
   clock report: repair stage, first round, extracted, corner SS
     top, A2 west             1424     553.5     570.0     585.1       23.8
     top, A2 east             2037     555.9     574.8     586.6       23.9
     top, gap and south strip  818     574.7     582.4     620.9       28.5
     top, channels              46     576.4     586.7     594.1       31.4
     slice clock pins 268.3 to 294.4 ps; estimated skew across both levels 84.1 ps (536.8 to 620.9 ps)

The second round balanced the tree on those extracted wires (the
register root delayed by one buffer, then 5 slice-pin and 10 subtree
delay cells), split 55 slow data nets and output ports at 112.5 ps,
repaired 13 setup endpoints (5 resized, 1 buffer) and 130 hold
endpoints (35 hold buffers), and routed the 505 nets whose pins changed::

   top_clock: eco, latest slice 588.4 ps, registers' mean 574.8 ps, 1 buffers ahead of the register tree
   top_clock: eco1, target 599.2 ps, registers' mean 599.2 ps, latest slice 588.4 ps, 5 slice and 10 subtree cells
   eco: 0 violations after detailed routing (6_eco_second)
   eco: 0 slow nets split

The third round found no slow net. The stage's final figures, on its
own extraction::

   timing       SS setup WNS 18.7 TNS 0.0 hold WNS 37.2 TNS 0.0 ps
   timing       FF setup WNS 205.0 TNS 0.0 hold WNS 15.7 TNS 0.0 ps
   clock slew: 6856 pins, worst 57.1 ps, 0 over 80 ps
   clock report: repair stage, final, extracted, corner SS
     top, A2 west             1424     587.3     599.5     612.5       23.8
     top, A2 east             2037     587.1     601.1     613.6       23.9
     top, gap and south strip  818     592.8     608.2     622.1       28.4
     top, channels              46     590.6     609.6     620.0       31.3
     tree pins, trunk      worst slew   22.2 ps at u_slice2/clk
     tree pins, registers  worst slew   57.1 ps at clock_south_leaf_23/A
     tree pins, root       worst slew   26.3 ps at clock_trunk_down_1_1/A
     tree pins over 80 ps: 0
     slice clock pins 288.8 to 312.0 ps; estimated skew across both levels 74.2 ps (557.3 to 631.5 ps)

Against run 24b's repair stage (85.0 ps estimated, 60.8 ps worst tree
pin), the estimated skew is 10.8 ps lower and the slice pins lie within
23.2 ps of each other (run 24b: 34.0 ps). The balance's changes since run
24b are the 33 ps delay step at the slice pins and the rounded chains
(commit ``4ab248c``); no run separates their shares.

4. Top, base revision: sign-off and checks
==========================================

Finish, views and the whole sign-off run (started 06:25, DRC 2,225 s on
ten cores)::

   SIGNOFF PASS lusk_tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +18.7 ps at SS (``u_xbar.queue_read[5]_reg`` to
``eng1_ref_data[9]_reg``), hold +18.2 ps at FF on the slices' views,
register clock pins at most 49.8 ps at TT against the ``clocks`` check's
60 ps (``u_apb_regs.ack_sync_reg``, run 24b: 63.0 ps), data pins at most
116.5 ps at SS, static drop 0.832% VDD and 0.879% VSS, 33,512 placed
cells, 4,587.6 um2 of cells; mutants 29 of 30 over all logic and 16 of 20
in control logic. ``make checks`` (``DESIGN=lusk_tdu``) passed every check::

   PASS clock_slew/func/SS: worst 57.1 ps at clock_south_leaf_23/A, 0 of 6528 pins over 80 ps
   PASS clock_slew/func/FF: worst 48.3 ps at u_apb_regs.ack_sync_reg/CLK, 0 of 6528 pins over 80 ps
   PASS setup/SS: WNS 18.7 ps, TNS 0.0 ps
   PASS hold/SS: WNS 11.1 ps, TNS 0.0 ps
   PASS clock_skew/SS: 59.6 ps (limit 100), earliest u_slice2/u_reader.queue_left[1][43]_reg/CLK, latest u_slice5/u_reader.g_queue[3].g_word[1].word[40]_reg/CLK
   PASS setup/FF: WNS 228.3 ps, TNS 0.0 ps
   PASS hold/FF: WNS 2.7 ps, TNS 0.0 ps
   PASS clock_skew/FF: 47.2 ps (limit 100), earliest u_slice2/u_writer.slot_pending[0][102]_reg/CLK, latest u_slice7/u_free_list.g_link[119].link[5]_reg/CLK
   PASS slvt_share: 1.4% (474 of 33512 cells, limit 32%)
   PASS hold_share: 3.4% of cell area (2148 hold* cells, 156.6 of 4587.6 um2, limit 10%)

Flat insertion delay at SS is 550.1 to 609.6 ps (top's own registers
mean 564.9 ps, the slices' 576.1 ps). The flat skew (59.6 ps) reads below
the repair stage's estimate (74.2 ps), which spans each slice's registers
from the view's earliest to its latest internal delay.

5. Top, late change
===================

``eco/lusk_tdu_eco.tcl`` on the base top, with its sign-off parasitics
and the ECO slice's views. The base's tree is kept. Its first round, on
the base's extracted wires against the late change's 110 ps::

   eco_before
   SS     slew nets   35 pins  108  hold endpoints short    0  setup WNS    18.7  hold WNS   30.4 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   208.0  hold WNS   10.3 ps
   [INFO RSZ-0038] Inserted 340 buffers in 237 nets.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   eco: 341 added, 31 resized, 0 removed, 9 moved
   eco: 33240 nets to route again
   eco: 0 violations after detailed routing (eco)

Its second round, on that route's extraction, buffered 122 nets, split
139 nets and output ports over the margin's 101.2 ps and routed the
1,795 nets that this touched, with no violation::

   eco_first_route
   SS     slew nets   23 pins   43  hold endpoints short    0  setup WNS     8.0  hold WNS   29.9 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   212.1  hold WNS    8.7 ps
   eco: 139 slow nets split
   eco: 626 added, 42 resized, 0 removed, 11 moved
   eco: 668 of 33512 cells changed (1.99%)

The final extraction left four data nets over 110 ps::

   eco_final
   SS     slew nets    4 pins   16  hold endpoints short    0  setup WNS     6.4  hold WNS   29.9 ps
   FF     slew nets    1 pins    3  hold endpoints short    0  setup WNS   211.9  hold WNS    8.8 ps
   clock slew: 6856 pins, worst 54.8 ps, 0 over 80 ps
   SS _36429_/B                             110.00  176.93  -66.93 (VIOLATED)
   SS place14427/A                          110.00  176.90  -66.90 (VIOLATED)
   SS place16101/A                          110.00  131.55  -21.55 (VIOLATED)
   SS eco_split_2_5723023/A                 110.00  119.85   -9.85 (VIOLATED)

``net22835`` runs from a ``BUFx16f`` to loads about 80 um south; the
second round had split it (``eco_split_2_5723023`` took its slow loads),
and its route of the rest then read 176.9 ps, from wire resistance of
several hundred ohms a segment (22.8 fF in all). ``net16101``, one
``BUFx3`` to one load 25 um away, read 131.6 ps. The late change has no
round after its second route, where the base's repair stage has one for
this case (design review P22).

Its whole sign-off run::

   SIGNOFF FAIL lusk_tdu_eco (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

``electrical`` read 16 pins over 110 ps at SS (worst ``_36429_/B``
176.9 ps), 4 at TT and 3 at FF; every other item passed: setup +6.4 ps at
SS, hold +9.2 ps at FF at 10 ps of hold uncertainty, register clock pins
at most 51.4 ps at TT, static drop 0.832% VDD and 0.864% VSS, no DRC
marker beyond the stock classes, frozen ports, pins, outline and tree.
``make checks`` passed every check::

   PASS clock_slew/func/SS: worst 56.4 ps at u_apb_regs.ack_sync_reg/CLK, 0 of 6528 pins over 80 ps
   PASS clock_slew/func/FF: worst 49.9 ps at u_apb_regs.ack_sync_reg/CLK, 0 of 6528 pins over 80 ps
   PASS setup/SS: WNS 6.4 ps, TNS 0.0 ps
   PASS hold/SS: WNS 17.1 ps, TNS 0.0 ps
   PASS clock_skew/SS: 60.5 ps (limit 100)
   PASS hold/FF: WNS 2.2 ps, TNS 0.0 ps
   PASS clock_skew/FF: 47.7 ps (limit 100)
   PASS slvt_share: 1.6% (545 of 34138 cells, limit 32%)
   PASS hold_share: 3.4% of cell area (2150 hold* cells, 156.7 of 4667.7 um2, limit 10%)

and the changed-instance count::

   PASS eco_changes/changed: 679 of 33512 instances (2.03%, at most 3%): 626 added, 42 resized, 11 moved

So the late change, with the base's tree kept, meets both clock targets
(the base: 57.1 ps and 59.6 ps), and misses the data-net limit that
release 1.0's late change met (107.8 ps).

Commit ``4bd91c2`` adds a third round to the late change (design review
P23). A trial of that round on this build's late-change database, with
its fill taken off and its final extraction read (4 threads, beside the
sign-off run), split 14 nets over the margin's 101.2 ps, ``net22835``
among them, and started the route of the 192 nets that this touched; the
route had not finished when this work stopped, so the round's result is
not known.

6. End of the build
===================

The build ended at 09:48 (5 h 33 min)::

   PASS  lusk_tdu/signoff  SIGNOFF PASS lusk_tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   MISS  lusk_tdu_eco/signoff  SIGNOFF FAIL lusk_tdu_eco (not signed off): 29 passed; failed: electrical; ...
   signoff: 1 misses (MISS above)

Every other step passed: the layouts, sign-off runs, project checks,
changed-instance counts and hand-off folders of the other three revisions,
and the late change's layout, checks, count and hand-off folder.
``runs/signoff.csv`` holds this build's ``--record`` rows: the slice's
revisions as before, the top's new figures (cell area 4,587.6 um2 in the
base and 4,667.7 um2 in the late change, against release 1.0's 4,814.1
and 4,881.4).
