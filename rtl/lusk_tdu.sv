// ----------------------------------------------------------------------
// lusk_tdu.sv  Tile distribution unit, top level
// ----------------------------------------------------------------------
module lusk_tdu (
  // core
  input  logic        clk,
  input  logic        rst_n,

  // binner link 0
  input  logic        bin0_valid,
  input  logic [43:0] bin0_data,
  output logic        bin0_ready,

  // binner link 1
  input  logic        bin1_valid,
  input  logic [43:0] bin1_data,
  output logic        bin1_ready,

  // engine 0
  input  logic        eng0_req,
  input  logic        eng0_retire,
  input  logic        eng0_credit,
  output logic        eng0_ref_valid,
  output logic [39:0] eng0_ref_data,
  output logic        eng0_ready,

  // engine 1
  input  logic        eng1_req,
  input  logic        eng1_retire,
  input  logic        eng1_credit,
  output logic        eng1_ref_valid,
  output logic [39:0] eng1_ref_data,
  output logic        eng1_ready,

  // engine 2
  input  logic        eng2_req,
  input  logic        eng2_retire,
  input  logic        eng2_credit,
  output logic        eng2_ref_valid,
  output logic [39:0] eng2_ref_data,
  output logic        eng2_ready,

  // engine 3
  input  logic        eng3_req,
  input  logic        eng3_retire,
  input  logic        eng3_credit,
  output logic        eng3_ref_valid,
  output logic [39:0] eng3_ref_data,
  output logic        eng3_ready,

  // engine 4
  input  logic        eng4_req,
  input  logic        eng4_retire,
  input  logic        eng4_credit,
  output logic        eng4_ref_valid,
  output logic [39:0] eng4_ref_data,
  output logic        eng4_ready,

  // engine 5
  input  logic        eng5_req,
  input  logic        eng5_retire,
  input  logic        eng5_credit,
  output logic        eng5_ref_valid,
  output logic [39:0] eng5_ref_data,
  output logic        eng5_ready,

  // engine 6
  input  logic        eng6_req,
  input  logic        eng6_retire,
  input  logic        eng6_credit,
  output logic        eng6_ref_valid,
  output logic [39:0] eng6_ref_data,
  output logic        eng6_ready,

  // engine 7
  input  logic        eng7_req,
  input  logic        eng7_retire,
  input  logic        eng7_credit,
  output logic        eng7_ref_valid,
  output logic [39:0] eng7_ref_data,
  output logic        eng7_ready,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  // scan
  input  logic        scan_en,
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out
);

  // resets
  logic             core_rst_n;
  logic             apb_rst_n;
  logic [7:0]       slice_rst_n;

  // engine ports
  logic [7:0]       eng_req;
  logic [7:0]       eng_retire;
  logic [7:0]       eng_credit;
  logic [7:0]       eng_ready;
  logic [7:0]       eng_ref_valid;
  logic [7:0][39:0] eng_ref_data;

  // record links
  logic [7:0]       rec0_valid;
  logic             rec0_marker;
  logic [5:0]       rec0_local;
  logic [19:0]      rec0_pointer;
  logic [11:0]      rec0_stamp;
  logic [7:0]       rec0_credit;
  logic [7:0]       rec1_valid;
  logic             rec1_marker;
  logic [5:0]       rec1_local;
  logic [19:0]      rec1_pointer;
  logic [11:0]      rec1_stamp;
  logic [7:0]       rec1_credit;
  logic [1:0]       range_drop;
  logic [1:0]       link_idle;

  // batch control
  logic [7:0]       bin_done;
  logic [7:0][11:0] bin_entries;
  logic             drain_start;
  logic             drain_batch;
  logic [7:0]       overflow;
  logic [5:0]       batch;
  logic             draining;
  logic             binned_any;
  logic             drain_done;
  logic             drain_hold;
  logic             idle;

  // tokens and grants
  logic [7:0]       avail;
  logic [7:0][11:0] avail_count;
  logic [7:0]       avail_batch;
  logic [7:0]       grant;
  logic [2:0]       grant_port;
  logic [1:0]       grant_seq;
  logic             grant_same;
  logic             grant_valid;
  logic [2:0]       grant_slice;
  logic [7:0]       request_drop;
  logic [7:0]       stray_retire;

  // references
  logic [15:0]      port_await_seq;
  logic [7:0]       port_room;
  logic [7:0]       ref_valid;
  logic [7:0][2:0]  ref_port;
  logic [7:0]       ref_first;
  logic [7:0]       ref_last;
  logic [7:0][5:0]  ref_local;
  logic [7:0][19:0] ref_pointer;

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  tdu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  tdu_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .rst_n_out (apb_rst_n)
  );

  // One reset register per slice, each a flop of its own (the flow keeps
  // them apart: merged, one flop drove every slice across the die)
  for (genvar s = 0; s < 8; s++) begin : g_slice_reset
    logic rst_q;
    always_ff @(posedge clk) begin
      rst_q <= core_rst_n;
    end
    assign slice_rst_n[s] = rst_q;
  end

  // ----------------------------------------------------------------------
  // Engine port wiring
  // ----------------------------------------------------------------------
  assign eng_req[0]    = eng0_req;
  assign eng_retire[0] = eng0_retire;
  assign eng_credit[0] = eng0_credit;
  assign eng_req[1]    = eng1_req;
  assign eng_retire[1] = eng1_retire;
  assign eng_credit[1] = eng1_credit;
  assign eng_req[2]    = eng2_req;
  assign eng_retire[2] = eng2_retire;
  assign eng_credit[2] = eng2_credit;
  assign eng_req[3]    = eng3_req;
  assign eng_retire[3] = eng3_retire;
  assign eng_credit[3] = eng3_credit;
  assign eng_req[4]    = eng4_req;
  assign eng_retire[4] = eng4_retire;
  assign eng_credit[4] = eng4_credit;
  assign eng_req[5]    = eng5_req;
  assign eng_retire[5] = eng5_retire;
  assign eng_credit[5] = eng5_credit;
  assign eng_req[6]    = eng6_req;
  assign eng_retire[6] = eng6_retire;
  assign eng_credit[6] = eng6_credit;
  assign eng_req[7]    = eng7_req;
  assign eng_retire[7] = eng7_retire;
  assign eng_credit[7] = eng7_credit;

  assign eng0_ready     = eng_ready[0];
  assign eng0_ref_valid = eng_ref_valid[0];
  assign eng0_ref_data  = eng_ref_data[0];
  assign eng1_ready     = eng_ready[1];
  assign eng1_ref_valid = eng_ref_valid[1];
  assign eng1_ref_data  = eng_ref_data[1];
  assign eng2_ready     = eng_ready[2];
  assign eng2_ref_valid = eng_ref_valid[2];
  assign eng2_ref_data  = eng_ref_data[2];
  assign eng3_ready     = eng_ready[3];
  assign eng3_ref_valid = eng_ref_valid[3];
  assign eng3_ref_data  = eng_ref_data[3];
  assign eng4_ready     = eng_ready[4];
  assign eng4_ref_valid = eng_ref_valid[4];
  assign eng4_ref_data  = eng_ref_data[4];
  assign eng5_ready     = eng_ready[5];
  assign eng5_ref_valid = eng_ref_valid[5];
  assign eng5_ref_data  = eng_ref_data[5];
  assign eng6_ready     = eng_ready[6];
  assign eng6_ref_valid = eng_ref_valid[6];
  assign eng6_ref_data  = eng_ref_data[6];
  assign eng7_ready     = eng_ready[7];
  assign eng7_ref_valid = eng_ref_valid[7];
  assign eng7_ref_data  = eng_ref_data[7];

  // ----------------------------------------------------------------------
  // Link receivers
  // ----------------------------------------------------------------------
  tdu_link_rx u_link_rx0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .bin_valid    (bin0_valid),
    .bin_data     (bin0_data),
    .bin_ready    (bin0_ready),
    .slice_credit (rec0_credit),
    .rec_valid    (rec0_valid),
    .rec_marker   (rec0_marker),
    .rec_local    (rec0_local),
    .rec_pointer  (rec0_pointer),
    .rec_stamp    (rec0_stamp),
    .range_drop   (range_drop[0]),
    .idle         (link_idle[0])
  );

  tdu_link_rx u_link_rx1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (rst_n),
    .bin_valid    (bin1_valid),
    .bin_data     (bin1_data),
    .bin_ready    (bin1_ready),
    .slice_credit (rec1_credit),
    .rec_valid    (rec1_valid),
    .rec_marker   (rec1_marker),
    .rec_local    (rec1_local),
    .rec_pointer  (rec1_pointer),
    .rec_stamp    (rec1_stamp),
    .range_drop   (range_drop[1]),
    .idle         (link_idle[1])
  );

  // ----------------------------------------------------------------------
  // Scheduler and crossbar
  // ----------------------------------------------------------------------
  tdu_scheduler u_scheduler (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .port_rst_n        (rst_n),
    .eng_req           (eng_req),
    .eng_retire        (eng_retire),
    .eng_ready         (eng_ready),
    .slice_avail       (avail),
    .slice_avail_count (avail_count),
    .slice_avail_batch (avail_batch),
    .slice_bin_done    (bin_done),
    .slice_bin_entries (bin_entries),
    .grant             (grant),
    .grant_port        (grant_port),
    .grant_seq         (grant_seq),
    .grant_same        (grant_same),
    .grant_valid       (grant_valid),
    .grant_slice       (grant_slice),
    .drain_hold        (drain_hold),
    .drain_start       (drain_start),
    .drain_batch       (drain_batch),
    .batch             (batch),
    .draining          (draining),
    .binned_any        (binned_any),
    .drain_done        (drain_done),
    .request_drop      (request_drop),
    .stray_retire      (stray_retire)
  );

  tdu_xbar u_xbar (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .grant_valid       (grant_valid),
    .grant_port        (grant_port),
    .grant_slice       (grant_slice),
    .batch             (batch),
    .slice_ref_valid   (ref_valid),
    .slice_ref_port    (ref_port),
    .slice_ref_first   (ref_first),
    .slice_ref_last    (ref_last),
    .slice_ref_local   (ref_local),
    .slice_ref_pointer (ref_pointer),
    .port_await_seq    (port_await_seq),
    .port_room         (port_room),
    .eng_credit        (eng_credit),
    .eng_ref_valid     (eng_ref_valid),
    .eng_ref_data      (eng_ref_data)
  );

  // ----------------------------------------------------------------------
  // APB registers
  // ----------------------------------------------------------------------
  // Markers sent to the slices, per pipe, less the drains started. A batch
  // with both counts above 0 is binned, but the scheduler learns it only once
  // the slices have written back their open headers.
  logic [1:0][1:0]  markers_sent;
  logic             batch_marked;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      markers_sent <= '0;
    end else begin
      markers_sent[0] <= markers_sent[0] + {1'b0, rec0_valid[0] & rec0_marker} - {1'b0, drain_start};
      markers_sent[1] <= markers_sent[1] + {1'b0, rec1_valid[0] & rec1_marker} - {1'b0, drain_start};
    end
  end

  assign batch_marked = (markers_sent[0] != 2'd0) & (markers_sent[1] != 2'd0);
  assign idle         = (&link_idle) & !draining & !binned_any & !batch_marked;

  tdu_apb_regs u_apb_regs (
    .pclk           (pclk),
    .apb_rst_n      (apb_rst_n),
    .port_presetn   (presetn),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .apb_irq        (apb_irq),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .range_drop     (range_drop),
    .slice_overflow (overflow),
    .request_drop   (request_drop),
    .stray_retire   (stray_retire),
    .drain_done     (drain_done),
    .batch          (batch),
    .draining       (draining),
    .idle           (idle),
    .drain_hold     (drain_hold)
  );

  // ----------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------
  // Chains 16 and 17 hold the top's own registers and are stitched by the flow
  assign scan_out[17:16] = 2'b00;

  tdu_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .rec0_valid     (rec0_valid[0]),
    .rec0_marker    (rec0_marker),
    .rec0_local     (rec0_local),
    .rec0_pointer   (rec0_pointer),
    .rec0_stamp     (rec0_stamp),
    .rec0_credit    (rec0_credit[0]),
    .rec1_valid     (rec1_valid[0]),
    .rec1_marker    (rec1_marker),
    .rec1_local     (rec1_local),
    .rec1_pointer   (rec1_pointer),
    .rec1_stamp     (rec1_stamp),
    .rec1_credit    (rec1_credit[0]),
    .bin_done       (bin_done[0]),
    .bin_entries    (bin_entries[0]),
    .drain_start    (drain_start),
    .drain_batch    (drain_batch),
    .overflow       (overflow[0]),
    .avail          (avail[0]),
    .avail_count    (avail_count[0]),
    .avail_batch    (avail_batch[0]),
    .grant          (grant[0]),
    .grant_port     (grant_port),
    .grant_seq      (grant_seq),
    .grant_same     (grant_same),
    .port_await_seq (port_await_seq),
    .port_room      (port_room),
    .ref_valid      (ref_valid[0]),
    .ref_port       (ref_port[0]),
    .ref_first      (ref_first[0]),
    .ref_last       (ref_last[0]),
    .ref_local      (ref_local[0]),
    .ref_pointer    (ref_pointer[0])
  );

  tdu_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .rec0_valid     (rec0_valid[1]),
    .rec0_marker    (rec0_marker),
    .rec0_local     (rec0_local),
    .rec0_pointer   (rec0_pointer),
    .rec0_stamp     (rec0_stamp),
    .rec0_credit    (rec0_credit[1]),
    .rec1_valid     (rec1_valid[1]),
    .rec1_marker    (rec1_marker),
    .rec1_local     (rec1_local),
    .rec1_pointer   (rec1_pointer),
    .rec1_stamp     (rec1_stamp),
    .rec1_credit    (rec1_credit[1]),
    .bin_done       (bin_done[1]),
    .bin_entries    (bin_entries[1]),
    .drain_start    (drain_start),
    .drain_batch    (drain_batch),
    .overflow       (overflow[1]),
    .avail          (avail[1]),
    .avail_count    (avail_count[1]),
    .avail_batch    (avail_batch[1]),
    .grant          (grant[1]),
    .grant_port     (grant_port),
    .grant_seq      (grant_seq),
    .grant_same     (grant_same),
    .port_await_seq (port_await_seq),
    .port_room      (port_room),
    .ref_valid      (ref_valid[1]),
    .ref_port       (ref_port[1]),
    .ref_first      (ref_first[1]),
    .ref_last       (ref_last[1]),
    .ref_local      (ref_local[1]),
    .ref_pointer    (ref_pointer[1])
  );

  tdu_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .rec0_valid     (rec0_valid[2]),
    .rec0_marker    (rec0_marker),
    .rec0_local     (rec0_local),
    .rec0_pointer   (rec0_pointer),
    .rec0_stamp     (rec0_stamp),
    .rec0_credit    (rec0_credit[2]),
    .rec1_valid     (rec1_valid[2]),
    .rec1_marker    (rec1_marker),
    .rec1_local     (rec1_local),
    .rec1_pointer   (rec1_pointer),
    .rec1_stamp     (rec1_stamp),
    .rec1_credit    (rec1_credit[2]),
    .bin_done       (bin_done[2]),
    .bin_entries    (bin_entries[2]),
    .drain_start    (drain_start),
    .drain_batch    (drain_batch),
    .overflow       (overflow[2]),
    .avail          (avail[2]),
    .avail_count    (avail_count[2]),
    .avail_batch    (avail_batch[2]),
    .grant          (grant[2]),
    .grant_port     (grant_port),
    .grant_seq      (grant_seq),
    .grant_same     (grant_same),
    .port_await_seq (port_await_seq),
    .port_room      (port_room),
    .ref_valid      (ref_valid[2]),
    .ref_port       (ref_port[2]),
    .ref_first      (ref_first[2]),
    .ref_last       (ref_last[2]),
    .ref_local      (ref_local[2]),
    .ref_pointer    (ref_pointer[2])
  );

  tdu_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .rec0_valid     (rec0_valid[3]),
    .rec0_marker    (rec0_marker),
    .rec0_local     (rec0_local),
    .rec0_pointer   (rec0_pointer),
    .rec0_stamp     (rec0_stamp),
    .rec0_credit    (rec0_credit[3]),
    .rec1_valid     (rec1_valid[3]),
    .rec1_marker    (rec1_marker),
    .rec1_local     (rec1_local),
    .rec1_pointer   (rec1_pointer),
    .rec1_stamp     (rec1_stamp),
    .rec1_credit    (rec1_credit[3]),
    .bin_done       (bin_done[3]),
    .bin_entries    (bin_entries[3]),
    .drain_start    (drain_start),
    .drain_batch    (drain_batch),
    .overflow       (overflow[3]),
    .avail          (avail[3]),
    .avail_count    (avail_count[3]),
    .avail_batch    (avail_batch[3]),
    .grant          (grant[3]),
    .grant_port     (grant_port),
    .grant_seq      (grant_seq),
    .grant_same     (grant_same),
    .port_await_seq (port_await_seq),
    .port_room      (port_room),
    .ref_valid      (ref_valid[3]),
    .ref_port       (ref_port[3]),
    .ref_first      (ref_first[3]),
    .ref_last       (ref_last[3]),
    .ref_local      (ref_local[3]),
    .ref_pointer    (ref_pointer[3])
  );

  tdu_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8]),
    .rec0_valid     (rec0_valid[4]),
    .rec0_marker    (rec0_marker),
    .rec0_local     (rec0_local),
    .rec0_pointer   (rec0_pointer),
    .rec0_stamp     (rec0_stamp),
    .rec0_credit    (rec0_credit[4]),
    .rec1_valid     (rec1_valid[4]),
    .rec1_marker    (rec1_marker),
    .rec1_local     (rec1_local),
    .rec1_pointer   (rec1_pointer),
    .rec1_stamp     (rec1_stamp),
    .rec1_credit    (rec1_credit[4]),
    .bin_done       (bin_done[4]),
    .bin_entries    (bin_entries[4]),
    .drain_start    (drain_start),
    .drain_batch    (drain_batch),
    .overflow       (overflow[4]),
    .avail          (avail[4]),
    .avail_count    (avail_count[4]),
    .avail_batch    (avail_batch[4]),
    .grant          (grant[4]),
    .grant_port     (grant_port),
    .grant_seq      (grant_seq),
    .grant_same     (grant_same),
    .port_await_seq (port_await_seq),
    .port_room      (port_room),
    .ref_valid      (ref_valid[4]),
    .ref_port       (ref_port[4]),
    .ref_first      (ref_first[4]),
    .ref_last       (ref_last[4]),
    .ref_local      (ref_local[4]),
    .ref_pointer    (ref_pointer[4])
  );

  tdu_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10]),
    .rec0_valid     (rec0_valid[5]),
    .rec0_marker    (rec0_marker),
    .rec0_local     (rec0_local),
    .rec0_pointer   (rec0_pointer),
    .rec0_stamp     (rec0_stamp),
    .rec0_credit    (rec0_credit[5]),
    .rec1_valid     (rec1_valid[5]),
    .rec1_marker    (rec1_marker),
    .rec1_local     (rec1_local),
    .rec1_pointer   (rec1_pointer),
    .rec1_stamp     (rec1_stamp),
    .rec1_credit    (rec1_credit[5]),
    .bin_done       (bin_done[5]),
    .bin_entries    (bin_entries[5]),
    .drain_start    (drain_start),
    .drain_batch    (drain_batch),
    .overflow       (overflow[5]),
    .avail          (avail[5]),
    .avail_count    (avail_count[5]),
    .avail_batch    (avail_batch[5]),
    .grant          (grant[5]),
    .grant_port     (grant_port),
    .grant_seq      (grant_seq),
    .grant_same     (grant_same),
    .port_await_seq (port_await_seq),
    .port_room      (port_room),
    .ref_valid      (ref_valid[5]),
    .ref_port       (ref_port[5]),
    .ref_first      (ref_first[5]),
    .ref_last       (ref_last[5]),
    .ref_local      (ref_local[5]),
    .ref_pointer    (ref_pointer[5])
  );

  tdu_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12]),
    .rec0_valid     (rec0_valid[6]),
    .rec0_marker    (rec0_marker),
    .rec0_local     (rec0_local),
    .rec0_pointer   (rec0_pointer),
    .rec0_stamp     (rec0_stamp),
    .rec0_credit    (rec0_credit[6]),
    .rec1_valid     (rec1_valid[6]),
    .rec1_marker    (rec1_marker),
    .rec1_local     (rec1_local),
    .rec1_pointer   (rec1_pointer),
    .rec1_stamp     (rec1_stamp),
    .rec1_credit    (rec1_credit[6]),
    .bin_done       (bin_done[6]),
    .bin_entries    (bin_entries[6]),
    .drain_start    (drain_start),
    .drain_batch    (drain_batch),
    .overflow       (overflow[6]),
    .avail          (avail[6]),
    .avail_count    (avail_count[6]),
    .avail_batch    (avail_batch[6]),
    .grant          (grant[6]),
    .grant_port     (grant_port),
    .grant_seq      (grant_seq),
    .grant_same     (grant_same),
    .port_await_seq (port_await_seq),
    .port_room      (port_room),
    .ref_valid      (ref_valid[6]),
    .ref_port       (ref_port[6]),
    .ref_first      (ref_first[6]),
    .ref_last       (ref_last[6]),
    .ref_local      (ref_local[6]),
    .ref_pointer    (ref_pointer[6])
  );

  tdu_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14]),
    .rec0_valid     (rec0_valid[7]),
    .rec0_marker    (rec0_marker),
    .rec0_local     (rec0_local),
    .rec0_pointer   (rec0_pointer),
    .rec0_stamp     (rec0_stamp),
    .rec0_credit    (rec0_credit[7]),
    .rec1_valid     (rec1_valid[7]),
    .rec1_marker    (rec1_marker),
    .rec1_local     (rec1_local),
    .rec1_pointer   (rec1_pointer),
    .rec1_stamp     (rec1_stamp),
    .rec1_credit    (rec1_credit[7]),
    .bin_done       (bin_done[7]),
    .bin_entries    (bin_entries[7]),
    .drain_start    (drain_start),
    .drain_batch    (drain_batch),
    .overflow       (overflow[7]),
    .avail          (avail[7]),
    .avail_count    (avail_count[7]),
    .avail_batch    (avail_batch[7]),
    .grant          (grant[7]),
    .grant_port     (grant_port),
    .grant_seq      (grant_seq),
    .grant_same     (grant_same),
    .port_await_seq (port_await_seq),
    .port_room      (port_room),
    .ref_valid      (ref_valid[7]),
    .ref_port       (ref_port[7]),
    .ref_first      (ref_first[7]),
    .ref_last       (ref_last[7]),
    .ref_local      (ref_local[7]),
    .ref_pointer    (ref_pointer[7])
  );

endmodule
