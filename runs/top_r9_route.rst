==================================================
lusk_tdu, runs 8 to 10: first routing of the top
==================================================

Runs 8 and 9 took the top from synthesis through global routing on 8 and 6
threads. Run 8 read the slice's run-2 views, run 9 the slice's run-3 views
and carried two changes made after run 8's clock tree:

- The eight per-slice reset registers and the engines' and links' ready
  flags keep flops of their own (``KEEP_REGS``; synthesis had merged them into
  one flop that drove every slice and every ready output).
- The 36 scan ports are gated with ``scan_en`` beside their pins, so the
  functional SDC no longer needs multicycle paths on them. Run 8's tree
  showed those paths one cycle short by up to 236 ps (``scan_out[14]``) and
  169 ps (slice 7's ``scan_in[0]``). On run 9's placed netlist the scan shift
  check passes all 18 chains through the gates.

Both runs met timing up to the clock tree, on the flow's placement
estimate, and both global routes converged with no overflow.

.. list-table:: Table 1. Runs 8 and 9 (ps at SS unless marked)
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - Cells / cell area at the clock tree
     - 31,576 / 4,393.6 um2
     - 34,128 / 4,744.3 um2
   * - Setup WNS, placement / clock tree
     - +12.0 / +10.0
     - +6.2 / +6.9
   * - Hold WNS at the clock tree, SS / FF
     - +23.2 / +8.9
     - +25.9 / +9.3
   * - Worst clock pin slew at the clock tree
     - 61.6
     - 75.2
   * - Global route (overflow, time)
     - 0, 8.5 min
     - 0, 12.9 min
   * - Slew misses at global-route parasitics
     - 983 (2,085 buffers)
     - 1,518 (3,081 buffers)
   * - Setup WNS at global-route parasitics, before / after repair
     - -214.9 / -67.5 (9 endpoints)
     - -330.8 / -143.2 (139 endpoints)
   * - Hold WNS at global-route parasitics
     - -156.9 (288 endpoints)
     - -170.8 (306 endpoints)
   * - End
     - stopped after 2 h in hold repair
     - GRT-0232 in hold repair

Cause. The global router gives a net no path over a slice. A probe of run
8's database after global routing read the guides of the clock nets between
the channels above and below slice A3: ``net19518`` spans 79 um but its guides
run 316 um, out along M4 to the die's west edge, up M5 in the 4 um strip
there and back; ``net19499`` spans 84 um and runs 271 um the same way. The
guides use no M7, though M7 is the top's layer over the slices. With every
M7 power strap removed, a second global route of the same database laid
both nets the same way, so the straps are not the cause. Nor is the
slice's abstract: with its M1 to M6 obstructions taken out of the master, the
nets still went round. With M8 allowed as well, the same database routed both
nets straight over the slice on M7 (guides of 79 and 84 um). So the global
router uses M7 over a slice only when M7 is not its top layer. The placement estimate takes these nets straight, so the
clock tree was balanced on wires a quarter of their real length: one clock
buffer stage reads 195 ps at global-route parasitics, the clock of the APB
counters' gate arrives 300 ps after their registers' (hold -143.5 ps on the
gate's enable), and ``core_rst_n`` reaches ``u_scheduler.avail_batch_q[0]``
through an AND2x4 that drives 244 um of guides for a 118 um span (setup
-337 ps before repair).

Each hold buffer that the repair inserts reroutes its nets at once. In run 8
this ran for two hours without ending and was stopped; in run 9 it stopped
on ``[ERROR GRT-0232] Routing congestion too high``.

Run 10 restarted run 9 from its clock tree with hold left to the routed
layout. Its repair at global-route parasitics ended, but the incremental
global route after it had not ended 40 minutes later, and the run was
stopped once the cause above was found.

The fix: the global router is given the layer above the top's (M8) with an
adjustment of 1.0, so M7 is no longer its top layer and nothing may land on
M8, and the detailed router is held to M2 to M7 (``route.tcl``). A probe of
that setting on run 9's clock tree, before any repair:

.. list-table:: Table 2. Run 9's clock tree at global-route parasitics
   :header-rows: 1

   * - Figure
     - M7 as top layer (run 9)
     - M8 closed above M7 (probe)
   * - M7 resources seen by the router
     - 775,177
     - 1,589,200
   * - Global route time
     - 12.9 min, 0 overflow
     - 2.0 min, 0 overflow
   * - Wire length
     - 1,002 mm
     - 894 mm
   * - Setup WNS / TNS at SS
     - -330.8 / -42,827
     - -12.6 / -164
   * - Hold WNS
     - -170.8
     - -11.4

Run 11 routes run 9's clock tree with this fix, and with hold repaired at
global route again, since the misses there are now small. At global-route
parasitics its repair met both: 750 nets got 1,236 buffers for slew, setup
went from -21.8 ps (37 endpoints) to +8.5 ps, and hold from -18.1 ps to
+6.9 ps with 6 resized cells. After the incremental global route the stage
report read setup +1.7 ps and hold +25.4 ps at SS, hold +6.4 ps at FF.
Run 11 then stopped at the detailed
router's call, ``[ERROR DRT-0509] -bottom_routing_layer is deprecated. Use
set_routing_layers command instead.``; the routing stage now sets the
level's layers with ``set_routing_layers`` before ``detailed_route``, which
was seen to start pin access on the slice's routed database. Run 12 repeats
run 11 with that correction; it had not reached detailed routing when this
record was written, so the top has no routed layout or GDS yet.

.. image:: lusk_tdu_place_r9.png
   :width: 60%

Run 9 placed: the top's logic in its region at slot A2, the slices grey,
port registers at the south foot of the column gap.
