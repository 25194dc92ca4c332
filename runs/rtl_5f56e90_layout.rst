=====================================================================
Layout of the RTL of commit 5f56e90
=====================================================================

The RTL of commit ``5f56e90`` takes two blocks per cycle from the free
list, holds four pair entries per pipe in the bin writer and keeps
``STATUS.idle`` at 0 for a batch whose markers have left the links; commit
``5675ff6`` bounds ``presetn`` by 1.111 ns from the pin. Each changes the
inputs of every stage of both levels, so the layout was built again from
synthesis, stage by stage with the flow's make targets, in one build folder
outside the repository that started empty on 28 December. ``make signoff``
from a clean clone has not run on this RTL. Threads were pinned per run (the
content stamps leave the thread count out): the slice on 10 and then 14,
the slice's late change on 5, the top on 10.

1. Slice, first run
===================

``make DESIGN=tdu_slice NUM_THREADS=10 views`` with the flow of commit
``7478dc8``. Synthesis gave 33,462 cells (27,089 for the RTL of release
1.1), and the floorplan sized the core for them at 54%::

   floorplan: cells 4944 um2, macros 3170 um2, core 200.88 x 75.60 um

The tree stage read setup +7.2 ps and hold +23.6 ps at SS on estimates;
the detailed route ended with no violation after 38 minutes. The sign-off
run (``signoff run signoff/tdu_slice.toml -j 4``, without ``--record``)::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 75.127 ps (at most 60), u_writer.buffer_data[0][277]_reg/CLK; 7 of 6478 pins over
   FAIL  goals        0 of 1 items passed
           fail die_area_um2: 16400 (at most 15100)
   SIGNOFF FAIL tdu_slice (not signed off): 26 passed; failed: clocks, goals, record

Banks 0 and 1 read 64.4 and 63.1 ps at their clock pins. The tree stage had
hung both on one leaf net, a ``BUFx8`` with ten flops of the new pair
entries (``clknet_leaf_27_clk_regs``)::

   cts: u_bank0.u_macro/clk on clknet_leaf_27_clk_regs, arrival 339.6 ps, 13.0 um away
   cts: u_bank1.u_macro/clk on clknet_leaf_27_clk_regs, arrival 339.6 ps, 10.0 um away

Commit ``86ef7ab`` lets a leaf net take one SRAM at most. The die-area goal
fixes the outline of the first RTL freeze (199.15 x 75.6 um); the new
slice's die is 205.2 x 79.9 um at the specification's 54% utilization, so
``signoff/pending`` lists the goal for each revision with that reason. The
``record`` item compares the figures with ``runs/signoff.csv``, which only
a ``--record`` run of ``make signoff`` renews.

2. Slice, second run
====================

``make DESIGN=tdu_slice NUM_THREADS=14 views`` reran the tree stage and
everything after it::

   cts: u_bank0.u_macro/clk on clknet_leaf_27_clk_regs, arrival 339.6 ps, 13.0 um away
   cts: u_bank1.u_macro/clk on clknet_leaf_310_clk_regs, arrival 340.3 ps, 16.0 um away

The route ended with no violation. Its sign-off run, on the bench of commit
``71d9ebb``::

   PASS  clocks       10 of 10 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 22 (all): rtl/tdu_tile_reader.sv:681: ...
           note: survivor 92 (control): rtl/tdu_bin_writer.sv:270: ...
           note: survivor 99 (control): rtl/tdu_slice.sv:368: ...
   OPEN  goals        0 of 1 items passed
   SIGNOFF FAIL tdu_slice (not signed off): 27 passed; failed: record; open: goals

Every check but ``record`` (no ``--record``) and the listed goal passed.
``make checks DESIGN=tdu_slice`` passed every check.

.. table:: Table 1. Slice, release 1.1 and the RTL of 5f56e90

   ================================  =====================  =====================
   Figure                            Release 1.1            5f56e90, second run
   ================================  =====================  =====================
   Synthesized cells                 27,089                 33,462
   Die                               199.15 x 75.6 um       205.2 x 79.9 um
   Cell area                         4,942.0 um2            5,664.1 um2
   Setup at SS                       +46.4 ps               +23.2 ps
   Hold (sign-off, worst corner)     +2.7 ps                +5.7 ps
   Static drop, VDD and VSS          0.349%, 0.364%         0.408%, 0.257%
   Clock slew at SS                  69.1 ps                65.7 ps
   Clock skew at SS and FF           36.9, 27.8 ps          58.0, 35.6 ps
   Hold buffers, share of area       4.4%                   4.3%
   Mutants, all and control          27/30, 18/20           29/30, 18/20
   ================================  =====================  =====================

The worst setup path now runs from ``drain_owner_reg`` through the link
table's two reads to ``u_free_list.head[2]_reg`` (+23.2 ps).

3. Slice, late change
=====================

First try: ``make NUM_THREADS=5 slice-eco-views`` on the second run, with
the parasitics of its sign-off run and the script of commit ``2fa46cc``::

   eco: 150 added, 18 resized, 0 removed, 8 moved
   eco: 4001 nets touched by the change, 37609 nets to route again (ECO_REROUTE=all)

The route and the final extraction ran; the extraction read::

   timing       SS setup WNS 20.9 TNS 0.0 hold WNS 18.4 TNS 0.0 ps
   timing       FF setup WNS 339.0 TNS 0.0 hold WNS 2.0 TNS 0.0 ps

The script then stopped in its late-change report (line 372, the
report of slew and hold, not the clock-slew report below it)::

   [ERROR STA-0100] unsupported object type Port.
   Error: tdu_slice_eco.tcl, 372 STA-0100

The report takes the net of each pin over the slew limit with
``get_nets -of_objects``, which takes no port. The first try's final
DEF, read back with its own extraction, had an output port over the limit
and six data nets besides::

   scan_out[1]                           110.00  112.53   -2.53 (VIOLATED)
   place5380/A                           110.00  117.03   -7.03 (VIOLATED)

So the route of every signal net had left slew that the repair, on the
base's wires, had not seen. Commit ``4721249`` finds a port's net through
its terminal, and adds later rounds to the slice's late change as the
top's has: each extracts the route before it in a process of its own,
splits the data nets and output ports still over the margin's limit
(106.7 ps) with a buffer halfway to the slow loads, and routes only their
nets again. Second try, the same command on commit ``4721249``::

   eco_first_route
   SS     slew nets    7 pins   68  hold endpoints short    0  setup WNS    20.9  hold WNS   18.4 ps
   FF     slew nets    1 pins   15  hold endpoints short    0  setup WNS   340.5  hold WNS    2.0 ps
   eco: port scan_out[1] over 106.7 ps, buffer at (198.2, 42.0)
   eco: 10 slow nets split
   eco: 0 violations after detailed routing (eco_round2)
   eco_second_route
   SS     slew nets    0 pins    0  hold endpoints short    0  setup WNS    14.1  hold WNS   18.4 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   338.8  hold WNS    2.0 ps
   eco: 0 slow nets split

Four of the ten split nets are scan-enable leaf nets. The final database
has 39,451 cells (5,689.2 um2, 58.8% of the core); the views were written
and the abstract lies inside the base's boxes.

Its sign-off run (``signoff run signoff/tdu_slice_eco.toml --record -j
5``, on the bench of commit ``71d9ebb``), with the layout picture of its
final database in ``runs/tdu_slice_eco_5f56e90.png``::

   PASS  frozen       6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        0 of 1 items passed
           fail die_area_um2: 16400 (at most 15100) [open: the late change keeps the slice's die, ...]
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN tdu_slice_eco (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +14.1 ps at SS, hold +2.0 ps at FF (10 ps of hold
uncertainty), static drop 0.409%, 39,451 placed cells. Against the second
run's sign-off::

   PASS eco_changes/changed: 186 of 39291 instances (0.47%, at most 3%): 160 added, 18 resized, 8 moved

The ``--record`` rows of ``runs/signoff.csv`` for ``tdu_slice_eco`` are
this run's. ``make checks`` on the late change (``OUT`` its folder) passed
every check::

   PASS hold/FF: WNS 2.0 ps, TNS 0.0 ps
   PASS clock_skew/SS: 56.9 ps (limit 100), ...
   PASS hold_share: 4.3% of cell area (3342 hold* cells, 243.6 of 5689.2 um2, limit 10%)
   checks: every check as expected

The second run's sign-off was run again with ``--record`` (``-j 4``),
which renews the ``tdu_slice`` rows of ``runs/signoff.csv``::

   SIGNOFF OPEN tdu_slice (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal those of the run without ``--record`` (setup +23.2 ps,
hold +5.7 ps, static drop 0.408%).

4. Top
======

``make TOP_THREADS=10 top-level-views`` on the second run's views.
Synthesis gave 22,827 cells. The floorplan follows the slice::

   floorplan: slice 205.200 x 79.920 um, die 426.384 x 528.390 um
   floorplan: channels 8.100 um, 10.800 um at the corner, gap 11.232 um, notch from (220.752, 272.160)

Placement read setup +8.3 ps at SS on estimates (27,065 cells); the tree
stage::

   top_clock: cts4, target 617.5 ps, registers' mean 631.5 ps, latest slice 623.4 ps, 0 slice and 0 subtree cells
     slice clock pins 325.4 to 343.5 ps; estimated skew across both levels 87.9 ps (570.1 to 658.0 ps)
   timing       SS setup WNS 28.8 TNS 0.0 hold WNS 28.8 TNS 0.0 ps
   timing       FF setup WNS 183.6 TNS 0.0 hold WNS 7.7 TNS 0.0 ps

On the global route it read setup +11.4 ps at SS and hold +20.0 ps at FF.
The detailed route was run twice from the tree stage's database. The
first was stopped when the work of 28 December landed, at 36 violations.
The second ran 41 passes: 8,884 violations after the first, 56 after
the fifth, 55 after the sixth, and then 34 to 42 in every pass from the
seventh to the 41st, all on M6::

   [INFO DRT-0199]   Number of violations = 34.
   Viol/Layer          M6
   Metal Spacing        2
   Short               32

Its guide-tile passes ran on one thread, about 7 minutes each, so the 23
passes left would have taken some 3 hours; it was stopped as not
converging. The router writes its marker list only at the end, so the
places of these shorts are not known. The top's pins lie on M4 and M5 (and
its supply on M9); M6 holds the top's horizontal supply straps (0.288 um
at a 5.4 um pitch) outside the slices, and the slices and the notch are
obstructed on it. The cause is not found. A probe of the tree stage's
database (an odb script outside the flow, not committed) found 248 pieces
of the top's M5 and M6 supply straps inside the slices' boxes, among
them VDD straps on M6 from x = 208.026 um into the west slices, whose box
ends at 209.52 um and whose M6 obstruction at 207.36 um; whether the
router's shorts lie there was not checked.

5. Top route, marker file
=========================

The route stage's script was run outside the flow on the tree stage's
database (a copy of ``flow/route.tcl`` with ``-droute_end_iter 5``, the
global route's guides written, 14 threads; not committed). Its global
route and repair read as the stage's, and its detailed route gave the
same counts pass by pass (8,884, 1,137, 803, 141, 56, 55); the router ran
one guide-tile pass past its end and wrote the marker file after the
sixth pass. Of its 55 markers, 39 lay on M6, every one at the east edge
of a west slice (slices 3, 4 and 5), from x = 206.901 to 207.360 um, and
the one M7 short beside them::

   Short   M6 (207.221,152.128)-(207.360,152.160) inst:u_slice3 net:net15415
   Short   M6 (207.221,152.128)-(207.360,152.160) net:VSS net:net15415
   Short   M6 (207.029,46.848)-(207.360,46.880) inst:u_slice4 net:net12813
   Short   M6 (207.157,284.096)-(207.360,284.128) inst:u_slice5 net:net13172
   Short   M7 (207.232,148.341)-(207.264,152.171) net:net15415 net:net20491

Nineteen top wires on M6 end between 0.08 and 0.46 um inside the slice's
obstruction, each short to it and to the end of a slice supply pin on M6
(both end at x = 207.36 um, 2.16 um inside the slice's box). The other 16
markers (M2, M3 and M5, near the south pins and slot A2) were of the kind
that later passes had mended in the stopped run. The slice's abstract
leaves a strip of 2.16 um open on every layer at its west and east edges,
and the top's M5 and M6 supply straps reach into it (M6 from x = 208.026
um). The diagnostic database after the sixth pass shows what the wires
are: ``net15415`` runs from a cell in the channel below slice 3 (x
196.6 um) to a buffer in the column gap (x 209.7 um, y 155.3 um) on M7 at x
= 207.25 um over the slice's edge, and comes down to M6 there, inside the
obstruction. An M7 VDD strap stands at x = 208.026 to 208.314 um over the
strip (y 92.47 to 172.07 um), with the M6 supply straps starting from it,
so few M7 tracks are left between the obstruction's edge and the strap.

Three changes to the route stage were tried, each from the tree stage's
database with ``make top-level-views``:

.. table:: Table 1. Top detailed route with the slices' edge strips treated

   ====================================  =========  ======================================
   Route stage                           Threads    Violations after pass (M5, M6 shorts)
   ====================================  =========  ======================================
   none (section 4)                      10         141 after the 4th (1, 38), 34 from the 7th
   strips obstructed on M5 and M6        10         417 after the 4th (143, 173); stopped
   strips obstructed clear of the        10         248 after the 5th (55, 102); stopped
   supply shapes (72 nm off the slice,
   100 nm off each supply shape)
   no M6 global-route capacity over      12         54 after the 5th (0, 38); stopped
   the strips
   M7 obstructed in a band over each     14         9,067 after the 1st (111, 77); 1,034
   edge of the slice's obstruction                  after the 2nd (1, 0); none after the 16th
   ====================================  =========  ======================================

The two obstructed routes held steady from the second pass and were
stopped after the fourth and fifth; neither wrote its marker file, so the
places of their shorts are not known. The second form left the nets going
down from M7 beside the strap no M6 or M5 at all within the strip. The
third form left the detailed router free and gave the global route no
M6 capacity in the gcells (0.57 um) over each strip; its global route had
no overflow (setup +11.2 ps at SS, hold +20.0 ps at FF), and its detailed
route gave the first form's counts again, 38 M6 shorts after every pass
from the second to the fifth, so the guides were not the cause.

The diagnostic database shows the route of one shorting net in full:
``net15415`` goes up to M7 in the channel at x = 207.248 um, runs north on
M7 over slice 3 to y = 152.144 um, comes down to M6 there (inside the
obstruction, whose edge is at 207.36 um), jogs east to 207.44 um and back
up to M7, and at y = 155.152 um goes down through M6 to M2 in the strip to
its buffer at the column gap's edge. The fourth form obstructs M7 for the
top's signal wires in a band from 0.5 um inside each edge of the slice's
obstruction to 72 nm past it (100 nm off any supply shape; none lies
there), so that a net on M7 comes down outside the slice or in the strip. Its
global route had no overflow (setup +11.6 ps at SS, hold +20.0 ps at FF).
Its first run was stopped in its second pass when the work of a session
landed. It was run again from the tree stage's database (``make
TOP_THREADS=14 top-level-views``; the same global route and repair). Its
detailed route read, pass by pass, 9,067, 1,034, 848, 84, 17, 10, 10, 4,
3, 3, 3, 1, 1, 1, 1 and 0 violations: no M6 or M7 violation from the
second pass on, the last three (M5 spacing) mended by the router's
guide-tile passes, and none after the sixteenth, in 50 minutes of detailed
routing on 14 threads (peak 23 GB). The stage's report on its own
extraction::

   6_route
   cells        31413
   flops        4364
   utilization  60.4 %
   timing       SS setup WNS 18.3 TNS 0.0 hold WNS 32.7 TNS 0.0 ps
   timing       FF setup WNS 185.9 TNS 0.0 hold WNS 13.5 TNS 0.0 ps
   clock slew: 7044 pins, worst 105.5 ps, 24 over 80 ps

The routed tree's slew is over the project's 80 ps at 24 pins, as in the
builds of release 1.1 (the project's clock-slew check, README, Open).

The repair stage ran next in the same make. It added or resized 421
cells and routed all 30,290 signal nets again; its first detailed route
read 9,112, 863, 490, 55, 33 and 28 violations after its first six passes,
none on M6. The session ended before the stage did, and the build folder,
outside the repository, did not survive the machine's restart, so no
database of this build is left. The layout of this RTL is built again by
``make signoff`` from a clean clone (``runs/rtl_5f56e90_build.rst``).

6. Slice sign-off on the goals of this freeze
=============================================

The locked limits now fix the die-area goals at this freeze's outline
(16,400 um2 for the slice, 233,000 um2 for the top), and
``signoff/pending`` is empty. Both slice revisions were signed off again
on the same databases (``signoff run ... --record -j 4``)::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their figures equal those of sections 2 and 3 (``tdu_slice``: setup
+23.2 ps, hold +5.7 ps, die 16,400 um2; ``tdu_slice_eco``: setup +14.1 ps,
hold +2.0 ps), so ``runs/signoff.csv`` is unchanged. ``make
check-eco-changes`` on the two reports::

   PASS eco_changes/changed: 186 of 39291 instances (0.47%, at most 3%): 160 added, 18 resized, 8 moved

7. Mutant comparison
====================

``make mutant-outputs`` on this RTL (4 jobs, about an hour)::

   PASS free_list_122: outputs equal in every cycle of 30 runs
   PASS reader_550: outputs equal in every cycle of 30 runs
   CHECK PASS

All seven mutants of ``tests/cases/equivalent_mutants.tsv`` passed, each
on its line of this RTL.

8. Not run
==========

In this build folder: the top's repair stage to its end, finish, views
and sign-off; the top's late change and its sign-off. ``make signoff``
from a clean clone is recorded in ``runs/rtl_5f56e90_build.rst``.
