==========================
Lusk-TDU Specification
==========================

1. Design
=========

Lusk-TDU is the tile distribution unit of a binning rasterizer. Two geometry
pipes send primitive records, each naming a tile, to eight bin slices that
store them per tile. A central scheduler hands whole tiles to eight shader
engines, which draw from one shared pool. Each engine then receives the tile's
primitive references in stamp order over its own credit-based port.

The block is closed in ASAP7 at 900 MHz as two levels. The hardened slice
``tdu_slice`` is placed eight times, one slice per engine. The top
``lusk_tdu`` holds the two link receivers, the scheduler, the reference
crossbar and the APB registers.

Everything seen at the ports and registers (formats, protocols, order rules,
same-cycle outcomes, resets and the register map) is specified in the
Lusk-TDU Interface Specification. This document covers the structure, the
floorplan, clocking and the budgets.

The names in Table 1 are used in every document, script and sign-off file.

.. table:: Table 1. Fixed names

   =========================  ==============================================
   Item                       Name
   =========================  ==============================================
   Levels                     ``tdu_slice`` (8 instances ``u_slice0`` to
                              ``u_slice7``), ``lusk_tdu`` (top)
   Clocks                     ``clk`` (core, 1.111 ns), ``pclk`` (APB,
                              10 ns, asynchronous to ``clk``)
   Resets                     ``rst_n`` (core), ``presetn`` (APB), both
                              active low
   Modes                      ``func``, ``shift`` (scan shift)
   SRAM macros                ``fakeram_256x64`` (bin entries),
                              ``fakeram7_128x64`` (sub-list headers)
   Sizing parameter           ``PREFETCH_DEPTH``, planned 8, accepted 4 to 16
   Bench figures              ``drain_refs_per_cycle``, ``bin_stall_cycles``,
                              ``first_ref_cycles``
   =========================  ==============================================

1.1 Performance
---------------

Table 2 gives the performance targets. The bench's workload run
(``+test=workload``) bins and drains a balanced batch of 16 entries a tile and
prints the three figures.

.. table:: Table 2. Performance targets

   ==========================  =====================================  =========
   Figure                      Condition                              Target
   ==========================  =====================================  =========
   ``drain_refs_per_cycle``    balanced binned batch, all engines     >= 7.0
                               requesting, credits returned at once
   ``bin_stall_cycles``        one record per pipe per cycle, no      0
                               drain running
   ``first_ref_cycles``        request to first reference at the      <= 10
                               port, no contention
   ==========================  =====================================  =========

A port carries at most one reference per cycle and a slice sends at most one
reference per cycle, so seven references per cycle needs seven of the eight
slices busy on average.

2. Function
===========

2.1 Tiles, entries and blocks
-----------------------------

A batch has at most 512 tiles in rows of 32. Tile ``t`` belongs to slice
``t[2:0] ^ t[7:5]`` at local index ``t[8:3]``, so a row and a column of tiles
both spread over all eight slices. Each slice holds 64 local tiles and, for
each tile, one sub-list per pipe.

An entry is ``{stamp[11:0], pointer[19:0]}``, 32 bits with the stamp on top,
and a 64-bit bin word holds two entries, the even one in bits 31:0. A block
holds 16 entries in 8 words. Word ``w`` of block ``b`` lies in bank ``w % 4`` at address
``2*b + w/4``, so a block is read from the four banks at once. A slice holds
128 blocks, or 2,048 entries.

The header SRAM holds one 64-bit word per sub-list at address
``{local, pipe}``. Table 3 gives its fields.

.. table:: Table 3. Sub-list header word

   ======  =========================  ===========================================
   Bits    Field                      Use
   ======  =========================  ===========================================
   31:0    pending entry              ``{stamp, pointer}`` of an even-index entry
                                      waiting for its partner
   38:32   head block                 first block of the chain
   45:39   tail block                 block being filled
   57:46   entry count                entries appended in this batch
   58      pending valid              the count is odd
   63:59   spare                      written 0
   ======  =========================  ===========================================

The bin SRAMs have no write mask. An entry at an even index therefore waits
in the header as the pending entry and is written together with its odd
partner. A block is allocated when its first pair is written, so a sub-list
of ``n`` entries holds ``ceil((n-1)/16)`` blocks, and the last entry of an
odd-length sub-list is read from the header.

2.2 Slice units
---------------

A slice contains the units in Table 4.

.. table:: Table 4. Slice units

   ===========================  ================================================
   Unit                         Function
   ===========================  ================================================
   ``tdu_slice_inq`` (2)        record queue per pipe, 8 deep, filled over a
                                credit link from the top
   ``tdu_bin_writer``           one append path per pipe, four open headers
                                per pipe, block allocation, header write-back
   ``tdu_free_list``            128 links of 7 bits in flip-flops holding the
                                free list and every chain, up to two
                                allocations or one free per cycle
   ``tdu_tile_reader``          next-tile search, closed-tile vector, four read
                                contexts, bank and header arbitration,
                                stamp-order merge, block freeing
   ``tdu_sram_256x64`` (4)      bin banks ``u_bank0`` to ``u_bank3``
   ``tdu_sram_128x64``          header SRAM ``u_header``
   ===========================  ================================================

Every slice input is captured in a slice input register before use, and every
slice output comes straight from a flip-flop, so a path between a slice and the
top is registered at both ends.

Binning and draining never overlap in one slice, because the batch gate of
section 2.6 holds the next batch's records until the slice's drain is complete.
The SRAMs are therefore shared by time. A drain flag, set when a drain is
announced and cleared when every tile of the slice's non-empty vector is
closed, gives the banks and the header SRAM to the reader. Otherwise the writer
owns them. The free list's link read port is shared the same way, serving
allocations while binning and the chain walk while draining. A second read of
the link table, behind the first, gives the new head when both pipes take a
block in one cycle.

Table 5 lists the ports of ``tdu_slice`` in groups. Directions are seen from
the slice. P is a pipe (0 or 1) and p an engine port (0 to 7). The first row
of each group gives the rule that holds for the whole group.

.. table:: Table 5. Slice ports

   ======================  ===  =====  ======================================================
   Port                    Dir  Width  Function
   ======================  ===  =====  ======================================================
   *Clock and reset*                   Every register and SRAM of the slice runs on ``clk``,
                                       and ``rst_n`` resets the slice synchronously (section
                                       3.3).
   ``clk``                 in   1      core clock
   ``rst_n``               in   1      core reset, active low, from the top's reset register
                                       of this slice
   *Scan*                              Used in ``shift`` only, with both chains shifting on
                                       ``clk``.
   ``scan_en``             in   1      scan shift enable, also the test enable of every clock
                                       gate
   ``scan_in``             in   2      inputs of slice chains 0 and 1
   ``scan_out``            out  2      outputs of slice chains 0 and 1
   *Record link P*                     The top sends a record only while it holds one of the
                                       queue's 8 credits (8 after ``rst_n``). ``recP_credit``
                                       pulses once for each record that leaves the queue.
   ``recP_valid``          in   1      record for this slice's queue
   ``recP_marker``         in   1      end-of-batch marker, sent to every slice
   ``recP_local``          in   6      local tile index, ``tile[8:3]``
   ``recP_pointer``        in   20     primitive pointer
   ``recP_stamp``          in   12     batch sequence stamp
   ``recP_credit``         out  1      one queue entry freed
   *Binning*                           One pulse per batch once both pipes are done, with the
                                       number of entries stored (dropped entries are not
                                       counted).
   ``bin_done``            out  1      batch binned
   ``bin_entries``         out  12     entries stored in the batch, valid with ``bin_done``
   *Overflow*                          One pulse per dropped entry.
   ``overflow``            out  1      entry dropped for lack of a block
   *Drain*                             One pulse per drain, with the batch's low bit.
   ``drain_start``         in   1      drain announced
   ``drain_batch``         in   1      low bit of the batch number, valid with
                                       ``drain_start``
   *Tokens*                            A one-cycle pulse per token, with the tile's stored
                                       entry count and the batch's low bit. The next token
                                       comes only after a grant has taken this one.
   ``avail``               out  1      availability token of the pre-opened tile
   ``avail_count``         out  12     entries of the tile, valid with ``avail``
   ``avail_batch``         out  1      low bit of the batch number, valid with ``avail``
   *Grants*                            ``grant`` is a one-cycle pulse. ``grant_seq`` counts
                                       the grants to that port modulo 4, from 0 after
                                       ``rst_n``, and ``grant_same`` is 1 when the engine's
                                       previous grant came from this slice.
   ``grant``               in   1      this slice's token taken
   ``grant_port``          in   3      engine port granted, valid with ``grant``
   ``grant_seq``           in   2      sequence number of the grant on its port
   ``grant_same``          in   1      engine's previous grant from this slice
   *Awaited tile*                      Two bits per port, the sequence number of the tile
                                       that the port runs next.
   ``port_await_seq``      in   16     bits 2p+1:2p for port p
   *Port room*                         1 per port while its output queue can take seven more
                                       references. The slice sends a reference for a port
                                       only if that port's ``port_room`` was 1 three cycles
                                       earlier.
   ``port_room``           in   8      bit p for port p
   *References*                        At most one reference per cycle. The fields hold their
                                       last value while ``ref_valid`` is 0.
   ``ref_valid``           out  1      reference on the fields below
   ``ref_port``            out  3      engine port of the reference
   ``ref_first``           out  1      first reference of the tile
   ``ref_last``            out  1      last reference of the tile
   ``ref_local``           out  6      local tile index, ``tile[8:3]``
   ``ref_pointer``         out  20     primitive pointer of the entry
   ======================  ===  =====  ======================================================

The slice has one parameter, ``PREFETCH_DEPTH``, accepted from 4 to 16. It
can only be set where the slice is built, because ``lusk_tdu`` instantiates
its slices without overriding it.

2.3 Binning
-----------

Each pipe has its own append path, which keeps up to four open sub-list
headers in flip-flops, fully associative over the local index. Records that
hit an open header are appended at one per cycle. Four open headers let a pipe
alternate among the tiles of a 2x2 corner (tiles 0, 1, 32 and 33 fall in
slices 0 and 1, two sub-lists per pipe in each) at that rate. With a single
open header, each switch cost two header SRAM cycles and binning fell to half
rate for small primitives on a tile corner (Lusk-TDU Design Review, row R10).

A miss replaces an empty slot or else the least recently used open header,
which goes to a write-back register. A 128-bit ``touched`` vector is set at
each header write-back. A miss on an untouched sub-list starts it empty and
appends in the same cycle. A miss on a touched sub-list reads its header back
from the SRAM, and the record waits about three cycles. At the end of binning
the ``touched`` vector is exactly the set of non-empty sub-lists, and it is
cleared when the slice's drain is complete.

Pairs of entries are written to the banks through a four-entry buffer per
pipe. Each bank takes one write per cycle, pipe 0 first. A pair's bank follows
the sub-list's count, so when both pipes write pairs of all their open
sub-lists at the same count, eight pairs reach one bank in four cycles. Pipe 1
then holds four pairs while pipe 0's are written, and neither pipe waits. The
header SRAM takes one access per cycle. When both pipes want it, they take
turns, and a pipe's read goes ahead of its own write-back.

A block is allocated when a sub-list's count reaches 16k+1, the odd entry of a
block's first pair. The free list gives up to two blocks per cycle. Pipe 0
takes the head of the free list, and pipe 1 takes the block after it when pipe
0 takes one in the same cycle, or else the head.

At a pipe's marker its open headers are written back, one per cycle, and the
pipe is done for the batch once its write buffer is empty. When both pipes are
done, the slice reports the batch as binned with its entry count.

No read context holds blocks while a slice bins, so an append that finds no
free block is dropped at once and reported as an overflow. When both pipes
find no free block in the same cycle, pipe 0's entry is dropped first and pipe
1's a cycle later, so that each dropped entry has its own overflow pulse. The
batch drains without them.

After reset the free list is built by a walk that frees blocks 127 down to 0,
one per cycle. Records wait in the slice queues for these 128 cycles.

2.4 Draining
------------

When a drain is announced, the reader forms the 64-bit non-empty vector from
the ``touched`` vector, then opens tiles in ascending local index. A read
context holds one tile, with one prefetch queue of ``PREFETCH_DEPTH`` entries
per sub-list. The reader keeps one context pre-opened on the slice's next tile
whenever one remains, with its two headers read and its queues filling. Once
the tile's first reference is ready at the merge, the slice sends the top one
availability token with the tile's entry count, so a grant always finds that
reference ready. At most one token per slice is outstanding.

The queues are filled by one SRAM read per cycle for the whole slice, round
robin over the queues with room for two entries. A read returns a bin word of
two entries, or the header word for the last entry of an odd-length
sub-list, so filling runs at twice the rate of sending.

The merge takes the lower stamp, and pipe 0 on equal stamps. It waits until
each sub-list has an entry queued or none left. A block is freed in the cycle
its last word lands in a prefetch queue, its link having been read one cycle
earlier. A tile is closed when its context has sent its last reference, and the
context is then free. The slice sends at most one reference per cycle, round
robin among its started contexts.

A granted tile starts on its port when the port awaits that tile's sequence
number, or directly after this slice's own previous tile on the same port when
the grant says that the engine's previous grant came from the same slice. The
slice names that previous tile by a per-port register of the context last
granted on the port, not by sequence number, so the 2-bit number cannot wrap
onto an older tile. This keeps tiles contiguous and in grant order on each
port and lets two tiles of one slice run back to back (Lusk-TDU Design Review,
row R3).

2.5 Scheduling
--------------

The top contains the units in Table 6.

.. table:: Table 6. Top units

   ===========================  ================================================
   Unit                         Function
   ===========================  ================================================
   ``tdu_link_rx`` (2)          link input register, range check, slice decode,
                                credit counter per slice queue, marker
                                broadcast
   ``tdu_scheduler``            pending-request and in-flight counters per
                                engine, token and remaining-entry count per
                                slice, one grant per cycle, batch sequencing
   ``tdu_xbar``                 per port a 4-deep queue of source slices, the
                                awaited sequence number, 8:1 reference select,
                                output queue and credit counter
   ``tdu_apb_regs``             APB slave on ``pclk``, registers on ``clk``
   ``tdu_sync``                 two-flop synchronizer
   ``tdu_reset_sync``           reset synchronizer, asynchronous assertion
   ``tdu_clock_gate``           integrated clock gate with test enable
   ===========================  ================================================

Each cycle the scheduler picks one engine, round robin, among those with a
pending request and fewer than four tiles in flight. The engine gets its home
slice's token (slice E for engine E). If the home slice holds none, it gets
the victim's, the slice with the most remaining entries among those holding a
token, chosen from the previous cycle's counts. A victim whose token was taken
in the meantime is skipped for that cycle. A grant takes the token and only
the slice's next pre-open returns it, so no slice is granted a tile that it
has not pre-opened (Lusk-TDU Design Review, row R1). The grant and the
occupancy update complete in one cycle, so the next cycle's pick sees them.

2.6 Batches
-----------

The top starts draining batch N+1 when every slice has reported N+1 binned and
every tile of batch N has been retired. The two batches of one tile therefore
never overlap at the engines. Each drain is announced to all slices with the
batch's low bit, and tokens carry that bit (Lusk-TDU Design Review, row R4).

A slice holds every record and marker of batch N+1 in its queues, untouched,
until three things have happened: the drain of N has been announced, its
non-empty vector has been taken, and every tile in that vector has been
closed. Before the first drain after reset there is no wait. The link stalls
when a queue is full. The header SRAM holds one batch only, and without this
rule a slice with no tiles in batch N would bin N+1 early and drain it as
batch N (Lusk-TDU Design Review, row R8).

2.7 Departures from the architecture plan
-----------------------------------------

This specification departs from the Lusk-TDU Architecture Plan in the three
points of Table 7. Each follows from a failing case in the Lusk-TDU Design
Review. The first-reference path of section 6.1 is also longer than the
plan's, within the same limit.

.. table:: Table 7. Departures from the architecture plan

   ==========================  ======================================  =========
   Departure                   Reason                                  Review
   ==========================  ======================================  =========
   Output ``engE_ready`` per   An engine port has no handshake.        R9
   engine                      Without it, a pulse in the cycles
                               after ``rst_n`` rises is lost, and a
                               reset in mid-traffic lets up to 14
                               references meet an 8-entry engine
                               buffer.
   Four open headers per       One open header halves the binning      R10
   pipe per slice              rate on a 2x2 tile corner.
   Batch gate held until       The plan's gate (every non-empty tile   R8
   drain N is announced,       of N closed) is already true in a
   its vector taken and        slice with no tiles in N, which
   its tiles closed            would bin N+1 early and drain it as
                               N.
   ==========================  ======================================  =========

3. Clocks, modes and resets
===========================

3.1 Clocks and modes
--------------------

The block has two clocks and two modes, given in Table 8. ``pclk`` is
asynchronous to ``clk``. In ``shift`` both clocks run at 10 ns with
``scan_en`` at 1, and every port is held to 4 ns.

.. table:: Table 8. Clocks by mode

   ========  =========  ==========  =============  ============  ==========
   Mode      ``clk``    ``pclk``    ``scan_en``    Setup unc.    Hold unc.
   ========  =========  ==========  =============  ============  ==========
   func      1.111 ns   10 ns       0              30 ps         5 ps
   shift     10 ns      10 ns       1              30 ps         5 ps
   ========  =========  ==========  =============  ============  ==========

After the late change the hold uncertainty is 10 ps in both modes. Timing is
signed off at the SS corner (0.63 V, 100 C) and, for hold, also at FF, with 5%
OCV. Clock nets are limited to 80 ps transition and data nets to 150 ps (110 ps
after the late change).

3.2 Crossings
-------------

An APB access crosses from ``pclk`` to ``clk`` and back as a four-phase request
and acknowledge handshake through ``tdu_sync``. The address, write data and
read data are held stable in registers without reset while the other side
samples them, so a reset of one domain alone cannot change a word that the
other domain is taking. Each crossing path is bounded by a maximum delay of
1.111 ns and has no hold relation. The interrupt is a level, registered in
``clk`` and synchronized into ``pclk``.

3.3 Resets
----------

Each reset is asserted asynchronously and released through its own
``tdu_reset_sync``. All other flip-flops have synchronous resets, because no
ASAP7 scan flip-flop has an asynchronous reset. The top sends the core reset
to each slice from its own flip-flop, and the slice registers it once more on
entry. While a slice is in reset every one of its outputs is 0.

The ready outputs ``binP_ready``, ``engE_ready`` and ``apb_ready`` are gated
by the raw reset inputs, so no transfer is accepted from the edge at which a
reset is asserted. The paths from ``rst_n`` and ``presetn`` to these outputs
and to the synchronizers are bounded by a maximum delay of 1.111 ns, because
an external reset has no clock relation. The effect of each reset alone and
each reset's minimum length are given in the Lusk-TDU Interface
Specification, section 8.

3.4 Clock gates
---------------

Clock gating uses ``tdu_clock_gate`` instances, each an ``ICGx1_ASAP7_75t_R``
with its test enable on ``scan_en``. Table 9 lists the gated groups.

.. table:: Table 9. Clock-gated groups

   ========================  ======================  =============================
   Group                     Level                   Enable
   ========================  ======================  =============================
   Prefetch queues           ``tdu_slice``           per context and sub-list
   Free-list links           ``tdu_slice``           allocation or free
   Record queues             ``tdu_slice``           push
   APB hold and read data    ``lusk_tdu``, ``pclk``  access start, read return
   Core read hold, counters  ``lusk_tdu``, ``clk``   read, count or clear
   ========================  ======================  =============================

3.5 Scan
--------

Every flip-flop is on a scan chain except the stages of ``tdu_sync`` and
``tdu_reset_sync``. The RTL declares the scan ports and ties ``scan_out`` to 0,
and the flow swaps in scan flip-flops and stitches the chains. No chain mixes
clocks. Table 10 gives the chains.

.. table:: Table 10. Scan chains

   ==============  ========================  ==================================
   Top chain       Level                     Contents
   ==============  ========================  ==================================
   2S, 2S+1        ``tdu_slice`` S           slice chains 0 and 1 of slice S
   16              ``lusk_tdu``              the top's ``clk`` flip-flops
   17              ``lusk_tdu``              the top's ``pclk`` flip-flops
   ==============  ========================  ==================================

A slice's flip-flops are split evenly over its two chains. Chain lengths come
from the scan insertion of each level, and the scan shift simulation runs every
chain end to end.

The chains start and end at the south edge and reach the far end of the L.
In ``func`` the scan ports keep the core ports' budgets (500 ps outside the
block for inputs, 550 ps for outputs). With ``scan_en`` at 0 a ``scan_in``
port reaches only the SI pins of scan flip-flops, which select SI only while
``scan_en`` is 1, so its setup paths in ``func`` are false and only its hold
is timed. The project's scan false-path check proves that structure on the
netlists of both levels. At placement the path from ``scan_in[12]`` into
slice 6 read -119.6 ps within the budget (run 17). In ``shift`` every scan
port is timed at the shift mode's 4 ns budgets. Run 13 gated each top-level scan port with
``scan_en`` by an AND gate beside its pin, which the RTL does not have, so its
netlist no longer matched the frozen RTL (the sign-off's equivalence and RTL
comparison both differed at the 16 slice scan inputs). The gates were removed
from the flow rather than added to the RTL, because the RTL is frozen and the
scan port paths fit in the budgets once repeated.

4. Floorplan
============

4.1 Outline
-----------

The block is an L. Its notch, the upper-right quarter of the bounding box,
belongs to the binner and is blocked on every layer, with no rows. The L holds
nine slots, horizontal bars that each take one slice die of about 194 by 73 um
(section 5.2). Slots A0 to A5 stack up the left column from the south edge and
slots B0 to B2 up the right column. The inside corner lies at the east end of
the channel between A2 and A3 and at the west end of the channel above B2.

Table 11 gives the outline for the estimated slice die of 194.4 by 73.4 um.
Channels are 8.1 um between slot rows and the column gap is 11.0 um, each
rounded up to the row and site grid. The floorplan script derives every figure
from the slice abstract, so they move with the slice's final size. Coordinates
are in um from the south-west corner.

.. table:: Table 11. Outline

   ==========================  ================  ==============================
   Region                      x                 y
   ==========================  ================  ==============================
   Slot Ai, i = 0 to 5         4.3 to 198.7      from 5.4 + 81.5 i, 73.4 tall
   Slot Bi, i = 0 to 2         210.0 to 404.4    from 5.4 + 81.5 i, 73.4 tall
   Channel above slot row i    both columns      from 78.8 + 81.5 i, 8.1 wide
   Column gap                  198.7 to 210.0    full height
   Notch (blocked)             210.0 to 404.8    250.0 to 486.8
   Bounding box                0 to 404.8        0 to 486.8
   ==========================  ================  ==============================

The L covers about 150,900 um2. The corner is at (210.0, 241.9). The column
gap runs the full height, beside the notch above the corner as well.

4.2 Slice placement
-------------------

A slice's SRAMs stand in one row along one long side. Every SRAM pin is on
M4 on the macro's west edge. The four banks form two mirrored pairs whose pins
face a shared 12.1 um gap, and the header SRAM stands west of them, mirrored,
with its pins facing the back of the first pair across an 8.6 um gap. The row
is about 119 um long and is centred on the slice. The ports are spread evenly
along the other long side on M5, in data-flow order, so the same abstract
serves both columns. Slices in A0, A1 and B0 to B2 are placed R0 with their
ports to the north. Those in A3 to A5 are placed MX with their ports to the
south, so every slice's ports face the middle of the L. Table 12 gives the
assignment.

.. table:: Table 12. Slice assignment

   =======  =======  ===========  =================================
   Slot     Slice    Orient.      Port side faces
   =======  =======  ===========  =================================
   A0       4        R0           channel A0 to A1
   A1       3        R0           channel A1 to A2
   A3       5        MX           channel A2 to A3
   A4       6        MX           channel A3 to A4
   A5       7        MX           channel A4 to A5
   B0       0        R0           channel B0 to B1
   B1       1        R0           channel B1 to B2
   B2       2        R0           channel B2 to notch
   =======  =======  ===========  =================================

4.3 Top region and pins
-----------------------

A2 is the top's own region. The scheduler, crossbar and link receivers sit at
its east end at the corner. The west engine port registers and the APB logic
sit at its west end. The south engine port registers sit in a strip at the
south edge below the column gap. The horizontal channels away from A2 are kept
for buses and repeaters. Table 13 gives the pin sides. Pins on a horizontal
edge are on M5 and pins on a vertical edge on M4.

.. table:: Table 13. Pin sides

   ===================================  ==========================================
   Pins                                 Place
   ===================================  ==========================================
   ``bin0_*``                           notch's lower edge, next to the corner
   ``bin1_*``                           notch's left edge, next to the corner
   ``clk``, ``rst_n``                   notch's lower edge, before ``bin0_*``
   ``eng0_*`` to ``eng3_*``             south edge, centred on the column gap
   ``scan_*``                           south edge, east of the engine ports
   ``eng4_*`` to ``eng7_*``             west edge, centred on slot A2
   ``apb_*``, ``pclk``, ``presetn``     north end of the west edge
   ===================================  ==========================================

The APB registers stay at the west end of A2, some 500 um from their pins.
The APB ports have 4 ns budgets on each side, while the paths between the APB
registers and the core logic cross clocks and are bounded at one core cycle
(section 3.2), so the registers belong with the core and the pin wires take
the distance. Those wires run north over A3 to A5 on M7, where no cell can
stand, so their repeaters are placed in the 4.32 um strip along the west edge
and in the channel mouths beside it, at most 100 um apart. Every port that
meets logic has a buffer beside its pin, placed before global placement and
legalized with the rest, so that each APB output is driven by a buffer next
to its pin rather than by the last repeater.

4.4 Routing and channels
------------------------

Slices route signals on M2 to M6 and the top on M2 to M7. M7 is vertical, so
the top crosses a slice only from north to south. East-west traffic runs in A2
and in the channels. The global router gave its top layer no path over a
hardened block, and sent every crossing net round by the die's edges, so at
the top it is given M8 as well, with no capacity, and the detailed router is
held to M2 to M7. Before its global route the top repairs slew with
``scan_en`` free, since the functional constraints hold it constant and the
repair would otherwise leave the scan nets alone, and splits wires longer
than 100 um (in run 13 the APB outputs ran up to 500 um from their last
buffer). After
detailed routing a repair stage fixes setup and hold on the extracted
database, moving only new and resized cells. It works in two rounds: the
first repairs on the routing stage's extraction, with placement estimates for
the nets it changes, and routes those nets again; the second repairs slew,
hold and clock drivers once more on the first round's own extraction and
routes again only what it touched. A data net that ``repair_design`` leaves
over its margin there gets a buffer halfway to its slow loads. The second
round's route can itself detour a net (run 24b: a placement repeater's
160 um run down the gap read 210.7 ps at SS after it), so any data net
still over 135 ps on the final extraction is split once more and routed
again. The first
route is written out and extracted in a process of its own, since
extraction takes the router's patches off the wires of the session that
runs it (run 21: 24,824 minimum-area markers at sign-off). Run 20 had only the first round, and one
net that its route sent round a 220 um loop read 403 ps at sign-off, while
hold at FF fell from +20.0 ps at the repair's estimate to +4.5 ps after the
route. The repair times the slices' clock-to-output arcs early at 0.87 rather
than the constraints' 0.95: ``write_timing_model`` keeps one arc per output,
from the latest arrival there, so the view carries no early value, and in run
20 it gave 230.0 ps from a slice's clock pin to ``bin_entries[2]`` where flat
timing read 213.7 ps at FF (hold -11.0 ps flat, +4.5 ps by the view).
Sign-off reads the constraints alone. Table 14 gives the routing pitches, taken from the kit's
technology LEF and its track definitions. M2 has seven tracks per 0.270 um row
rather than the LEF's nominal 45 nm pitch.

.. table:: Table 14. Routing tracks in a channel and in the gap

   =====  ==========  ==========  ========  ===========  ========  ===========
   Layer  Direction   Pitch (nm)  In 8.1    8.1 um,      In 11.0   11.0 um,
                                  um        usable       um        usable
   =====  ==========  ==========  ========  ===========  ========  ===========
   M2     horizontal  38.6 mean   210       157
   M3     vertical    36                                 305       228
   M4     horizontal  48          168       126
   M5     vertical    48                                 229       171
   M6     horizontal  64          126       94
   M7     vertical    64                                 171       128
   =====  ==========  ==========  ========  ===========  ========  ===========

Usable tracks are 75% of the total, after the flow's global-route layer
adjustment. A channel therefore has 377 usable tracks on M2, M4 and M6, or 220
on M4 and M6 alone. The column gap has 527 on M3, M5 and M7, or 299 on M5 and
M7 alone.

A slice has 182 port bits in its RTL (118 inputs, 64 outputs). Without
``clk``, which is part of the clock tree, its bus has 181 signals. Of these,
105 are broadcast to all slices (both pipes' record fields, the awaited
sequence numbers, port room, drain announcement and ``scan_en``) and 76 are
the slice's own (valids, reset, grant, scan data and all 64 outputs). A slice's
pins are spread evenly along its port side, so its bus grows to all 181
signals at the end of its channel nearest the corner. A binner link has 46
signals. Table 15 gives the largest load on each channel and gap segment.

.. table:: Table 15. Channel loads

   =====================  ====================================  =======  ======  =====
   Channel                Carries                               Signals  All     Upper
                                                                         layers  two
   =====================  ====================================  =======  ======  =====
   B2 to notch            slice 2 bus, ``bin0`` link            227      60%     103%
   B1 to B2               slice 1 bus                           181      48%     82%
   B0 to B1               slice 0 bus                           181      48%     82%
   A0 to A1               slice 4 bus                           181      48%     82%
   A3 to A4               slice 6 bus                           181      48%     82%
   A4 to A5               slice 7 bus                           181      48%     82%
   Gap beside B2          slice 0 and 1 buses                   257      49%     86%
   Gap beside A3          slice 6 and 7 buses                   257      49%     86%
   =====================  ====================================  =======  ======  =====

Where the gap carries two buses, their broadcast signals are counted once.
Slices 3 and 5 face A2 across one channel and need no run along it. The
channel between B2 and the notch exceeds M4 and M6 alone, so M2 carries part
of its load near the corner. If the top's global route shows overflow there,
that channel is widened to the 12 um limit, which gives 187 usable tracks on
M4 and 140 on M6 (69% with both).

The bus of slice 4 leaves its channel at the east end and crosses A1 on M7
into A2. The four south engine ports (45 signals each, 180 in all) also cross
A0 and A1 on M7, and the APB signals cross A5 to A3 on M7 near the west edge.
Table 16 gives the M7 crossings.

.. table:: Table 16. M7 crossings over slices

   ==============  =====================================  =======  ===========
   Slice crossed   Carries                                Signals  Width (um)
   ==============  =====================================  =======  ===========
   A0              engine ports 0 to 3                    180      16
   A1              engine ports 0 to 3, slice 4 bus       361      31
   A3 to A5        APB                                    84       8
   ==============  =====================================  =======  ===========

The width is the M7 span needed at 75% of the 64 nm tracks. The top's M7
straps take 17.8% of the tracks over a slice (section 4.5), so about 22% more
span is needed. The channel usage figures of the top's first placement and its
global-route congestion report check these loads (Lusk-TDU Design Review,
row R7).

4.5 Power grid
--------------

A slice has M1 rails, M5 straps at a 2.16 um pitch and M6 straps at
4.32 um, with its supply pins on M6. The top's own rows have M1 and M2 rails,
tied upwards through M5 and M6 straps at a 5.4 um pitch. M7 straps of
0.288 um run over the whole L, including the slices, with one VDD and one VSS
strap every 5.4 um, and two more straps of each rail lie beside each slice's
centre line. M8 and M9 carry no signals and hold a mesh of 1.6 um straps, one
of each rail every 5.2 um. The mesh is fed from 16 um bumps over the slots.
The parts of the M9 straps under a bump are the top's supply pins, which
sign-off takes as its power sources. The notch has no grid of the block's
own.

The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is shared between
the levels, because their drops add. Table 17 gives the shares.

.. table:: Table 17. IR-drop shares

   ==============  =======  =========  ======================================
   Level           Share    At 0.63 V  Measured by
   ==============  =======  =========  ======================================
   ``tdu_slice``   1%       6.3 mV     slice sign-off, from its M6 pins
   ``lusk_tdu``    2%       12.6 mV    top sign-off, from the bumps to the
                                       slice pins and top cells
   ==============  =======  =========  ======================================

The Lusk-TDU Design Review (row N2) estimated the top's drop at about 1.8%,
close to its share. Sign-off, however, draws a hardened block's current at the
middle of each of its supply pin shapes, as run 13's sign-off current file
shows. For the slice these are the middles of its 17 M6 straps of each rail,
which all lie on the slice's vertical centre line, so a slice's whole current
enters the top's grid along one line 69 um long. Run 13's grid had its
nearest M7 straps 1.0 to 1.7 um from that line, an M8 and M9 mesh at 10.8 um
and bumps on a 36 um checkerboard that ignored the line. Its sign-off read
20.9 mV on VDD and 21.4 mV on VSS at the line. The grid is therefore sized for
the line. Table 18 gives the derivation, from the power of run 13's sign-off.

.. table:: Table 18. Top grid derivation

   ======================  ====================================  ===================================
   Item                    Value                                 Basis
   ======================  ====================================  ===================================
   Slice current           53.6 mA per rail                      33.79 mW at 0.63 V
   Top cells' current      18.8 mA per rail                      11.86 mW at 0.63 V
   Top share               12.6 mV                               2% of 0.63 V
   Current per pin middle  3.2 mA                                53.6 mA over 17 M6 straps
   M7 at the centre line   two 0.288 um straps of each rail,     0.24 ohm of M6 pin to the nearer,
                           0.18 and 0.54 um from the line        0.8 mV at 3.2 mA
   M7 elsewhere            0.288 um, one of each rail every      no strap wider than one
                           5.4 um                                global-route cell's tracks
   M8 and M9               1.6 um, one of each rail every        the deck's 1 um spacing of long
                           5.2 um                                wires, 31% of each layer per rail
   Bumps                   16 um pads, 36 um apart at least      as in run 13
   Bumps over a slot       two rows 18 um above and below its    one VDD and one VSS pad on the
                           middle, columns on the centre line    line, each over 16 um of it
                           and every 36 um from it, rails
                           alternating as on a checkerboard
   ======================  ====================================  ===================================

This gives 90 bumps, against 122 in run 13, and every slot has a pad of each
rail on the centre line of its slice.

The flow's drop analysis was run on run 13's placement, once with run 13's
grid and once with this grid built in its place. Each slice drew 33.79 mW and
every top cell its power from run 13's sign-off. The slice's current was
drawn once as sign-off draws it and once spread evenly along its M6 pins,
every 1.08 um. Table 19 gives the worst drop of each kind of node.

.. table:: Table 19. Top drop estimate on run 13's placement

   ==============================  ===============  ===============
   Node                            Run 13's grid    This grid
   ==============================  ===============  ===============
   Slice centre line, VDD          20.9 mV          5.2 mV
   Slice centre line, VSS          21.4 mV          5.0 mV
   Slice pins, spread, VDD         6.6 mV           5.9 mV
   Slice pins, spread, VSS         7.8 mV           3.6 mV
   Top cells, VDD                  11.7 mV          6.2 mV
   Top cells, VSS                  11.2 mV          5.3 mV
   South strip cells, VDD          9.4 mV           8.3 mV
   South strip cells, VSS          19.5 mV          18.9 mV
   ==============================  ===============  ===============

On run 13's grid the analysis gives sign-off's figures at the slices to
0.1 mV and the top cells' to 0.3 mV, except in the south strip, the rows
below the gap between the columns (x from 180 to 232 um), where the south pins
leave the rails without vias up for some 50 um. There it reads more than three
times sign-off's 2.9 mV (VDD) and 5.5 mV (VSS), for a cause not yet found.
Sign-off has not yet been run on this grid.

The M7 straps take 17.8% of the M7 tracks over a slice, against 17.1% in run
13. The four straps at the centre line leave a band of about 1.5 um without an
M7 track, two or three global-route cells wide, over the middle of each slice.

4.6 Clock tree
--------------

The top's ``clk`` tree is built to a plan, shown in Figure 1. A ``BUFx16f``
beside the ``clk`` pin at the corner drives two parts. The slice trunk takes
the clock down and up the column gap and along the channels to the eight
slice clock pins. The register root takes it to the top's own registers,
through delay cells that hold them back until they are clocked with the
slices' registers, which lie some 300 ps inside their clock pins (the
views' internal insertion delay at SS). The 100 ps skew limit applies
across both levels and is measured on flat timing. The ``pclk`` tree is
small and serves only the APB logic at the west end of A2. Table 20 lists
the parts.

.. table:: Table 20. Core clock tree parts

   =====================  =====================  ================================  =====================
   Part                   Cells                  Place                             Drives
   =====================  =====================  ================================  =====================
   Port buffer            ``BUFx16f``            beside ``clk``                    trunk, register root
   Trunk spine            ``BUFx16f``, 60 um     column gap, from the corner       the branches at each
                          apart at most          channel down to channel A0-A1     slot row's channel
                                                 and up to channel A4-A5
   Trunk branches         ``BUFx12``, 45 um      along the channel                 one slice clock pin
                          apart at most
   Register root          ``BUFx16f`` and the    beside ``clk``                    main tree, south spine
                          balance's delay cells
   Main register tree     the tree builder's     slot A2, the corner, the          about 3,900 clock pins
                                                 channels beside A2, the gap
                                                 60 um above the corner
   South spine and tree   ``BUFx16f`` every      column gap, its foot and the      about 330 clock pins
                          80 um, a tap, sets of  south strip
                          eight ``BUFx8``
                          leaves below
                          ``BUFx12`` branches
   Remote taps            ``BUFx4``              beside their registers            7 clock pins, on the
                                                 (the slices' reset registers)     nearest trunk net
   =====================  =====================  ================================  =====================

.. figure:: ../runs/lusk_tdu_r25_tree.png
   :width: 60%

   Figure 1. Core clock tree at the tree stage of run 25 (the committed
   flow on run 24's placement), the tree of the build of commit
   ``24e32de``: slices grey, trunk red, the tree builder's register tree
   green, the south spine and tree orange, the balance's delay cells blue.
   Each net is drawn from its driver to its loads.

Clock nets route on M4 to M7, and the tree's estimates take the mean of
those layers' resistance and capacitance. Table 21 gives the slew at a
repeater's input in a chain of equal repeaters, by layer and spacing, at SS
on those estimates (``flow/clock_spacing.tcl`` prints it). The limit is
80 ps at every tree pin, and sign-off holds every register clock pin to
60 ps at TT, which binds first: a wire's slew barely changes with the
corner (run 24b's APB leaf read 65.5 ps at SS and 63.0 ps at TT), so the
tree builder's long wires are split at 60 um. The late change keeps the tree's cells and places
but routes every signal net again, which moved tree-pin slews by up to
15 ps in run 22, so the tree is designed to 65 ps. That is 100 um on M4,
the worst clock layer. The spine keeps to 60 um because its wires share the
gap with the slices' buses: on global-route wires a spine wire of a whole
channel pitch (84 um) read 67 ps (run 23i). The branches run in 8 um
channels beside the buses and keep to 45 um. The trunk's nets have twice
the usual spacing, so that the late change's new neighbours couple less
into them.

.. table:: Table 21. Repeater input slew at SS by spacing (ps)

   ===========  ======  ======  ======  ======  ======  ======  ======
   Buffer       Layer   40 um   60 um   80 um   100 um  120 um  140 um
   ===========  ======  ======  ======  ======  ======  ======  ======
   ``BUFx12``   M4      22.2    32.5    46.7    64.5    84.5    108.8
   ``BUFx12``   M5      20.8    29.8    42.0    57.4    75.9    95.9
   ``BUFx12``   M6      19.3    25.8    34.4    44.8    57.0    70.1
   ``BUFx12``   M7      18.0    24.0    30.9    39.9    50.7    63.2
   ``BUFx16f``  M4      20.8    32.3    47.2    65.7    86.5    111.6
   ``BUFx16f``  M5      19.4    29.4    42.5    58.6    77.1    98.5
   ``BUFx16f``  M6      17.2    24.1    33.0    43.7    55.3    69.5
   ``BUFx16f``  M7      16.0    22.1    30.0    39.4    50.6    62.8
   ===========  ======  ======  ======  ======  ======  ======  ======

The tree builder builds the main register tree and the ``pclk`` tree in one
call, with its balance of gated branches. The south engine ports' registers
stand 200 um from the corner at the foot of the gap, where a single tree
left their leaves 110 ps after the mean (run 23b), so they get a tree of
their own: a spine down the gap from the register root, a tap at their
centre, and leaves of at most 16 clock pins in sets of at most eight.
Registers far from both trees (the slices' reset registers beside their
ports, a few scheduler registers beside slice 7) hang on the nearest trunk
net through a ``BUFx4`` of their own.

The tree is balanced twice. At the tree stage the design is routed
globally with the routing stage's layers, and on the global route's
parasitics the register root is first delayed until the latest slice's
registers (its clock pin plus the view's mean internal delay) lie within
8 ps of the top registers' mean. With that mean held as the target, every
slice clock pin earlier than the target by more than 8 ps then gets a
chain of ``BUFx4`` delay cells in front of it, and so does every register
subtree whose latest leaf is still that early, the highest such subtree
first, so that a whole early branch takes one chain in front of its
driver. A chain has as many cells as round the gap by a cell's delay
there, about 33 ps at a slice clock pin and 25 ps in the register tree,
so a gap under half a cell is left. The rounds repeat up to four times,
each with a new global route. Neither
estimate foresees the routed wires: release 1.0's tree read 77.0 ps on
global-route parasitics (run 23a) and 120.8 ps in flat timing, its top
registers 67 ps earlier and its slices 47 ps earlier on the extracted
wires. The repair stage therefore balances the tree again, in its second
round on the first round's extraction, with a 6 ps tolerance and ahead of
its hold repair.

The margin for the late change is 15 ps of slew and 15 ps of skew. The
late change moved tree-pin slews by up to 15 ps and the skew by 4.9 ps in
release 1.0 (120.8 to 115.9 ps at SS), and the base tree is designed to
65 ps of slew on estimates and 85 ps of skew on extracted wires. In the
build of commit ``24e32de`` the late change, on that tree, read every
tree pin at most 56.4 ps at SS (base 57.1 ps) and flat skew 60.5 ps at SS
(base 59.6 ps).

Inside a slice the tree builder clocked the gated groups (prefetch queues,
free-list links, record queues) about 30 ps after the ungated registers. After
the tree is built, every leaf net whose registers arrive more than 12 ps before
the mean of all registers gets a copy of its driver in front of its sinks,
for up to three rounds. The SRAM clock pins join the ungated tree at the
registers' arrival.

5. Sizes
========

5.1 Cells and flip-flops
------------------------

Table 22 gives the planned sizes. The top-level figure is the sum of eight
slices and the top's own cells. The top's own figure follows its first
synthesis (run 9), which gave 22,906 cells against a first estimate of 15,000.

.. table:: Table 22. Planned sizes

   ==================  =======  ==================================  =============
   Level               Cells    SRAMs                               Macro area
   ==================  =======  ==================================  =============
   ``tdu_slice``       24,000   4 x ``fakeram_256x64``,             3,170 um2
                                1 x ``fakeram7_128x64``
   ``lusk_tdu`` own    23,000   none                                none
   All levels          215,000  40                                  25,360 um2
   ==================  =======  ==================================  =============

The macro area per slice is 4 x (16.72 x 42.0) + 16.72 x 21.6 = 3,170 um2.

The top's own flip-flops were estimated at about 4,000 by the same count,
half of them in the crossbar's output queues (8 ports x 8 entries x 31 bits).
Run 9's synthesis report gives 22,906 cells, 3,010.6 um2 and 4,360
flip-flops for the top, flat. The area leaves out the eight clock gates
(2.1 um2 together), which that report does not price. Table 23 divides the
top's cells by unit. It comes from a synthesis of the same RTL with the
flow's synthesis settings in which each instance of ``lusk_tdu`` keeps a
module of its own (``scripts/unit_cell_counts.tcl`` with run 9's synthesis
settings, which writes ``reports/unit_cells.txt``). No optimization
crosses a unit's edge there, so its total is 246 cells above the flat
netlist's, with the same flip-flops. The crossbar holds 72% of the cells.
The late-change budget of section 8 follows the planned 23,000.

.. table:: Table 23. Top cells by unit, synthesized with kept units

   ======================  ========================  =======  ========  ==========
   Unit                    Instance                  Cells    Area      Flip-flops
                                                              (um2)
   ======================  ========================  =======  ========  ==========
   ``tdu_xbar``            ``u_xbar``                16,569   2,136.7   3,096
   ``tdu_scheduler``       ``u_scheduler``           3,929    534.3     727
   ``tdu_link_rx``         ``u_link_rx0``            878      118.3     180
   ``tdu_link_rx``         ``u_link_rx1``            878      118.3     180
   ``tdu_apb_regs``        ``u_apb_regs``            866      120.9     165
   ``tdu_reset_sync``      ``u_core_reset``,         10       1.8       4
                           ``u_apb_reset``
   ``lusk_tdu`` own logic                            22       3.1       8
   Total                                             23,152   3,033.4   4,360
   Flat, run 9                                       22,906   3,010.6   4,360
   ======================  ========================  =======  ========  ==========

Table 24 counts a slice's flip-flops from the storage that the design
names, at ``PREFETCH_DEPTH`` = 8.

.. table:: Table 24. Slice flip-flop estimate

   ===========================  ===========  ==========================================
   Group                        Flip-flops   Basis
   ===========================  ===========  ==========================================
   Prefetch queues              2,048        4 contexts x 2 sub-lists x 8 x 32 bits
   Free-list links              896          128 x 7 bits
   Record queues                624          2 pipes x 8 x 39 bits
   Open headers                 576          2 pipes x 4 x (64 + 8 tag and state bits)
   Read contexts                about 700    4 x (two headers, block and word
                                             positions, port, sequence, state)
   Port registers               176          114 inputs, 62 outputs
   Vectors                      256          touched (128), non-empty and closed (64
                                             each)
   Control and counters         about 400    estimate
   Total                        about 5,700
   ===========================  ===========  ==========================================

Each step of ``PREFETCH_DEPTH`` moves 256 flip-flops. Its value is set after
the slice's first synthesis to bring the slice nearest 24,000 cells, within the
accepted 4 to 16. Balanced tiles drain at one reference per cycle per slice at
any depth in that range. Below 8, a tile whose entries all come from one pipe
drains more slowly, because one queue alone then does not cover the latency
of its fills. The
workload and random runs at the chosen depth give the figures.

5.2 Slot size
-------------

Utilization is the area of standard cells and macros over the core area, as
the flow's area report gives it. The slice floorplan script sizes the core
from the synthesized area at 54%, in the slot's 190:70 shape, and adds a
2.16 um margin on every side. Table 25 estimates the result with the scan
flip-flop ``SDFHx1_ASAP7_75t_R`` (0.365 um2) and an average of 0.10 um2 for
the other cells. These are estimates until the slice's first synthesis gives
its area.

.. table:: Table 25. Slice size estimate

   ===================================  ======================
   Item                                 Value
   ===================================  ======================
   5,700 scan flip-flops                2,080 um2
   18,300 other cells                   1,830 um2
   Macros                               3,170 um2
   Total instance area                  7,080 um2
   Core at 54% utilization              13,110 um2
   Core, on the row and site grid       190.1 x 69.1 um
   Die, with margins                    194.4 x 73.4 um
   ===================================  ======================

The SRAM row takes about 119 um of the core's length and 42 um of its height.
The rest of the core holds the standard cells.

6. Timing budgets
=================

6.1 First-reference path
------------------------

Table 26 gives the first-reference path, from a request at an engine port to
its first reference at the same port, with no contention.

.. table:: Table 26. First-reference path

   =======  ===============================================
   Cycle    Register
   =======  ===============================================
   1        request input register at the port
   2        grant and occupancy update at the corner
   3        grant at the slice input register
   4        context started
   5        merged reference in the reader register
   6        slice output register
   7        crossbar input register at the corner
   8        crossbar select register
   9        port output register at the edge
   =======  ===============================================

A request that is 1 in cycle 0 gives ``engE_ref_valid`` = 1 in cycle 9. Nine of
the ten allowed cycles are used, which leaves one for a wire stage that
placement may call for. The Lusk-TDU Architecture Plan (section 4, Table 5)
gave the slice a single cycle from its grant register to its output register.
The slice takes three, one to start the context against the awaited sequence
number and one for the merge register, so that neither decision shares a cycle
with the output select. The bench's latency run (``+test=latency``) measures
``first_ref_cycles``.

The scheduler's grant and its occupancy update form a one-cycle loop at the
corner. The victim choice, an eight-way maximum of 12-bit counts, is
registered a cycle ahead to keep it out of that loop.

6.2 Path budgets
----------------

Table 27 gives the budget of each class of path at SS in ``func``. The clock
period is 1,111 ps and the setup uncertainty 30 ps.

.. table:: Table 27. Path budgets

   ===============================  ==================  ======================
   Path                             Fixed part          Left for logic and wire
   ===============================  ==================  ======================
   SRAM output to register          240 ps clock to     about 790 ps, setup
                                    output              included
   Register to SRAM input           50 ps macro setup,  951 ps
                                    80 ps kept
   Slice to top, top to slice       60 ps kept at       1,021 ps
                                    each boundary
   Binner input to register         400 ps outside      681 ps
   Engine input to register         500 ps outside      581 ps
   Register to engine output        550 ps outside      531 ps
   APB input or output              4 ns outside        5.97 ns on ``pclk``
   ===============================  ==================  ======================

SRAM clock to output is 218 ps in the macro's timing view. That view is
typical-only, so it is derated by 10% to 240 ps, and the 5% OCV on the clock
and data paths takes about 50 ps more. Figures that rest on the SRAM view are
estimates. The macro output transition grows to 227 ps at a heavy load, so
each SRAM output drives a short net to a register or buffer at the pin gap.

The macros need 50 ps of hold at every corner, and hold buffers will land on
SRAM inputs and on the paths between slices and the top, which carry the
least setup slack. The 80 ps and 60 ps kept on those paths are room for them.
The setup slack at these endpoints is reported by each level's sign-off run.

6.3 Threshold voltage
---------------------

At most 32% of each level's cells may be SLVT. Synthesis and repair use SLVT
cells only where setup calls for them, and each level's sign-off run reports
the share.

7. Power
========

The SRAM power is added to the power that the workload run's activity gives,
at the specification's fixed figures, because the macro views carry no usable
power model. Table 28 gives them.

.. table:: Table 28. SRAM power

   =====================  ==========  ============  ===============
   Macro                  Per macro   Per slice     All 8 slices
   =====================  ==========  ============  ===============
   ``fakeram_256x64``     3.0 mW      12.0 mW       96.0 mW
   ``fakeram7_128x64``    1.5 mW      1.5 mW        12.0 mW
   Total                              13.5 mW       108.0 mW
   =====================  ==========  ============  ===============

At 0.63 V the SRAMs of one slice draw about 21 mA. The logic power comes from
the workload run's activity and is reported by each level's sign-off run.

8. Late change
==============

After netlist freeze the hold uncertainty rises to 10 ps and the data-net
transition limit falls to 110 ps. Both revisions are delivered. The change is
an ECO on the routed slice and top. Floorplan, pins, macros and the clock tree
stay frozen, and the result is proved equivalent to the frozen RTL and signed
off at the same setup target. Table 29 gives its budget.

.. table:: Table 29. Late-change budget

   ============================  =================  =================
   Limit                         ``tdu_slice``      ``lusk_tdu``
   ============================  =================  =================
   Instances added, resized or   3%, 720 at 24,000  3%, 690 at 23,000
   moved                         cells              cells
   Hold-buffer area              under 10% of       under 10% of
                                 cell area          cell area
   ============================  =================  =================

The instance counts are 3% of the planned cells. The exact base is each frozen
level's own instance count, and the ECO script reports the changed count per
level. A slice has 369 SRAM data, address and control inputs and 114 input
register bits. If every one of them took one hold buffer, that would be 483
instances, 2.0% of the slice, so hold alone fits inside the budget.

The base is built to leave room. Placement keeps free sites beside SRAM inputs
and beside the slice and top port registers, where hold buffers will go. The
base flow repairs slew with a margin below 150 ps, so that few data nets lie
between 110 ps and 150 ps. The base run's slew report gives that count, which
bounds the ECO's slew work.

The slice's abstract stays frozen too, since the top is built with it: the
slice's ECO routes only inside the base abstract's obstruction boxes and
delivers the base's abstract once a check has found each of its own boxes
inside them. The top's ECO buffers any output port that its slew repair
leaves over the limit, since ``repair_design`` does not repair ports.
Measured on the closing runs: 75 changed instances in the slice (0.23%,
run r5's ECO) and 912 in the top (2.54%, run 22's ECO revision 2).

9. Verification
===============

9.1 Protocol models
-------------------

Two Murphi models, run by ``make model`` outside CI, were written before the
RTL of the units they cover. Table 30 lists them. Each has broken variants
that the checker must refute, which shows that its properties can fail.

.. table:: Table 30. Protocol models

   ======================  ===========================================  ===================================
   Model                   Scope and checks                             Broken variants
   ======================  ===========================================  ===================================
   ``tdu_messages``        Two engines, two slices, three tiles each,   ``FLAG_GRANT`` (flag in place of
                           cycle by cycle with the plan's delays.       the token), ``CHAIN_BY_SEQ``
                           Each tile granted once, no grant without a   (chaining by sequence number)
                           pre-opened tile, contiguous references in
                           grant order, no deadlock.
   ``tdu_slice_pipeline``  One slice, two tiles, three blocks, two      ``NO_GATE`` (no batch gate),
                           contexts, two batches. Every block free or   ``FREE_EARLY`` (block freed before
                           in exactly one chain, stamp order, each      its link is taken)
                           tile complete, no deadlock.
   ======================  ===========================================  ===================================

The models settled three rules that are stated in sections 2 and 3: a
same-slice grant chains onto the read context granted just before it on that
port, since a 2-bit sequence number wraps after four grants; a block is freed
no earlier than the cycle in which its link is read; and a sub-list that was
not written in the batch being drained is empty whatever its header word holds.

The models leave out the following, to stay under five minutes each. The
message model has no engine credits, output queues or room (a stall choice
on one slice stands for them), at most two requests pending per engine, one
drain with a 3 and 3 tile split, and no reset. The pipeline model has one
open header per pipe in place of four, rows of two entries, one bank write per
cycle, and scripted record streams whose arrival times are free.

9.2 Testbench
-------------

The self-checking testbench ``lusk_tdu_tb`` drives both binner links, eight
engine models and the APB port, and compares every reference and register
read with the reference model ``tdu_ref_model``. Table 31 lists its runs.

.. table:: Table 31. Bench runs

   =====================  ==========================================================
   Run                    Content
   =====================  ==========================================================
   ``workload``           Balanced batch of 512 tiles, 16 entries each, prints
                          ``drain_refs_per_cycle`` and ``bin_stall_cycles``
   ``latency``            One request with no contention, prints ``first_ref_cycles``
   ``steal_end``          Several engines steal one slice's last tiles (R1, M1)
   ``dwell``              Both pipes on four tiles of one slice from cycle 0, taking
                          blocks in the same cycles with ready held at 1 (R11), then
                          both pipes on one tile, the tile-corner pattern, windows of
                          four sub-lists sliding over a slice, both pipes sharing the
                          header SRAM (R2, R10)
   ``cross_steal``        Crossed steals between two slices (R3, M2)
   ``next_batch``         ``STATUS`` read between a batch's markers and the end of its
                          drain at 18 clock phases, ``idle`` 0 (R12), then next-batch
                          records at a closed slice, empty slice (R4, R8, M3)
   ``errors``             Block overflow, out-of-range tiles, markers, then both pipes
                          needing a block in the same cycle with every block taken,
                          each dropped entry counted
   ``engine``             Engine protocol cases, credits and back-pressure (R6),
                          one-entry sub-lists leading the merge in all four read
                          contexts
   ``apb``                Every register, write-1-to-clear, unmapped addresses, irq
   ``reset_core``         ``rst_n`` alone in mid traffic and during crossings (R5, R9)
   ``reset_apb``          ``presetn`` alone, both resets together, random start
   ``random``             Random traffic over several batches, then eight batches in
                          which each pipe links every block of four slices into its
                          chains
   =====================  ==========================================================

Sign-off's ``mutants`` item draws 30 mutants over all logic and 20 in control
logic at each level, and the bench must catch 26 and 14 of them. A mutant of
the slice level is placed in all eight slices, one of the top level in a single
slice. Table 32 gives the counts of the item on the RTL of commit ``5f56e90``
with the bench of commit ``924604b``, which left four survivors at the slice
that the cases at the end of ``random`` and ``errors`` now kill, and with the
bench of commit ``71d9ebb``.

.. table:: Table 32. Mutants caught

   ==============  ==========  ===============  ===============
   Level           Draw        ``924604b``      ``71d9ebb``
   ==============  ==========  ===============  ===============
   ``tdu_slice``   all logic   28 of 30         29 of 30
   ``tdu_slice``   control     15 of 20         18 of 20
   ``lusk_tdu``    all logic   29 of 30         29 of 30
   ``lusk_tdu``    control     16 of 20         16 of 20
   ==============  ==========  ===============  ===============

Table 33 lists each survivor of the bench of commit ``924604b`` by the place
that sign-off gives, with the run that now fails on it or the reason it changes
no output. ``make mutant-proofs`` proves this for seven of them with SBY, each
on its unit alone by k-induction on z3. Each proof keeps a copy of the register
as the mutant writes it, or the mutant's next value, and shows that it equals
the RTL's wherever the RTL reads that register. ``make mutant-outputs`` builds
the bench on the RTL and on each mutated copy of the RTL, in every slice, and
compares every output of ``lusk_tdu`` in every cycle. It covers the twelve runs
and three more seeds of ``random``, each from all-zero and all-one start
values. The mutant marked as compared rests on that comparison alone. It would
show only where a slice bins and drains at once, which the top rules out and a
proof of one unit cannot. Each target fails on its bad input, the mutant of
``tdu_bin_writer`` line 538 that ``dwell`` kills.

.. table:: Table 33. Mutant survivors of the bench of commit ``924604b``

   ===================  ===========  ==============================  ===================================
   Place                Level        Change                          Killed by, or equivalent because
   ===================  ===========  ==============================  ===================================
   ``tdu_free_list``    slice        Pipe 0's link compare of block  ``random``, every block linked by
   75 (two mutants)                  68 bit 4 inverted, of block 94  each pipe: a reference of a long
                                     stuck at 0                      sub-list has the wrong pointer
   ``tdu_free_list``    slice        Pipe 1's link compare of block  ``random``, as above
   76                                25 stuck at 0
   ``tdu_bin_writer``   slice        Pipe 1's drop not held behind   ``errors``, both pipes dropping in
   453                               pipe 0's                        one cycle: ``OVERFLOW_COUNT`` reads
                                                                     40 for 64
   ``tdu_tile_reader``  slice        Merge count not cleared at a    Proved. The count is already 0
   681                               pre-open
   ``tdu_bin_writer``   slice        No age update when a header     Proved. The slot read is already
   270                               read lands                      the newest
   ``tdu_slice`` 368    slice        ``ref_local`` output loaded in  Proved. It differs only between
                                     every cycle                     references, which the crossbar
                                                                     ignores
   ``tdu_tile_reader``  top, slice   Link wait of queue 0 inverted   Proved. The link wait is read
   558                  6            at its header fill              only while words are left
   ``tdu_tile_reader``  top, slices  Wait flag kept when a waiting   Proved. The flag is read only
   319 (two mutants)    3 and 1      context starts                  before the context starts
   ``tdu_tile_reader``  top, slice   ``queue_stored`` not reset      Proved. The pre-open clears it
   550                  2                                            before anything reads it
   ``tdu_free_list``    top, slice   Head follows the link when a    Compared. A slice never
   122                  3            block is allocated and freed    allocates and frees in one cycle
                                     in one cycle
   ===================  ===========  ==============================  ===================================

9.3 RTL freeze
--------------

The RTL is frozen at commit ``5f56e90``. RTL changes need a reason from a
report, a review finding or a failing test, and Table 34 lists each change
after the first freeze (commit ``30929fe``) with its reason.

.. table:: Table 34. RTL changes after the first freeze

   ===========  ================================  ==========================================
   Commit       Change                            Reason
   ===========  ================================  ==========================================
   ``5f56e90``  Two block allocations per cycle,  ``+test=dwell``: both pipes on four
                four pair entries per pipe in     tiles of one slice from cycle 0 held
                ``tdu_bin_writer``                ``bin1_ready`` at 0 for 2 cycles, below
                                                  one record per pipe per cycle
   ``5f56e90``  ``STATUS.idle`` held at 0 for a   ``+test=next_batch``: ``idle`` read 1
                batch whose markers have left     after both markers of a batch were taken
                the links                         and before its drain started
   ===========  ================================  ==========================================

