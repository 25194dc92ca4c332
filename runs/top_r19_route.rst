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

5. Sign-off
===========

``signoff run signoff/lusk_tdu.toml -D top_out=build/lusk_tdu_r19b -D
slice_views=build/lusk_tdu_r19b/views -j 10 --record``, on slice run r5's
GDS and its own sign-off report: 41 minutes in all, DRC's share 39 minutes
on 429 of 2,142 windows. Verdict SIGNOFF FAIL, 25 checks passed.

::

   FAIL  electrical   11 of 13 items passed, 96 s
           fail slew/func/SS: 3 pins over; worst _32026_/B 0.1571 ns (at most 0.15), _32058_/B 0.1516 ns (at most 0.15)
   FAIL  slack        32 of 34 items passed, 101 s
           fail output_setup/func/SS: -0.11142 ns (at least 0), u_slice7/scan_out[0] to scan_out[14]; 4 of 351 endpoints miss, by 0.1571 ns in all
   FAIL  crossings    5 of 6 items passed, 261 s
           fail unlisted/func: 16 crossings with no [[crossing]] entry: scan_in[15] (asynchronous) to u_slice7.scan_in[1] (clk)
   PASS  ir           2 of 2 items passed, 684 s
   PASS  drc          3 of 3 items passed, 2319 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL lusk_tdu (not signed off): 25 passed; failed: crossings, slack, clocks, electrical

The ``clocks`` failure is the pending row for clock slew, which had nothing
under it: sign-off's clock check, at the typical corner, passed. The
``slack`` item also flagged the run-13 setup row. Both rows were taken out
after the run. IR drop read 0.832% (VDD, 5.24 mV at ``u_slice0``) and 0.799%
(VSS) against 2%, from 3.32% and 3.39% in run 13. Hold read +9.4 ps at the
worst corner.

.. list-table:: Table 3. Runs 13 and 19b
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 19b
   * - Sign-off checks passed
     - 21
     - 25 (4 failed)
   * - Setup, worst register endpoint at SS
     - -32.3 ps
     - met (only four ``scan_out`` outputs miss, -111.4 ps)
   * - Hold, worst corner
     - +3.6 ps
     - +9.4 ps
   * - Data-net slew over 150 ps at SS
     - 227 pins, 1.493 ns
     - 3 pins, 157.1 ps
   * - Ports meeting logic with no buffer
     - 59
     - 0
   * - IR drop VDD / VSS
     - 3.32% / 3.39%
     - 0.83% / 0.80%
   * - Flat core-clock skew SS / FF (``make checks``)
     - 199.3 / 126.5 ps
     - 77.7 / 60.6 ps
   * - Flat hold SS / FF (``make checks``)
     - +9.0 / -10.2 ps
     - +10.7 / +2.1 ps
   * - Clock slew, worst tree pin at SS (``make checks``)
     - 65.2 ps
     - 123.5 ps (26 leaf buffer inputs over 80 ps)

6. Project checks
=================

``make DESIGN=lusk_tdu checks OUT=build/lusk_tdu_r19b`` (flat timing again
with ``NETLIST_lusk_tdu`` and ``SPEF_lusk_tdu`` naming run 19b's netlist and
SPEF): x-propagation, scan shift of all 18 chains, the two-driver check, the
scan false-path check, SLVT share (1.5%), hold-buffer share (4.3% of cell
area) and channel widths pass. Clock slew fails at the 26 leaf buffer inputs.
Flat setup fails at SS on the ``scan_out[14]`` and ``scan_out[4]`` paths
(-93.1 and -21.5 ps). Channel usage fails for want of route guides, which the
database read back from its DEF does not carry. The clock slew check also
reports one tree driver without parasitics (``max_length19695/Y``), which was
not looked into.

7. Not done
===========

- The repair stage did not run on run 19, so no layout of this run has the
  ``scan_out`` setup, slew and clock-slew repairs. The cause of GRT-0703 on
  the database read back from its DEF is open.
- Run 19b is not a product of one ``make`` invocation: its routed database
  was read back from its DEF, and fill and GDS ran by the finish stage's own
  command on a copy. A clean rebuild with the committed flow also places and
  routes with the 500 and 550 ps scan budgets and the repair stage, which no
  run has done yet.

8. Repair stage without an incremental global route (run 19c)
==============================================================

A third form of the repair stage ran on a copy of run 19's routed database
(``build/lusk_tdu_r19c``): repair on placement estimates for the nets it
changes, with no incremental global route open, then one whole global route
for the detailed router's guides. It ran from a scratch copy of
``flow/eco.tcl`` that also kept the earlier try's pin access and global route
ahead of the repair; the committed stage leaves those out.

::

   eco: 3 clock nets repaired for slew
   [INFO RSZ-0038] Inserted 10 buffers in 11 nets.
       final |      11 |      32 |        0 |      0 |     0 |    -0.0% |   10.024 |  -127965.5 |        0.0 |      0 | scan_out[12]
   [INFO RSZ-0032] Inserted 107 hold buffers.
   eco: 222 new or resized cells, 11 removed
   eco: 427 nets to route again
   [INFO DRT-0199]   Number of violations = 1079.

Repair closed the four ``scan_out`` outputs at placement estimates (+10.0 ps)
by removing 11 repeaters and resizing 32 cells. Its detailed route left 1,079
markers after the first pass and was still running at this landing, so run
19c has no routed result and no sign-off run. Whether the 11 removed
repeaters include a port buffer was not checked.
