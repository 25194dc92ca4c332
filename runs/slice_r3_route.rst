===========================================
tdu_slice, run 3: leaf clock nets balanced
===========================================

Run 3 reran the slice from its clock tree (``make DESIGN=tdu_slice views`` on
6 threads; synthesis gave a netlist equal to run 2's byte for byte, so the
floorplan, grid and placement stood). It carried one fix, for the skew that
run 2 left at 117.5 ps.

A probe of run 2's routed slice grouped the registers' late clock arrival
(slow corner) by the clock gate that they sit behind:

.. list-table:: Table 1. Register clock arrival by group, run 2 (ps)
   :header-rows: 1

   * - Group
     - Registers
     - Mean
     - Earliest
     - Latest
   * - ungated
     - 2,595
     - 299.4
     - 285.2
     - 320.3
   * - tile reader queues
     - 2,048
     - 327.5
     - 294.8
     - 348.0
   * - free-list links
     - 896
     - 332.6
     - 315.6
     - 353.4
   * - record queues, pipe 0 / 1
     - 312 / 312
     - 337.8 / 324.1
     - 332.6 / 321.9
     - 344.6 / 327.0

The gated groups came out about 30 ps after the ungated registers, which the
delay ahead of a gate (run 2's fix) cannot mend. The clock stage now gives
every leaf net whose registers arrive more than 12 ps before the mean of all
registers a copy of its driver in front of its sinks, for three rounds (276,
87 and 43 leaf nets). On the same placement estimate, the spread of the
registers' arrival fell from 71 ps (run 2) to 38 ps. The routed views give
the slice's clock tree paths as 263.8 to 318.2 ps at SS (run 2: 240.0 to
315.7 ps), so the slice's own spread fell from 76 to 54 ps.

The project's flat timing of the slice alone (``make DESIGN=tdu_slice
checks``) reads a register clock spread of 41.7 ps at SS and 31.8 ps at FF,
and every other project check passes on run 3 (clock slew at every tree pin
65.4 ps at worst, both chains shift, hold buffers 4.4% of cell area).

Table 2 compares the whole sign-off runs of runs 2 and 3 (``signoff run
signoff/tdu_slice.toml`` on each run's outputs).

.. list-table:: Table 2. Slice runs 2 and 3
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - Setup WNS at SS, extracted (ps)
     - +77.2
     - +39.4
   * - Hold WNS (ps)
     - +3.4
     - +3.4
   * - Clock tree paths at SS, views (ps)
     - 240.0 to 315.7
     - 263.8 to 318.2
   * - Worst clock-tree pin slew at SS (ps)
     - 68.1
     - 65.4
   * - Cell area (um2)
     - 4,870
     - 4,943
   * - Power (mW, typical, bench workload)
     - 32.55
     - 33.79
   * - Static drop, VDD / VSS
     - within 1%
     - 1.0081% / 1.0941% (open)
   * - DRC markers on 36 of 160 windows
     - 41 V1.S.3, 40 V1.M1.EN.1
     - 50 V1.S.3, 40 V1.M1.EN.1
   * - Sign-off verdict
     - FAIL (figures not recorded)
     - OPEN (ir and drc pending), figures recorded

The sign-off lines of the two open checks::

   OPEN  ir    fail drop/VDD: 1.0081 % (at most 1), 6.35 mV at wire5311 (59.67, 12.15)
               fail drop/VSS: 1.0941 % (at most 1), 6.89 mV at wire5311 (59.67, 11.88)
   OPEN  drc   fail rule/V1.M1.EN.1: 40 of 'Min. enclosure of V1 by M1 ...'
               fail rule/V1.S.3: 50 of 'Min. corner-to-corner spacing between two V1 ...'

The drop is new: the 406 leaf delay buffers raised the slice's power by
1.2 mW, and the worst node lies in the narrow cell channel between two bank
SRAMs on the south edge, which has no strap of its own. The next power grid
needs one there.

The DRC markers were read in the layout. At (29.73, 19.79) a V1 sits at the
lower end of an ICGx2 pin whose M1 runs only 1 nm past it (V1.M1.EN.1). At
(11.34, 34.27) two V1s on pins of a BUFx12 and a BUFx4 in abutting rows are
27 nm apart corner to corner, against 30 nm (V1.S.3). The router's technology
LEF states a V1 spacing of 18 nm and no enclosure, so it sees neither. The
deck ran on 36 of the die's 160 windows, so the whole die holds about four
times as many. No fix was tried in this session.

Setup slack fell from +77.2 to +39.4 ps. The worst path now runs from a
tile reader queue register, clocked at 336 ps, to the reader's
``issue_release`` register, clocked at 296 ps (sign-off's SS report), so
40 ps of skew that the balancing left between those two leaves counts
against it. Hold at the late change's 10 ps uncertainty remains for the ECO.

.. image:: tdu_slice_r3.png
   :width: 100%
