=================================================
tdu_slice, run 5: V1 rules at the rails and pins
=================================================

Run 5 routed the slice again from run 4's clock tree database with two V1
fixes added at the routing stage (``flow/route.tcl``). It was judged first
by sign-off's DRC, routing, LVS and grid checks, which passed, and then, as
attempt B promoted to ``build/tdu_slice`` with its timing views written from
its own layout, by a whole sign-off run with ``--record``, which read
SIGNOFF PASS (28 checks passed, none failed). Neither V1 rule that run 4
broke has a marker left.

::

   PASS  drc          3 of 3 items passed, 1247 s
   SIGNOFF PASS tdu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.043152 hold_slack_ns=0.002631 timed_endpoints=25860 ...

1. Markers
==========

Run 4's sign-off DRC found 84 V1.S.3 and 44 V1.M1.EN.1 markers on its 36
sampled windows. Each marker was traced to its two cuts (or one) through
the routed DEF, the cell LEFs and the grid's vias. The table lists the
masters and pins that carry them.

.. list-table:: Table 1. Run 4 markers by master and pin (36 of 160 windows)
   :header-rows: 1

   * - Rule
     - First cut
     - Second cut
     - Markers
   * - V1.S.3
     - outer cut of an M1 rail via (VDD 52, VSS 32)
     - router pin via: AO21x1 Y 11, BUFx2 Y 8, SDFHx1 CLK 6, SDFHx1 QN 5,
       INVx1 Y 4, OR2x2 Y 3, 15 other pins 17
     - 54
   * - V1.S.3
     - outer cut of an M1 rail via
     - the SE pin's own cut of SDFHx1 (29) or SDFHx3 (1)
     - 30
   * - V1.M1.EN.1
     - router pin via ``via1_2_36_18_1_1_36_36`` on ICGx2_ASAP7_75t_L ENA
     -
     - 23
   * - V1.M1.EN.1
     - the same via on ICGx2_ASAP7_75t_L SE
     -
     - 21

No V1.S.3 marker is a pair of pin vias. Each one pairs a cut on a pin
(the router's or the cell's own) 27 nm above or below a rail via's cut and
3 nm past its end in x.

2. Rules
========

The deck (flow's KLayout deck, V1 section) gives V1.S.3 as a corner-to-corner
spacing of 30 nm between V1 edges that do not touch a 5 nm M2 end-cap, and
V1.S.4 as 27 nm between a capped and an uncapped cut. The end-cap is the M2
beyond the cut, opened by 2.5 nm on each side, so M2 that ends exactly 5 nm
past a cut is no end-cap. V1.M1.EN.1 asks at least 2 nm of M1 beyond the cut
on two opposite sides, and 5 nm on one of them unless M1 runs on 5 nm
elsewhere (as read from the deck's text). Small test layouts of both cases run through that section of the
deck showed the following.

- A rail via's M2 ending 2 or 5 nm past its outer cut, with a pin via 27 nm
  away, fails V1.S.3. At 6 nm or more it passes, and so does V1.S.4.
- A single cut with no M1 of its own 1 nm from a pin's end fails
  V1.M1.EN.1. The kit's VIA12 at the same place (2 nm of its own M1) passes.

3. Cause
========

The slice's grid joins the M1 rails straight to M5 with a via stack at every
strap crossing (16,779 of them). The V1 array of each stack ends its M2
5 nm past the outer cuts (the V2 via's M2), which the deck does not count as
an end-cap. The router knows only the technology LEF's 18 nm V1 spacing, so
it puts pin vias on the first M2 track off the rail, 27 nm from those cuts.
The scan flops' SE pin carries its own cut at the same height, so placement
alone puts SDFHx1 and SDFHx3 cuts 27 nm from a rail via wherever a strap
crosses above them. The top's grid has M2 rails, which cap its rail vias.

The grid generator also leaves an unused single-cut via
(``via1_2_36_18_1_1_36_36``, from the kit's M2_M1 via rule, with M1 equal to
the cut) in the block. The router reads every block via as a candidate pin
via and used this one 14,430 times in run 4. On the 129 nm ENA and SE pins of
ICGx2 it put the cut at 0.180 to 0.198 um, 1 nm below the pin's end. The
platform bars clock gates from stock blocks, so none of them has this pin.

4. Fix
======

``flow/route.tcl`` does two things ahead of global routing, at a level
without hardened blocks only.

- Every M1 rail via gets an M2 pad on its own net, 9 nm past its outer cuts
  (108 nm by 18 nm). The pads are special wiring, so the DEF, the streamed
  GDS and the database agree.
- The database's technology gets a V1 cut class (18 nm square) and a below
  enclosure rule of 0 and 2 nm for it, for the router alone. The router
  skips such a rule without a cut class (DRT-0349). Both are removed once
  detailed routing ends, so the routed database carries the kit's rules
  only (see attempt A below).

In attempt A the router's pin access found 6,058 valid via access points
against 6,079 in run 4, and no pin without access.

5. Attempts
===========

Both attempts ran the Makefile's routing and fill stage commands on a copy of
run 4's folder with 5 threads.

Attempt A (``build/slice_drc_a``) kept the enclosure rule in the database.
Routing took 64.7 minutes and ended with no violation after six iterations,
and fill, GDS and parasitics took 1.9 minutes. The sign-off DRC took 4.0
minutes and found no V1.S.3 or V1.M1.EN.1 marker. Sign-off's routing check,
which runs the router's checker on the database's rules, then failed on one
marker.

::

   fail rules/Lef58Enclosure/M1: 1 in .../routing/violations.txt: _17813_ at 138.969 33.831 um

That is a VIA12 whose cut stands 6 nm past the west end of the horizontal
A pin of a NAND3x1, with its own M1 around it. The deck passes it.

Attempt B (``build/slice_drc_b``) is attempt A's routed database with the
cut class and the enclosure rule removed, as ``flow/route.tcl`` now does
right after detailed routing, and fill run again (1.9 minutes). The rule
takes no part in extraction or timing, so the database is the one the
revised script writes. Sign-off's DRC, routing and LVS checks passed in 5.4
minutes, and the grid check in 16 s. Its DEF is line for line attempt A's,
so the DRC run on another draw of windows (``--seed 2``) and the abstract LEF,
both made from attempt A, hold for it too.

6. Results
==========

The table compares run 4 with attempt B. The sign-off slack of run 5 is from
its timing checks alone (3.8 minutes), the other timing figures from the
flow's reports after fill.

.. list-table:: Table 2. Run 4 and run 5 attempt B (ps)
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - DRC V1.S.3 / V1.M1.EN.1, 36 of 160 windows
     - 84 / 44
     - 0 / 0
   * - DRC V1.S.3 / V1.M1.EN.1, another 36 windows (seed 2)
     - 99 / 41
     - 0 / 0
   * - V1.S.4 markers (not judged, stock blocks break it)
     - 385
     - 389
   * - Setup / hold slack, sign-off (worst corner)
     - +48.2 / +3.0
     - +43.2 / +2.6
   * - Setup WNS at SS, flow report after fill
     - +48.2
     - +43.2
   * - Hold WNS at SS / FF, flow report after fill
     - +12.3 / +3.0
     - +10.7 / +2.6
   * - Clock slew, worst at SS, flow report
     - 66.2
     - 68.4
   * - Routing violations
     - 0
     - 0

None of the V1.S.4 markers of either run involves a rail via: all are a
router via beside a cell's own obstruction cut. The abstract LEF written
from run 5 (the ``slice-abstract`` stage command) is byte for byte run 4's.

The DRC item now fails only on the two pending rows for these rules, which
have nothing left under them.

7. Not checked
==============

- The project's own checks (``make DESIGN=tdu_slice checks OUT=build/tdu_slice``)
  passed on run 5: clock slew 68.4 ps at SS, scan shift of both chains,
  x-propagation, flat timing and the targets.
- The whole sign-off ran on run 5 (attempt B in ``build/tdu_slice``, 25
  minutes on 4 cores) and passed every check.
- Run 5 was not rebuilt by ``make`` from synthesis. The stamps hash the
  output folder's name, so ``make`` in a copied folder reruns every stage,
  and the two stage commands were run by hand with the Makefile's settings.
- The top was not rerun. Its sampled markers in the last top sign-off all lie
  inside slice instances.
- The deck ran on 72 of the 160 windows in all (the default draw and seed 2).
- Attempt B's database was not routed by the revised script itself. The
  script was only run as far as attempt A (rule in place while routing).
