==========================================
tdu_slice, run 4: M5 straps at 2.16 um
==========================================

Run 4 rebuilt the slice from synthesis on 5 threads (``make DESIGN=tdu_slice
OUT=build/tdu_slice_r4 NUM_THREADS=5 finish``, then ``views``) with one
change: the power grid's M5 straps at a 2.16 um pitch instead of 4.32 um
(``flow/pdn_slice.tcl``, commit 10660c2; run 4 ran with the file's old
comment, and its ``views`` step redid the grid stage for the new comment,
which gave a database that the placement stamp took as unchanged).

Cause. Run 3's whole sign-off read a static drop of 1.008% on VDD and
1.094% on VSS against the slice's 1% share. Its worst nodes
(``ir/VDD.voltage.csv``) all lie at the west end of the rows in the 4.4 um
cell channel between the header SRAM and bank 0 (x = 59.1 to 63.5 um), where
the nearest M5 strap stood 3.8 um of M1 rail away; everywhere else the
nodes stayed under 0.88%.

Synthesis, floorplan, placement and clock tree came out as in run 3 (the
same cell count and slack at the tree). The denser straps cost the global
router 2% of its M2 and 4.5% of its M3 resources through the extra via
stacks; it converged with no overflow, and detailed routing ended with no
violation after five iterations (62 minutes on 5 threads).

.. list-table:: Table 1. Slice runs 3 and 4 (whole sign-off runs; ps at SS)
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 4
   * - Setup WNS (sign-off)
     - +39.4
     - +48.2
   * - Hold WNS (sign-off, worst corner)
     - +3.4
     - +3.0
   * - Setup WNS at global route (GR est.)
     - +2.9
     - +6.2
   * - Cells / cell area
     - 32,606 / 4,942.7 um2
     - 32,595 / 4,942.0 um2
   * - Power (sign-off, SS)
     - 33.79 mW
     - 33.80 mW
   * - Static drop VDD / VSS
     - 1.008% / 1.094% (fail)
     - 0.350% / 0.365% (pass)
   * - DRC V1.S.3 / V1.M1.EN.1 markers, 36 of 160 windows
     - 50 / 40
     - 84 / 44
   * - Verdict
     - OPEN: ir, drc
     - OPEN: drc; 26 checks pass

The whole sign-off run (``signoff run signoff/tdu_slice.toml -D
slice_out=build/tdu_slice_r4 --record``) wrote its figures to
``runs/signoff.csv``. The drop is still worst in the same channel, now at
2.3 mV.

Open: the two via rules. Every V1.M1.EN.1 marker sits on an ICGx2 enable or
test-enable pin, with the via at the pin's end (0.081 or 0.189 um up the
cell): the router's default V1 via has 2 nm of M1 beyond the cut along
the pin, and the pin ends there. Every V1.S.3 marker is a pair of V1 edges
3 nm apart in x on pins of cells in abutting rows, beside their shared rail.
The technology LEF gives the router a V1 spacing of 18 nm and no enclosure
rule, so it does not see either; no fix was tried in this run.

The project's own checks (``make DESIGN=tdu_slice checks
OUT=build/tdu_slice_r4`` with run 4's netlist and parasitics) all pass:
clock slew 66.2 ps at worst over 10,302 tree pins, register clock spread
37.9 ps at SS and 27.1 ps at FF in flat timing, both chains shift, SLVT 0.4%
of cells, hold buffers 4.4% of cell area, 53.9% utilization at the
floorplan.

.. image:: tdu_slice_r4.png
   :width: 100%

Run 4 routed: SRAM row on the south edge, the header SRAM west of the four
banks; free list west (green), reader east (purple).
