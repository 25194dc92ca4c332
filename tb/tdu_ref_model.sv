// ----------------------------------------------------------------------
// tdu_ref_model.sv  Reference model of binning and delivery
// ----------------------------------------------------------------------
module tdu_ref_model;

  localparam int TILES       = 512;
  localparam int SLICES      = 8;
  localparam int ENGINES     = 8;
  localparam int BLOCKS      = 128;
  localparam int BLOCK_SIZE  = 16;
  localparam int MAX_FLIGHT  = 4;

  // ----------------------------------------------------------------------
  // Batch contents
  // ----------------------------------------------------------------------
  class tdu_batch;
    bit          marker_seen [2];
    bit          closed;
    int unsigned sub_stamp   [TILES][2][$];
    int unsigned sub_pointer [TILES][2][$];
    int unsigned expect_pointer [TILES][$];
    bit          delivered   [TILES];
    int          tile_count;
    int          delivered_count;
    int          retired_count;
    int          blocks_used [SLICES];
    bit          slice_pipe  [SLICES][2];
    bit          slice_full  [SLICES];
    int          overflow_count;

    function new();
      closed = 0;
      tile_count = 0;
      delivered_count = 0;
      retired_count = 0;
      overflow_count = 0;
      for (int p = 0; p < 2; p++)
        marker_seen[p] = 0;
      for (int t = 0; t < TILES; t++)
        delivered[t] = 0;
      for (int s = 0; s < SLICES; s++) begin
        blocks_used[s] = 0;
        slice_pipe[s][0] = 0;
        slice_pipe[s][1] = 0;
        slice_full[s] = 0;
      end
    endfunction

    // merge of the two sub-lists, pipe 0 first on equal stamps
    function void close();
      closed = 1;
      for (int t = 0; t < TILES; t++) begin
        int i0;
        int i1;
        int n0;
        int n1;
        i0 = 0;
        i1 = 0;
        n0 = sub_pointer[t][0].size();
        n1 = sub_pointer[t][1].size();
        while (i0 < n0 || i1 < n1) begin
          if (i1 >= n1 || (i0 < n0 && sub_stamp[t][0][i0] <= sub_stamp[t][1][i1])) begin
            expect_pointer[t].push_back(sub_pointer[t][0][i0]);
            i0++;
          end else begin
            expect_pointer[t].push_back(sub_pointer[t][1][i1]);
            i1++;
          end
        end
        if (n0 + n1 > 0)
          tile_count++;
      end
    endfunction
  endclass

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------
  tdu_batch    batches [int];
  int          bin_batch   [2];
  int unsigned last_stamp  [2];
  bit          stamp_valid [2];
  int          drain_batch;

  // port state
  bit          port_busy    [ENGINES];
  int          port_tile    [ENGINES];
  int          port_index   [ENGINES];
  int          port_batch   [ENGINES];
  int          port_last_local [ENGINES][SLICES];

  // engine accounting as the scheduler sees it
  int          outstanding  [ENGINES];
  int          accepted     [ENGINES];
  int          held_tile    [ENGINES][$];
  int          held_batch   [ENGINES][$];

  // error counters
  int          range_drops    [2];
  int          overflow_drops [SLICES];
  int          request_drops  [ENGINES];
  int          stray_retires  [ENGINES];

  // totals since the model's reset
  longint      total_refs;
  longint      first_ref_cycle;
  longint      last_ref_cycle;
  int          batches_closed;

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------
  function automatic int slice_of(int tile);
    return (tile & 7) ^ ((tile >> 5) & 7);
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL: model: %s (time %0t)", message, $realtime);
    $error("reference model mismatch");
    $finish;
  endfunction

  function automatic tdu_batch get_batch(int number);
    if (!batches.exists(number))
      batches[number] = new();
    return batches[number];
  endfunction

  // ----------------------------------------------------------------------
  // Reset
  // ----------------------------------------------------------------------
  function automatic void reset_core();
    batches.delete();
    drain_batch = 0;
    batches_closed = 0;
    total_refs = 0;
    first_ref_cycle = -1;
    last_ref_cycle = -1;
    for (int p = 0; p < 2; p++) begin
      bin_batch[p] = 0;
      last_stamp[p] = 0;
      stamp_valid[p] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      port_busy[e] = 0;
      port_tile[e] = 0;
      port_index[e] = 0;
      port_batch[e] = 0;
      outstanding[e] = 0;
      accepted[e] = 0;
      held_tile[e].delete();
      held_batch[e].delete();
      for (int s = 0; s < SLICES; s++)
        port_last_local[e][s] = -1;
    end
  endfunction

  function automatic void reset_counters();
    for (int p = 0; p < 2; p++)
      range_drops[p] = 0;
    for (int s = 0; s < SLICES; s++)
      overflow_drops[s] = 0;
    for (int e = 0; e < ENGINES; e++) begin
      request_drops[e] = 0;
      stray_retires[e] = 0;
    end
  endfunction

  initial begin
    reset_core();
    reset_counters();
  end

  // ----------------------------------------------------------------------
  // Binning: one accepted link transfer
  // ----------------------------------------------------------------------
  function automatic void bin(int pipe, logic [43:0] data);
    tdu_batch    batch;
    int          tile;
    int unsigned pointer;
    int unsigned stamp;
    int          slice;
    int          count;

    tile    = int'(data[43:32]);
    pointer = data[31:12];
    stamp   = data[11:0];
    batch   = get_batch(bin_batch[pipe]);

    // end-of-batch marker
    if (tile == 'hFFF) begin
      batch.marker_seen[pipe] = 1;
      bin_batch[pipe]++;
      stamp_valid[pipe] = 0;
      if (batch.marker_seen[0] && batch.marker_seen[1]) begin
        batch.close();
        batches_closed++;
      end
      return;
    end

    // out-of-range tile
    if (tile >= TILES) begin
      range_drops[pipe]++;
      return;
    end

    // the binner's own obligation
    if (stamp_valid[pipe] && stamp < last_stamp[pipe])
      fail($sformatf("bench sent a decreasing stamp on pipe %0d", pipe));
    last_stamp[pipe] = stamp;
    stamp_valid[pipe] = 1;

    // block accounting: entry index 16k+1 allocates block k
    slice = slice_of(tile);
    batch.slice_pipe[slice][pipe] = 1;
    count = batch.sub_pointer[tile][pipe].size();
    if (count % BLOCK_SIZE == 1) begin
      if (batch.blocks_used[slice] == BLOCKS) begin
        if (batch.slice_pipe[slice][1 - pipe] && !batch.slice_full[slice])
          fail($sformatf("overflow in slice %0d fed by both pipes has no fixed outcome", slice));
        batch.overflow_count++;
        overflow_drops[slice]++;
        return;
      end
      batch.blocks_used[slice]++;
    end
    batch.sub_stamp[tile][pipe].push_back(stamp);
    batch.sub_pointer[tile][pipe].push_back(pointer);
  endfunction

  // The bench has waited until every record taken so far is appended in its slice, so
  // only later records can meet at a slice's last free block. A slice that is already full
  // drops every later entry that needs a block, whichever pipe sends it.
  function automatic void appends_settled();
    foreach (batches[number])
      for (int s = 0; s < SLICES; s++) begin
        batches[number].slice_pipe[s][0] = 0;
        batches[number].slice_pipe[s][1] = 0;
        batches[number].slice_full[s] = batches[number].blocks_used[s] == BLOCKS;
      end
  endfunction

  // ----------------------------------------------------------------------
  // Engine pulses, retire first
  // ----------------------------------------------------------------------
  function automatic void retire(int engine);
    tdu_batch batch;
    int       number;

    if (outstanding[engine] == 0) begin
      stray_retires[engine]++;
      return;
    end
    outstanding[engine]--;
    if (held_tile[engine].size() == 0)
      fail($sformatf("bench engine %0d retired a tile that it has not received", engine));
    void'(held_tile[engine].pop_front());
    number = held_batch[engine].pop_front();
    batch = get_batch(number);
    batch.retired_count++;
  endfunction

  function automatic void request(int engine);
    if (outstanding[engine] >= MAX_FLIGHT) begin
      request_drops[engine]++;
      return;
    end
    outstanding[engine]++;
    accepted[engine]++;
  endfunction

  // ----------------------------------------------------------------------
  // Delivery: one reference at engine port
  // ----------------------------------------------------------------------
  function automatic void advance_drain();
    while (batches.exists(drain_batch) && batches[drain_batch].closed
           && batches[drain_batch].delivered_count == batches[drain_batch].tile_count
           && batches[drain_batch].retired_count == batches[drain_batch].tile_count)
      drain_batch++;
  endfunction

  function automatic void check_ref(int engine, logic [39:0] data, longint cycle);
    tdu_batch    batch;
    int          batch_field;
    bit          first;
    bit          last;
    int          tile;
    int unsigned pointer;
    int          slice;
    int          local_index;
    int          expected_count;
    string       where;

    batch_field = int'(data[39:34]);
    first       = data[33];
    last        = data[32];
    tile        = int'(data[31:20]);
    pointer     = data[19:0];
    where = $sformatf("port %0d cycle %0d ref {batch %0d first %0d last %0d tile %0d pointer 0x%05h}",
                      engine, cycle, batch_field, first, last, tile, pointer);

    // start of a tile
    if (!port_busy[engine]) begin
      if (!first)
        fail({where, ": reference outside a tile"});
      advance_drain();
      if (!batches.exists(drain_batch) || !batches[drain_batch].closed)
        fail({where, ": no closed batch is being drained"});
      batch = batches[drain_batch];
      if (batch.delivered_count == batch.tile_count)
        fail({where, $sformatf(": every tile of batch %0d was delivered, the batch awaits its retires", drain_batch)});
      if (batch_field != drain_batch % 64)
        fail({where, $sformatf(": expected batch %0d", drain_batch % 64)});
      if (tile >= TILES || batch.expect_pointer[tile].size() == 0)
        fail({where, ": tile is empty in this batch"});
      if (batch.delivered[tile])
        fail({where, ": tile delivered twice"});
      if (port_batch[engine] != drain_batch) begin
        port_batch[engine] = drain_batch;
        for (int s = 0; s < SLICES; s++)
          port_last_local[engine][s] = -1;
      end
      slice = slice_of(tile);
      local_index = tile >> 3;
      if (local_index <= port_last_local[engine][slice])
        fail({where, $sformatf(": slice %0d tiles out of grant order on this port", slice)});
      port_last_local[engine][slice] = local_index;
      if (held_tile[engine].size() >= outstanding[engine])
        fail({where, ": more tiles than accepted requests"});
      batch.delivered[tile] = 1;
      batch.delivered_count++;
      held_tile[engine].push_back(tile);
      held_batch[engine].push_back(drain_batch);
      port_busy[engine] = 1;
      port_tile[engine] = tile;
      port_index[engine] = 0;
    end else begin
      batch = batches[port_batch[engine]];
      if (first)
        fail({where, $sformatf(": tile %0d unfinished on this port", port_tile[engine])});
      if (tile != port_tile[engine])
        fail({where, $sformatf(": tile %0d unfinished on this port", port_tile[engine])});
      if (batch_field != port_batch[engine] % 64)
        fail({where, ": batch changed inside a tile"});
    end

    // entry in stamp order
    expected_count = batch.expect_pointer[tile].size();
    if (pointer != batch.expect_pointer[tile][port_index[engine]])
      fail({where, $sformatf(": expected pointer 0x%05h, entry %0d of %0d",
                             batch.expect_pointer[tile][port_index[engine]],
                             port_index[engine], expected_count)});
    if (last != (port_index[engine] == expected_count - 1))
      fail({where, $sformatf(": last flag wrong at entry %0d of %0d", port_index[engine], expected_count)});
    port_index[engine]++;
    if (last)
      port_busy[engine] = 0;

    total_refs++;
    if (first_ref_cycle < 0)
      first_ref_cycle = cycle;
    last_ref_cycle = cycle;
  endfunction

  // ----------------------------------------------------------------------
  // Queries
  // ----------------------------------------------------------------------
  function automatic bit batch_done(int number);
    if (!batches.exists(number))
      return 0;
    return batches[number].closed
        && batches[number].delivered_count == batches[number].tile_count
        && batches[number].retired_count == batches[number].tile_count;
  endfunction

  // every closed batch delivered and retired
  function automatic bit all_done();
    for (int b = 0; b < batches_closed; b++)
      if (!batch_done(b))
        return 0;
    return 1;
  endfunction

  // drains completed, in batch order
  function automatic int drains_done();
    int count;
    count = 0;
    while (count < batches_closed && batch_done(count))
      count++;
    return count;
  endfunction

  function automatic int pending_tiles();
    int count;
    count = 0;
    for (int b = 0; b < batches_closed; b++)
      count += batches[b].tile_count - batches[b].delivered_count;
    return count;
  endfunction

  function automatic int sum_range_drops();
    return range_drops[0] + range_drops[1];
  endfunction

  function automatic int sum_overflow_drops();
    int count;
    count = 0;
    for (int s = 0; s < SLICES; s++)
      count += overflow_drops[s];
    return count;
  endfunction

  function automatic int sum_request_drops();
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++)
      count += request_drops[e];
    return count;
  endfunction

  function automatic int sum_stray_retires();
    int count;
    count = 0;
    for (int e = 0; e < ENGINES; e++)
      count += stray_retires[e];
    return count;
  endfunction

  function automatic bit port_idle(int engine);
    return !port_busy[engine];
  endfunction

endmodule
