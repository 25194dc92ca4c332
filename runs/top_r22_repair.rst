=====================================================================
lusk_tdu, runs 21 and 22: the repair stage in two rounds
=====================================================================

Run 21 is run 20's routed database (``6_route.odb``, slice run r5's views
and GDS) through the repair stage of commit ``604a816``, then the finish
stage: ``make top-finish TOP_THREADS=10`` in ``build/lusk_tdu``, which
started at the repair stage since only ``flow/eco.tcl`` had changed. Its
GDS was streamed again with the mended ``flow/stream_gds.py`` of commit
``4c6f279`` (section 4).

While it ran, a stray environment in one start of make rebuilt the
floorplan and grid stages from the same inputs before it was stopped. The
rebuilt ``3_pdn.odb`` holds the same die, rows, pins, slice places, tap
cells and grid wires as run 20's placement (a dump of each compared line
by line), though not the same bytes, so the stamps of those two stages were
written again for the rebuilt files and the later stages kept run 20's.

1. Changes from run 20
======================

.. list-table:: Table 1. Changes and what they answer
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Answers
   * - The repair stage runs a second round on its own extraction: slew
       (25% margin), hold (20 ps), clock drivers, and routes again only
       what that round touched
     - run 20's net ``_00977_`` (403 ps, a 220 um loop to loads 5 um from
       their driver) and its hold at FF, +20.0 ps at the repair's estimate
       and +4.5 ps after the route
   * - The repair times the slices' clock-to-output arcs early at 0.87 (the
       constraints' 0.95 less 8%); sign-off reads the constraints alone
     - run 20's flat hold at FF, -11.0 ps on ``u_slice7`` outputs into
       ``u_scheduler.bin_entries_q``: the view gives 230.0 ps from the
       slice's clock pin to ``bin_entries[2]`` where flat timing reads
       213.7 ps, since ``write_timing_model`` keeps one arc per output,
       from its latest arrival
   * - Tree buffers whose output drives nothing are removed (the tree's
       dummy loads, whose outputs are unconnected, stay); the second round
       upsizes tree drivers but puts no new driver on a tree net
     - run 20's ``max_length19542`` (no parasitics at its output, the clock
       check's annotation item); run 20's flat skew of 99.4 ps, which has
       no room for a split net's extra buffer

2. The repair stage
===================

The first round is run 20's: 16 clock drivers upsized, 133 slew buffers,
100 hold buffers (387 hold endpoints below 20 ps with the slices' early
derate, against 342 in run 20), 558 new or resized cells, 1,076 nets routed
again in 39.9 minutes on 10 threads. On its extraction::

   6_eco_first
   timing       SS setup WNS 10.5 TNS 0.0 hold WNS 17.4 TNS 0.0 ps
   timing       FF setup WNS 206.1 TNS 0.0 hold WNS -0.9 TNS -0.9 ps
   _22555_/A    150.00  402.97 -252.97 (VIOLATED)

The second round removed the idle repeater and the one behind it, upsized
two more tree drivers, and repaired on the extracted wires::

   eco: tree buffer max_length19542 drives nothing, removed
   eco: tree buffer wire19543 drives nothing, removed
   eco: clock net clknet_1_1_0_clk_regs, 109.8 ps at its loads, driver clkbuf_1_1_0_clk_regs from BUFx12_ASAP7_75t_L
   eco: clock net clknet_4_10_0_clk_regs, 128.0 ps at its loads, driver clkbuf_4_10_0_clk_regs already BUFx16f_ASAP7_75t_L, left
   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 25 nets.
   [INFO RSZ-0046] Found 234 endpoints with hold violations.
   eco: 234 new or resized cells in the second round
   eco: 455 nets to route again
   eco: 0 violations after detailed routing (6_eco_second)
   6_eco
   timing       SS setup WNS 13.8 TNS 0.0 hold WNS 38.5 TNS 0.0 ps
   timing       FF setup WNS 204.6 TNS 0.0 hold WNS 17.9 TNS 0.0 ps

Its route took 29.8 minutes. The hold figures are with the slices' early
derate. Against run 20's final netlist, run 21 has 262 more hold buffers
(3,969), five more slew buffers and eight more routing repeaters.

One data pin is still over 150 ps on the stage's extraction::

   wire17303/A                           150.00  160.29  -10.29 (VIOLATED)

``net24597`` runs from a BUFx16f (``wire24598``) to ``wire17303`` 77 um
south, on M2 and M3, with 22 fF of wire. ``repair_design`` judged it by its
own wire estimate and left it in both rounds. The top's late change now
splits such nets halfway (``eco/lusk_tdu_eco.tcl``); the base's repair
stage does not yet, and the item stays in ``signoff/pending``.

3. Clock slew
=============

::

   clock network pins 7902, worst slew 128.0 ps at SS, 11 over 80 ps

The eleven pins are the same as run 20's. Each of their nets already has
the strongest tree driver (BUFx16f), and their slew is that of the wire:
``clknet_4_10_0_clk_regs`` runs 133 um on M7 and 72 um on M5 to a repeater
136 um north of its driver; ``net20098`` 90 um on M5; ``clknet_6_48_0``
121 um on M5. The kit's RC table (``setRC.tcl``) gives M5 about 1.5 times
M7's resistance per length. A try that routed these
ten nets again on M6 and M7 alone was stopped before its route ended, to
keep the machine's memory for run 21. The item stays open.

4. GDS
======

Sign-off's first run on run 21 (stopped after its lvs group, not recorded)
read::

   fail gds/wires: 5 wires, vias or pins of the database are missing from the GDS: on M2 at 146.496 201.573 um, ...

The router had ended seven wires with patches such as ``( 146490 * )
( 146493 * 0 )``: a 3 nm segment whose end names no extension. The
database gives the segment before it half the wire's width of extension at
146490, so its metal reaches 146499 and the patch lies inside it. The DEF
reader ends the path at the patch's point instead (it warned: "Joining path
(or parts of it) because of short-edged begin or end segments"), and the GDS
lost 6 nm at each of the seven ends. ``flow/stream_gds.py`` now reads paths
joined and gives such an end its neighbour's extension back::

   stream_gds: 7 wire ends inside their neighbour's extension mended

An XOR of the top cell's own shapes between the two GDS files gives exactly
seven 6 by 18 nm pieces on M2, at the five places sign-off named and two
more. Streamed again with the mended script, slice run r5's and its ECO's
layouts give no mended end and an empty XOR of their own shapes, so their
signed-off GDS files stand. The base GDS of run 21 was streamed again with
the finish stage's own command, since its database had not changed; the
finish stage's stamp does not yet hash ``stream_gds.py`` (see the README).

5. Sign-off: run 21 is not a closing layout
===========================================

Sign-off's second run on run 21, on the mended GDS, passed lvs and failed
the routing group, and was stopped there (not recorded)::

   FAIL  routing      4 of 17 items passed, 1004 s
         fail rules/Min_Area/M2: 24824 in .../routing/violations.txt: _00001_ at 125.721 209.565 um, ...
         fail rules/Corner_Spacing/M3: 2210 in .../routing/violations.txt: ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The repair stage had extracted its first route in its own session and
gone on changing that database; extraction had taken every patch off the
wires, and the stage then wrote ``6_eco.odb`` without them. Run 20's stage
wrote the database before it extracted. The stage now writes the first
route to ``6_eco_first.odb`` and extracts that file in a process of its own
(``flow/extract.tcl``); on run 20's database the two ways give the same
SPEF apart from its date line. The top's late change, which had also
extracted in its session between its rounds, does the same. Its first try
on run 21 stopped in its detailed route on a clock net whose wire had lost
its patches (DRT-0206, ``net20097``).

Run 22 is the repair stage of commit ``af8b27a`` on the same route.

6. Run 22
=========

``make top-finish TOP_THREADS=10`` again, from the repair stage (its
script and ``flow/extract.tcl`` changed), then the finish stage with the
mended GDS script. The first round gave the same figures as run 21's, to
the cell. The second round, on the first route's extraction read in from
``6_eco_first.spef``, split thirteen nets, among them ``_00977_`` and
``net24597``::

   eco: net _00977_, 2 loads over 112.5 ps, buffer at (217.9, 3.0)
   eco: net net24597, 3 loads over 112.5 ps, buffer at (186.5, 140.1)
   eco: 13 slow nets split
   [INFO RSZ-0046] Found 233 endpoints with hold violations.
   eco: 246 new or resized cells in the second round
   eco: 467 nets to route again
   eco: 0 violations after detailed routing (6_eco_second)
   6_eco
   timing       SS setup WNS 13.7 TNS 0.0 hold WNS 38.5 TNS 0.0 ps
   timing       FF setup WNS 204.6 TNS 0.0 hold WNS 17.9 TNS 0.0 ps

The stage's own electrical report on its final extraction is empty: no
data pin over 150 ps. The detailed routes took 35.4 minutes (first round)
and 32.7 minutes (second), the stage 75 minutes on 10 threads (14:17 to
15:32, beside a trial of the late change on 4 threads), and the finish
stage's GDS had no wire end to mend.

.. list-table:: Table 2. Runs 20 and 22 on the same route (sign-off, ``make checks``)
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 22
   * - Data pins over 150 ps
     - 5, 403 ps (one net)
     - none
   * - Setup at SS / hold at FF (sign-off)
     - +10.7 / +4.5 ps
     - +13.7 / +18.3 ps
   * - Flat setup at SS / hold at FF
     - +10.7 / -11.0 ps
     - +13.7 / +2.6 ps
   * - Flat hold at SS
     - +10.7 ps
     - +10.7 ps
   * - Flat skew SS / FF
     - 99.4 / 61.7 ps
     - 103.1 / 61.8 ps
   * - Clock pins over 80 ps
     - 11, 128.3 ps, one tree driver without parasitics
     - 11, 128.0 ps, none
   * - Hold buffers, share of cell area
     - 5.6%
     - 6.0% (3,968 cells)
   * - Cells without fill
     - 35,656
     - 35,942

Flat hold at FF is met: the repair's early derate on the slices' arcs
found the slice-to-scheduler paths that the view had hidden. Flat skew at
SS is 3.7 ps over its limit: the earliest register is the same as in run
20 (``eng0_ref_data[9]_reg`` at the south edge) and arrives 3.5 ps earlier
(626.8 against 630.3 ps), while the latest is unchanged (729.9 ps). The
second round upsized ``clkbuf_1_1_0_clk_regs``, which drives the south
column's tree, and removed two idle buffers from a tree net there; which
of the two moved the registers was not separated. Run 20's record had
already noted that the skew left no room for a split. The next try keeps
the tree as it is in the second round; it has not run.

7. Sign-off of run 22
=====================

``signoff run signoff/lusk_tdu.toml -D top_out=build/lusk_tdu -D
slice_views=build/lusk_tdu/views -j 5 --record``, on slice run r5's GDS
and its own sign-off report, 63 minutes (DRC 61), beside the project's
checks and, for its first minutes, a trial of the late change::

   PASS  electrical   13 of 13 items passed, 222 s
   PASS  slack        33 of 33 items passed, 224 s
   PASS  lvs          7 of 7 items passed, 653 s
   PASS  routing      5 of 5 items passed, 784 s
   PASS  ir           2 of 2 items passed, 889 s
   PASS  drc          3 of 3 items passed, 3678 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS lusk_tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +13.7 ps at SS, hold +18.3 ps (on the slices' views), IR drop
0.832% VDD (5.24 mV at ``u_slice0``) and 0.815% VSS against 2%, port skew
43.2 ps against 55.6 ps, 4,821.4 um2 of cells, 283.3 mW, 22,906
synthesized cells. The row is in ``runs/signoff.csv``.

``make DESIGN=lusk_tdu checks`` fails three checks, all on the clock::

   FAIL clock_slew/func/SS: worst 128.0 ps at wire19568/A, 11 of 7529 pins over 80 ps
   PASS hold/FF: WNS 2.6 ps, TNS 0.0 ps
   FAIL clock_skew/SS: 103.1 ps (limit 100), earliest eng0_ref_data[9]_reg/CLK, latest u_slice0/u_reader.g_queue[3].g_word[1].word[40]_reg/CLK
   PASS hold_share: 6.0% of cell area (3968 hold* cells, 289.3 of 4821.4 um2, limit 10%)
   checks: failed: check-clock-slew check-flat-timing check-targets

Scan chains, the scan false path, x-propagation, channels, slots and the
SLVT share pass. The three failing checks are listed in
``signoff/pending`` as the project's rows.
