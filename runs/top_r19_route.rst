=====================================================
lusk_tdu, runs 17 to 19: tree, ports and grid rebuilt
=====================================================

Run 19 is the top from synthesis to GDS with the flow of commits 23236b0 to
3857ad3: ``make top-finish OUT=build/lusk_tdu_r19 TOP_OUT=build/lusk_tdu_r19
BLOCK_VIEWS_lusk_tdu=build/lusk_tdu_r19/views SLICE_OUT=build/tdu_slice_r4
TOP_THREADS=10``. Its placement and tree used slice run r4's views. Before
its repair stage and fill, the views and the GDS in its views folder were
replaced by slice run r5's (same abstract LEF byte for byte, new Liberty
from r5's own layout). Runs 17 and 18 were probes of the same flow, stopped
at the tree.

1. Changes from run 13
======================

Each change answers a miss of run 13's sign-off or of the project's flat
timing.

.. list-table:: Table 1. Changes and the misses they answer
   :header-rows: 1
   :widths: 35 65

   * - Change
     - Run 13 miss
   * - Scan port gates removed from ``top_scan_stitch.tcl``; the scan ports
       keep 100 ps outside the block in ``func``
     - equivalence and RTL comparison at 16 slice scan inputs, 16 loops and
       16 two-driver ``scan_out`` ports
   * - A buffer beside every port that meets logic, placed before global
       placement (``top_port_buffers.tcl``, 166 ports)
     - 59 ports without a buffer, slew at the APB outputs
   * - Late leaves moved onto nearby tree nets, early leaves delayed, the
       register tree's root delayed to the latest slice, slice clock pins
       delayed to the core registers' mean (``top_cts_hook.tcl``)
     - core-clock skew 199.3 ps at SS across both levels, setup -32.3 ps
       with a launch clock 65 ps after its capture clock
   * - Hold margin 20 ps at the top
     - flat hold -10.2 ps at FF on slice outputs into top registers
   * - M7 straps on each slice's centre line, M8 and M9 at 5.2 um, a VDD and
       a VSS bump over each slice's centre line (``pdn_top.tcl``)
     - IR drop 3.32% VDD and 3.39% VSS against 2%
   * - No global-route adjustment on M5 to M7 at the top
     - run 19's own first global route (below)

2. Clock tree
=============

Run 17 (the first tree with the new hook) left 30 registers at the south
edge some 130 ps late, because no tree net within 60 um fitted a late leaf
within 15 ps, and one leaf that a looser choice had moved came 130 ps early.
Run 18 bounded the move by half the leaf's error and found the far slices'
registers up to 47 ps after the top's mean, which delay at a slice pin cannot
mend. Run 19 delays the register tree's root until the latest slice lies
within 8 ps of the registers' mean.

::

   top_cts_hook: latest slice 712.0 ps, registers' mean 707.7 ps after 2 root delays
   top_cts_hook: round 1, registers' mean 707.7 ps, 26 late leaves moved, 18 repeaters removed
   top_cts_hook: round 1, registers' mean 705.7 ps, 52 early leaves delayed
   top_cts_hook: top registers 696.5 to 743.3 ps, slices 702.4 to 719.6 ps with their internal mean

On run 19's tree database, with the flow's placement parasitics at SS, the
core clock's top registers arrive from 690.8 to 740.0 ps (run 13's routed
layout: 583 to 782 ps in flat timing), and the slices' registers, at their
view's mean insertion delay of 294.5 ps, from 699.8 to 720.8 ps.

3. Global route
===============

The first global route of run 19 ended with 3 overflows on M6 (GRT-0116) in
two cells at the south edge of slices A0 and B0, where a slice's edge leaves
a track or two and the 15% layer adjustment rounded the capacity to none::

   violation type: Horizontal congestion
           srcs: net:_01011_
           comment: capacity:0 usage:1 overflow:1
           bbox = (200.0700, 6.2700) - (200.6400, 6.8400) on Layer -

With no adjustment on M5 to M7 (they carry 11% at most), the route converged
with no overflow in 56 s. Repair at global-route parasitics then read:

.. list-table:: Table 2. Run 19 before detailed routing (ps)
   :header-rows: 1

   * - Stage
     - Cells
     - Setup WNS at SS
     - Hold WNS at SS / FF
   * - Placement
     - 29,533
     - +14.6 (est.)
     - n/a (ideal clocks)
   * - Clock tree
     - 33,595
     - +11.9 (est.)
     - +38.1 / +18.4 (est.)
   * - Global route, repaired
     - 34,387
     - +4.6 (GR est.)
     - +42.0 / +18.2 (GR est.)

Seven scan enable pins read 152 ps of slew at global route, since the
functional SDC holds ``scan_en`` constant after the first repair. The repair
stage now repairs slew with ``scan_en`` free before timing.

4. Detailed route and the repair stage
======================================

Detailed routing took 58.5 minutes on 10 threads (peak 20.8 GB) and ended
with no violation: 7,427 markers after the first pass, 924 after the second,
none from the 21st. Extraction then read:

::

   6_route
   timing       SS setup WNS 23.4 TNS 0.0 hold WNS 37.0 TNS 0.0 ps
   timing       FF setup WNS 354.0 TNS 0.0 hold WNS 9.4 TNS 0.0 ps
   clock slew: 7204 pins, worst 123.5 ps, 26 over 80 ps
   Error: route.tcl, 184 invalid command name "del_index"

The clock slew report stopped on an unconnected tree output (now skipped in
``report_clock_slew``), and make deleted ``6_route.odb`` as the target of a
failed recipe. The database was read back from ``6_route.def`` with the
level's LEFs, and its supply connections were made again by
``global_connect``.

The 26 clock pins over 80 ps are the inputs of the leaf buffers that the
balancing had moved onto three tree nets at the south edge. The repair stage
was given an upsizing of such drivers (BUFx12 to BUFx16f on three nets), a
slew repair with ``scan_en`` free, and, for the functional SDC now back at
the scan ports' 500 and 550 ps budgets, a setup repair of five ``scan_out``
endpoints (worst -112.2 ps on ``scan_out[14]``). On the database read back
from its DEF, every attempt stopped in ``repair_timing``::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

A global route and pin access in the same session did not clear it. Run 19b
therefore took the routed database to fill and GDS as it was, without the
repair stage (``finish.tcl`` run by its make command on a copy named
``6_eco.odb``), with slice run r5's GDS and views.

::

   7_final
   timing       SS setup WNS -96.8 TNS -114.5 hold WNS 37.0 TNS 0.0 ps
   timing       FF setup WNS 145.4 TNS 0.0 hold WNS 9.4 TNS 0.0 ps
   stream_gds: build/lusk_tdu_r19b/final.gds with 943 cells

The setup figure is the five ``scan_out`` paths at the 550 ps budget.
