====================================
Lusk-TDU Interface Specification
====================================

1. Design
=========

Lusk-TDU takes binned primitive records from two geometry pipes, stores them
per tile in eight bin slices, and hands whole tiles to eight shader engines.
An engine asks for a tile with a request pulse and receives the tile's
primitive references, in stamp order, on its own credit-based port. It returns
the tile with a retire pulse when it has finished. Tiles are taken from a
shared pool, the engine's home slice first, so an engine that runs ahead
steals work from the fullest slice.

This document specifies everything seen at the ports and registers of the top
``lusk_tdu``. The structure, floorplan and budgets are in the Lusk-TDU
Specification. P is a pipe (0 or 1) and E an engine (0 to 7) throughout.

2. Ports
========

Table 1 lists the ports of ``lusk_tdu``. Every port except the APB group is
timed on ``clk``. Input and output delays are given outside the block, as a
share of the 1.111 ns period, in ``func``. In ``shift`` every port is held to
4 ns.

.. table:: Table 1. Ports

   ==========================  ===  =====  =======  =======================================
   Port                        Dir  Width  Budget   Function
   ==========================  ===  =====  =======  =======================================
   ``clk``                     in   1               core clock, 900 MHz
   ``rst_n``                   in   1               core reset, active low
   ``binP_valid``              in   1      400 ps   record offered on pipe P
   ``binP_data``               in   44     400 ps   record (Table 2)
   ``binP_ready``              out  1      400 ps   pipe P accepts a record this cycle
   ``engE_ready``              out  1      550 ps   engine E may pulse its inputs
   ``engE_req``                in   1      500 ps   request one tile
   ``engE_retire``             in   1      500 ps   retire the oldest tile in flight
   ``engE_credit``             in   1      500 ps   one reference buffer slot freed
   ``engE_ref_valid``          out  1      550 ps   reference on ``engE_ref_data``
   ``engE_ref_data``           out  40     550 ps   reference (Table 3)
   ``pclk``                    in   1               APB clock, 100 MHz
   ``presetn``                 in   1               APB reset, active low
   ``apb_sel``                 in   1      4 ns     APB select
   ``apb_enable``              in   1      4 ns     APB access phase
   ``apb_write``               in   1      4 ns     1 = write
   ``apb_addr``                in   12     4 ns     byte address
   ``apb_wdata``               in   32     4 ns     write data
   ``apb_rdata``               out  32     4 ns     read data
   ``apb_ready``               out  1      4 ns     access complete
   ``apb_slverr``              out  1      4 ns     access error
   ``apb_irq``                 out  1      4 ns     interrupt, level, on ``pclk``
   ``scan_en``                 in   1               scan shift enable
   ``scan_in``                 in   18              scan chain inputs
   ``scan_out``                out  18              scan chain outputs
   ==========================  ===  =====  =======  =======================================

``scan_en`` must be 0 in ``func``. Scan chains 0 to 16 shift on ``clk`` and
chain 17 on ``pclk``. The scan ports have no gates. Each ``scan_in`` bit goes
straight to its chain's first scan input, which its flip-flop selects only
while ``scan_en`` is 1, and each ``scan_out`` bit follows the last flip-flop
of its chain in every mode, so it toggles in ``func`` as well and carries no
meaning there.

3. Binner links
===============

3.1 Transfers
-------------

Each pipe has one valid and ready link. A record is transferred at a rising
edge of ``clk`` at which ``binP_valid`` and ``binP_ready`` are both 1. The
binner may raise ``binP_valid`` without waiting for ``binP_ready``, and once it
is raised it must hold it, with ``binP_data`` unchanged, until the transfer.
``binP_ready`` does not depend on ``binP_valid`` in the same cycle.

Each link takes up to one record per cycle. Behind the link, each slice has an
8-entry queue per pipe and appends one record per pipe per cycle while each
pipe's records stay within four open sub-lists of that slice, as when both
pipes dwell on one tile or on a 2x2 tile corner. A record that reopens a
sub-list written back earlier in the batch waits about three cycles in the
slice. The link stalls only when a slice queue is full, which also happens
while a slice holds the next batch's records (section 3.2) and for 128 cycles
after ``rst_n`` (section 8.2).

Table 2 gives the record format.

.. table:: Table 2. Binner record

   ========  ===========  ==================================================
   Bits      Field        Meaning
   ========  ===========  ==================================================
   43:32     ``tile``     tile number, 0 to 511, or 0xFFF for a marker
   31:12     ``pointer``  primitive pointer
   11:0      ``stamp``    batch sequence stamp
   ========  ===========  ==================================================

3.2 Batches and markers
-----------------------

Tile 0xFFF is the pipe's end-of-batch marker, and its other fields are
ignored. The k-th marker of pipe 0 and the k-th marker of pipe 1 end batch k,
counted from 0 after ``rst_n``. A batch is binned when both of its markers have
been taken. Every record between a pipe's markers belongs to that batch,
including a record for a tile that is draining at the time.

A pipe may send the next batch's records straight after its marker. A slice
holds them in its queue, untouched, until the drain of the previous batch has
been announced and every tile that the slice owns in that batch has been
closed. Before the first drain after ``rst_n`` there is no wait.

A record with a tile number from 512 to 4094 is dropped when it reaches the
head of the link's input buffer, in link order, so behind a record that waits
for a full slice queue it is counted only once the link moves on. It sets
``ERROR.tile_range`` and adds one to ``RANGE_COUNT``.

3.3 Stamps
----------

Within a batch, the stamps of each pipe must be non-decreasing in link order.
Stamps are compared as unsigned 12-bit numbers, with no wrap. The two pipes'
stamps need no relation to each other, and a new batch may start from any
stamp.

3.4 Capacity
------------

A tile belongs to slice ``tile[2:0] ^ tile[7:5]``. Each slice stores up to 128
blocks of 16 entries for one batch. The entries that pipe P sends for one tile
form a sub-list, and a sub-list of n entries takes ``ceil((n-1)/16)`` blocks,
so a single entry takes none. An entry that needs a block when the slice has
none free is dropped. It sets ``ERROR.overflow`` and adds one to
``OVERFLOW_COUNT``, and the batch drains without it. Which entries are dropped
depends on the cycles in which the two pipes' records reach the slice, so the
order between pipes at the last free block is free. Every other entry is
delivered.

4. Engine ports
===============

4.1 Ready
---------

``engE_ready`` is 1 when the top can take the engine's pulses. It falls at the
edge at which ``rst_n`` is asserted, through a combinational gate, and rises at
the third rising edge of ``clk`` after ``rst_n`` rises. While it is 0, the
engine must not pulse ``engE_req``, ``engE_retire`` or ``engE_credit``, and it
must clear its reference buffer, set its credit count back to 8 and its count
of requested tiles back to 0. The engine ignores ``engE_ref_valid`` while
``engE_ready`` is 0. A pulse sent while ``engE_ready`` is 0 may be lost.

4.2 Requests and retires
------------------------

Each input is sampled at every rising edge of ``clk``, and each cycle in which
it is 1 counts as one pulse. The engine pulses ``engE_req`` once for each tile
it wants and ``engE_retire`` once for each tile it has finished, oldest first.
It may have at most four tiles requested and not retired. A request beyond
four is dropped. It sets ``ERROR.request_drop`` and adds one to
``DROP_COUNT``. A retire with no tile granted and not retired is ignored. It
sets ``ERROR.stray_retire`` and adds one to ``STRAY_COUNT``. A retire of a
tile whose references have not all arrived is not detected, and the engine
must not send one.

Each request that is taken is granted one tile of the batch being drained.
A request taken while no batch is draining waits for the next drain, and
pending requests are kept from one drain to the next.

4.3 References
--------------

Table 3 gives the reference format.

.. table:: Table 3. Reference

   ========  ===========  ==================================================
   Bits      Field        Meaning
   ========  ===========  ==================================================
   39:34     ``batch``    batch number modulo 64, 0 for the first after reset
   33        ``first``    first reference of the tile
   32        ``last``     last reference of the tile
   31:20     ``tile``     tile number, 0 to 511 (bits 31:29 always 0)
   19:0      ``pointer``  primitive pointer of the entry
   ========  ===========  ==================================================

A reference is transferred in each cycle in which ``engE_ref_valid`` is 1.
There is no back pressure other than credits. Each port starts with 8 credits
after ``rst_n``. The top spends one credit per reference, sends a reference
only while it holds a credit, and gains one credit for each ``engE_credit``
pulse. The engine's buffer holds 8 references, and it must never return more
credits than references it has taken. A credit that would raise a port above 8
is an engine error with an undefined result. A tile with a single entry has
``first`` and ``last`` set on the same reference. An empty tile is never
granted. ``engE_ref_data`` holds its last value while ``engE_ref_valid`` is 0,
and is 0 after ``rst_n``.

5. Distribution and order
=========================

5.1 Grants
----------

In each cycle the top grants at most one tile, to one engine. It picks among
the engines that have a pending request and fewer than four tiles granted and
not retired, round robin. The search starts at the engine above the one granted
last, or at engine 0 after ``rst_n``, and wraps around. The engine gets the
next tile of its home slice (slice E for engine E) when that slice has one
ready. Otherwise it gets the next tile of the victim, the slice with the most
entries not yet granted among those with a tile ready, as seen one cycle
earlier. Among slices with equal counts the lower slice number is the victim.
When the victim's ready tile was granted in that earlier cycle, no tile is
granted to that engine in this cycle. The search goes on to the next engine in
round-robin order.

Each slice makes its non-empty tiles ready one at a time, in ascending tile
number among the tiles that it owns. A slice's tiles are therefore granted in
that order, whichever engines take them.

5.2 Reference order
-------------------

The following rules give the order of references. A testbench can check each
of them directly.

1. Every entry of a binned batch that is not dropped is delivered exactly
   once, on the port of the engine that was granted its tile.
2. Every non-empty tile of a batch is granted exactly once.
3. The references of one tile are contiguous on the port, from a reference
   with ``first`` set to one with ``last`` set.
4. Within a tile, references are in stamp order. Between the two pipes the
   lower stamp comes first, and pipe 0 first on equal stamps. Within one pipe
   the link order is kept.
5. Tiles arrive on a port in the order of the engine's requests.
6. No tile of batch N+1 is granted until every tile of batch N has been
   granted and retired. The ``batch`` field steps by one, modulo 64, from
   one drain to the next.

5.3 Drains
----------

A drain of batch N starts when every slice has binned N, every tile of batch
N-1 has been retired, and ``CONTROL.drain_hold`` is 0. A batch with no entries
at all starts and ends its drain without a grant. ``BATCH_COUNT`` counts
completed drains. A drain ends once the last tile of its batch has been
retired, and ``STATUS.batch`` then steps by one.

5.4 Latency and throughput
--------------------------

Table 4 gives the port-level latencies. Cycle counts run from the cycle in
which the input is 1 to the cycle in which the output is 1.

.. table:: Table 4. Latency and throughput

   ==============================  ===========  ==========================================
   Quantity                        Value        Condition
   ==============================  ===========  ==========================================
   Request to first reference      9 cycles     home tile ready, credits held, no other
                                                engine picked, port idle
   Credit to next reference        3 cycles     port with no credit and a reference waiting
   ``rst_n`` rise to ready         3 edges      ``binP_ready`` and ``engE_ready``,
                                                counted from the first edge that
                                                samples ``rst_n`` high
   References per port             1 per cycle  credits held
   References, all ports           >= 7 per     balanced batch, all engines requesting
                                   cycle
   Records per pipe                1 per cycle  no drain running
   ==============================  ===========  ==========================================

6. Meeting requests
===================

Table 5 gives the outcome wherever two requests meet on one address or
resource, or states that the order is free.

.. table:: Table 5. Outcomes of meeting requests

   ===========================================  =============================================
   Meeting                                      Outcome
   ===========================================  =============================================
   Two or more engines can be served in one     One is granted, round robin from the engine
   cycle, for the same slice's tile or not      above the last granted. The others wait.
   Engine's victim lost its tile to a grant in  No grant to that engine in this cycle. The
   the previous cycle                           search goes on to the next engine in
                                                round-robin order.
   Retire and request of one engine in one      The retire applies first, so the request is
   cycle                                        taken even with four tiles outstanding.
   Stray retire and request in one cycle        The retire is ignored and flagged, the request
                                                is handled as if alone.
   Retire in the cycle of a grant to the same   The retire cannot retire the tile granted in
   engine                                       that cycle. With no earlier tile in flight it
                                                is stray.
   Request and grant for one engine in one      A request taken in a cycle can be granted in
   cycle                                        the same cycle.
   Requests while no batch drains               Held as pending and served once the next
                                                drain's tiles are ready.
   Records of both pipes for one tile in one    Each joins its own pipe's sub-list. Their
   cycle                                        order at the engine follows the stamps.
   Record for a tile that is draining           It belongs to the next batch and is held in
                                                the slice until the slice's drain is complete.
   Record of batch N+1 at a slice with no       Held until the drain of N is announced and
   tile in batch N                              its (empty) tile set is closed.
   Both pipes need the last free block          Pipe 0 gets it and pipe 1's entry is dropped.
                                                Which cycle each pipe's record reaches the
                                                slice is free, so the dropped entry is free.
   Marker on one pipe while the other pipe      The other pipe's records belong to the batch
   still sends records                          until its own marker.
   Credit pulse and reference in one cycle      Both count. The returned credit can carry a
                                                reference three cycles later.
   Error event and write 1 to clear of its      The flag stays set.
   ``ERROR`` bit in one ``clk`` cycle
   Event and clearing write of its counter in   The count becomes the number of events of
   one ``clk`` cycle                            that cycle.
   Event and read of its counter                The read returns the count before or after
                                                the event. The order is free.
   Write of ``CONTROL.drain_hold`` = 1 and a    The drain starts. The order is free, because
   drain start in one ``clk`` cycle             an APB access reaches ``clk`` at a cycle that
                                                APB cannot choose.
   ``rst_n`` asserted and a transfer in one     No transfer. ``binP_ready`` and ``engE_ready``
   cycle                                        fall with ``rst_n``.
   ===========================================  =============================================

7. APB registers
================

7.1 Bus
-------

The APB slave follows APB3 on ``pclk`` without ``pstrb`` or ``pprot``. An
access starts at a ``pclk`` edge at which ``apb_sel`` is 1, in the setup or
the access phase, once the previous access has finished its crossing.
``apb_enable`` is not read. The access ends in the cycle in which
``apb_ready`` is 1, which lasts exactly one ``pclk`` cycle. ``apb_rdata`` and
``apb_slverr`` are valid while ``apb_ready`` is 1 and 0 otherwise, and
``apb_rdata`` is 0 on writes. Every register lives in the ``clk`` domain, and
a mapped access is carried to ``clk`` and back by a handshake. Its
``apb_ready`` is 1 in the third ``pclk`` cycle after the start edge, or the
fourth when the acknowledge just misses an edge. An unmapped access has
``apb_ready`` in the first cycle. After a mapped access the next one starts
about 2 cycles later, so back-to-back mapped accesses take about 6 cycles
each. A testbench must wait for ``apb_ready`` and not count cycles. A read
samples all 32 bits in one ``clk`` cycle, and only ``apb_wdata[3:0]`` is used
by any register.

Accesses are decoded on all 12 address bits. An address not in Table 6, or with
``apb_addr[1:0]`` not 0, is unmapped. An unmapped access ends with
``apb_slverr`` = 1 and ``apb_rdata`` = 0, changes nothing, and does not wait
for ``clk``. A write to a read-only register is ignored without an error.

7.2 Register map
----------------

Table 6 gives the registers. Offsets are in bytes. Reset values apply after
``rst_n``, and ``presetn`` does not change any register. Unlisted bits read 0
and ignore writes. ``STATUS.idle`` reads 1 from the second ``clk`` cycle after
the core leaves reset.

.. table:: Table 6. Register map

   ======  ==================  ======  ==========  ======  ==================================================
   Offset  Register            Access  Reset       Bits    Function
   ======  ==================  ======  ==========  ======  ==================================================
   0x000   ``CONTROL``         RW      0x00000000  0       ``drain_hold``: 1 = no new drain starts. A
                                                           running drain continues to its end.
   0x004   ``STATUS``          RO      0x00000200  5:0     ``batch``: the batch draining now, or the next
                                                           to drain when none is draining
                                                   8       ``draining``: a drain has started and not all of
                                                           its tiles are granted and retired
                                                   9       ``idle``: not draining, no binned batch waiting,
                                                           both link input registers empty and every slice
                                                           record queue empty
   0x008   ``ERROR``           RW1C    0x00000000  0       ``tile_range``: a record with tile 512 to 4094
                                                           was dropped
                                                   1       ``overflow``: a slice dropped an entry for lack
                                                           of a block
                                                   2       ``request_drop``: an engine request beyond four
                                                           tiles was dropped
                                                   3       ``stray_retire``: a retire with no tile in
                                                           flight was ignored
   0x00C   ``IRQ_ENABLE``      RW      0x00000000  3:0     one enable per ``ERROR`` bit
   0x010   ``RANGE_COUNT``     RC-W    0x00000000  15:0    records dropped for their tile number, both pipes
   0x014   ``OVERFLOW_COUNT``  RC-W    0x00000000  15:0    entries dropped for lack of a block, all slices
   0x018   ``DROP_COUNT``      RC-W    0x00000000  15:0    requests dropped, all engines
   0x01C   ``STRAY_COUNT``     RC-W    0x00000000  15:0    stray retires ignored, all engines
   0x020   ``BATCH_COUNT``     RC-W    0x00000000  15:0    drains completed
   ======  ==================  ======  ==========  ======  ==================================================

Access types are RW (read and write), RO (read only), RW1C (write 1 to clear a
bit) and RC-W (read the count, and a write of any value clears it). Every
counter saturates at 0xFFFF. Several events of one kind in one ``clk`` cycle,
from both pipes or from several engines or slices, add that many to the
counter.

7.3 Interrupt
-------------

``apb_irq`` is the OR of ``ERROR & IRQ_ENABLE``. It is registered in ``clk``,
synchronized into ``pclk`` and registered once more there. It is a level and
stays 1 until software clears the ``ERROR`` bits or the enables. It follows an
error event after a few ``clk`` cycles and 2 to 3 ``pclk`` cycles, and falls
within 3 ``pclk`` cycles after the clearing access ends. It is 0 while
``presetn`` is 0.

8. Resets
=========

8.1 Reset lengths
-----------------

Both resets are asserted asynchronously and released through a reset
synchronizer, and each clock must run during its reset. Table 7 gives the
minimum lengths.

.. table:: Table 7. Minimum reset lengths

   ===========  ==========================================  =====================
   Reset        Minimum                                     At 900 and 100 MHz
   ===========  ==========================================  =====================
   ``rst_n``    16 ``clk`` cycles and 4 ``pclk`` cycles,     36 ``clk`` cycles
                whichever is longer
   ``presetn``  4 ``pclk`` cycles and 16 ``clk`` cycles,     4 ``pclk`` cycles
                whichever is longer
   ===========  ==========================================  =====================

The 16 ``clk`` cycles cover the reset synchronizer, the registered reset
that each slice receives and the pipelines that it must clear. The 4 ``pclk``
cycles of ``rst_n`` let the APB side see or miss an acknowledge that the core
raised just before its reset, before the core looks at the request again, so
that no access is performed twice. The 4 ``pclk`` cycles of ``presetn`` let a
request that the reset cut short be acknowledged and returned to idle before
a new access can start.

8.2 Core reset alone
--------------------

``rst_n`` alone returns the whole core to its reset state: link receivers,
scheduler, crossbar, every slice and every register of Table 6. Every record
and reference that the block holds is discarded, the batch number returns to
0 and every port returns to 8 credits. ``binP_ready`` and ``engE_ready`` fall
at the edge at which ``rst_n`` is asserted and rise at the third rising edge
of ``clk`` after it rises. Until ``engE_ready`` is 1 the references on a port
must be ignored. ``engE_ref_valid`` is 0 from the first rising edge of
``clk`` after ``rst_n`` is asserted.

After the reset each slice builds its free list in 128 cycles. During that
time a link takes up to eight records per slice queue and two more in its own
input buffer, and then stalls until binning starts.

The APB side keeps running. An access in progress is held with ``apb_ready``
at 0 while the core is in reset and then completes on the reset values (a read
of ``STATUS`` returns 0x00000000, because ``idle`` is still 0). If the
core performed it before the reset, it completes with the value read then,
and its write is undone by the reset. Either outcome is legal, and an access
is never performed twice. ``apb_irq`` falls within 3 ``pclk`` cycles after the
core's flags clear. After ``rst_n`` rises, an access completes once the core
has left reset (2 ``clk`` cycles).

8.3 APB reset alone
-------------------

``presetn`` alone resets only the APB side: the handshake state,
``apb_rdata``, ``apb_ready``, ``apb_slverr`` and the ``pclk`` stage of
``apb_irq``. No register, counter or core state changes, and binning and
draining go on. ``apb_ready`` is 0 from the edge at which ``presetn`` is
asserted. An access in progress is abandoned on the APB side, and its write
either takes effect whole in the core or not at all. After ``presetn`` rises,
an access can start in the first ``pclk`` cycle. It is held with
``apb_ready`` = 0 until the APB side has left reset (2 ``pclk`` cycles) and
any earlier handshake has returned to idle, and then completes normally.

8.4 Both resets
---------------

With both resets asserted, the block returns to the state of sections 8.2 and
8.3 together. The resets may be released in either order and at any time
relative to each other, each after its minimum length.
