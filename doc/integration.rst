==============================
Lusk-TDU Integration Notes
==============================

1. Design
=========

``lusk_tdu`` is delivered as a hard block for chip integration. It is an L of
about 405 by 487 um whose notch, the upper-right 195 by 237 um, is left to
the binner and blocked on every layer. The exact outline follows the slice's
final size and is given in the LEF view. The block contains eight hardened
``tdu_slice`` instances and 40 SRAM macros. It is delivered in two revisions,
the base and the late change (ECO), which share floorplan, pins, macros and
clock tree.

The ports, protocols and registers are specified in the Lusk-TDU Interface
Specification. This document lists what the chip must supply and what its
neighbours must do.

2. Clocks and resets
====================

Table 1 gives the clocks and resets that the chip must supply.

.. table:: Table 1. Clocks and resets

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

Either reset may be asserted at any time, alone or with the other, and each
may be released in any order after its minimum length. ``rst_n`` clears the
whole core, including every record and reference in flight, so the binner and
the engines must start afresh with it (sections 3 and 4). ``presetn`` clears
only the APB side.

Both resets are asynchronous to the clocks. Inside the block they gate
``binP_ready``, ``engE_ready``, ``apb_ready`` and ``apb_irq`` directly, and the
paths from the reset pins are bounded by 1.111 ns.

The ``clk`` pin sits at the inside corner, and the block's clock tree starts
there. Its insertion delay is given in the block's timing view, and the chip
tree must be balanced to it.

In scan shift both clocks run at 10 ns with ``scan_en`` at 1. The block has 18
chains, listed in the Lusk-TDU Specification, section 3.5. Chains 0 to 16
shift on ``clk`` and chain 17 on ``pclk``.

3. Engine obligations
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

4. Binner obligations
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

5. Software obligations
=======================

Software reads ``ERROR`` and the counters over APB and clears them. Setting
``CONTROL.drain_hold`` stops new drains from starting, and a running drain
finishes. Every access must wait for ``apb_ready``.

6. Physical
===========

6.1 Pins
--------

Table 2 gives the pin sides. Pins on a horizontal edge are on M5 and pins on
a vertical edge on M4, and the exact locations are in the LEF view.

.. table:: Table 2. Pin sides

   ===================================  ==========================================
   Pins                                 Place
   ===================================  ==========================================
   ``bin0_*``                           notch's lower edge, next to the corner
   ``bin1_*``                           notch's left edge, next to the corner
   ``clk``, ``rst_n``                   notch's lower edge, before ``bin0_*``
   ``eng0_*`` to ``eng3_*``             south edge, centred on the column gap
                                        (x = 204 um)
   ``scan_*``                           south edge, east of the engine ports
   ``eng4_*`` to ``eng7_*``             west edge, centred on slot A2
                                        (y = 205 um)
   ``apb_*``, ``pclk``, ``presetn``     north end of the west edge
   ===================================  ==========================================

Table 3 gives the outside delays that the block's constraints assume. The chip
must meet them at the pins.

.. table:: Table 3. Port budgets

   ===================================  ==================================
   Ports                                Outside the block, of 1.111 ns
   ===================================  ==================================
   Binner links, both directions        400 ps
   Engine requests, retires, credits    500 ps
   Engine references and ready          550 ps
   APB, both directions                 4 ns of 10 ns on ``pclk``
   Scan ports in ``func``               as the core ports (setup from
                                        ``scan_in`` not timed)
   All ports in scan shift              4 ns of 10 ns
   ===================================  ==================================

6.2 Layers and power
--------------------

The block routes signals on M2 to M7 and power on M1, M2 and M5 to M9, so it
occupies every layer up to M9 inside the L. The notch holds no block metal.

The block has one supply pair, VDD and VSS, at 0.7 V nominal and 0.63 V at
the slow corner. Its M8 and M9 mesh, 1.6 um straps of each rail every 5.2 um,
is fed from 16 um bumps. Over each slot two rows of bumps stand 18 um above
and below the slot's middle, with a VDD and a VSS bump on the slice's
centre line, where the slice's supply straps carry its current, and further
bumps every 36 um either side, 90 in all. Static IR sign-off takes the parts
of the M9 straps under each bump as ideal sources, and allows 2% of the
supply for the top's grid and 1% inside each slice. The chip must therefore
feed every bump site, with its own drop counted outside the block's 3%. The
top's power-grid stage writes the list of bump sites with the other build
outputs (``power_sources.toml``).

7. Hand-off views
=================

Table 4 lists the views, each built by make from a clean checkout for both
revisions.

.. table:: Table 4. Hand-off views

   =============  ==============================  =================================
   View           Level                           Use
   =============  ==============================  =================================
   GDS            ``lusk_tdu`` with slices        chip assembly
   LEF            ``lusk_tdu``, ``tdu_slice``     chip floorplan and routing
   Liberty        ``lusk_tdu``, ``tdu_slice``     chip timing, SS and FF
   Netlist        ``lusk_tdu``, ``tdu_slice``     chip simulation and equivalence
   SPEF           ``lusk_tdu``, ``tdu_slice``     chip timing with parasitics
   SDC            ``lusk_tdu``, ``func`` and      block constraints and budgets
                  ``shift``
   =============  ==============================  =================================

The SRAM macros have typical-only views, derated by 10% in the block's
timing, so every figure that rests on them, including the Liberty view's
timing on SRAM paths, is an estimate. The ECO revision's changed-instance
counts per level come with its scripts.
