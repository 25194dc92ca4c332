=====================================================================
make signoff from a clean clone of commit 3f65f66
=====================================================================

This build runs ``make signoff SIGNOFF_JOBS=3 SIGNOFF_CORES=10
SLICE_THREADS=14 SLICE_ECO_THREADS=4 TOP_LAYOUT_THREADS=12`` in a clean
clone of commit ``3f65f66``, in a build folder outside the repository
that started empty at 00:43 on 30 December. The build of commit
``76877a0`` with the same command (``runs/rtl_5f56e90_build.rst``) was
lost with its folder before its records were copied; this one builds
every stage of every revision again, from synthesis, on the same layout
inputs (commits after ``76877a0`` change records, the README and the
reset-bound check only) and the same pinned thread counts.

1. Slice, base revision
=======================

The slice's layout and views ran from 00:43 to 01:30 on 14 threads. Its
sign-off run, with ``--record``, ended at 01:40::

   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures equal the rows of ``runs/signoff.csv`` (setup
+23.2 ps, hold +5.7 ps, 5,664.1 um2 of cells, 33,462 cells synthesized),
so the ``--record`` run left the file unchanged. ``make checks`` passed
every check (SLVT 0.6%, hold buffers 4.3% of cell area, utilization
53.9% at the floorplan) and the hand-off folder was written. The top's
layout started at 01:30 on 12 threads, and the slice's late change at
01:41 on 4.

2. Top, base revision: layout
=============================

The top's layout ran from 01:30 on 12 threads, beside the slice's late
change on 4. Its tree stage ended at 01:57 and its route stage from then
to 03:03, with the counts of the earlier builds: at global route setup
+11.6 ps and hold +35.2 ps at SS, hold +20.0 ps at FF, 141 hold buffers;
the detailed route's violations pass by pass::

   9067 1034 848 84 17 10 10 4 3 3 3 1 1 1 1 0

and on its own extraction setup +18.3 ps and hold +32.7 ps at SS, setup
+185.9 ps and hold +13.5 ps at FF, clock slew 105.5 ps at worst with 24
tree pins over 80 ps (the repair stage's clock repair takes them).

3. Slice, late change
=====================

The slice's late change ran from 01:41 to 04:31 on 4 threads, beside the
top's layout. Its first round added 150 cells, resized 18 and moved 8,
and routed the signal nets again; the second split 10 slow nets and
routed 20 nets again with no violation; the third found no net to
split. Its sign-off run, with ``--record``, ended at 04:51::

   PASS  electrical   13 of 13 items passed, 145 s
   PASS  slack        36 of 36 items passed, 151 s
   PASS  frozen       6 of 6 items passed, 207 s
   PASS  clocks       10 of 10 items passed, 311 s
   SIGNOFF PASS tdu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +14.1 ps at SS, hold +2.0 ps at FF with 10 ps of uncertainty,
IR drop 0.409%, 5,689.2 um2 of cells: the figures of the rows already in
``runs/signoff.csv``, which the ``--record`` run left unchanged. ``make
check-eco-changes``::

   PASS eco_changes/changed: 186 of 39291 instances (0.47%, at most 3%): 160 added, 18 resized, 8 moved

``make checks`` ended "checks: every check as expected" (clock slew
65.7 ps at SS, skew 56.9 ps at SS and 35.0 ps at FF, hold buffers 4.3% of
cell area), and the hand-off folder was written.

4. Top, base revision: repair stage and finish
==============================================

The repair stage ran from 03:03 to about 05:00. Its first round repaired
no clock net for slew, and routed again 799 nets with changed pins and
the 30,290 other signal nets; its detailed route read::

   9112 863 490 55 33 28 28 4 4 4 4 2 2 2 2 0

The second round split 14 slow nets, changed 208 cells and routed 399
nets again with no violation; the third found no slow net. The finish
stage wrote ``7_final.odb`` at 05:05, and its report on its own
extraction::

   7_final
   cells        32017
   flops        4364
   cell_area    4334.9 um2
   slvt_share   1.1 %
   utilization  60.5 %
   timing       SS setup WNS 41.6 TNS 0.0 hold WNS 42.0 TNS 0.0 ps
   timing       FF setup WNS 205.4 TNS 0.0 hold WNS 4.2 TNS 0.0 ps
   clock slew: 7066 pins, worst 59.2 ps, 0 over 80 ps

These equal the build of ``76877a0``, and the placement picture drawn by
``flow/layout_image.py`` from this build's ``7_final.boxes`` is byte for
byte the one committed from that build, ``runs/lusk_tdu_5f56e90_final.png``.
The top's sign-off run and ``make checks`` started at about 05:10.

5. Top, base revision: sign-off and checks
==========================================

``make checks`` ended "checks: every check as expected" at about 05:28.
Among them the reset bound, of which the tightest lines are::

   PASS reset_bound/presetn/apb_rdata[7]: 8 paths, widest pclk start, path group pclk, output delay 4000.0 ps, 1111.0 ps from the pin, worst slack 251.5 ps
   PASS reset_bound/presetn/apb_rdata[30]: no path from presetn: constant 0 from TIELOx1_ASAP7_75t_L _40698__17 through BUFx2_ASAP7_75t_L _40698_, no path to bound
   PASS reset_bound/presetn/apb_rst_n_reg/RESETN: 8 paths, widest apb_reset_virtual start, max delay, output delay 0.0 ps, 1111.0 ps from the pin, worst slack 1097.4 ps
   PASS reset_bound/rst_n/eng0_ready: 4 paths, widest clk start, max delay, output delay 550.0 ps, 561.0 ps from the pin, worst slack 234.8 ps

(37 endpoints of ``presetn``: 19 APB outputs with a path, 16 reserved
read bits tied low, and its synchronizer's two registers), and::

   PASS clock_slew/func/SS: worst 59.2 ps at u_xbar.in_first\[0\]_reg/CLK, 0 of 6758 pins over 80 ps
   PASS setup/SS: WNS 23.2 ps, TNS 0.0 ps
   PASS hold/SS: WNS 25.1 ps, TNS 0.0 ps
   PASS hold/FF: WNS 4.2 ps, TNS 0.0 ps
   PASS flat_clock_skew/SS: 90.8 ps (limit 100), earliest u_xbar.queue[1874]_reg/CLK, latest u_slice0/u_free_list.g_link[87].link[5]_reg/CLK, 0 clock pins without arrival
   PASS flat_clock_skew/FF: 63.5 ps (limit 100), ...
   PASS hold_share: 4.2% of cell area (2473 hold* cells, 180.3 of 4334.9 um2, limit 10%)

The sign-off run, with ``--record``, ended at 05:49::

   PASS  slack        33 of 33 items passed, 92 s
   PASS  clocks       16 of 16 items passed, 262 s
   PASS  ir           2 of 2 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 1304 s
   PASS  drc          3 of 3 items passed, 2202 s
   SIGNOFF PASS lusk_tdu: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its recorded figures, now the ``lusk_tdu`` rows of ``runs/signoff.csv``:
setup +41.6 ps, hold +4.2 ps, 4,334.87 um2 of cells, 22,819 cells
synthesized, 225,297 um2 of die, 17 exceptions over 583 endpoints,
475,765 um of wire, 280.6 mW. IR drop 0.833% on VDD (5.25 mV at
``u_slice3``) and 0.816% on VSS; the mutant item caught 96.7% of all and
80% of control mutants. The hand-off folder was written at 05:50.

6. Top, late change
===================

The top's late change started at 05:50 on 12 threads, after the top's
sign-off run as ``make signoff`` orders it. It takes about two and a
half hours and its sign-off about one more, so it does not end within
this session; its result is not recorded here.
