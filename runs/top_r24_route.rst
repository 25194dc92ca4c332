=====================================================================
lusk_tdu, run 24: the planned tree routed and balanced on extraction
=====================================================================

Run 24 is the first full top build with the planned clock tree: ``make
top-level-views TOP_THREADS=10`` in a build folder that held only this
session's slice (``make DESIGN=tdu_slice NUM_THREADS=5 views``, whose
sign-off run read SIGNOFF PASS with release 1.0's figures: setup
+46.4 ps, hold +2.7 ps). The top's stages ran from its floorplan on the
routed slice's views, with the tree stage of commits ``abbe765`` and
``f8b8b26``.

1. Tree stage
=============

The stage put 3,900 clock pins on the tree builder's tree, 312 on the
south tree (3 spine cells, 3 branches, 24 leaves) and 23 on remote taps,
16 of them in the column gap just above the corner. On the global route's
parasitics at SS::

   clock report: tree stage, global route, before balance, corner SS
     top, A2 west             1424     422.0     431.4     445.9       27.4
     top, A2 east             2037     420.3     432.5     440.9       24.7
     top, gap and south strip  818     123.4     376.8     444.9       41.2
     tree pins over 80 ps: 0
     slice clock pins 173.2 to 304.6 ps; estimated skew across both levels 500.7 ps (123.4 to 624.0 ps)
   top_clock: cts1, latest slice 598.6 ps, registers' mean 421.3 ps, 7 buffers ahead of the register tree
   top_clock: cts1, target 603.7 ps, registers' mean 603.7 ps, latest slice 597.1 ps, 18 slice and 179 leaf buffers
   top_clock: cts2, target 603.7 ps, registers' mean 615.2 ps, latest slice 621.4 ps, 3 slice and 1 leaf buffers
   clock report: tree stage, global route, after repair, corner SS
     top, A2 west             1424     601.7     609.4     620.8       26.9
     top, A2 east             2028     600.6     613.0     620.9       24.3
     top, gap and south strip  824     589.9     612.1     625.6       45.0
     top, channels              49     592.9     616.7     629.7       36.1
     tree pins, trunk      worst slew   32.5 ps at u_slice1/clk
     tree pins, registers  worst slew   54.1 ps at clock_south_leaf_23/A
     tree pins, root       worst slew   36.0 ps at clock_trunk_up_3_1/A
     tree pins over 80 ps: 0
     slice clock pins 301.1 to 324.6 ps; estimated skew across both levels 74.4 ps (569.6 to 644.0 ps)

The hold repair put in 1,958 buffers, against 3,569 for the old tree on
the same kind of placement (trial 23a). The stage ended at setup +2.1 ps
and hold +8.2 ps on placement estimates. The picture is
``lusk_tdu_r24_tree.png``: nets that reach only slice pins in green, the
other tree nets in orange (the spine above the corner carries the remote
taps, so it is orange too), the balance's delay cells in blue, most of
them in front of the south tree's leaves.

2. Routing stage
================

The detailed route ended with no violation after 25 passes and 46
stubborn-tile passes (3 to 4 markers from the 15th pass on). Read back
with its extraction, the report gave the trunk's slice pins 207.8 to
260.9 ps, 50 to 100 ps before the global route's figures, and 1,001
warnings of the kind::

   [WARNING STA-1652] 6_route.spef line 1915343, pin clock_tap_root:51 not found.

Every net that the tree stage made with ``trunk_cell`` carried the name
of its driving cell, and the SPEF reader takes an internal node
``clock_tap_root:51`` of net ``clock_tap_root`` for pin ``51`` of cell
``clock_tap_root``: 70 nets (the trunk, the register root, the south
tree) lost their wires in every reading of the extraction, the repair
stage's included. The repair stage was stopped four minutes in.

Run 24b renamed those 70 nets in the routed database (``NAME_net``),
extracted it again with the routing stage's commands, and ran the repair
stage and the rest of ``make top-level-views`` on it. The committed tree
stage now names its nets so (commit ``9d3c4c4``). No warning
remained. The routed tree at SS and FF, before the repair stage::

   clock report: routing stage, extracted, nets renamed, corner SS
     u_slice0 registers          1     534.2     559.6     585.1       23.0   clock pin 265.7 ps
     u_slice1 registers          1     566.3     591.8     617.2       30.8   clock pin 297.8 ps
     top, A2 west             1424     555.1     568.0     584.3       23.6
     top, A2 east             2037     554.3     572.7     584.5       23.4
     top, gap and south strip  818     565.9     579.7     608.0       44.4
     top, channels              46     567.9     580.8     591.0       33.6
     tree pins, registers  worst slew   58.5 ps at clock_south_leaf_23/A
     tree pins over 80 ps: 0
     slice clock pins 265.7 to 297.8 ps; estimated skew across both levels 83.1 ps (534.2 to 617.2 ps)
   clock report: routing stage, extracted, nets renamed, corner FF
     tree pins, registers  worst slew   47.4 ps at clock_south_leaf_23/A
     slice clock pins 168.4 to 181.5 ps; estimated skew across both levels 48.5 ps (331.7 to 380.2 ps)

Table 1 sets the tree stage's estimate beside the extraction, by part.

.. table:: Table 1. Mean late arrival at SS by tree part (ps)

   =========================  ======================  ===========  ==========
   Part                       Global route, balanced  Extracted    Change
   =========================  ======================  ===========  ==========
   Top registers, A2 west     609.4                   568.0        -41.4
   Top registers, A2 east     613.0                   572.7        -40.3
   Gap and south strip        612.1                   579.7        -32.4
   Slice clock pins           301.1 to 324.6          265.7 to     -35 to -27
                                                      297.8
   Worst tree-pin slew        54.1                    58.5         +4.4
   =========================  ======================  ===========  ==========

The global route's estimate is late by 27 to 41 ps throughout, so the
parts move by at most some 15 ps against one another; release 1.0's tree,
balanced on placement estimates, had its parts move 20 ps apart and its
slice pins spread over 40 ps.

3. Repair stage (run 24b)
=========================

On the renamed route's extraction the stage read setup +13.6 ps at SS
and hold +9.7 ps at FF (``6_eco_before``; the routing stage's own reading,
with the trunk's wires lost, had been setup -35.1 ps and hold -28.7 ps).
The first round upsized no clock driver, made 280 new or resized cells
and routed every signal net again (32,249 nets) in 54.9 minutes, with no
violation at the end. On its own extraction::

   6_eco_first
   cells        33511
   cell_area    4582.3 um2
   timing       SS setup WNS 8.3 TNS 0.0 hold WNS 44.0 TNS 0.0 ps
   timing       FF setup WNS 200.2 TNS 0.0 hold WNS 17.8 TNS 0.0 ps
   clock slew: 7024 pins, worst 60.8 ps, 0 over 80 ps
   clock report: repair stage, first round, extracted, corner SS
     top, A2 west             1424     555.5     568.4     583.5       23.8
     top, A2 east             2037     555.1     573.7     584.6       23.6
     top, gap and south strip  818     570.9     581.6     607.4       44.0
     slice clock pins 268.5 to 298.5 ps; estimated skew across both levels 80.9 ps (537.0 to 617.9 ps)

The second round's balance (the leaf-level balance of commit
``f8b8b26``) then read::

   top_clock: eco, latest slice 592.4 ps, registers' mean 573.5 ps, 1 buffers ahead of the register tree
   top_clock: eco1, target 591.1 ps, registers' mean 591.1 ps, latest slice 592.4 ps, 6 slice and 133 leaf buffers
   top_clock: eco2, target 591.1 ps, registers' mean 597.6 ps, latest slice 619.8 ps, 0 slice and 0 leaf buffers
   clock report: repair stage, second round, balanced on extraction, corner SS
     u_slice0 registers          1     566.2     591.6     617.1       21.3   clock pin 297.6 ps
     u_slice3 registers          1     594.3     619.8     645.2       29.8   clock pin 325.8 ps
     u_slice4 registers          1     560.3     585.7     611.2       30.6   clock pin 291.8 ps
     top, A2 west             1424     584.0     599.4     617.7       31.5
     top, A2 east             2037     584.8     595.7     617.6       31.5
     top, gap and south strip  818     588.5     598.9     607.4       44.0
     top, channels              46     593.2     600.9     610.1       33.6
     tree pins over 80 ps: 0
     slice clock pins 291.8 to 325.8 ps; estimated skew across both levels 85.0 ps (560.3 to 645.2 ps)

The top's registers came within 5.2 ps of one another by region mean, but
the slices did not: five slices 6 to 14 ps early each took a ``BUFx2``,
which added 33 to 35 ps at a slice clock pin and left them 21 to 29 ps
late (``u_slice0``, 29 ps early, took a ``BUFx4`` and landed on its
target), while ``u_slice4`` stayed 5.4 ps early, inside the 6 ps
tolerance. The committed balance rounds each chain to whole ``BUFx4``
cells of 33 ps at a slice pin and 25 ps in the register tree, so that a
slice is left at most half a cell from its target.

The second round then repaired slew, setup and hold (563 new or resized
cells in all) and routed what it touched, with no violation. The final
extraction::

   6_eco
   cells        34069
   cell_area    4632.8 um2
   timing       SS setup WNS 9.9 TNS 0.0 hold WNS 31.3 TNS 0.0 ps
   timing       FF setup WNS 182.2 TNS 0.0 hold WNS 12.4 TNS 0.0 ps
   clock slew: 7304 pins, worst 59.3 ps, 0 over 80 ps
   clock report: repair stage, final, extracted, corner SS
     top, A2 west             1424     584.5     600.2     622.5       52.2
     top, A2 east             2037     586.0     596.8     617.5       42.1
     top, gap and south strip  818     589.5     600.0     608.1       44.0
     top, channels              46     593.2     601.1     610.9       33.6
     tree pins over 80 ps: 0
     slice clock pins 291.8 to 314.6 ps; estimated skew across both levels 73.7 ps (560.3 to 634.0 ps)

The finish and view stages followed. The finished database's picture is
``lusk_tdu_r24b.png`` (``make top-image`` on ``7_final.odb``).

4. Project checks and sign-off (run 24b)
========================================

``make DESIGN=lusk_tdu checks`` on the finished database passed every
check ("checks: every check as expected")::

   PASS clock_slew/func/SS: worst 65.5 ps at u_apb_regs.ack_sync_reg/CLK, 0 of 6975 pins over 80 ps
   PASS clock_slew/func/FF: worst 62.6 ps at u_apb_regs.ack_sync_reg/CLK, 0 of 6975 pins over 80 ps
   PASS setup/SS: WNS 9.9 ps, TNS 0.0 ps
   PASS hold/SS: WNS 11.1 ps, TNS 0.0 ps
   PASS insertion_delay/SS: 548.1 to 613.0 ps, mean 579.0 ps over 53669 clock pins, top's own 561.1 ps over 4325 pins, slices' 580.6 ps
   PASS clock_skew/SS: 64.9 ps (limit 100), earliest u_xbar.queue[1697]_reg/CLK, latest u_slice2/u_reader.g_queue[3].g_word[1].word[40]_reg/CLK, 0 clock pins without arrival
   PASS setup/FF: WNS 206.2 ps, TNS 0.0 ps
   PASS hold/FF: WNS 2.7 ps, TNS 0.0 ps
   PASS clock_skew/FF: 47.5 ps (limit 100), earliest u_apb_regs.stray_count[9]_reg/CLK, latest u_slice7/u_free_list.g_link[119].link[5]_reg/CLK, 0 clock pins without arrival
   PASS hold_share: 3.9% of cell area (2453 hold* cells, 178.8 of 4632.8 um2, limit 10%)

The shift, scan false-path, X-propagation and targets checks passed as
well. The flat skew fell from release 1.0's 120.8 ps to 64.9 ps at SS,
and the worst tree pin from 100.3 ps to 65.5 ps, an APB register on the
``pclk`` tree; the core clock's worst is 59.3 ps.

Sign-off's whole run (``signoff run signoff/lusk_tdu.toml``, without
``--record``, 5 cores) ended::

   SIGNOFF FAIL lusk_tdu (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, faults

with setup +9.9 ps and hold +16.5 ps, static drop, DRC (3,899 s), LVS,
routing and the rest passing; the routing item notes that nets with a
non-default rule were held to the LEF's spacing. The ``record`` item holds
the run's main figures within 2% of ``runs/signoff.csv``, whose top rows
are release 1.0's, and failed on the cell area (4,632.8 against 4,814.1
um2, outside 96.3). The two others::

   FAIL  electrical   7 of 13 items passed, 433 s
           fail slew/func/SS: 1 pins over; worst place14699/A 0.2107 ns (at most 0.15)
   PASS  slack        33 of 33 items passed, 434 s
   FAIL  clocks       14 of 16 items passed, 706 s
           fail slew/func/TT: 62.994 ps (at most 60), u_apb_regs.ack_sync_reg/CLK; 4 of 4360 pins over

The clocks item holds register clock pins to 60 ps at TT. The four pins
over are APB registers on one leaf net driven from 100 um away by a
repeater of ``repair_clock_nets -max_wire_length 100``; the old tree
stage split at 50 um. The electrical miss is ``net14700``, a placement
repeater's 160 um run down the column gap from (190.1, 242.1) to
(204.8, 97.6) um, which the second round's route left at 210.7 ps. Commit
``880b1a4`` splits the tree builder's wires at 60 um, and commit
``1eaeb43`` adds a third round to the repair stage that splits any data
net still over 135 ps on its final extraction; neither has been built.

5. Tree stage of the committed flow (trials 25 and 26)
======================================================

Trials 25 and 26 ran the committed tree stage alone on run 24's
placement, on 3 and 4 threads: names of their own for the tree nets, the
remote registers above the corner (16) on the main tree, early register
subtrees delayed in front of their drivers. Trial 25 chose ``BUFx2`` or
``BUFx4`` by the gap, as run 24 did; trial 26 rounds each chain to whole
``BUFx4`` cells. On the global route's parasitics at SS, after the hold
repair:

.. table:: Table 2. Tree stage, run 24 and trials 25 and 26

   ===========================  ============  ===========  ===========
   Figure                       Run 24        Trial 25     Trial 26
   ===========================  ============  ===========  ===========
   Balance cells, registers     1 + 180       63           66
   Balance cells, slices        21            23           22
   Hold buffers                 1,958         1,691        1,652
   Worst tree-pin slew          54.1 ps       53.0 ps      53.1 ps
   Slice clock pins             301.1 to      314.1 to     301.0 to
                                324.6 ps      332.0 ps     329.6 ps
   Estimated skew               74.4 ps       68.8 ps      79.4 ps
   ===========================  ============  ===========  ===========

The two trials differ only in how the slices' pins landed: trial 26 left
one slice 12 ps early, under half a cell, where trial 25 took it 13 ps
past. Neither trial was routed.

6. Not checked
==============

Run 24b's database is not what the committed flow makes: its 70 tree
nets were renamed by hand in the routed database, and its tree stage and
repair stage balance are those of commit ``f8b8b26``. Its figures are
evidence for the plan and the balance, not a release. The late change
was not run on it. The committed flow (commits up to
``1eaeb43``) has been run only at the tree stage (trials 25 and 26,
without the 33 ps slice step and the 60 um split).

Run 25, the committed flow's build in the same folder from the tree stage
on (``make top-level-views TOP_THREADS=10`` at commit ``ebc1e96``), was
started when this record was written. Its tree stage, on the global
route's parasitics after the hold repair::

   top_clock: cts1, target 608.3 ps, registers' mean 608.3 ps, latest slice 596.6 ps, 16 slice and 53 subtree cells
   top_clock: cts2, target 608.3 ps, registers' mean 615.7 ps, latest slice 622.0 ps, 4 slice and 7 subtree cells
   top_clock: cts3, target 608.3 ps, registers' mean 617.6 ps, latest slice 622.0 ps, 0 slice and 5 subtree cells
   tree pins, registers  worst slew   52.3 ps at clock_south_leaf_23/A
   tree pins over 80 ps: 0
   slice clock pins 299.0 to 324.8 ps; estimated skew across both levels 76.6 ps (567.5 to 644.2 ps)
   timing       SS setup WNS -18.8 TNS -20.2 hold WNS 43.6 TNS 0.0 ps
   timing       FF setup WNS 171.6 TNS 0.0 hold WNS 16.0 TNS 0.0 ps

with 1,810 hold buffers. Setup on placement estimates is 20.9 ps below
run 24's at the same stage; the routing stage repairs setup on the global
route's wires. Its route ended with no violation, and its extraction read
back with no STA-1652 warning (the tree nets' own names)::

   cell_area    4534.4 um2
   timing       SS setup WNS 5.5 TNS 0.0 hold WNS 34.2 TNS 0.0 ps
   timing       FF setup WNS 204.0 TNS 0.0 hold WNS 13.9 TNS 0.0 ps
   clock report: run 25, routing stage, extracted, corner SS
     top, A2 west             1424     553.6     569.8     585.8       23.9
     top, A2 east             2037     555.4     575.0     586.4       24.0
     top, gap and south strip  818     575.6     582.1     620.0       28.5
     top, channels              46     572.2     586.6     594.0       31.4
     tree pins, registers  worst slew   55.1 ps at clock_south_leaf_23/A
     tree pins over 80 ps: 0
     slice clock pins 267.4 to 293.0 ps; estimated skew across both levels 84.1 ps (535.9 to 620.0 ps)
   clock report: run 25, routing stage, extracted, corner FF
     tree pins, registers  worst slew   44.8 ps at clock_south_leaf_23/A
     slice clock pins 169.7 to 183.1 ps; estimated skew across both levels 51.4 ps (330.3 to 381.7 ps)

These match run 24b's routed figures (83.1 ps and 58.5 ps at SS). Its
repair stage, which balances on these wires, was stopped unfinished
with the working session; the build of commit ``24e32de`` for release
1.1 kept run 25's stages through the detailed route and ran the repair
stage on them
(``runs/release11_build.rst``, section 3).

