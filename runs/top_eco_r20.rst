===========================================================
lusk_tdu, late change on run 20: hold 10 ps, slew 110 ps
===========================================================

The top's late change (``eco/lusk_tdu_eco.tcl``) ran on a copy of run 20's
final database with the ECO slice's Liberty and GDS (run r5 ECO) and the
base slice's abstract, whose pins and size the ECO slice's equal::

   make top-late-eco TOP_THREADS=9 TOP_BASE_PARASITICS=build/lusk_tdu_parasitics

The parasitics were run 20's own extraction (``final.spef``), copied once
for each corner, so that the change could start beside run 20's sign-off.
Run 20's sign-off, which ended after the change had started, wrote the
same parasitics: its ``SS.spef`` and ``FF.spef`` equal ``final.spef`` line
for line apart from the date line. The script was first tried on run
19b up to global routing (2.06% of the top's instances, all frozen items
unchanged); that try is not a judged run.

1. Run 20 against the late change's limits
==========================================

::

   eco_before
   SS     slew nets   76 pins  250  hold endpoints short    0  setup WNS    10.7  hold WNS   12.4 ps
   FF     slew nets    4 pins    8  hold endpoints short    2  setup WNS   204.5  hold WNS   -0.5 ps

Seventy-six nets break 110 ps at SS, among them the one that breaks run
20's own 150 ps (403 ps). Two hold endpoints fall short at 10 ps of
uncertainty at FF. That points well under 3% of the top's instances, and
the base's repair margins (25% of slew on extracted wires, 20 ps of hold)
stay as they were.

2. Repair
=========

With ``scan_en`` free, slew repaired at an 8% margin and hold at 8 ps::

   [INFO RSZ-0034] Found 392 slew violations.
   [INFO RSZ-0039] Resized 58 instances.
   [INFO RSZ-0038] Inserted 513 buffers in 351 nets.
   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 22 hold buffers.
   eco: 535 added, 58 resized, 0 removed, 8 moved
   eco: 593 of 35656 cells changed (1.66%)
   eco_repaired
   SS     slew nets    4 pins    4  hold endpoints short    0  setup WNS    11.1  hold WNS   25.7 ps
   FF     slew nets    1 pins    1  hold endpoints short    0  setup WNS   202.3  hold WNS    8.0 ps
   eco: 2239 unmoved cells with a pin on a new net
   eco: 5666 nets to route again

The figures after the repair are estimates for the changed nets. The
detailed route of the first try was ended by the machine's memory limit
(the kernel stopped the router at 20 GB while run 20's sign-off held 12 GB);
the second try started afresh.

3. Detailed route
=================

The second try's detailed route ended its first pass with 10,806 markers and
its second with 541. At the start of the third it stopped on a pin without
an access point, on a scan flip-flop that the change had left alone, as the
slice's first tries had::

   [ERROR DRT-1231] Pin u_xbar.queue\[219\]_reg/SE does not have access point
   eco: no access point on u_xbar.queue\[219\]_reg, 5 nets on it and its neighbours taken off for attempt 2

The script took off the wires of that cell's and its row neighbours' five
nets and started the router again, which went on from the routed state
(500 markers at its first report). That attempt was still running at this
landing, so the top's ECO revision has no routed database, no views and no
sign-off run, and its changed-instance count is the script's own (1.66%).
The slice's cure, routing every signal net but the clock's again, costs a
whole detailed route of the top (about 45 minutes on 10 threads). The
script takes it as ``TOP_ECO_REROUTE=all`` since this landing; it has not
run at the top.

4. A second try on run 20, with the two-round script
====================================================

Run 20 stays the base of this try: run 22, the base that the late change
must finally start from, was still being built. The script of commit
``af8b27a`` (slices' arcs timed early at 0.87, a second round on the first
route's extraction, slow nets split in that round) ran on 4 threads beside
run 22 and its sign-off, with the touched nets alone routed again::

   make top-late-eco TOP_THREADS=4 BASE_TOP=build/lusk_tdu_r20 TOP_ECO_OUT=build/lusk_tdu_eco_trial \
     TOP_BASE_PARASITICS=build/lusk_tdu_r20_par TOP_ECO_REROUTE=touched

With the slices derated, seventeen hold endpoints fall short at FF, where
the view alone had shown two::

   eco_before
   SS     slew nets   76 pins  250  hold endpoints short    0  setup WNS    10.7  hold WNS   12.4 ps
   FF     slew nets    4 pins    8  hold endpoints short   17  setup WNS   204.5  hold WNS  -19.9 ps
   [INFO RSZ-0046] Found 84 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 81 hold buffers.
   eco: 594 added, 58 resized, 0 removed, 8 moved
   eco: 652 of 35656 cells changed (1.83%)
   eco: 5849 nets to route again

Its detailed route stopped on DRT-1231 at the same pin as the first try,
``u_xbar.queue[219]_reg/SE``, and the script's second attempt started
afresh. In that attempt's first pass the kernel stopped the router at
19.3 GB (out of memory), while run 22's sign-off and project checks ran
beside it, so this try too has no routed database. An earlier try of the same script on run 21 (its
first round splitting slow nets too) changed 2.69% of the top's instances
before routing, 415 of them split buffers on nets whose placement estimate
read high, and stopped in its route on a clock net whose wire had lost its
patches (DRT-0206); split buffers now come only in the second round, on
extracted wires.
