// ----------------------------------------------------------------------
// tdu_slice.sv  Bin slice, hardened partition
// ----------------------------------------------------------------------
module tdu_slice #(
  parameter int PREFETCH_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  // record links
  input  logic        rec0_valid,
  input  logic        rec0_marker,
  input  logic [5:0]  rec0_local,
  input  logic [19:0] rec0_pointer,
  input  logic [11:0] rec0_stamp,
  output logic        rec0_credit,
  input  logic        rec1_valid,
  input  logic        rec1_marker,
  input  logic [5:0]  rec1_local,
  input  logic [19:0] rec1_pointer,
  input  logic [11:0] rec1_stamp,
  output logic        rec1_credit,

  // batch control
  output logic        bin_done,
  output logic [11:0] bin_entries,
  input  logic        drain_start,
  input  logic        drain_batch,
  output logic        overflow,

  // tokens and grants
  output logic        avail,
  output logic [11:0] avail_count,
  output logic        avail_batch,
  input  logic        grant,
  input  logic [2:0]  grant_port,
  input  logic [1:0]  grant_seq,
  input  logic        grant_same,

  // port state
  input  logic [15:0] port_await_seq,
  input  logic [7:0]  port_room,

  // references
  output logic        ref_valid,
  output logic [2:0]  ref_port,
  output logic        ref_first,
  output logic        ref_last,
  output logic [5:0]  ref_local,
  output logic [19:0] ref_pointer
);

  // ----------------------------------------------------------------------
  // Input registers
  // ----------------------------------------------------------------------
  logic        reset_n;
  logic        rec0_valid_q;
  logic [38:0] rec0_record_q;
  logic        rec1_valid_q;
  logic [38:0] rec1_record_q;
  logic        drain_start_q;
  logic        drain_batch_q;
  logic        grant_q;
  logic [2:0]  grant_port_q;
  logic [1:0]  grant_seq_q;
  logic        grant_same_q;
  logic [15:0] port_await_seq_q;
  logic [7:0]  port_room_q;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec0_valid_q  <= 1'b0;
      rec1_valid_q  <= 1'b0;
      drain_start_q <= 1'b0;
      grant_q       <= 1'b0;
      port_room_q   <= '0;
    end else begin
      rec0_valid_q  <= rec0_valid;
      rec1_valid_q  <= rec1_valid;
      drain_start_q <= drain_start;
      grant_q       <= grant;
      port_room_q   <= port_room;
    end
  end

  always_ff @(posedge clk) begin
    rec0_record_q    <= {rec0_marker, rec0_local, rec0_stamp, rec0_pointer};
    rec1_record_q    <= {rec1_marker, rec1_local, rec1_stamp, rec1_pointer};
    drain_batch_q    <= drain_batch;
    grant_port_q     <= grant_port;
    grant_seq_q      <= grant_seq;
    grant_same_q     <= grant_same;
    port_await_seq_q <= port_await_seq;
  end

  // ----------------------------------------------------------------------
  // Record queues
  // ----------------------------------------------------------------------
  logic [1:0]       queue_valid;
  logic [1:0][38:0] queue_data;
  logic [1:0]       queue_pop;

  tdu_slice_inq u_inq0 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (rec0_valid_q),
    .push_data  (rec0_record_q),
    .pop        (queue_pop[0]),
    .head_valid (queue_valid[0]),
    .head_data  (queue_data[0])
  );

  tdu_slice_inq u_inq1 (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .push       (rec1_valid_q),
    .push_data  (rec1_record_q),
    .pop        (queue_pop[1]),
    .head_valid (queue_valid[1]),
    .head_data  (queue_data[1])
  );

  // ----------------------------------------------------------------------
  // Writer, free list and reader
  // ----------------------------------------------------------------------
  logic              free_ready;
  logic [6:0]        free_head;
  logic [6:0]        free_second;
  logic              free_empty;
  logic              free_single;
  logic              allocate;
  logic              allocate_second;
  logic [1:0]        link_write;
  logic [1:0][6:0]   link_write_block;
  logic [1:0][6:0]   link_write_value;
  logic              release_block;
  logic [6:0]        release_number;
  logic [6:0]        link_read_block;
  logic [6:0]        link_read_data;

  logic [3:0]        writer_bank_write;
  logic [3:0][7:0]   writer_bank_address;
  logic [3:0][63:0]  writer_bank_data;
  logic              writer_header_enable;
  logic              writer_header_write;
  logic [6:0]        writer_header_address;
  logic [63:0]       writer_header_data;

  logic [3:0]        reader_bank_read;
  logic [7:0]        reader_bank_address;
  logic              reader_header_read;
  logic [6:0]        reader_header_address;

  logic [3:0][63:0]  bank_read_data;
  logic [63:0]       header_read_data;

  logic              drain_owner;
  logic              drain_complete;
  logic [127:0]      touched;

  logic              bin_done_next;
  logic [11:0]       bin_entries_next;
  logic              overflow_next;
  logic              avail_next;
  logic [11:0]       avail_count_next;
  logic              avail_batch_next;
  logic              ref_valid_next;
  logic [2:0]        ref_port_next;
  logic              ref_first_next;
  logic              ref_last_next;
  logic [5:0]        ref_local_next;
  logic [19:0]       ref_pointer_next;

  tdu_bin_writer u_writer (
    .clk               (clk),
    .rst_n             (reset_n),
    .queue_valid       (queue_valid),
    .queue_data        (queue_data),
    .queue_pop         (queue_pop),
    .free_ready        (free_ready),
    .free_head         (free_head),
    .free_second       (free_second),
    .free_empty        (free_empty),
    .free_single       (free_single),
    .allocate          (allocate),
    .allocate_second   (allocate_second),
    .link_write        (link_write),
    .link_write_block  (link_write_block),
    .link_write_value  (link_write_value),
    .bank_write        (writer_bank_write),
    .bank_address      (writer_bank_address),
    .bank_data         (writer_bank_data),
    .header_enable     (writer_header_enable),
    .header_write      (writer_header_write),
    .header_address    (writer_header_address),
    .header_write_data (writer_header_data),
    .header_read_data  (header_read_data),
    .drain_complete    (drain_complete),
    .touched           (touched),
    .bin_done          (bin_done_next),
    .bin_entries       (bin_entries_next),
    .overflow          (overflow_next)
  );

  tdu_free_list u_free_list (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .ready            (free_ready),
    .allocate         (allocate),
    .allocate_second  (allocate_second),
    .allocate_block   (free_head),
    .second_block     (free_second),
    .empty            (free_empty),
    .single           (free_single),
    .link_write       (link_write),
    .link_write_block (link_write_block),
    .link_write_value (link_write_value),
    .release_block    (release_block),
    .release_number   (release_number),
    .read_select      (drain_owner),
    .read_block       (link_read_block),
    .read_link        (link_read_data)
  );

  tdu_tile_reader #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_reader (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .drain_start      (drain_start_q),
    .drain_batch      (drain_batch_q),
    .touched          (touched),
    .drain_owner      (drain_owner),
    .drain_complete   (drain_complete),
    .avail            (avail_next),
    .avail_count      (avail_count_next),
    .avail_batch      (avail_batch_next),
    .grant            (grant_q),
    .grant_port       (grant_port_q),
    .grant_seq        (grant_seq_q),
    .grant_same       (grant_same_q),
    .port_await_seq   (port_await_seq_q),
    .port_room        (port_room_q),
    .ref_valid        (ref_valid_next),
    .ref_port         (ref_port_next),
    .ref_first        (ref_first_next),
    .ref_last         (ref_last_next),
    .ref_local        (ref_local_next),
    .ref_pointer      (ref_pointer_next),
    .bank_read        (reader_bank_read),
    .bank_address     (reader_bank_address),
    .bank_read_data   (bank_read_data),
    .header_read      (reader_header_read),
    .header_address   (reader_header_address),
    .header_read_data (header_read_data),
    .release_block    (release_block),
    .release_number   (release_number),
    .link_read_block  (link_read_block),
    .link_read_data   (link_read_data)
  );

  // ----------------------------------------------------------------------
  // SRAMs: the writer owns them while binning, the reader while draining
  // ----------------------------------------------------------------------
  logic [3:0]       bank_enable;
  logic [3:0][7:0]  bank_address;
  logic             header_enable;
  logic [6:0]       header_address;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_enable[b]  = drain_owner ? reader_bank_read[b] : writer_bank_write[b];
      bank_address[b] = drain_owner ? reader_bank_address : writer_bank_address[b];
    end
    header_enable  = drain_owner ? reader_header_read : writer_header_enable;
    header_address = drain_owner ? reader_header_address : writer_header_address;
  end

  tdu_sram_256x64 u_bank0 (
    .clk        (clk),
    .enable     (bank_enable[0]),
    .write      (!drain_owner),
    .address    (bank_address[0]),
    .write_data (writer_bank_data[0]),
    .read_data  (bank_read_data[0])
  );

  tdu_sram_256x64 u_bank1 (
    .clk        (clk),
    .enable     (bank_enable[1]),
    .write      (!drain_owner),
    .address    (bank_address[1]),
    .write_data (writer_bank_data[1]),
    .read_data  (bank_read_data[1])
  );

  tdu_sram_256x64 u_bank2 (
    .clk        (clk),
    .enable     (bank_enable[2]),
    .write      (!drain_owner),
    .address    (bank_address[2]),
    .write_data (writer_bank_data[2]),
    .read_data  (bank_read_data[2])
  );

  tdu_sram_256x64 u_bank3 (
    .clk        (clk),
    .enable     (bank_enable[3]),
    .write      (!drain_owner),
    .address    (bank_address[3]),
    .write_data (writer_bank_data[3]),
    .read_data  (bank_read_data[3])
  );

  tdu_sram_128x64 u_header (
    .clk        (clk),
    .enable     (header_enable),
    .write      (!drain_owner && writer_header_write),
    .address    (header_address),
    .write_data (writer_header_data),
    .read_data  (header_read_data)
  );

  // ----------------------------------------------------------------------
  // Output registers, all zero in reset
  // ----------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rec0_credit <= 1'b0;
      rec1_credit <= 1'b0;
      bin_done    <= 1'b0;
      bin_entries <= '0;
      overflow    <= 1'b0;
      avail       <= 1'b0;
      avail_count <= '0;
      avail_batch <= 1'b0;
      ref_valid   <= 1'b0;
      ref_port    <= '0;
      ref_first   <= 1'b0;
      ref_last    <= 1'b0;
      ref_local   <= '0;
      ref_pointer <= '0;
    end else begin
      rec0_credit <= queue_pop[0];
      rec1_credit <= queue_pop[1];
      bin_done    <= bin_done_next;
      bin_entries <= bin_entries_next;
      overflow    <= overflow_next;
      avail       <= avail_next;
      ref_valid   <= ref_valid_next;

      // fields hold between events, so none is unknown after reset
      if (avail_next) begin
        avail_count <= avail_count_next;
        avail_batch <= avail_batch_next;
      end
      if (ref_valid_next) begin
        ref_port    <= ref_port_next;
        ref_first   <= ref_first_next;
        ref_last    <= ref_last_next;
        ref_local   <= ref_local_next;
        ref_pointer <= ref_pointer_next;
      end
    end
  end

  assign scan_out = 2'b00;

endmodule
