// ----------------------------------------------------------------------
// tdu_bin_writer.sv  Append paths of both pipes
// ----------------------------------------------------------------------
module tdu_bin_writer (
  input  logic               clk,
  input  logic               rst_n,

  // record queues, {marker, local, stamp, pointer}
  input  logic [1:0]         queue_valid,
  input  logic [1:0][38:0]   queue_data,
  output logic [1:0]         queue_pop,

  // free list
  input  logic               free_ready,
  input  logic [6:0]         free_head,
  input  logic [6:0]         free_second,
  input  logic               free_empty,
  input  logic               free_single,
  output logic               allocate,
  output logic               allocate_second,
  output logic [1:0]         link_write,
  output logic [1:0][6:0]    link_write_block,
  output logic [1:0][6:0]    link_write_value,

  // bin banks
  output logic [3:0]         bank_write,
  output logic [3:0][7:0]    bank_address,
  output logic [3:0][63:0]   bank_data,

  // header SRAM
  output logic               header_enable,
  output logic               header_write,
  output logic [6:0]         header_address,
  output logic [63:0]        header_write_data,
  input  logic [63:0]        header_read_data,

  // batch
  input  logic               drain_complete,
  output logic [127:0]       touched,
  output logic               bin_done,
  output logic [11:0]        bin_entries,
  output logic               overflow
);

  typedef enum logic [1:0] {
    ACTIVE = 2'd0,
    LOAD   = 2'd1,
    FLUSH  = 2'd2,
    DONE   = 2'd3
  } mode_t;

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------
  mode_t             mode           [2];
  logic              record_valid   [2];
  logic              record_marker  [2];
  logic [5:0]        record_local   [2];
  logic [31:0]       record_entry   [2];

  logic [3:0]        slot_valid     [2];
  logic [5:0]        slot_local     [2][4];
  logic [6:0]        slot_head      [2][4];
  logic [6:0]        slot_tail      [2][4];
  logic [11:0]       slot_count     [2][4];
  logic [31:0]       slot_pending   [2][4];
  logic [1:0]        slot_age       [2][4];

  logic              writeback_valid   [2];
  logic [5:0]        writeback_local   [2];
  logic [6:0]        writeback_head    [2];
  logic [6:0]        writeback_tail    [2];
  logic [11:0]       writeback_count   [2];
  logic [31:0]       writeback_pending [2];

  logic              read_pending   [2];
  logic              read_landing   [2];
  logic [1:0]        read_slot      [2];

  // Four pairs a pipe: when both pipes write their four sub-lists' pairs to
  // one bank in the same four cycles, pipe 1 holds four while pipe 0 writes.
  localparam int PAIRS = 4;

  logic [PAIRS-1:0]  buffer_valid   [2];
  logic [1:0]        buffer_bank    [2][PAIRS];
  logic [7:0]        buffer_address [2][PAIRS];
  logic [63:0]       buffer_data    [2][PAIRS];
  logic [1:0]        buffer_slot    [2];

  logic [63:0]       touched_pipe   [2];
  logic              done_sent;
  logic              header_turn;
  logic              header_pipe;

  // ----------------------------------------------------------------------
  // Per-pipe decisions
  // ----------------------------------------------------------------------
  logic [3:0]        hit            [2];
  logic              any_hit        [2];
  logic [1:0]        hit_slot       [2];
  logic [1:0]        victim         [2];
  logic [11:0]       count          [2];
  logic [6:0]        tail           [2];
  logic [31:0]       pending        [2];
  logic              record_touched [2];
  logic              record_ready   [2];
  logic              append_try     [2];
  logic              pair_want      [2];
  logic              block_want     [2];
  logic              block_missing  [2];
  logic              take_block     [2];
  logic [6:0]        new_block      [2];
  logic              buffer_full    [2];
  logic              pair_go        [2];
  logic              single_go      [2];
  logic              append_go      [2];
  logic              drop_go        [2];
  logic              miss_try       [2];
  logic              evict_free     [2];
  logic              install_go     [2];
  logic              load_go        [2];
  logic              flush_pick     [2];
  logic [1:0]        flush_slot     [2];
  logic              evict_go       [2];
  logic [1:0]        evict_slot     [2];
  logic              marker_go      [2];
  logic              consume        [2];
  logic              touch_go       [2];
  logic [1:0]        touch_slot     [2];
  logic              buffer_clear   [2][PAIRS];
  logic              writeback_grant[2];
  logic              read_grant     [2];
  logic [7:0]        pair_address   [2];
  logic [6:0]        pair_block     [2];

  for (genvar p = 0; p < 2; p++) begin : g_pipe

    // Open header lookup, done as the record enters its register. The slots
    // changed by the record ahead of it in the same cycle are looked at too.
    logic [3:0] next_hit;
    logic       next_touched;
    logic       same_local;

    assign same_local = (record_local[p] == queue_data[p][37:32]);

    always_comb begin
      for (int k = 0; k < 4; k++) begin
        next_hit[k] = (slot_valid[p][k] && (slot_local[p][k] == queue_data[p][37:32]) &&
                       !(evict_go[p] && (evict_slot[p] == 2'(k)))) ||
                      (install_go[p] && (victim[p] == 2'(k)) && same_local);
      end
      next_touched = touched_pipe[p][queue_data[p][37:32]] ||
                     (evict_go[p] && (slot_local[p][evict_slot[p]] == queue_data[p][37:32]));
    end

    always_ff @(posedge clk) begin
      if (queue_pop[p]) begin
        hit[p]            <= next_hit;
        record_touched[p] <= next_touched;
      end else if (read_landing[p]) begin
        for (int k = 0; k < 4; k++) begin
          hit[p][k] <= (read_slot[p] == 2'(k));
        end
      end
    end

    always_comb begin
      any_hit[p] = |hit[p];
      hit_slot[p] = {hit[p][3] | hit[p][2], hit[p][3] | hit[p][1]};
    end

    always_comb begin
      count[p]   = '0;
      tail[p]    = '0;
      pending[p] = '0;
      for (int k = 0; k < 4; k++) begin
        count[p]   = count[p]   | ({12{hit[p][k]}} & slot_count[p][k]);
        tail[p]    = tail[p]    | ({7{hit[p][k]}}  & slot_tail[p][k]);
        pending[p] = pending[p] | ({32{hit[p][k]}} & slot_pending[p][k]);
      end
    end

    // Victim: an empty slot, else the least recently used
    always_comb begin
      victim[p] = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (slot_age[p][k] == 2'd3) begin
          victim[p] = 2'(k);
        end
      end
      for (int k = 3; k >= 0; k--) begin
        if (!slot_valid[p][k]) begin
          victim[p] = 2'(k);
        end
      end
    end

    assign record_ready[p]   = (mode[p] == ACTIVE) && record_valid[p] && !record_marker[p];
    assign buffer_full[p]    = &buffer_valid[p];

    // Append to an open header
    assign append_try[p] = record_ready[p] && any_hit[p];
    assign pair_want[p]  = count[p][0];
    assign block_want[p] = count[p][0] && (count[p][3:1] == 3'd0);
    assign single_go[p]  = append_try[p] && !pair_want[p];
    assign pair_go[p]    = append_try[p] && pair_want[p] && !buffer_full[p] &&
                           !(block_want[p] && block_missing[p]);
    assign take_block[p] = pair_go[p] && block_want[p];
    assign append_go[p]  = single_go[p] || pair_go[p];

    assign pair_block[p]   = block_want[p] ? new_block[p] : tail[p];
    assign pair_address[p] = {pair_block[p], count[p][3]};

    // Miss: install an empty header at once, or read a written-back one
    assign miss_try[p]   = record_ready[p] && !any_hit[p];
    assign evict_free[p] = !writeback_valid[p] || writeback_grant[p];
    assign install_go[p] = miss_try[p] && !record_touched[p] &&
                           (evict_free[p] || !slot_valid[p][victim[p]]);
    assign load_go[p]    = miss_try[p] && record_touched[p] &&
                           (evict_free[p] || !slot_valid[p][victim[p]]);

    // Marker: write back every open header
    assign marker_go[p] = (mode[p] == ACTIVE) && record_valid[p] && record_marker[p];

    always_comb begin
      flush_slot[p] = 2'd0;
      for (int k = 3; k >= 0; k--) begin
        if (slot_valid[p][k]) begin
          flush_slot[p] = 2'(k);
        end
      end
    end
    assign flush_pick[p] = (mode[p] == FLUSH) && (|slot_valid[p]) && evict_free[p];

    assign evict_go[p]   = flush_pick[p] ||
                           ((install_go[p] || load_go[p]) && slot_valid[p][victim[p]]);
    assign evict_slot[p] = flush_pick[p] ? flush_slot[p] : victim[p];

    // Record register
    assign consume[p]   = append_go[p] || drop_go[p] || install_go[p] || marker_go[p];
    assign queue_pop[p] = queue_valid[p] && free_ready && (mode[p] == ACTIVE) &&
                          !marker_go[p] && (!record_valid[p] || consume[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        record_valid[p] <= 1'b0;
      end else begin
        record_valid[p] <= queue_pop[p] || (record_valid[p] && !consume[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (queue_pop[p]) begin
        record_marker[p] <= queue_data[p][38];
        record_local[p]  <= queue_data[p][37:32];
        record_entry[p]  <= queue_data[p][31:0];
      end
    end

    // Slot used this cycle, for the age update. A hit counts even while the
    // append waits, which keeps the stall logic off the age update.
    always_comb begin
      touch_go[p]   = 1'b0;
      touch_slot[p] = hit_slot[p];
      if (append_try[p]) begin
        touch_go[p] = 1'b1;
      end else if (install_go[p] || load_go[p]) begin
        touch_go[p]   = 1'b1;
        touch_slot[p] = victim[p];
      end else if (read_landing[p]) begin
        touch_go[p]   = 1'b1;
        touch_slot[p] = read_slot[p];
      end
    end

    // Open headers
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[p] <= '0;
        for (int k = 0; k < 4; k++) begin
          slot_age[p][k] <= 2'(k);
        end
      end else begin
        if (evict_go[p]) begin
          slot_valid[p][evict_slot[p]] <= 1'b0;
        end
        if (install_go[p]) begin
          slot_valid[p][victim[p]] <= 1'b1;
        end
        if (read_landing[p]) begin
          slot_valid[p][read_slot[p]] <= 1'b1;
        end
        if (touch_go[p]) begin
          for (int k = 0; k < 4; k++) begin
            if (2'(k) == touch_slot[p]) begin
              slot_age[p][k] <= 2'd0;
            end else if (slot_age[p][k] < slot_age[p][touch_slot[p]]) begin
              slot_age[p][k] <= slot_age[p][k] + 2'd1;
            end
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if (append_go[p] && hit[p][k]) begin
          slot_count[p][k] <= slot_count[p][k] + 12'd1;
          if (!pair_want[p]) begin
            slot_pending[p][k] <= record_entry[p];
          end
          if (take_block[p]) begin
            slot_tail[p][k] <= new_block[p];
            if (count[p][11:1] == 11'd0) begin
              slot_head[p][k] <= new_block[p];
            end
          end
        end else if (install_go[p] && (victim[p] == 2'(k))) begin
          slot_local[p][k]   <= record_local[p];
          slot_count[p][k]   <= 12'd1;
          slot_pending[p][k] <= record_entry[p];
        end else if (load_go[p] && (victim[p] == 2'(k))) begin
          slot_local[p][k] <= record_local[p];
        end else if (read_landing[p] && (read_slot[p] == 2'(k))) begin
          slot_pending[p][k] <= header_read_data[31:0];
          slot_head[p][k]    <= header_read_data[38:32];
          slot_tail[p][k]    <= header_read_data[45:39];
          slot_count[p][k]   <= header_read_data[57:46];
        end
      end
    end

    // Mode
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mode[p] <= ACTIVE;
      end else begin
        case (mode[p])
          ACTIVE: begin
            if (marker_go[p]) begin
              mode[p] <= FLUSH;
            end else if (load_go[p]) begin
              mode[p] <= LOAD;
            end
          end
          LOAD: begin
            if (read_landing[p]) begin
              mode[p] <= ACTIVE;
            end
          end
          FLUSH: begin
            if (!(|slot_valid[p]) && !writeback_valid[p] && !(|buffer_valid[p])) begin
              mode[p] <= DONE;
            end
          end
          DONE: begin
            if (drain_complete) begin
              mode[p] <= ACTIVE;
            end
          end
          default: begin
            mode[p] <= ACTIVE;
          end
        endcase
      end
    end

    // Header write-back and read requests
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        writeback_valid[p] <= 1'b0;
        read_pending[p]    <= 1'b0;
        read_landing[p]    <= 1'b0;
      end else begin
        writeback_valid[p] <= evict_go[p] || (writeback_valid[p] && !writeback_grant[p]);
        read_pending[p]    <= load_go[p] || (read_pending[p] && !read_grant[p]);
        read_landing[p]    <= read_grant[p];
      end
    end

    always_ff @(posedge clk) begin
      if (evict_go[p]) begin
        writeback_local[p]   <= slot_local[p][evict_slot[p]];
        writeback_head[p]    <= slot_head[p][evict_slot[p]];
        writeback_tail[p]    <= slot_tail[p][evict_slot[p]];
        writeback_count[p]   <= slot_count[p][evict_slot[p]];
        writeback_pending[p] <= slot_pending[p][evict_slot[p]];
      end
      if (load_go[p]) begin
        read_slot[p] <= victim[p];
      end
    end

    // Touched sub-lists: set at write-back, cleared when the drain is over
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        touched_pipe[p] <= '0;
      end else if (drain_complete) begin
        touched_pipe[p] <= '0;
      end else if (evict_go[p]) begin
        touched_pipe[p][slot_local[p][evict_slot[p]]] <= 1'b1;
      end
    end

    // Pair write buffer, filled at its lowest free entry
    always_comb begin
      buffer_slot[p] = 2'd0;
      for (int e = PAIRS - 1; e >= 0; e--) begin
        if (!buffer_valid[p][e]) begin
          buffer_slot[p] = 2'(e);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        buffer_valid[p] <= '0;
      end else begin
        for (int e = 0; e < PAIRS; e++) begin
          if (buffer_clear[p][e]) begin
            buffer_valid[p][e] <= 1'b0;
          end
        end
        if (pair_go[p]) begin
          buffer_valid[p][buffer_slot[p]] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pair_go[p]) begin
        buffer_bank[p][buffer_slot[p]]    <= count[p][2:1];
        buffer_address[p][buffer_slot[p]] <= pair_address[p];
        buffer_data[p][buffer_slot[p]]    <= {record_entry[p], pending[p]};
      end
    end

  end

  // ----------------------------------------------------------------------
  // Block allocation, two blocks a cycle
  // ----------------------------------------------------------------------
  // Pipe 0 takes the free head, and pipe 1 the block after it when pipe 0
  // takes one too. When both pipes find the free list empty, pipe 1's drop
  // waits a cycle, so that each dropped entry gives its own overflow pulse.
  assign block_missing[0] = free_empty;
  assign block_missing[1] = take_block[0] ? free_single : free_empty;

  assign new_block[0] = free_head;
  assign new_block[1] = take_block[0] ? free_second : free_head;

  assign drop_go[0] = append_try[0] && block_want[0] && free_empty;
  assign drop_go[1] = append_try[1] && block_want[1] && block_missing[1] && !drop_go[0];

  assign allocate        = take_block[0] || take_block[1];
  assign allocate_second = take_block[0] && take_block[1];

  // Chain links written a cycle later; nothing reads them before the drain
  for (genvar p = 0; p < 2; p++) begin : g_link

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        link_write[p] <= 1'b0;
      end else begin
        link_write[p] <= take_block[p] && (count[p][11:1] != 11'd0);
      end
    end

    always_ff @(posedge clk) begin
      link_write_block[p] <= tail[p];
      link_write_value[p] <= new_block[p];
    end

  end

  // ----------------------------------------------------------------------
  // Bank writes, pipe 0 first
  // ----------------------------------------------------------------------
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int e = 0; e < PAIRS; e++) begin
        buffer_clear[p][e] = 1'b0;
      end
    end
    for (int b = 0; b < 4; b++) begin
      bank_write[b]   = 1'b0;
      bank_address[b] = buffer_address[0][0];
      bank_data[b]    = buffer_data[0][0];
      for (int p = 0; p < 2; p++) begin
        for (int e = 0; e < PAIRS; e++) begin
          if (!bank_write[b] && buffer_valid[p][e] && (buffer_bank[p][e] == 2'(b))) begin
            bank_write[b]      = 1'b1;
            bank_address[b]    = buffer_address[p][e];
            bank_data[b]       = buffer_data[p][e];
            buffer_clear[p][e] = 1'b1;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Header port, pipes take turns. A read goes before the same pipe's write-back,
  // which never holds the sub-list being read.
  // ----------------------------------------------------------------------
  always_comb begin
    logic [1:0] request;
    request[0] = writeback_valid[0] || read_pending[0];
    request[1] = writeback_valid[1] || read_pending[1];
    header_pipe = request[1] && (!request[0] || header_turn);
    writeback_grant[0] = 1'b0;
    writeback_grant[1] = 1'b0;
    read_grant[0]      = 1'b0;
    read_grant[1]      = 1'b0;
    if (request[header_pipe]) begin
      if (read_pending[header_pipe]) begin
        read_grant[header_pipe] = 1'b1;
      end else begin
        writeback_grant[header_pipe] = 1'b1;
      end
    end
    header_enable  = request[0] || request[1];
    header_write   = !read_pending[header_pipe];
    header_address = read_pending[header_pipe] ? {record_local[header_pipe], header_pipe} :
                                                 {writeback_local[header_pipe], header_pipe};
    header_write_data = {5'd0,
                         writeback_count[header_pipe][0],
                         writeback_count[header_pipe],
                         writeback_tail[header_pipe],
                         writeback_head[header_pipe],
                         writeback_pending[header_pipe]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_turn <= 1'b0;
    end else if (header_enable) begin
      header_turn <= !header_pipe;
    end
  end

  // ----------------------------------------------------------------------
  // Batch end and counts
  // ----------------------------------------------------------------------
  assign bin_done = (mode[0] == DONE) && (mode[1] == DONE) && !done_sent;
  assign overflow = drop_go[0] || drop_go[1];

  // Entry count, added a cycle late to keep the append decision off the adder
  logic [1:0] stored;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_sent   <= 1'b0;
      stored      <= '0;
      bin_entries <= '0;
    end else if (drain_complete) begin
      done_sent   <= 1'b0;
      stored      <= '0;
      bin_entries <= '0;
    end else begin
      if (bin_done) begin
        done_sent <= 1'b1;
      end
      stored[0]   <= append_go[0] || install_go[0];
      stored[1]   <= append_go[1] || install_go[1];
      bin_entries <= bin_entries + {11'd0, stored[0]} + {11'd0, stored[1]};
    end
  end

  for (genvar l = 0; l < 64; l++) begin : g_touched
    assign touched[2*l]   = touched_pipe[0][l];
    assign touched[2*l+1] = touched_pipe[1][l];
  end

endmodule
