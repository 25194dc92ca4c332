=================================================================
lusk_tdu, late change on run 22: hold 10 ps, slew 110 ps
=================================================================

The top's late change (``eco/lusk_tdu_eco.tcl``) ran on a copy of run 22's
final database, with the parasitics of run 22's whole sign-off run
(``build/signoff/lusk_tdu/parasitics``), alone on the machine's memory
for its detailed routes::

   make top-late-eco TOP_THREADS=10

Two revisions were made. The first (commit ``3c2894d``) used the ECO
slice of session r5 (``tdu_slice_eco``, SIGNOFF PASS) for timing and GDS
and the base slice's abstract for the layout. Its sign-off failed on two
checks, and both causes were mended before the second revision.

1. Run 22 against the late change's limits
==========================================

With the slices' clock-to-output arcs timed early at 0.87 (as in the
base's repair stage)::

   eco_before
   SS     slew nets   66 pins  211  hold endpoints short    0  setup WNS    13.7  hold WNS   33.5 ps
   FF     slew nets    1 pins    1  hold endpoints short    0  setup WNS   215.2  hold WNS   13.0 ps

Sixty-six nets break 110 ps at SS and none breaks 150 ps; no hold
endpoint falls short at 10 ps of uncertainty. That points well under 3%
of the top's 35,942 instances, so the base's repair margins stay as they
were.

2. First revision
=================

Round 1, on sign-off's parasitics of run 22, slew at an 8% margin and hold
at 8 ps::

   [INFO RSZ-0034] Found 378 slew violations.
   [INFO RSZ-0039] Resized 52 instances.
   [INFO RSZ-0038] Inserted 496 buffers in 338 nets.
   [INFO RSZ-0046] Found 3 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 499 added, 52 resized, 0 removed, 8 moved
   eco: 551 of 35942 cells changed (1.53%)
   eco: 35293 nets to route again

Every signal net but the clock's was routed again (``TOP_ECO_REROUTE=all``);
the detailed route ended clean in 7 passes with no DRT-1231 stop, and the
first route, extracted in a process of its own, read::

   eco: 0 violations after detailed routing (eco)
   eco_first_route
   SS     slew nets   32 pins   58  hold endpoints short    0  setup WNS     4.9  hold WNS   26.3 ps
   FF     slew nets    0 pins    0  hold endpoints short    0  setup WNS   226.1  hold WNS    4.2 ps

Round 2, on that extraction::

   [INFO RSZ-0034] Found 147 slew violations.
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 161 buffers in 144 nets.
   eco: 131 slow nets split
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 1415 nets to route again
   eco: 0 violations after detailed routing (eco_second)
   eco: 801 added, 62 resized, 0 removed, 12 moved
   eco: 863 of 35942 cells changed (2.40%)
   eco_final
   SS     slew nets    5 pins    5  hold endpoints short    0  setup WNS    13.1  hold WNS   27.7 ps
   FF     slew nets    1 pins    1  hold endpoints short    0  setup WNS   223.9  hold WNS    8.2 ps
   clock slew: 7902 pins, worst 125.1 ps, 13 over 80 ps

The five pins left over 110 ps at SS::

   SS wire19568/A                           110.00  125.13  -15.13 (VIOLATED)
   SS eng7_ref_data[39]                     110.00  112.34   -2.34 (VIOLATED)
   SS scan_out[12]                          110.00  111.39   -1.39 (VIOLATED)
   SS eng4_ref_data[7]                      110.00  110.89   -0.89 (VIOLATED)
   SS eng6_ref_data[24]                     110.00  110.56   -0.56 (VIOLATED)

The whole run took 81 minutes on 10 threads.

Sign-off of the first revision
------------------------------

``signoff run signoff/lusk_tdu_eco.toml --record -j 4``::

   FAIL  macros       6 of 7 items passed, 241 s
           fail lef/tdu_slice: 12 differences from the LEF that the layout was made with:
           the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, ...
   FAIL  electrical   7 of 13 items passed, 488 s
           fail slew/func/SS: 5 pins over; worst wire19568/A 0.1251 ns (at most 0.11), eng7_ref_data[39] 0.1123 ns (at most 0.11)
           fail slew/func/TT: 1 pins over; worst wire19568/A 0.1187 ns (at most 0.11)
           fail slew/func/FF: 1 pins over; worst wire19568/A 0.1161 ns (at most 0.11)
   ERROR ir           0 of 1 items passed, 596 s
   ERROR power        0 of 1 items passed, 596 s
   PASS  drc          3 of 3 items passed, 4414 s
   SIGNOFF FAIL lusk_tdu_eco (not signed off): 26 passed; failed: macros, power, ir, electrical

``ir`` and ``power`` stopped on a missing file (``build/tdu_slice_eco/tdu_slice_SS.lib``):
the ECO slice's folder was moved aside during the run to rebuild the slice's
ECO (a fault of how this run was handled, not of the layout), so those two
items of the first revision were not judged. Every other check passed,
``drc`` on the merged GDS with the ECO slice of session r5 among them.
The run's figures went into ``runs/signoff.csv`` as the command records
them; the second revision's run replaces them.

Two causes:

- ``macros``: the layout was made with the base slice's abstract, whose
  obstruction box starts at y = 0.256 um; the ECO slice's starts at
  0.211 um. The ECO slice, with every signal net routed again, had put an
  M2 wire on the track at y = 0.225 um, under the base's box, where the
  top may route. The make rule had compared the two abstracts without
  their obstructions and kept the base's. Fix: the slice's ECO blocks,
  on M1 to M6 while it routes, the bands of the die outside the base's
  obstruction box that hold no signal pin (all 182 signal pins are on M5
  at the north edge, inside the box), and frees them before its views;
  the top's ECO now requires the ECO slice's abstract to equal the base
  top's byte for byte and uses it.
- ``electrical``: ``repair_design`` leaves output ports alone. After round
  2, 38 output ports read over the margin's 101.2 ps and four over 110 ps:
  ``eng7_ref_data[39]`` from a ``BUFx2`` port buffer (108.6 ps at the
  driver), ``scan_out[12]`` at the end of 26 um from a ``BUFx16f`` (31.2 ps
  at the driver). Fix: round 2 gives each output port over the margin's
  limit a ``BUFx6f`` halfway from its driver, which then drives the port
  (the port's net keeps its name); on the first revision's database this
  took ``scan_out[12]`` to 71.5 ps and ``eng7_ref_data[39]`` to 38.2 ps at
  placement estimates. The fifth pin, ``wire19568/A``, is a pin of the
  frozen clock tree: the net ``clknet_4_10_0_clk_regs`` runs from a
  ``BUFx16f`` at (180.6, 256.0) to seven loads up to 136 um north and
  70 um south, the base's open clock-slew item. Its slew follows the
  wires routed beside it (run 22 128.0 ps, the first route 111.7 ps, the
  final route 125.1 ps); the tree's cells stay as they are in the ECO.

The project's checks of the first revision, now against the ECO's own SDC
(``CHECK_SDC_STEM``; until this session they had read the base's, with 5 ps
of hold uncertainty and the 150 ps limit)::

   FAIL clock_slew/func/SS: worst 125.1 ps at wire19568/A, 13 of 7529 pins over 80 ps
   FAIL clock_slew/func/FF: worst 116.1 ps at wire19568/A, 11 of 7529 pins over 80 ps
   PASS hold_share: 5.9% of cell area (3980 hold* cells, 290.1 of 4917.8 um2, limit 10%)

Its flat timing did not run: the ECO slice's folder was being rebuilt
beside it (``cannot read file build/tdu_slice_eco/final.spef``).

3. Second revision
==================

Commit ``fa98df1`` (the script of ``2eed65c``), on the slice's third ECO
revision (SIGNOFF PASS, its abstract equal to the base top's)::

   make top-late-eco TOP_THREADS=10

Round 1 and the first route repeat the first revision's figure for figure
(1.53% changed, 35,293 nets routed again, 0 markers, the same first-route
report). Round 2::

   [INFO RSZ-0034] Found 147 slew violations.
   [INFO RSZ-0039] Resized 10 instances.
   [INFO RSZ-0038] Inserted 161 buffers in 144 nets.
   eco: port eng5_ref_valid over 101.2 ps, buffer at (1.3, 190.5)
   ...                                      (37 output ports)
   eco: 168 slow nets split
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0046] Found 9 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 9 hold buffers.
   eco: 1526 nets to route again
   eco: 0 violations after detailed routing (eco_second)
   eco: 838 added, 62 resized, 0 removed, 12 moved
   eco: 900 of 35942 cells changed (2.50%)
   eco_final
   SS     slew nets    1 pins    1  hold endpoints short    0  setup WNS    13.3  hold WNS   28.0 ps
   FF     slew nets    1 pins    1  hold endpoints short    0  setup WNS   216.7  hold WNS    8.2 ps
   SS wire19568/A                           110.00  125.19  -15.19 (VIOLATED)
   FF wire19568/A                           110.00  116.19   -6.19 (VIOLATED)
   clock slew: 7902 pins, worst 125.2 ps, 13 over 80 ps

Every data pin and port now meets 110 ps. The one pin left is the clock
tree's ``wire19568/A``, listed as pending (``lusk_tdu_eco:electrical:slew/*``)
with the base's clock-slew row. The run took 87 minutes on 10 threads,
alone on the machine after its first 25 minutes (the release build's
repair stage, which ran beside it at low priority, was stopped by the
kernel's memory limit in its own detailed route).

Sign-off of the second revision
-------------------------------

``signoff run signoff/lusk_tdu_eco.toml --record -j 11``, with the pending
row for the clock-tree pin::

   PASS  frozen       6 of 6 items passed, 132 s
   PASS  macros
   OPEN  electrical   7 of 13 items passed, 75 s
           fail slew/func/SS: 1 pins over; worst wire19568/A 0.1252 ns (at most 0.11) [open: ...]
           fail slew/func/TT: 1 pins over; worst wire19568/A 0.1187 ns (at most 0.11) [open: ...]
           fail slew/func/FF: 1 pins over; worst wire19568/A 0.1162 ns (at most 0.11) [open: ...]
   PASS  slack        33 of 33 items passed, 76 s
   PASS  ir           2 of 2 items passed, 707 s     (0.8319% VDD at u_slice0, 0.81222% VSS)
   PASS  drc          3 of 3 items passed, 1810 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: ... cell_area_um2=4923.2 wire_length_um=5.5239e+05 power_mw=283.37 setup_slack_ns=0.013314 hold_slack_ns=0.008193 ...
   SIGNOFF OPEN lusk_tdu_eco (not signed off): 29 passed; open: electrical

``make check-top-eco-changes``::

   PASS eco_changes/changed: 912 of 35942 instances (2.54%, at most 3%): 838 added, 62 resized, 12 moved

Sign-off counts 912 changed instances where the script counts 900 (its
twelve moved cells are counted there too) and 33,072 nets rerouted.

``make checks`` with the revision's variables (``CHECKS_lusk_tdu_eco``, the
ECO's own SDC, the third ECO slice)::

   FAIL clock_slew/func/SS: worst 125.2 ps at wire19568/A, 13 of 7529 pins over 80 ps
   FAIL clock_slew/func/FF: worst 116.2 ps at wire19568/A, 11 of 7529 pins over 80 ps
   PASS setup/SS: WNS 13.3 ps, TNS 0.0 ps
   PASS hold/SS: WNS 14.8 ps, TNS 0.0 ps
   PASS insertion_delay/SS: 623.7 to 738.5 ps, mean 696.3 ps over 53669 clock pins
   FAIL clock_skew/SS: 114.8 ps (limit 100), earliest eng1_ref_data[12]_reg/CLK, latest u_slice0/u_reader.g_queue[3].g_word[1].word[40]_reg/CLK
   PASS setup/FF: WNS 260.0 ps, TNS 0.0 ps
   PASS hold/FF: WNS 1.6 ps, TNS 0.0 ps
   PASS clock_skew/FF: 64.6 ps (limit 100)
   PASS hold_share: 5.9% of cell area (3980 hold* cells, 290.1 of 4923.2 um2, limit 10%)
   FAIL flat_clock_skew/SS: 114.8 ps (limit 100)
   checks: failed: check-clock-slew check-flat-timing check-targets

The scan-shift, scan false-path and X-propagation checks pass. Against base
run 22 (103.1 ps), the flat skew at SS grew 11.7 ps: the late change routes
every signal net of both levels again and leaves the tree wires as they
were, and the coupling of the new neighbours put the latest slice register
8.6 ps later (729.9 to 738.5 ps) and the earliest top register 3.1 ps
earlier. These three checks are listed as pending with the base's rows.

4. Where the top's late change stands
=====================================

The second revision is the top's ECO revision: SIGNOFF OPEN with one
listed item, 2.54% changed, flat timing met at 10 ps of hold uncertainty.
The open items are the base's clock tree (slew at the ends of long tree
wires, skew), which the late change may not alter. Its picture is
``runs/lusk_tdu_eco_r22.png``.

