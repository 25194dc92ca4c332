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

``make NUM_THREADS=5 slice-eco-views`` on the second run, with the
parasitics of its sign-off run::

   eco: 150 added, 18 resized, 0 removed, 8 moved
   eco: 4001 nets touched by the change, 37609 nets to route again (ECO_REROUTE=all)

The route and the final extraction ran; the extraction read::

   timing       SS setup WNS 20.9 TNS 0.0 hold WNS 18.4 TNS 0.0 ps
   timing       FF setup WNS 339.0 TNS 0.0 hold WNS 2.0 TNS 0.0 ps

The script then stopped in its clock-slew report::

   [ERROR STA-0100] unsupported object type Port.
   Error: tdu_slice_eco.tcl, 372 STA-0100

So the late change wrote no final database, views or sign-off run. The
cause was not found in this work.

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

The detailed route was in its stubborn-tile passes with 36 violations when
this record was written; on the global route it read setup +11.4 ps at SS
and hold +20.0 ps at FF.

5. Not run
==========

The top's repair stage, finish, views and sign-off; the slice's late
change past its clock-slew report, and its sign-off; the top's late change
and its sign-off; ``make signoff`` from a clean clone; ``make
mutant-outputs`` on this RTL.
