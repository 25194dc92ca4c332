==============================
Lusk-TDU Integration Notes
==============================

1. Design
=========

``lusk_tdu`` is delivered as a hard block for chip integration. It is an L of
about 426 by 528 um whose notch, the upper-right 206 by 256 um, is left to
the binner and blocked on every layer. The exact outline follows the slice's
final size and is given in the LEF view. The block contains eight hardened
``tdu_slice`` instances and 40 SRAM macros.

The block is delivered in two revisions, the base and the late change. The
late change is an ECO on the routed slice and the routed top, and the chip
takes one revision or the other. The ports, protocols and registers are
specified in the Lusk-TDU Interface Specification. This document lists what
the chip must supply and what its neighbours must do, for both revisions.

2. Revisions
============

2.1 Differences
---------------

The late change raises the hold uncertainty and lowers the data-net
transition limit. Floorplan, pins, macros and clock tree stay as they are,
and at most 3% of each level's instances are added, resized or moved. Table 1
gives the differences.

.. table:: Table 1. Revisions

   ===============================  ==========================  ==========================
   Item                             Base                        Late change
   ===============================  ==========================  ==========================
   Slice revision                   ``tdu_slice``               ``tdu_slice_eco``
   Top revision                     ``lusk_tdu``, with base     ``lusk_tdu_eco``, with
                                    slices                      late-change slices
   Hold uncertainty                 5 ps                        10 ps
   Data-net transition limit        150 ps                      110 ps
   Setup uncertainty, period        30 ps, 1.111 ns             30 ps, 1.111 ns
   Clock-net transition limit       80 ps                       80 ps
   Port budgets                     Table 8                     Table 8
   Pins, outline, bumps, chains     as placed                   unchanged
   Changed instances per level                                  at most 3%
   Hold-buffer area per level                                   under 10% of cell area
   ===============================  ==========================  ==========================

Both revisions keep the cell names ``lusk_tdu`` and ``tdu_slice``, so a chip
library holds one revision at a time. The GDS, netlist, Liberty and
parasitics differ between the revisions. The late change keeps pins, outline
and blockages. The slice's late change routes only inside the base
abstract's obstruction boxes, and its abstract keeps the base's boxes once
a check has found each of its own inside them, so both revisions of the
slice have the same abstract; the top's late change stops if they differ.

2.2 Sign-off status
-------------------

Table 2 gives the sign-off run of each revision in the build of commit
``a0b5b88`` by ``make signoff`` from a clean clone: release 1.1. All
four revisions signed off, as in release 1.0 (commit ``729239c``). The
slice's revisions and the top's base read the same as in the builds of
commits ``24e32de`` and ``a359b79``.

.. table:: Table 2. Sign-off by revision

   =================  ========  ==============================================
   Revision           Run       Verdict
   =================  ========  ==============================================
   ``tdu_slice``      a0b5b88   SIGNOFF PASS, 28 checks passed, setup +46.4 ps
                                and hold +2.7 ps at the worst corner
   ``tdu_slice_eco``  a0b5b88   SIGNOFF PASS, 29 checks passed, setup +49.9 ps
                                and hold +1.4 ps at the worst corner
   ``lusk_tdu``       a0b5b88   SIGNOFF PASS, 29 checks passed, setup
                                +18.7 ps and hold +18.2 ps; the project's
                                checks pass (clock slew 57.1 ps, flat skew
                                59.6 ps at SS)
   ``lusk_tdu_eco``   a0b5b88   SIGNOFF PASS, 30 checks passed, setup
                                +6.4 ps and hold +9.1 ps at 10 ps of hold
                                uncertainty, data-net slew at most
                                101.1 ps at SS (110 ps); the project's
                                checks pass (clock slew 56.4 ps, flat skew
                                60.5 ps at SS)
   =================  ========  ==============================================

Both late changes route every signal net but the clock's again and start
from the base layouts of the same build folder. Each then splits the data
nets and output ports still over the margin's limit on the route's
extraction, in rounds until one finds nothing to split (the slice's up to
the fifth round, the top's up to the sixth).

2.3 Changed instances and hold buffers
--------------------------------------

The changed-instance count of an ECO revision is taken from its sign-off run,
which compares its layout with the base's and counts the instances added,
resized and moved. The share is that count over the base's placed instances.
The hold-buffer share is the area of the hold repair's buffers over the
level's cell area, from the project's checks. Table 3 gives the slice.

.. table:: Table 3. Changed instances and hold buffers, ``tdu_slice``

   =================  ===========================  ======================  =================
   Revision           Changed instances            Hold buffers, share     Run
                                                   of cell area
   =================  ===========================  ======================  =================
   ``tdu_slice``      none (base)                  4.4%                    a0b5b88
   ``tdu_slice_eco``  62 (45 added, 14 resized,    4.4%                    a0b5b88
                      3 moved), 0.19% of 32,595
   Limit              3% of the base's instances   under 10%
   =================  ===========================  ======================  =================

The slice's late change counts 62 changed instances in sign-off's frozen
figures (0.19% of the base's 32,595), 10 of them hold buffers; the
change routes every signal net but the clock's again (30,694 nets). The
hold-buffer shares are the project's targets check on each layout.

Table 4 gives the top.

.. table:: Table 4. Changed instances and hold buffers, ``lusk_tdu``

   =================  ===========================  ======================  =================
   Revision           Changed instances            Hold buffers, share     Run
                                                   of cell area
   =================  ===========================  ======================  =================
   ``lusk_tdu``       none (base)                  3.4%                    a0b5b88
   ``lusk_tdu_eco``   698 (645 added, 42           3.4%                    a0b5b88
                      resized, 11 moved), 2.08%
                      of 33,512
   Limit              3% of the base's instances   under 10%
   =================  ===========================  ======================  =================

3. Clocks and resets
====================

3.1 Clocks
----------

Table 5 gives the clocks and resets that the chip must supply.

.. table:: Table 5. Clocks and resets

   ============  ===============  =================================================
   Pin           Supply           Conditions
   ============  ===============  =================================================
   ``clk``       900 MHz          binner and engines are timed on it, 10 ns in
                                  scan shift
   ``pclk``      100 MHz          asynchronous to ``clk``, 10 ns in scan shift
   ``rst_n``     active low       at least 16 ``clk`` and 4 ``pclk`` cycles, with
                                  both clocks running
   ``presetn``   active low       at least 4 ``pclk`` and 16 ``clk`` cycles, with
                                  both clocks running
   ``scan_en``   0 in function    1 only in scan shift
   ============  ===============  =================================================

The ``clk`` pin sits at the inside corner, and the block's clock tree starts
there. It drives the top's own flip-flops and the eight slice clock pins. The
insertion delay is given in the Liberty view of each revision, and the chip
tree must be balanced to the view of the revision that it takes. The core
clock's skew inside the block is limited to 100 ps across both levels, and
the build of commit ``24e32de`` reads 59.6 ps at SS and 47.2 ps at FF on
flat timing (60.5 ps and 47.7 ps in the late change; release 1.0 read
120.8 ps at SS, over the limit). Flat setup and hold are met at both
corners (hold +2.7 ps at FF); the slice's view gives a clock-to-output about 16 ps longer than flat
timing at FF, since it keeps only the latest arrival, and the top's repair
allows for that. A chip that times the block by its own view sees the
block's ports only.

The block is timed at the SS corner (0.63 V, 100 C) and, for hold, also at
FF, with 5% OCV and the uncertainties of Table 1. Every input, the clocks
included, is timed as driven by a ``BUFx2_ASAP7_75t_R``, and every output
drives 10 fF. The port budgets of Table 8 count from the mean arrival of the
clock at the block's own registers. The Liberty view's arcs count from the
clock pin, so they include the insertion delay. The crossings between
``pclk`` and ``clk`` are inside the block, and the chip needs no relation
between the two clocks.

3.2 Resets and ready outputs
----------------------------

Either reset may be asserted at any time, alone or with the other, and each
may be released in any order after its minimum length. ``rst_n`` clears the
whole core, including every record and reference in flight, so the binner and
the engines must start afresh with it (sections 4 and 5). ``presetn`` clears
only the APB side. Both resets are asynchronous to the clocks and are released
inside the block through reset synchronizers.

No port accepts a transfer while the logic behind it is in reset. Table 6
gives the outputs that the resets gate without a clock edge.

.. table:: Table 6. Outputs gated by a reset

   ==================================  ===========  ==========================================
   Output                              Reset        Behaviour
   ==================================  ===========  ==========================================
   ``binP_ready``, ``engE_ready``      ``rst_n``    0 from the edge at which ``rst_n`` is
                                                    asserted, 1 again at the third rising
                                                    edge of ``clk`` after it rises
   ``apb_ready``, ``apb_slverr``,      ``presetn``  0 from the edge at which ``presetn`` is
   ``apb_rdata``, ``apb_irq``                       asserted
   ==================================  ===========  ==========================================

The paths from ``rst_n`` and ``presetn`` to these outputs and to their
synchronizers are bounded by 1.111 ns, counted from the reset's arrival at its
pin. For ``rst_n`` the bound also holds the ready outputs' outside budgets of
Table 8, so ``binP_ready`` and ``engE_ready`` are 0 at their pins within
711 ps and 561 ps, and at the binner and the engines within 1.111 ns.

The APB outputs' outside budget of 4 ns is longer than the bound, so for
``presetn`` the bound ends at the APB output pins. The constraints place it in
one ``pclk`` cycle, timing ``presetn`` as if it arrived 4,859 ps after the
clock edge. Of the 10 ns cycle, 1.111 ns then remain from pin to pin, ahead of
the 30 ps setup uncertainty and the 4 ns outside budget. The APB outputs are
therefore 0 at the APB master within 5.111 ns after ``presetn`` reaches its
pin, and the chip needs no relation between ``presetn`` and ``pclk``. The
bound to the APB reset synchronizer starts at the pin, as for ``rst_n``.

``apb_irq`` also falls within 3 ``pclk`` cycles after a core reset clears the
flags behind it. The effect of each reset alone is given in the Lusk-TDU
Interface Specification, section 8.

4. Engine obligations
=====================

Each engine must meet the rules below. They are stated in full in the Lusk-TDU
Interface Specification, section 4.

1. Pulse ``engE_req``, ``engE_retire`` and ``engE_credit`` only while
   ``engE_ready`` is 1.
2. While ``engE_ready`` is 0, discard any reference, clear the reference
   buffer, set the credit count back to 8 and the count of requested tiles
   back to 0. ``engE_ready`` falls at the assertion of ``rst_n`` without a
   clock edge.
3. Keep at most four tiles requested and not retired.
4. Retire tiles oldest first, each only after its reference with ``last`` set.
5. Provide a buffer of 8 references, take one reference in any cycle without
   back pressure, and pulse ``engE_credit`` once for each reference that
   leaves the buffer.

5. Binner obligations
=====================

The binner must meet the rules below, stated in full in the Lusk-TDU
Interface Specification, section 3.

1. Hold ``binP_valid`` and ``binP_data`` unchanged from the cycle in which
   ``binP_valid`` rises until the transfer.
2. Within a batch, send non-decreasing stamps on each pipe.
3. End every batch with one marker (tile 0xFFF) on each pipe. The k-th markers
   of the two pipes close the same batch.
4. Send tile numbers from 0 to 511. Others are dropped and flagged.
5. Restart from batch 0 after ``rst_n``, because records taken before the
   reset are lost.

Each slice stores one batch in 128 blocks of 16 entries (Lusk-TDU Interface
Specification, section 3.4). An entry that finds no free block is dropped and
flagged, so the binner must size its batches to fit.

6. Software obligations
=======================

Software reads ``ERROR`` and the counters over APB and clears them. Setting
``CONTROL.drain_hold`` stops new drains from starting, and a running drain
finishes. Every access must wait for ``apb_ready``.

7. Physical
===========

7.1 Pins
--------

Table 7 gives the pin sides. Pins on a horizontal edge are on M5 and pins on
a vertical edge on M4, and the exact locations are in the LEF view. Both
revisions have the same pins.

.. table:: Table 7. Pin sides

   ===================================  ==========================================
   Pins                                 Place
   ===================================  ==========================================
   ``bin0_*``                           notch's lower edge, next to the corner
   ``bin1_*``                           notch's left edge, next to the corner
   ``clk``, ``rst_n``                   notch's lower edge, before ``bin0_*``
   ``eng0_*`` to ``eng3_*``             south edge, centred on the column gap
                                        (x = 215 um)
   ``scan_*``                           south edge, east of the engine ports
   ``eng4_*`` to ``eng7_*``             west edge, centred on slot A2
                                        (y = 221 um)
   ``apb_*``, ``pclk``, ``presetn``     north end of the west edge
   ===================================  ==========================================

7.2 Port budgets
----------------

Table 8 gives the outside delays that the block's constraints assume, in both
revisions. The chip must meet them at the pins, counted as in section 3.1.

.. table:: Table 8. Port budgets

   ===================================  ==================================
   Ports                                Outside the block, of 1.111 ns
   ===================================  ==================================
   Binner links, both directions        400 ps
   Engine requests, retires, credits    500 ps
   Engine references and ready          550 ps
   APB, both directions                 4 ns of 10 ns on ``pclk``
   ``rst_n``, ``presetn``               none, the bounds of section 3.2
                                        start at the pin
   Scan ports in ``func``               as the core ports (setup from
                                        ``scan_in`` not timed)
   All ports in scan shift              4 ns of 10 ns
   ===================================  ==================================

Every port that meets logic has a buffer beside its pin. The minimum outside
delay is 0 on every port, so the chip may present an input at the clock edge.

7.3 Layers, power grid and bumps
--------------------------------

The block routes signals on M2 to M7 and power on M1, M2 and M5 to M9, so it
occupies every layer up to M9 inside the L. The notch holds no block metal.

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at
the slow corner. Each slice has its supply pins on its M6 straps, and the top
joins them with M7 straps, two of each rail beside each slice's vertical
centre line and one of each rail every 5.4 um elsewhere. Above them an M8 and
M9 mesh, 1.6 um straps of each rail every 5.2 um, is fed from 16 um bumps.
Over each slot two rows of bumps stand 18 um above and below the slot's
middle, with a VDD and a VSS bump on the slice's centre line and further
bumps every 36 um either side, the rails alternating as on a checkerboard.
The plan has 90 bumps. The same grid and bumps serve both revisions.

The top's supply pins are the parts of the M9 straps under each bump, and the
top's LEF view carries them. The chip must feed every bump site. The top's
power-grid stage also writes the list of source points, one for each M9
strap under a bump, which the hand-off carries (section 9).

7.4 IR-drop share
-----------------

The static drop limit of 3% per rail (18.9 mV at 0.63 V) is the block's own,
from its bumps to its cells, and is divided between the levels because their
drops add. The chip's drop up to the bumps is outside it. Table 9 gives the
shares and the drops that sign-off measured.

.. table:: Table 9. IR-drop shares

   ===============  ==========================  ============================  ============================
   Level            Share                       Base                          Late change
   ===============  ==========================  ============================  ============================
   ``tdu_slice``    1% (6.3 mV), from its M6    0.349% VDD, 0.364% VSS        0.350% VDD, 0.366% VSS
                    pins                        (build of 24e32de)            (build of 24e32de)
   ``lusk_tdu``     2% (12.6 mV), from the      0.832% VDD (5.24 mV at        0.832% VDD, 0.864% VSS
                    bumps to slice pins and     ``u_slice0``), 0.879% VSS     (build of 24e32de)
                    top cells                   (build of 24e32de)
   ===============  ==========================  ============================  ============================

8. Scan
=======

The block has 18 scan chains, given in Table 10. Both clocks run at 10 ns in
scan shift with ``scan_en`` at 1. No chain mixes clocks.

.. table:: Table 10. Scan chains

   ==============  ==============  ============================================
   Chain           Shift clock     Contents
   ==============  ==============  ============================================
   2S, 2S+1        ``clk``         chains 0 and 1 of slice S, S = 0 to 7
   16              ``clk``         the top's ``clk`` flip-flops
   17              ``pclk``        the top's ``pclk`` flip-flops
   ==============  ==============  ============================================

Each link runs from a flip-flop's QN to the next one's SI, so the data inverts
at every link. The order of each chain is in the chain reports of the
hand-off. The top's report gives chains 16 and 17, and the slice's gives its
two chains, which are the same in every slice. The late change stitches no
chain, so both revisions have the same chains. The scan ports have no gate
at their pins, so ``scan_out`` follows the last flip-flop of its chain in
``func`` too. The synchronizer stages are on no chain.

9. Hand-off views
=================

9.1 Files
---------

``make views`` builds the views of both revisions of both levels and gathers
each revision in ``build/handoff/REVISION``, where REVISION is ``tdu_slice``,
``tdu_slice_eco``, ``lusk_tdu`` or ``lusk_tdu_eco``. Its parasitics come from
the revision's sign-off run, so ``make signoff`` comes first, and it gathers
the views as well. Table 11 lists the files, where CELL is ``tdu_slice`` or
``lusk_tdu``.

.. table:: Table 11. Hand-off files of a revision

   ==================================  =========================================  ====================================
   File                                Content                                    Written by
   ==================================  =========================================  ====================================
   ``CELL.gds``                        layout, with the kit's cells and, at the   KLayout, from the final DEF of the
                                       top, the slices of the same revision       finish stage or the ECO script
   ``CELL.lef``                        abstract with pins, supply pins and every  OpenROAD ``write_abstract_lef``
                                       used layer obstructed
   ``CELL_SS.lib``, ``_TT``, ``_FF``   timing model for each corner               OpenROAD ``write_timing_model``, one
                                                                                  corner to a session
   ``CELL.v``                          netlist without taps, decap and fill       OpenROAD ``write_verilog``
   ``CELL_SS.spef``, ``_TT``, ``_FF``  parasitics for each corner                 the sign-off run's extraction
                                                                                  (section 9.2)
   ``constraints/*.sdc``               constraints of ``func`` and ``shift``      the project
   ``CELL_scan_chains.txt``            chain order                                the scan stitching of the base
   ``lusk_tdu_power_sources.toml``     source points under the bumps, top only    the top's power-grid stage
   ==================================  =========================================  ====================================

The copy stops when the sign-off run in ``build/signoff/REVISION`` was not made
on the revision's final database, or when a LEF or Liberty view is older than
that database.

The SRAM macros have typical-only views, derated by 10% in the block's
timing, so every figure that rests on them, including the Liberty view's
timing on SRAM paths, is an estimate. The slice's Liberty views are written
from its SDC without the driving cells, which the model would otherwise count
into every arc at the clock pin. The top's SDC sets them in every session, so
the top's views count a ``BUFx2_ASAP7_75t_R`` at each input.

9.2 Parasitics
--------------

The SPEF files are the parasitics with which the revision's sign-off run
timed it. The sign-off run extracts them from the final database with
OpenROAD's extractor (OpenRCX), the kit's RC rules and its own via
resistances, and writes a file for each corner. The ASAP7 kit has a single
set of RC rules, so the three files hold one extraction. The files of slice
run r5 and of top run 19b were compared. In each run the three were
identical, and equal to the flow's own extraction of the final database
apart from its date line. The flow's extraction is the one from which the
Liberty views are written.

A top's SPEF holds the top's own nets. Flat timing of the chip reads each
level's netlist and SPEF, the slice's under each slice instance, as the
project's flat timing check does.

9.3 Constraints
---------------

The SDC files keep their paths under ``constraints/``, because a late-change
SDC sources its base's by that path and changes only the hold uncertainty and
the data-net transition limit. Read them from the revision's folder. The base
SDC files source the sign-off command's own SDC procedures by their installed
path, for the mean clock arrival from which each port budget counts (section
3.1). Outside that installation the chip's timing must set the same budgets
from the same reference.
