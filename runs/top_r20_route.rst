=====================================================
lusk_tdu, run 20: the committed flow from synthesis
=====================================================

Run 20 is the top built by make alone from synthesis to GDS, on slice run
r5's views and GDS: ``make top-finish TOP_THREADS=10`` in ``build/lusk_tdu``.
It is the first top whose placement and tree see the scan ports' 500 and
550 ps budgets, and the first whose repair stage on the routed database ran
as make runs it. Three trees were built and read before the one that was
routed (below), each by restarting the tree stage.

1. Changes from run 19
======================

.. list-table:: Table 1. Changes and what they answer
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Answers
   * - The functional SDC's scan port budgets of 500 and 550 ps from
       placement on, and setup from ``scan_in`` false with its proof
     - run 19b's four ``scan_out`` outputs at -111.4 ps, placed and routed
       against 100 ps budgets
   * - The tree hook moves one leaf a round onto a tree net, moves late
       subtrees whole and delays early leaves for five rounds
     - run 20's first two trees (section 2)
   * - The repair stage repairs on placement estimates and routes globally
       once after; it upsizes clock drivers whose loads see over 75 ps, and
       its slew margin is 25%
     - run 19's GRT-0703 stops; 26 clock leaf inputs at 123.5 ps; the late
       change's 3%
   * - The finish stage's prerequisite is expanded after the level's blocks
       are known
     - run 20's finish first started from ``6_route.odb`` without the repair
       stage (ORD-0007 on ``6_eco.odb``)

2. Clock tree
=============

The first tree moved 38 late leaves in one round, up to 30 of them onto the
same tree net, whose arrival had been read before the moves::

   top_cts_hook: leaf clkbuf_leaf_498_clk_regs 62.6 ps late, moved onto clknet_6_53_0_clk_regs (649.1 ps)
   top_cts_hook: round 1, registers' mean 707.5 ps, 38 late leaves moved, 13 repeaters removed
   top_cts_hook: top registers 716.9 to 843.3 ps, slices 730.7 to 744.7 ps with their internal mean

The 284 registers behind those leaves (the engine output registers at the
south edge, x = 217 um) arrived at 842 ps, 108 ps after the mean. The hook
now lets a tree net take one leaf a round, for up to six rounds. In the
second tree 85 registers stayed at 835 ps behind three repeaters that
``repair_clock_nets`` had strung from y = 130 um down the column gap, since
no leaf of theirs had a net of the right arrival within 150 um::

   clknet_6_53_0_clk_regs  BUFx12_ASAP7_75t_L   drv 659.7 load 669.9  drv@(207,130) load@(208,105)
   net19547                BUFx3_ASAP7_75t_SL   drv 712.7 load 722.2  drv@(208,105) load@(209,82)
   net19546                BUFx6f_ASAP7_75t_L   drv 759.4 load 765.6  drv@(210,82)  load@(212,39)
   net19545                BUFx12f_ASAP7_75t_SL drv 787.2 load 796.9  drv@(212,39)  load@(218,3)
   clknet_leaf_496_clk_regs BUFx8_ASAP7_75t_L   drv 834.7 load 835.3  drv@(218,3)   load@(218,0)

The hook now moves a whole subtree whose registers are all late, from its
highest late net, by the same rule as a leaf within 200 um. With a 20 ps
limit and three rounds (the third tree) it moved 87 subtrees and spread the
top's registers from 658.0 to 799.1 ps; with 40 ps and two rounds, and five
rounds of early-leaf delay, the fourth tree read::

   top_cts_hook: top registers' mean arrival 746.2 ps, slice internal mean 294.2 ps
   top_cts_hook: top registers 705.8 to 803.7 ps, slices 739.1 to 759.1 ps with their internal mean

After the tree stage's own repair and legalization, the top's registers
arrived from 703.5 to 784.9 ps at SS with placement parasitics (4,325
clock pins, mean 740.5 ps).

The moved subtrees and leaves hang on long tree wires, which routing showed:
20 clock pins over 80 ps after the detailed route, worst 158.6 ps at
``clkbuf_leaf_504_clk_regs/A``. The repair stage upsized 16 of their
drivers (section 3).

3. Routing and the repair stage
===============================

.. list-table:: Table 2. Run 20 by stage, SS setup and hold at SS / FF (ps)
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold WNS
   * - Placement (ideal clocks)
     - -81.1 (est.), ``scan_out[12]``
     - n/a
   * - Clock tree, repaired
     - -24.9 (est.)
     - +30.7 / +17.4 (est.)
   * - Global route, repaired
     - +5.9 (GR est.)
     - +37.0 / +20.0 (GR est.)
   * - Detailed route, extracted
     - -15.4, ``scan_out[5]``
     - +22.7 / -2.6

The repair stage ran three times on the same routed database (each by
make, after a change to ``eco.tcl``); the third is run 20's layout.

.. list-table:: Table 3. The repair stage's three runs on run 20's route
   :header-rows: 1

   * - Run of the stage
     - Changes made
     - Extracted SS setup / FF hold (ps)
     - What sign-off or the checks read
   * - First
     - 16 clock drivers upsized to BUFx16f, 133 slew buffers, 96 hold
       buffers, one buffer removed; 985 nets routed again
     - +10.7 / +4.5
     - ``net18067`` open at ``place13831/A``: the removed buffer's load had
       joined a net that kept its old wire (lvs, parasitics, 403 ps of
       slew behind it); clock slew 11 pins, 128.3 ps; flat skew 99.4 ps
   * - Second, every net whose pins changed routed again, and a clock
       repeater halfway to each load still over 75 ps
     - as the first, and 13 clock repeaters; 1,073 nets routed again
     - +2.7 / -2.3
     - clock slew one pin, 109.9 ps; engine output registers 58 ps before
       the mean (port skew over 55.6 ps); hold -2.3 ps at FF on
       ``u_xbar.select_pointer[53]_reg``, whose capture clock came 105 ps
       late; a data net detoured round the new cells at the south edge,
       369 ps at ``_22672_/A``
   * - Third, the repeaters taken out again
     - see section 4
     - see section 4
     - see section 4

4. The repair stage as kept
===========================

The third run of the stage is the first with the repeaters taken out and
every net whose pins changed routed again. It upsized 16 clock drivers,
inserted 133 slew buffers and 96 hold buffers, resized 11 cells, removed
one buffer and routed 986 nets again (one of them for its changed pins).
Its detailed route took 34.5 minutes on 10 threads (peak 20.8 GB) and ended
with no violation::

   eco: 1 nets with changed pins on unchanged cells
   eco: 986 nets to route again
   eco: 0 violations after detailed routing
   timing       SS setup WNS 10.7 TNS 0.0 hold WNS 17.4 TNS 0.0 ps
   timing       FF setup WNS 206.0 TNS 0.0 hold WNS 4.5 TNS 0.0 ps
   clock network pins 7906, worst slew 128.3 ps at SS, 11 over 80 ps

The finish stage filled the rows and wrote the GDS with slice run r5's
layout (948 cells, 35,656 instances in the top without fill).

One net still breaks the slew limit. The repair stage routed ``_00977_``
(from ``eng3_ref_data[0]_reg`` at the south edge to four loads, one of them
70 um north) again after its repair, and its new route reads 403 ps at SS
at ``_22555_/A``; the stage times its changed nets on placement estimates
only. The late change counts it among its nets over 110 ps on the extracted wire.

5. Sign-off and the project's checks
====================================

``signoff run signoff/lusk_tdu.toml -D top_out=build/lusk_tdu -D
slice_views=build/lusk_tdu/views -j 7 --record``, on slice run r5's GDS and
its own sign-off report, beside the top's late change: 57 minutes, DRC's
share 53 minutes. Verdict SIGNOFF OPEN, 28 checks passed::

   PASS  slack        33 of 33 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 362 s
   PASS  lvs          7 of 7 items passed, 810 s
   PASS  ir           2 of 2 items passed, 931 s
   PASS  drc          3 of 3 items passed, 3196 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF OPEN lusk_tdu (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

   electrical slew/func/SS fail 5 pins over; worst _22555_/A 0.403 ns (at most 0.15), hold24411/A 0.4028 ns (at most 0.15)

Setup +10.7 ps at SS (the ``scan_out`` outputs met against their 550 ps
budget), hold +4.5 ps at FF, IR drop 0.832% VDD (5.24 mV at ``u_slice0``)
and 0.815% VSS against 2%, 22,906 synthesized cells, 4,798.9 um2 of cells,
283.3 mW. Before it, two runs of parts of sign-off on the earlier repair
stages read the open net and the port skew of Table 3.

``make DESIGN=lusk_tdu checks`` fails two of its checks:

::

   FAIL clock_slew/func/SS: worst 128.3 ps at wire19568/A, 11 of 7533 pins over 80 ps
   FAIL annotation/func/SS: 1 tree drivers without parasitics max_length19542/Y
   PASS clock_skew/SS: 99.4 ps (limit 100), earliest eng0_ref_data[9]_reg/CLK, latest u_slice0/u_reader.g_queue[3].g_word[1].word[40]_reg/CLK
   PASS clock_skew/FF: 61.7 ps (limit 100)
   FAIL hold/FF: WNS -11.0 ps, TNS -12.1 ps
   PASS hold_share: 5.6% of cell area (3707 hold* cells, 270.2 of 4798.9 um2, limit 10%)

The flat hold miss is ``u_slice7/bin_entries[2]_reg`` into
``u_scheduler.bin_entries_q[86]_reg``: the slice's register launches at
386.2 ps and the top's captures at 465.7 ps at FF. Sign-off times the slice
by its view and reads the path as met, so the top's hold repair did not see
it either. ``max_length19542`` is a repeater that the routing stage's repair
put on a tree net and that drives nothing after the balancing's moves.
Channels, slots, scan chains, the scan false path, SLVT share and the other
targets pass.

.. list-table:: Table 4. Runs 19b and 20
   :header-rows: 1

   * - Figure
     - Run 19b
     - Run 20
   * - Sign-off
     - FAIL, 25 passed
     - OPEN, 28 passed
   * - Setup at SS (sign-off)
     - -111.4 ps (``scan_out``)
     - +10.7 ps
   * - Hold at FF (sign-off)
     - +9.4 ps
     - +4.5 ps
   * - Data pins over 150 ps
     - 3, 157.1 ps
     - 5, 403 ps (one net)
   * - Clock pins over 80 ps
     - 26, 123.5 ps
     - 11, 128.3 ps
   * - Flat skew SS / FF
     - 77.7 / 60.6 ps
     - 99.4 / 61.7 ps
   * - Flat hold SS / FF
     - +10.7 / +2.1 ps
     - +10.7 / -11.0 ps
   * - IR drop VDD / VSS
     - 0.832% / 0.799%
     - 0.832% / 0.815%
