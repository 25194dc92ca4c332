=====================================================
lusk_tdu, run 13: the top routed to GDS and judged
=====================================================

Run 13 repeats run 11 (run 9's clock tree, the routing stage of commit
1da7903) from the routing stage to GDS: ``make top-finish
OUT=build/lusk_tdu_r9 TOP_OUT=build/lusk_tdu_r9
BLOCK_VIEWS_lusk_tdu=build/lusk_tdu_r9/views TOP_THREADS=10``. Run 12, the
same command, was stopped by the end of a session before detailed routing.
The slices are run r3's views and GDS.

Routing
=======

Global routing and its repair came out as in run 11 (setup +1.7 ps, hold
+25.4 ps at SS and +6.4 ps at FF after the incremental global route, no
overflow). Detailed routing took 1 h 40 min on 10 threads (peak 20.7 GB) and
ended with no violation after 23 passes: 14,812 markers after the first,
48 from the 14th to the 16th, none at the 23rd. Wire: 819 mm, 525,902 vias,
no wire above M7.

.. list-table:: Table 1. Run 13 by stage (ps)
   :header-rows: 1

   * - Figure
     - Global route (GR est.)
     - Routed, extracted (flow)
     - Sign-off
   * - Setup WNS / TNS at SS
     - +1.7 / 0
     - -32.3 / -100.8
     - -32.3, 8 of 9,626 endpoints
   * - Hold WNS, SS / FF
     - +25.4 / +6.4
     - +22.7 / +3.6
     - +3.6 (worst corner)
   * - Cells / cell area
     - 35,486 / 4,909.4 um2
     - 35,486 / 4,909.4 um2
     - 22,906 synthesised
   * - Worst clock-tree pin slew, SS
     - n/a
     - 65.2 ps (7,082 pins)
     - met (clocks)

Setup lost 34 ps from the global router's estimate to extraction. The
worst path, ``u_scheduler.retire_q[3]`` to ``u_scheduler.remaining[42]``,
runs 1,066 ps of logic and wire (three wire buffers after the launch flop)
with a launch clock of 642 ps against a capture clock of 577 ps.

Sign-off
========

``signoff run signoff/lusk_tdu.toml -D top_out=build/lusk_tdu_r9 -D
slice_views=build/lusk_tdu_r9/views -j 8``, both modes, all corners: 53 min
in all, DRC's own share 46 min (429 of 2,142 windows). Verdict SIGNOFF FAIL: 21 checks
pass (among them bench, coverage, mutants, gatesim, crossings, clocks,
corners, sdc, constrained, exceptions, routing, lvs, grid, power at
282.15 mW with each slice at its own 33.79 mW). The run was made without
``--record``, so its ``record`` item is an error: no top row stands in
``runs/signoff.csv``. Each other miss has a row in ``signoff/pending``:

.. list-table:: Table 2. Run 13's sign-off misses
   :header-rows: 1

   * - Check
     - Figure
     - Cause, as read
   * - slack
     - setup -32.3 ps at SS, 8 endpoints
     - the path above
   * - electrical
     - slew up to 1.493 ns (227 pins at SS), 59 ports without a buffer
     - APB outputs 500 um from their one buffer (the APB registers sit in
       the logic region, their pins at the north of the west edge); scan
       nets, which the flow's SDC holds constant with scan_en = 0, were
       never repaired
   * - structure, equiv, rtl
     - 16 loops, 16 ports with two drivers; 16 slice scan inputs differ
     - a net kept its scan_out port's name after the port's gate took the
       port, and the written netlist joined them; the scan port gates are
       not in the RTL
   * - ir
     - 3.32% VDD, 3.39% VSS against 2%
     - each slice is one node at its centre drawing 53.6 mA; the worst top
       cell reads 1.85%
   * - drc
     - V1.M1.EN.1 90, V1.S.3 131, all inside the slices
     - the slice's via faults
   * - levels
     - the slice's own run is OPEN
     - the slice's via faults

Project checks
==============

``make DESIGN=lusk_tdu checks OUT=build/lusk_tdu_r9
BLOCK_VIEWS_lusk_tdu=build/lusk_tdu_r9/views
NETLIST_lusk_tdu=build/lusk_tdu_r9/final.v
SPEF_lusk_tdu=build/lusk_tdu_r9/final.spef`` on run 13 with the slice's
run-r3 netlist and parasitics:

- Clock slew at every tree pin, both modes, SS and FF: pass, 65.2 ps at
  worst (6,668 pins).
- Four-state reset simulation of the RTL: pass, every control output known.
- Scan shift through all 18 chains of the routed netlist: pass (53,654
  flops). It passed although every scan_out port of this netlist also has
  the chain's last net as a second driver (the naming fault above): the
  check does not look for a port with two drivers. Listed as a weakness.
- Targets: SLVT 4.0% of cells, hold buffers 1.3% of cell area, every channel
  at most 11.232 um, channel usage at most 64.9%: pass. Core-clock skew
  across both levels: fail, 199.3 ps at SS and 126.5 ps at FF against 100;
  the top's registers arrive from 583 to 782 ps at SS (mean 643), earliest
  ``g_slice_reset[6].rst_q``, latest ``u_scheduler.bin_entries_q[84]``.
- Flat timing (both levels' netlists and SPEF): setup -32.3 ps at SS, as in
  sign-off; hold -10.2 ps at FF (TNS -64.3 ps), on paths from slice outputs
  to top registers (``u_slice3/ref_pointer[10]`` to
  ``u_xbar.in_pointer[70]``), which sign-off, timing the slices by their
  views, reads as met; 32 drivers without parasitics, the scan port gates'
  nets of the naming fault.

Cells added after synthesis
===========================

The top synthesized to 22,906 cells and run 13's final netlist holds 35,486,
so 12,580 cells came in between, most of them at placement rather than at
routing. They were counted by name. Each checkpoint of ``build/lusk_tdu_r9``
from ``2_floorplan.odb`` to ``7_final.odb`` was listed instance by instance
with its master. A cell whose name is in ``1_synth.v`` counts as synthesized,
and the others are grouped by the prefix that the tool or the flow's script
gave them. The eight slices are left out. Each stage's column is the
difference between its checkpoint and the one before. Table 3 gives the
result. End caps, taps and fill are not in the netlist's count and are shown
below the total.

.. list-table:: Table 3. Run 13's cells added after synthesis, by name
   :header-rows: 1

   * - Kind
     - Name prefix
     - Placement
     - Clock tree
     - Routing
     - Final netlist
   * - Long-wire repeaters
     - ``wire``
     - 4,964
     - 65
     - 987
     - 6,016
   * - Buffers kept from timing-driven global placement
     - ``place``
     - 5,325
     - 0
     - 0
     - 5,325
   * - Slew, capacitance and fanout repair
     - ``load_slew``, ``max_length``
     - 527
     - 11
     - 249
     - 787
   * - Hold buffers
     - ``hold``
     - 0
     - 734
     - 122
     - 856
   * - Setup repair buffer
     - ``rebuffer``
     - 0
     - 1
     - 0
     - 1
   * - Clock tree buffers
     - ``clkbuf``, ``delaybuf``
     - 0
     - 794
     - 0
     - 794
   * - Clock tree dummy loads
     - ``clkload``
     - 0
     - 534
     - 0
     - 534
   * - Slice clock pin delays
     - ``u_slice*_clock_delay``
     - 0
     - 4
     - 0
     - 4
   * - ``scan_en`` buffer tree
     - ``scan_en_root``, ``_branch``, ``_trunk``, ``_leaf``
     - 293
     - 0
     - 0
     - 293
   * - Scan port gates
     - ``scan_in_gate``, ``scan_out_gate``
     - 36
     - 0
     - 0
     - 36
   * - Tie cells, one per constant pin
     - named after the load
     - 48
     - 0
     - 0
     - 48
   * - Synthesis buffers and tie cells removed
     - ``_N_``
     - -2,114
     - 0
     - 0
     - -2,114
   * - Total
     -
     - 9,079
     - 2,143
     - 1,358
     - 12,580
   * - End caps and taps, placed at the floorplan, not counted
     - ``PHY_EDGE_ROW``, ``TAP``
     -
     -
     -
     - 8,826
   * - Fill and decap fill, placed at the finish, not counted
     - ``FILLER``
     -
     -
     -
     - 141,052

The ``place`` buffers are numbered below the ``scan_en`` tree, which the
placement script builds after global placement, so they come from the two
timing-driven rounds of global placement, whose repair is kept. The 76
repeaters of the clock-tree stage (``wire``, ``load_slew`` and
``max_length``) are those that the repair of long clock nets reported
(RSZ-0048, 32 and 44 buffers). Of the 2,114 removed cells, 2,112 are the
buffers of synthesis (``BUFx2`` to ``BUFx5``). The routing stage's hold repair reported ``Inserted 6 hold
buffers`` (RSZ-0032), yet 122 new ``hold`` cells lie between the clock-tree
and routing checkpoints, numbered after every other buffer of that stage. The
log gives no reason for the difference. Of the 20,792 synthesized cells that
remain, 4,350 flip-flops were swapped for scan flip-flops and 800 other cells
were resized or moved to another threshold voltage, as a comparison of
masters between ``1_synth.v`` and ``final.v`` shows.

Changes made after run 13
=========================

- ``finish.tcl`` renames a net that keeps a port's name after the port has
  moved to another net, before the database and netlist are written.
- The scan shift check counts the drivers of every net and port of each
  level. Run again on run 13's netlist with the same slice netlist, it fails
  at the 16 ``scan_out`` ports of slice chains (``drivers/lusk_tdu`` and
  ``trace/0`` to ``trace/15``), each driven by the chain's last buffer (or
  for chain 9 the slice's pin) and by the assignment from its port gate,
  while all 18 chains still shift without a wrong bit. On slice run 4's
  routed netlist it passes.
- A repair stage on the routed database of a level with blocks
  (``flow/eco.tcl``, ``make top-eco``), between routing and fill: the
  extracted parasitics are read, setup is repaired with a 10 ps margin and
  then hold; only new and resized cells move, and every net on one of them
  is routed again.
- Port buffers and slew repair with scan_en free and long wires split at
  100 um. On a probe of run 13's routed database at the placement estimate
  these left no slew miss; 150 um left the APB outputs at 246 ps, and
  without scan_en freed the scan nets kept theirs.

Run 14 did both on run 13's routed database (7 threads): it buffered 382
ports, inserted 922 slew buffers and resized 157 cells, met setup
(+10.8 ps) and hold (+10.1 ps) on the extracted and estimated parasitics,
and sent 2,946 nets to the detailed router. Its first pass left 25,022
markers (most of them shorts and end-of-line keep-outs on M2 to M4)
and its second stopped after 15 minutes on ``[ERROR DRT-1231] Pin
PIN/bin1_data[19] does not have access point``. The port buffers and slew
repair therefore moved to the routing stage, ahead of the global route, for
a level with blocks (``route.tcl``), and the repair stage keeps setup and
hold only.

Run 15 took run 13's clock tree through that routing stage (12 threads):
382 port buffers, 405 slew buffers in 203 nets, then a global route that
ended after its 50 extra passes with 18 overflows (17 on M6, one on M2),
all at the foot of the column gap (x = 197 to 217 um, y = 3 to 18 um), 17 of
them over the east edge of slice A0 (``u_slice4``) and one over the west
edge of slice B0 (``u_slice0``), and 991 mm of wire
against run 13's 894. The port buffers were taken out again.

Run 16 repeats run 15 without port buffers: 402 slew buffers in 252 nets,
31 cells resized, and a global route with no overflow in 2.7 minutes
(915 mm of wire). After the repair at global-route parasitics its stage
report read setup +8.1 ps, hold +25.1 ps at SS and +2.6 ps at FF, 36,087
cells (5,018.2 um2), and 52 slew misses of up to 279 ps, on data nets
inside the top's logic and at 12 output ports (nine APB outputs, up to
204 ps, and three engine outputs); run 13's report
at the same point read 1.63 ns at worst. Run 16 was in detailed routing
when this record was written.

.. image:: lusk_tdu_r13.png
   :width: 80%

Run 13 routed: the eight slices grey, the top's logic in slot A2, the
column and row channels between the slices.
