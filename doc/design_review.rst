=======================
Lusk-TDU Design Review
=======================

1. Findings
===========

The architecture went through two design reviews against the requirements, each
working concrete cases through it. Every finding came with a failing case and
is fixed in the Lusk-TDU Specification. Table 1 lists them with the run that
covers each. Bench runs are named by their ``+test`` argument. Rows R1 to R7
come from the first review, R8 to R10 from the second, M1 to M6 from
the protocol models (section 9 of the Lusk-TDU Specification), and R11 to R13
from directed cases worked against the interface and the constraints after
release 1.1.

.. list-table:: Table 1. Review findings
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The pre-opened flag reached the scheduler through registers, so grants
       in the next three cycles still saw it. Two engines that steal from
       slice 7's last tile in consecutive cycles are both granted it. The
       second waits for ever for a tile that does not exist, so the batch
       never ends.
     - Serious
     - One availability token per slice. A grant takes it and only the
       slice's next pre-open returns it. A victim whose token is gone is
       skipped for that cycle.
     - Message model. ``+test=steal_end`` (several engines steal one slice's
       last tiles, and an engine requests twice while its home slice holds
       one tile).
   * - R2
     - Each record took a read and a write of the single-port header SRAM,
       with the pipes in turn. Both pipes sending 32 records to tile 37 take
       about 100 cycles instead of 32.
     - Serious
     - One append path per pipe, with its open headers in flip-flops. The
       header SRAM is used only on a change of sub-list and at a marker.
     - ``+test=dwell`` (both pipes on one tile, no stall cycle allowed) and
       ``bin_stall_cycles`` of ``+test=workload``.
   * - R3
     - A per-slice ready vector cannot mark tile boundaries. Port 1 is granted
       A from slice 1, X from slice 2, then B from slice 1. Slice 1 either
       sends B before X, or holds it and deadlocks when two slices steal from
       each other. Waiting out the loop after each tile gives 6.7 references
       per cycle, below 7.
     - Serious
     - Each grant carries a 2-bit sequence number and a same-slice bit, and
       the top publishes the sequence number that each port awaits.
     - Message model. ``+test=cross_steal``. ``drain_refs_per_cycle`` of
       ``+test=workload``.
   * - R4
     - Slice 0 closes its last tile of batch N while others still drain. A
       record of N+1 for tile 0 is appended, pre-opened with a count of 1 and
       granted within N. Its later records leak blocks and tile 0 of both
       batches overlap at the engines.
     - Serious
     - The reader opens only tiles of the batch being drained, from the
       non-empty vector taken when the drain is announced. Drains are
       announced with the batch's low bit and tokens carry it.
     - Pipeline model. ``+test=next_batch``.
   * - R5
     - ``rst_n`` alone is asserted between the core offering a status word
       and the APB side sampling it. The holding register clears and the read
       returns 0 without an error. Separately, ``binP_ready`` stays 1 at the
       first edge after ``rst_n`` falls and a record is taken by a receiver in
       reset.
     - Moderate
     - Words held across a crossing sit in registers without reset. The
       ready outputs are gated by the raw reset. The outcome of each reset
       alone is specified.
     - ``+test=reset_core`` and ``+test=reset_apb`` (each reset alone, in
       every cycle of a crossing, with an access in the first cycle after).
   * - R6
     - An engine with four tiles in flight pulses retire and request in the
       same cycle, which is legal. Checked before the retire, the request is
       dropped and the engine waits for a tile never queued. A stray retire
       wraps a 3-bit counter to 7 and the engine is never served again.
     - Moderate
     - A retire applies before a request or grant of the same cycle. A retire
       with nothing in flight is ignored, counted and flagged.
     - ``+test=engine`` (protocol cases, the same-cycle pair included).
   * - R7
     - All three B-column buses and ``bin0`` shared the channel between B2 and
       the notch, 493 signals on about 527 usable tracks, and 150% of M4 and
       M6 alone.
     - Moderate
     - The record buses are broadcast. The B1 and B0 buses take their own
       channels and the column gap, and the specification gives each
       channel's load against its tracks.
     - The top's channel usage at first placement and its global-route
       congestion report.
   * - R8
     - A slice with no tile in batch N finds its batch gate (every non-empty
       tile of N closed) already open. It bins batch N+1 before the drain of
       N is announced, takes N+1's tiles as its non-empty vector and drains
       them as batch N.
     - Serious
     - Every record and marker of N+1 stays in the slice queues until the
       drain of N has been announced, its non-empty vector taken and every
       tile in it closed.
     - ``+test=next_batch``.
   * - R9
     - Engine ports have no handshake. A request pulsed while the scheduler
       is still held by its reset synchronizer is lost, and the engine waits
       for ever. A core reset in mid-traffic gives the port 8 credits while
       the engine's buffer still holds references, so up to 14 references
       meet its 8 entries.
     - Serious
     - Output ``engE_ready``, low from the assertion of ``rst_n`` until the
       scheduler can take pulses. The engine pulses only while it is high and
       clears its buffer, credits and tile count while it is low.
     - ``+test=reset_core``, which resets the core in mid-traffic and pulses
       every engine input in the first cycle that ``engE_ready`` allows.
   * - R10
     - Small primitives on the corner of tiles 0, 1, 32 and 33 make each pipe
       alternate between two sub-lists in each of slices 0 and 1. Each switch
       costs two header SRAM cycles, and binning falls to half rate.
     - Moderate
     - Four open headers per pipe per slice, replaced least recently used.
     - ``+test=dwell`` (the corner pattern, no stall cycle allowed).
   * - M1
     - Message model with a pre-opened flag in place of the token: a grant
       reaches a slice that has no pre-opened tile.
     - Serious
     - The token of R1. The model's broken variant keeps the flag and must
       fail.
     - ``make model`` (variant ``FLAG_GRANT``). ``+test=steal_end``.
   * - M2
     - Message model with chaining decided by comparing 2-bit sequence
       numbers against the last tile a slice sent on the port. After four
       grants the number wraps, and a tile chains onto an older one and
       overtakes a tile of another slice.
     - Serious
     - A same-slice grant chains onto the context granted just before it on
       that port, while that context is still granted or sending (a
       per-port owner register in the tile reader).
     - ``make model`` (variant ``CHAIN_BY_SEQ``). ``+test=cross_steal``.
   * - M3
     - Pipeline model with the batch gate removed: a reference of another
       tile or batch leaves the slice.
     - Serious
     - The batch gate of R8.
     - ``make model`` (variant ``NO_GATE``). ``+test=next_batch``.
   * - M4
     - Pipeline model with a block freed before its link is taken: the chain
       link is lost.
     - Serious
     - A block's link is taken no later than the cycle its last word lands in
       a prefetch queue, and the block is freed in that cycle or later.
     - ``make model`` (variant ``FREE_EARLY``). ``+test=workload`` and
       ``+test=random`` (every block back on the free list).
   * - M5
     - A sub-list header not written in the batch being drained still holds
       an older batch's word.
     - Moderate
     - The touched vector of the batch is kept until its drain ends, and the
       reader takes an untouched sub-list as empty.
     - ``+test=next_batch`` and ``+test=random`` (several batches).
   * - M6
     - With the batch gate in place, no read context can hold blocks while
       binning runs, so the plan's wait for a held block never happens.
     - Note
     - An append that finds no free block is dropped at once, counted and
       flagged.
     - ``+test=errors`` (overflow).
   * - R11
     - Both pipes send to tiles 81, 89, 96 and 104 (slice 3) in turn from
       cycle 0. In cycles 4 to 7 both need their sub-lists' first blocks,
       and the free list gave one block per cycle, pipe 0 first. The eight
       first pairs also reach one bank in four cycles, more than the two
       two-entry pair buffers hold. Pipe 1 lost cycles that it never
       regains, and ``bin1_ready`` fell for 2 cycles, below one record per
       pipe per cycle.
     - Serious
     - The free list gives up to two blocks per cycle (the head and the
       block after it), and each pipe's pair buffer holds four entries
       (Lusk-TDU Specification, section 2.3).
     - ``+test=dwell``, whose first case has both ready outputs 1 in every
       cycle. ``bin_stall_cycles`` of ``+test=workload``.
   * - R12
     - Once both markers of a batch have left the links and the slice
       queues, nothing kept ``idle`` at 0 until the slices had written back
       their open headers and reported the batch binned. With 32 tiles of
       one to three records each, a ``STATUS`` read that started 6.9 to
       15.5 cycles after the second marker returned 0x00000204 (``idle`` 1)
       with the batch about to drain.
     - Moderate
     - The top counts the markers sent to the slices per pipe, less the
       drains started, and ``idle`` stays 0 while both counts are above 0.
     - ``+test=next_batch``, whose first case reads ``STATUS`` at 18 clock
       phases from the markers to the end of the drain.
   * - R13
     - The constraints bounded ``presetn`` only to its synchronizer. Its
       path through the APB reset gate to ``apb_ready``, ``apb_slverr``,
       ``apb_rdata`` and ``apb_irq`` was timed as a ``pclk`` input at
       500 ps against the 4 ns output budget, about 5.5 ns inside the
       block, where the specification bounds it by 1.111 ns.
     - Moderate
     - ``presetn`` is timed against ``pclk`` so that 1.111 ns remain from
       pin to pin ahead of the 4 ns outside budget, and a virtual clock
       launches it at its pin for the synchronizer's bound (Lusk-TDU
       Integration Notes, section 3.2).
     - ``make check-reset-bound`` on both top revisions, and sign-off's
       timing; the reserved bits ``apb_rdata[31:16]``, which synthesis
       ties low, pass as constants traced to their tie cells. ``make
       check-reset-bound-bad`` fails on the former lines, and on two read
       bits with neither a path from ``presetn`` nor a tie cell. In the
       build of commit ``3f65f66`` (``runs/rtl_5f56e90_build2.rst``) the
       top's base passes it (worst slack 251.5 ps, at ``apb_rdata[7]``)
       and sign-off's timing; the late change's layout did not finish
       there, so that revision is not yet judged.


2. Noted without a fault
========================

Table 2 lists two budget corrections that needed no change to the design.

.. list-table:: Table 2. Notes
   :header-rows: 1
   :widths: 5 60 35

   * - Row
     - Note
     - Covered by
   * - N1
     - The header-loop budget counted the SRAM clock to output twice. About
       790 ps is left for logic, wire and setup after an SRAM output, not
       600 ps.
     - Setup at SRAM output paths in the slice's sign-off run.
   * - N2
     - The top's static drop is estimated at about 1.8% against its 2% share,
       so the bump pitch and the M8 and M9 mesh need care.
     - Static IR drop in the top's sign-off run.


3. Layout findings
==================

Table 3 lists the findings of the layout runs that changed the design or its
flow, with the run that covers each. The run records in ``runs/`` give the
tools' lines and the figures before and after.

.. list-table:: Table 3. Layout findings
   :header-rows: 1
   :widths: 5 40 30 25

   * - Row
     - Finding
     - Change
     - Covered by
   * - P1
     - The slice broke two V1 rules of the deck (84 V1.S.3 and 44
       V1.M1.EN.1 markers in run r4): pin cuts 27 nm from rail vias whose M2
       ends exactly 5 nm past their cuts, and the grid's bare single-cut via
       used on clock gate enable pins.
     - M2 end-caps on every rail via, and a V1 enclosure rule given to the
       router for the routing stage only.
     - Slice run r5, whole sign-off (SIGNOFF PASS).
   * - P2
     - The top's scan port gates, added after placement, were not in the
       RTL, so equivalence and RTL comparison differed at 16 slice scan
       inputs, and a net naming fault left 16 loops.
     - Gates removed. Setup from ``scan_in`` is false in ``func`` with a
       structural proof (the scan false-path check), hold stays timed.
     - Top run 19b, sign-off (structure, equiv, rtl pass);
       ``make checks`` (scan false-path check).
   * - P3
     - Core-clock skew across both levels was 199.3 ps at SS (run 13): a few
       leaves behind chains of clock-wire repeaters, and slices balanced
       against a mean that counted the ``pclk`` registers.
     - After the tree, late leaves move onto nearby tree nets, early leaves
       and slice clock pins get delay, and the register tree's root waits for
       the latest slice.
     - Top run 19b, flat timing: 77.7 ps at SS, 60.6 ps at FF.
   * - P4
     - Flat hold at FF read -10.2 ps on slice outputs into top registers
       that the slice's view showed as met.
     - Hold margin 20 ps at the top; views written one corner a session.
     - Top run 19b, flat timing: hold +2.1 ps at FF, +10.7 ps at SS.
   * - P5
     - 59 ports met logic with no buffer.
     - A buffer beside every such port, placed before global placement.
     - Top run 19b, sign-off (electrical port buffers).
   * - P6
     - Static drop 3.32% and 3.39% against the top's 2%: sign-off draws each
       slice's current on its supply straps along the slice's centre line.
     - M7 straps and a VDD and a VSS bump over each slice's centre line, M8
       and M9 at 5.2 um.
     - Top run 19b, sign-off (ir).
   * - P7
     - The scan chains' output paths from the far slices to the south edge
       miss the 550 ps port budget in ``func`` (-111.4 ps at
       ``scan_out[14]``).
     - The ports' 500 and 550 ps budgets bind from placement on, and the
       repair stage on the routed database repairs them with extracted
       wires.
     - Top run 20, sign-off (slack).
   * - P8
     - The tree balancing moved up to 30 late leaves onto one tree net in a
       round, read before the moves, and 284 registers at the south edge
       then arrived 108 ps after the mean (run 20's first tree). Where no
       leaf had a net of the right arrival within reach, 85 registers stayed
       113 ps late below a chain of clock-wire repeaters.
     - A tree net takes one moved leaf a round; a subtree 40 ps late or more
       moves whole; five rounds of early-leaf delay.
     - Top run 20, flat timing (skew).
   * - P9
     - The late change's detailed route stopped three times on pins of
       unchanged cells without access points (DRT-1231) when only the
       touched nets were routed again.
     - The slice's ECO routes every signal net but the clock's again from
       the global routes.
     - ECO revision of the slice, whole sign-off.
   * - P10
     - The repair stage on the routed top removed a buffer, whose load then
       joined a net that kept its old wire: one net open at a buffer input
       (sign-off's LVS and parasitics items, 403 ps of slew behind it).
     - Every net whose pins changed is routed again, in the repair stage and
       in the top's late change.
     - Top run 20, sign-off (lvs, parasitics, electrical).
   * - P11
     - Clock pins up to 128.3 ps at the ends of long tree wires left by the
       tree's balancing, which a stronger driver did not mend.
     - Open. Driver upsizing took 20 pins (158.6 ps) to 11 (128.3 ps). A
       repeater halfway to each slow load took them to one pin (109.9 ps)
       but moved the engine output registers 58 ps before the mean (port
       skew) and was taken out again. In runs 21 and 22 the repair stage's second
       round removed the idle repeater and upsized one more driver; the
       nets left over 80 ps already have the strongest driver, and their
       resistance is that of 70 to 205 um of M5 and M7. That round's
       upsizing also cost 3.5 ps at the earliest registers (flat skew
       103.1 ps at SS).
     - Top runs 20 and 22, ``make checks`` (clock slew and skew, failing).
   * - P12
     - The slice's timing view gives one clock-to-output arc per output,
       from the latest arrival (``write_timing_model`` keeps no early
       value): 230.0 ps from a slice's clock pin to ``bin_entries[2]`` at FF
       where flat timing reads 213.7 ps, so the top's hold repair, timed by
       the view, left -11.0 ps in flat timing (run 20).
     - The repair stage and the top's late change time the slices' arcs
       early at 0.87 instead of the constraints' 0.95; sign-off reads the
       constraints alone.
     - Top run 22, ``make checks`` (flat timing: hold +2.6 ps at FF).
   * - P13
     - The repair stage repaired on placement estimates for the nets it
       changed and only reported after its route: one net routed round a
       220 um loop read 403 ps, and hold at FF fell from +20.0 ps at the
       estimate to +4.5 ps after the route (run 20). A net from a strong
       buffer whose wire ran 77 um on M2 and M3 read 160.3 ps after two
       rounds, since ``repair_design`` judges a wire by its own estimate
       (run 21).
     - A second round on the stage's own extraction, routing again only
       what it touches, with a buffer halfway to the loads of any data net
       still slow after ``repair_design``; the first route is extracted in
       a process of its own, since extraction takes the router's patches
       off the wires (run 21's layout read 24,824 minimum-area markers).
     - Top run 22, sign-off (electrical, routing).
   * - P14
     - The slice's late change, with every signal net routed again, put an
       M2 wire on the track at y = 0.225 um, under the lower edge of the base
       abstract's obstruction box (0.256 um), so the ECO slice's abstract
       differed from the one the top was built with; the top's late change
       was made with the base's abstract and sign-off's ``macros`` check
       failed on it (first ECO revision on top run 22).
     - The slice's ECO blocks, on every routing layer while it routes, the
       bands of the die outside the base's obstruction box that hold no
       signal pin, and frees them before its views; the top's ECO requires
       the ECO slice's abstract to equal the base top's byte for byte.
     - Slice ECO, third revision (abstract equal to the base top's); top
       ECO revision 2 on run 22, sign-off (macros).
   * - P15
     - ``repair_design`` left output ports alone: after the late change's
       second round, 38 output ports read over the repair's 101.2 ps and
       four over 110 ps (``eng7_ref_data[39]`` 112.3 ps from a ``BUFx2``
       port buffer).
     - The second round gives each output port still over the margin's
       limit a ``BUFx6f`` halfway from its driver.
     - Top ECO revision 2 on run 22, sign-off (electrical: every data pin
       and port within 110 ps; one clock-tree pin open).
   * - P16
     - The project's clock-slew and flat-timing checks read each level's
       base SDC also for an ECO revision, so the ECO's flat hold was judged
       at 5 ps of hold uncertainty, not 10.
     - ``CHECK_SDC_STEM`` names the revision's SDC; ``make signoff`` sets it
       for both ECO revisions.
     - Slice ECO third revision and top ECO revision 2, ``make checks``
       (flat hold +1.6 ps at FF, as sign-off at 10 ps).
   * - P17
     - The top's tree was balanced on placement estimates, which read the
       top's registers and the slices' about as late as each other; on the
       routed wires the top's registers came 67 ps earlier on average and
       the slices' 47 ps, and flat skew read 120.8 ps at SS against 100 ps
       (release 1.0). Estimates on the global route's parasitics read the
       same tree at 77.0 ps (run 23a), so no estimate ahead of routing
       foresees it.
     - The tree is balanced on the global route's parasitics at the tree
       stage, and again on extracted wires in the repair stage's second
       round, ahead of its hold repair: the register root is delayed to
       the latest slice, and every slice clock pin and register leaf that
       is early against the registers' mean gets delay cells.
     - Runs 23a (the old tree on global-route parasitics) and 24b (clock
       reports at the tree stage, after routing and in the repair stage;
       ``make checks``: flat skew 64.9 ps at SS and 47.5 ps at FF);
       the build of commit ``24e32de`` (run 25 and its repair stage: estimated skew
       74.2 ps after the balance on extraction; ``make checks``: flat skew
       59.6 ps at SS and 47.2 ps at FF).
   * - P18
     - Leaves of the top's tree hung on long M5 to M7 wires: the tree's
       balancing had moved late leaf buffers onto tree nets up to 150 um
       away, and nine leaf-buffer inputs read up to 100.3 ps at SS against
       80 ps, already driven by the strongest tree buffer (release 1.0).
     - The tree follows a plan: a trunk down and up the column gap with a
       cell every 60 um at most and along the channels every 45 um, a
       separate tree for the south engine ports below a spine, and no leaf
       moves. The spacing is derived from each clock layer's resistance
       and capacitance and 65 ps at SS (Lusk-TDU Specification, section
       4.6).
     - Runs 23i (every tree pin at most 66.6 ps on global-route wires) and
       24b (``make checks``: every tree pin at most 65.5 ps at SS and
       62.6 ps at FF; sign-off's 60 ps at TT missed on four APB register
       pins, answered in P21); the build of commit ``24e32de`` (``make checks``:
       every tree pin at most 57.1 ps at SS and 48.3 ps at FF).
   * - P19
     - The top's late change keeps the base tree's cells and places and
       routes every signal net again, which moved tree-pin slews by up to
       15 ps and the skew by several ps (run 22's late change); the base
       tree had no room for that.
     - The base tree is designed to 65 ps of slew and 85 ps of skew, 15 ps
       inside each limit, and its trunk nets keep twice the usual spacing.
     - The build of commit ``24e32de`` (``runs/release11_build.rst``):
       the late change on run 25's base, its tree kept, ``make checks``:
       every tree pin at most 56.4 ps at SS and 49.9 ps at FF, flat skew
       60.5 ps at SS and 47.7 ps at FF (base 57.1 ps and 59.6 ps).
   * - P20
     - Run 24's extraction lost the wires of 70 tree nets (the trunk, the
       register root, the south tree): each net carried the name of the
       cell that drives it, and the parasitics reader took the nets'
       internal nodes for that cell's pins (1,001 STA-1652 warnings), so
       the slice clock pins read 207.8 to 260.9 ps, 50 to 100 ps before the
       global route's figures.
     - Nets made by the tree scripts are named apart from their cells
       (``NAME_net``).
     - Run 24b (its tree nets renamed in the routed database) and the build
       of commit ``24e32de`` (run 25, extracted with no STA-1652 warning; sign-off
       reads 0 tree drivers without parasitics).
   * - P21
     - Run 24b's sign-off read 63.0 ps at TT at four APB register clock
       pins against the ``clocks`` check's 60 ps: their leaf net ran
       100 um from its repeater.
     - The tree stage splits the tree builder's wires at 60 um
       (``repair_clock_nets -max_wire_length 60``), as the old tree stage
       did at 50.
     - The build of commit ``24e32de``, sign-off (``clocks``: 16 of 16 items).
   * - P22
     - Run 24b's repair stage routed one data net round a detour in its
       second round, and sign-off's ``electrical`` read 210.7 ps against
       150 ps; the stage had no round after its second route.
     - A third round splits any data net still over 135 ps after the
       second route and routes only what it touches.
     - The build of commit ``24e32de``: the third round found no slow net, and
       sign-off's ``electrical`` passed 13 of 13 items; no build has yet
       exercised the third round's split.
   * - P23
     - The late change's second round routes the nets it touched again,
       and that route can detour as the base's did (P22): in the build of
       commit ``24e32de``, ``net22835`` (a ``BUFx16f`` to loads some 80 um
       south) read 176.9 ps at SS and three other nets 110.1 to 131.6 ps,
       against the late change's 110 ps, and sign-off's ``electrical``
       failed.
     - A third round in the late change, as in the base's repair stage:
       on the second route's extraction, every data net and output port
       still over the margin's limit is split once more, and only what
       that touches is routed again (commit ``4bd91c2``). Since that
       round's route detoured another net, the rounds now go on until
       one finds nothing to split, up to the sixth (commit ``9e2a466``).
     - The build of commit ``a359b79`` (``runs/release12_build.rst``)
       ran the third round, which took the four nets under 110 ps; its
       route then took ``net13906`` along M2 and M3 to 122.6 ps at SS,
       and sign-off's ``electrical`` failed on it (9 pins). The build of
       commit ``a0b5b88`` (release 1.1, ``runs/release13_build.rst``)
       ran the repeated rounds: the fourth split five nets,
       ``net13906`` among them, its route left no net over the margin,
       the fifth found nothing to split, and sign-off's ``electrical``
       passed 13 of 13 items (worst 101.1 ps at SS). The sixth round's
       bound was not reached.
   * - P24
     - Both late changes were rebuilt when their inputs were newer, and
       in a fresh checkout every committed file is: each release build
       ran the slice's late change again (about an hour and a half) with
       nothing in it changed, and the top's late change waited for it.
     - The late changes rerun when the content of their inputs or their
       settings change, with content stamps as the stages have
       (``flow/eco.mk``, commit ``a0b5b88``).
     - The build of commit ``a0b5b88`` (``runs/release13_build.rst``):
       the slice's late change was kept, its stamp written in the clone
       before the build since the folder held none, and the top's late
       change, whose script had changed, ran; the top's late change
       started 41 minutes into the build against 89 in the build of
       ``a359b79``. A run with a changed input of the slice's late
       change has not been made. The stamp's name clashes with the
       repair stage's when ``make checks`` runs on a late change's
       folder (a warning; no recipe runs).
   * - P25
     - On the RTL of commit ``5f56e90`` the slice's tree stage hung banks 0
       and 1 on one leaf net, a ``BUFx8`` with ten flops of the new pair
       entries, and sign-off's clocks item read 75.1 ps at TT at seven
       pins, against 60 ps there.
     - A leaf net takes one SRAM at most (``flow/cts.tcl``, commit
       ``86ef7ab``).
     - The slice's second run on that RTL (``runs/rtl_5f56e90_layout.rst``):
       bank 1 on a net of its own, sign-off's clocks item 10 of 10, clock
       slew at most 65.7 ps at SS by ``make checks``.
