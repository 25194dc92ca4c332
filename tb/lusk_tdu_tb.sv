// ----------------------------------------------------------------------
// lusk_tdu_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------
module lusk_tdu_tb;

  localparam int TILES   = 512;
  localparam int SLICES  = 8;
  localparam int ENGINES = 8;
  localparam int FOREVER = 1 << 30;

  // register offsets
  localparam logic [11:0] REG_CONTROL        = 12'h000;
  localparam logic [11:0] REG_STATUS         = 12'h004;
  localparam logic [11:0] REG_ERROR          = 12'h008;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h00C;
  localparam logic [11:0] REG_RANGE_COUNT    = 12'h010;
  localparam logic [11:0] REG_OVERFLOW_COUNT = 12'h014;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h018;
  localparam logic [11:0] REG_STRAY_COUNT    = 12'h01C;
  localparam logic [11:0] REG_BATCH_COUNT    = 12'h020;

  // event kinds, in ERROR bit order, then drains
  localparam int EVENT_RANGE    = 0;
  localparam int EVENT_OVERFLOW = 1;
  localparam int EVENT_DROP     = 2;
  localparam int EVENT_STRAY    = 3;
  localparam int EVENT_DRAIN    = 4;

  localparam real PCLK_NS       = 10.0;
  localparam int  IRQ_SETTLE    = 8;     // pclk cycles from a change to a stable apb_irq
  localparam int  APB_LIMIT     = 400;   // pclk cycles for one access

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------
  real    period_ns;
  real    core_reset_ns;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  longint cycle;
  longint pcycle;

  initial begin
    real high_ns;
    clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1;
      #(high_ns) clk = 0;
    end
  end

  // Asynchronous to clk, started at an odd phase
  initial begin
    pclk = 0;
    #3.217;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // ----------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------
  logic        bin_valid     [2];
  logic [43:0] bin_data      [2];
  logic        bin_ready     [2];
  logic        eng_req       [ENGINES];
  logic        eng_retire    [ENGINES];
  logic        eng_credit    [ENGINES];
  logic        eng_ref_valid [ENGINES];
  logic [39:0] eng_ref_data  [ENGINES];
  logic        eng_ready     [ENGINES];
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        apb_irq;
  logic        scan_en;
  logic [17:0] scan_in;
  logic [17:0] scan_out;

  lusk_tdu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .bin0_valid     (bin_valid[0]),
    .bin0_data      (bin_data[0]),
    .bin0_ready     (bin_ready[0]),
    .bin1_valid     (bin_valid[1]),
    .bin1_data      (bin_data[1]),
    .bin1_ready     (bin_ready[1]),
    .eng0_req       (eng_req[0]),
    .eng0_retire    (eng_retire[0]),
    .eng0_credit    (eng_credit[0]),
    .eng0_ref_valid (eng_ref_valid[0]),
    .eng0_ref_data  (eng_ref_data[0]),
    .eng0_ready     (eng_ready[0]),
    .eng1_req       (eng_req[1]),
    .eng1_retire    (eng_retire[1]),
    .eng1_credit    (eng_credit[1]),
    .eng1_ref_valid (eng_ref_valid[1]),
    .eng1_ref_data  (eng_ref_data[1]),
    .eng1_ready     (eng_ready[1]),
    .eng2_req       (eng_req[2]),
    .eng2_retire    (eng_retire[2]),
    .eng2_credit    (eng_credit[2]),
    .eng2_ref_valid (eng_ref_valid[2]),
    .eng2_ref_data  (eng_ref_data[2]),
    .eng2_ready     (eng_ready[2]),
    .eng3_req       (eng_req[3]),
    .eng3_retire    (eng_retire[3]),
    .eng3_credit    (eng_credit[3]),
    .eng3_ref_valid (eng_ref_valid[3]),
    .eng3_ref_data  (eng_ref_data[3]),
    .eng3_ready     (eng_ready[3]),
    .eng4_req       (eng_req[4]),
    .eng4_retire    (eng_retire[4]),
    .eng4_credit    (eng_credit[4]),
    .eng4_ref_valid (eng_ref_valid[4]),
    .eng4_ref_data  (eng_ref_data[4]),
    .eng4_ready     (eng_ready[4]),
    .eng5_req       (eng_req[5]),
    .eng5_retire    (eng_retire[5]),
    .eng5_credit    (eng_credit[5]),
    .eng5_ref_valid (eng_ref_valid[5]),
    .eng5_ref_data  (eng_ref_data[5]),
    .eng5_ready     (eng_ready[5]),
    .eng6_req       (eng_req[6]),
    .eng6_retire    (eng_retire[6]),
    .eng6_credit    (eng_credit[6]),
    .eng6_ref_valid (eng_ref_valid[6]),
    .eng6_ref_data  (eng_ref_data[6]),
    .eng6_ready     (eng_ready[6]),
    .eng7_req       (eng_req[7]),
    .eng7_retire    (eng_retire[7]),
    .eng7_credit    (eng_credit[7]),
    .eng7_ref_valid (eng_ref_valid[7]),
    .eng7_ref_data  (eng_ref_data[7]),
    .eng7_ready     (eng_ready[7]),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_addr       (apb_addr),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .apb_irq        (apb_irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Reference model and engines
  // ----------------------------------------------------------------------
  tdu_ref_model u_model ();

  logic engine_req     [ENGINES];
  logic engine_retire  [ENGINES];
  logic engine_credit  [ENGINES];
  logic force_req      [ENGINES];
  logic force_retire   [ENGINES];
  logic early_req      [ENGINES];
  logic engine_enable  [ENGINES];
  logic engine_hold    [ENGINES];
  int   engine_limit   [ENGINES];
  int   engine_flight  [ENGINES];
  int   engine_consume [ENGINES];
  int   engine_delay   [ENGINES];
  int   engine_req_pct [ENGINES];
  int   engine_ret_pct [ENGINES];
  int   engine_in_flight [ENGINES];
  int   engine_requested [ENGINES];
  int   engine_tiles     [ENGINES];
  int   engine_refs      [ENGINES];
  int   engine_buffered  [ENGINES];
  int   engine_pairs     [ENGINES];

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    // early_req raises a request combinationally in the first cycle that the port is ready
    assign eng_req[e]    = engine_req[e] | force_req[e] | (early_req[e] & eng_ready[e]);
    assign eng_retire[e] = engine_retire[e] | force_retire[e];
    assign eng_credit[e] = engine_credit[e];

    tdu_engine_model #(
      .INDEX (e)
    ) u_engine (
      .clk             (clk),
      .ready           (eng_ready[e]),
      .ref_valid       (eng_ref_valid[e]),
      .ref_data        (eng_ref_data[e]),
      .req             (engine_req[e]),
      .retire          (engine_retire[e]),
      .credit          (engine_credit[e]),
      .enable          (engine_enable[e]),
      .request_limit   (engine_limit[e]),
      .max_in_flight   (engine_flight[e]),
      .consume_period  (engine_consume[e]),
      .credit_delay    (engine_delay[e]),
      .request_percent (engine_req_pct[e]),
      .retire_percent  (engine_ret_pct[e]),
      .count_request   (early_req[e] & eng_ready[e]),
      .hold_consume    (engine_hold[e]),
      .in_flight       (engine_in_flight[e]),
      .requested       (engine_requested[e]),
      .tiles_received  (engine_tiles[e]),
      .refs_received   (engine_refs[e]),
      .buffered        (engine_buffered[e]),
      .pair_count      (engine_pairs[e])
    );
  end

  // ----------------------------------------------------------------------
  // Failure
  // ----------------------------------------------------------------------
  string test_name;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s: %s (cycle %0d, time %0t)", test_name, message, cycle, $realtime);
    $error("bench check failed");
    $finish;
  endfunction

  // ----------------------------------------------------------------------
  // Binner pipes
  // ----------------------------------------------------------------------
  logic [43:0] pipe_queue [2][$];
  int          pipe_idle_pct [2];
  longint      pipe_accepted [2];
  bit          measure_stall;
  int          stall_cycles;
  int          stall_run     [2];
  int          longest_stall [2];
  bit          require_ready;
  bit          watch_ready;
  bit          watch_open;
  int          ready_low     [2];
  longint      first_low     [2];
  realtime     marker_time   [2];

  always @(posedge clk) begin
    bit stalled;
    stalled = 0;
    for (int p = 0; p < 2; p++) begin

      // transfer
      if (bin_valid[p] && bin_ready[p]) begin
        if (pipe_queue[p].size() == 0 || pipe_queue[p][0] != bin_data[p])
          fail($sformatf("pipe %0d driver lost its record", p));
        u_model.bin(p, bin_data[p]);
        void'(pipe_queue[p].pop_front());
        pipe_accepted[p]++;
        if (bin_data[p][43:32] == 12'hFFF)
          marker_time[p] = $realtime;
      end else if (bin_valid[p]) begin
        stalled = 1;
      end

      // longest run of stalled cycles on each link
      if (bin_valid[p] && !bin_ready[p])
        stall_run[p]++;
      else
        stall_run[p] = 0;
      if (measure_stall && stall_run[p] > longest_stall[p])
        longest_stall[p] = stall_run[p];

      if (require_ready && !bin_ready[p])
        fail($sformatf("bin%0d_ready low where binning must not stall", p));

      // ready counted on both links from the first record offered
      if (watch_ready && (bin_valid[0] || bin_valid[1]))
        watch_open = 1;
      if (watch_open && !bin_ready[p]) begin
        if (ready_low[p] == 0)
          first_low[p] = pipe_accepted[p];
        ready_low[p]++;
      end

      // next record; valid stays up until the record is taken
      if (bin_valid[p] && !bin_ready[p] && pipe_queue[p].size() > 0) begin
        bin_data[p] <= pipe_queue[p][0];
      end else if (pipe_queue[p].size() == 0) begin
        bin_valid[p] <= 0;
      end else if (pipe_idle_pct[p] > 0 && ($urandom % 100) < pipe_idle_pct[p]) begin
        bin_valid[p] <= 0;
      end else begin
        bin_valid[p] <= 1;
        bin_data[p] <= pipe_queue[p][0];
      end
    end
    if (stalled && measure_stall)
      stall_cycles++;
  end

  // ----------------------------------------------------------------------
  // Engine port monitor
  // ----------------------------------------------------------------------
  longint req_edge        [ENGINES];
  longint credit_edge     [ENGINES];
  longint ref_edge        [ENGINES];
  logic [39:0] ref_hold   [ENGINES];
  int     reset_edges_skip;
  int     release_edges;
  longint first_ref_edge  [ENGINES];
  int     last_first_tile [ENGINES];
  int     slice_trace     [ENGINES][$];
  bit     ready_seen      [ENGINES];

  always @(posedge clk) begin
    bit skip_outputs;
    cycle = cycle + 1;
    skip_outputs = reset_edges_skip > 0;

    // ready outputs rise at the third edge that samples rst_n high
    if (!rst_n)
      release_edges = 0;
    else if (release_edges < 8)
      release_edges++;
    if (release_edges >= 1 && release_edges <= 4)
      for (int e = 0; e < ENGINES + 2; e++) begin
        bit value;
        value = e < ENGINES ? eng_ready[e] : bin_ready[e - ENGINES];
        if (value != (release_edges == 4))
          fail($sformatf("%s is %0d at the %0d%s edge after rst_n rose",
                         e < ENGINES ? $sformatf("eng%0d_ready", e) : $sformatf("bin%0d_ready", e - ENGINES),
                         value, release_edges, release_edges == 1 ? "st" : release_edges == 2 ? "nd" : release_edges == 3 ? "rd" : "th"));
      end

    // reference data hold their value between references, and are 0 after rst_n
    for (int e = 0; e < ENGINES; e++) begin
      if (skip_outputs) begin
        ref_hold[e] = 0;
      end else if (!eng_ref_valid[e] && eng_ref_data[e] != ref_hold[e]) begin
        fail($sformatf("eng%0d_ref_data changed to 0x%010h without eng%0d_ref_valid", e, eng_ref_data[e], e));
      end else if (eng_ref_valid[e] && !rst_n) begin
        fail($sformatf("eng%0d_ref_valid during core reset", e));
      end else if (eng_ref_valid[e]) begin
        ref_hold[e] = eng_ref_data[e];
      end
    end

    for (int e = 0; e < ENGINES; e++) begin

      // references; the port output register may still hold one at the first edge of a reset
      if (eng_ref_valid[e]) begin
        if (eng_ready[e]) begin
          u_model.check_ref(e, eng_ref_data[e], cycle);
          ref_edge[e] = cycle;
          if (eng_ref_data[e][33]) begin
            first_ref_edge[e] = cycle;
            last_first_tile[e] = int'(eng_ref_data[e][31:20]);
            slice_trace[e].push_back(u_model.slice_of(last_first_tile[e]));
          end
        end else if (!ready_seen[e] && !skip_outputs) begin
          fail($sformatf("eng%0d_ref_valid while eng%0d_ready is low", e, e));
        end
      end

      // pulses, retire first
      if (eng_ready[e]) begin
        if (eng_retire[e])
          u_model.retire(e);
        if (eng_req[e]) begin
          u_model.request(e);
          req_edge[e] = cycle;
        end
        if (eng_credit[e])
          credit_edge[e] = cycle;
      end

      // ready falls only with rst_n
      if (ready_seen[e] && !eng_ready[e] && rst_n)
        fail($sformatf("eng%0d_ready fell outside a core reset", e));
      ready_seen[e] = eng_ready[e];
    end
    for (int p = 0; p < 2; p++)
      if (!rst_n && bin_ready[p])
        fail($sformatf("bin%0d_ready high during core reset", p));
    for (int e = 0; e < ENGINES; e++)
      if (!rst_n && eng_ready[e])
        fail($sformatf("eng%0d_ready high during core reset", e));
    if (reset_edges_skip > 0)
      reset_edges_skip--;
  end

  // ready outputs are gated by the raw reset
  always @(negedge rst_n) begin
    reset_edges_skip = 1;
    core_reset_event();
    #0.01;
    for (int p = 0; p < 2; p++)
      if (bin_ready[p])
        fail($sformatf("bin%0d_ready still high after rst_n fell", p));
    for (int e = 0; e < ENGINES; e++)
      if (eng_ready[e])
        fail($sformatf("eng%0d_ready still high after rst_n fell", e));
  end

  always @(negedge presetn) begin
    irq_change_pcycle = pcycle;
    #0.01;
    if (apb_ready)
      fail("apb_ready still high after presetn fell");
  end

  // ----------------------------------------------------------------------
  // Register model
  // ----------------------------------------------------------------------
  logic [31:0] model_control;
  logic [3:0]  model_enable;
  longint      count_base [5];
  longint      flag_base  [4];
  bit          irq_uncertain;
  int          irq_hold;
  longint      irq_change_pcycle;
  bit          irq_expect_prev;

  function automatic longint event_total(int kind);
    case (kind)
      EVENT_RANGE:    return u_model.sum_range_drops();
      EVENT_OVERFLOW: return u_model.sum_overflow_drops();
      EVENT_DROP:     return u_model.sum_request_drops();
      EVENT_STRAY:    return u_model.sum_stray_retires();
      default:        return u_model.drains_done();
    endcase
  endfunction

  function automatic logic [3:0] model_flags();
    logic [3:0] flags;
    for (int i = 0; i < 4; i++)
      flags[i] = event_total(i) > flag_base[i];
    return flags;
  endfunction

  function automatic bit model_irq();
    return |(model_flags() & model_enable);
  endfunction

  function automatic logic [31:0] model_count(int kind);
    longint count;
    count = event_total(kind) - count_base[kind];
    return count > 'hFFFF ? 32'hFFFF : 32'(count);
  endfunction

  // value at rest: no traffic, every batch drained
  function automatic logic [31:0] model_register(logic [11:0] addr);
    case (addr)
      REG_CONTROL:        return model_control;
      REG_STATUS:         return 32'h200 | 32'(u_model.drains_done() % 64);
      REG_ERROR:          return 32'(model_flags());
      REG_IRQ_ENABLE:     return 32'(model_enable);
      REG_RANGE_COUNT:    return model_count(EVENT_RANGE);
      REG_OVERFLOW_COUNT: return model_count(EVENT_OVERFLOW);
      REG_DROP_COUNT:     return model_count(EVENT_DROP);
      REG_STRAY_COUNT:    return model_count(EVENT_STRAY);
      REG_BATCH_COUNT:    return model_count(EVENT_DRAIN);
      default:            return 0;
    endcase
  endfunction

  function automatic void clear_count(int kind);
    count_base[kind] = event_total(kind);
  endfunction

  function automatic void clear_flags(logic [3:0] bits);
    for (int i = 0; i < 4; i++)
      if (bits[i])
        flag_base[i] = event_total(i);
  endfunction

  // everything of the core domain, as rst_n does it
  function automatic void core_reset_event();
    u_model.reset_core();
    u_model.reset_counters();
    model_control = 0;
    model_enable = 0;
    for (int i = 0; i < 5; i++)
      count_base[i] = 0;
    for (int i = 0; i < 4; i++)
      flag_base[i] = 0;
    for (int p = 0; p < 2; p++)
      pipe_queue[p].delete();
    for (int e = 0; e < ENGINES; e++)
      slice_trace[e].delete();
    irq_change_pcycle = pcycle;
  endfunction

  // ----------------------------------------------------------------------
  // APB monitor
  // ----------------------------------------------------------------------
  bit          presetn_seen;
  bit          apb_answered;
  logic [31:0] apb_answer_data;
  bit          apb_answer_error;
  longint      apb_answer_pcycle;
  realtime     apb_answer_time;
  realtime     setup_time;
  longint      apb_last_end;
  longint      reset_seen_pcycle;
  longint      setup_edge;
  int          apb_timed;

  always @(posedge pclk) begin
    bit expect_irq;
    pcycle = pcycle + 1;

    if (!apb_ready) begin
      if (apb_rdata != 0 || apb_slverr)
        fail("apb_rdata or apb_slverr not 0 outside apb_ready");
    end else if (!(apb_sel && apb_enable)) begin
      fail("apb_ready outside an access phase");
    end else begin
      apb_answered = 1;
      apb_answer_data = apb_rdata;
      apb_answer_error = apb_slverr;
      apb_answer_pcycle = pcycle;
      apb_answer_time = $realtime;
    end
    if (!presetn || !rst_n)
      reset_seen_pcycle = pcycle;
    if (!presetn && apb_ready)
      fail("apb_ready high during presetn");
    if (!presetn && !presetn_seen && apb_irq)
      fail("apb_irq high during presetn");
    presetn_seen = presetn;

    // interrupt level, once settled
    expect_irq = model_irq();
    if (expect_irq != irq_expect_prev || irq_hold > 0 || !presetn || !rst_n)
      irq_change_pcycle = pcycle;
    irq_expect_prev = expect_irq;
    if (!irq_uncertain && pcycle - irq_change_pcycle > IRQ_SETTLE && apb_irq != expect_irq)
      fail($sformatf("apb_irq is %0d, expected %0d (ERROR 0x%0h, IRQ_ENABLE 0x%0h)",
                     apb_irq, expect_irq, model_flags(), model_enable));
  end

  // ----------------------------------------------------------------------
  // APB master
  // ----------------------------------------------------------------------
  // Driven at the falling edge of pclk, and the answer is taken by the monitor at the rising edge.
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slverr, output bit done);
    int waited;
    done = 0;
    rdata = 0;
    slverr = 0;
    if (write)
      irq_hold++;
    @(negedge pclk);
    setup_edge   = pcycle + 1;
    setup_time   = $realtime + PCLK_NS / 2.0;
    apb_answered = 0;
    apb_sel      = 1;
    apb_enable   = 0;
    apb_write    = write;
    apb_addr     = addr;
    apb_wdata    = wdata;
    @(negedge pclk);
    if (presetn && !apb_answered) begin
      apb_enable = 1;
      waited = 0;
      forever begin
        @(negedge pclk);
        if (!presetn)
          break;
        if (apb_answered) begin
          rdata = apb_answer_data;
          slverr = apb_answer_error;
          done = 1;
          break;
        end
        waited++;
        if (waited > APB_LIMIT)
          fail($sformatf("APB access to 0x%03h never completed", addr));
      end
    end else if (apb_answered) begin
      fail("apb_ready in the setup phase");
    end
    apb_sel    = 0;
    apb_enable = 0;
    apb_write  = 0;
    apb_addr   = 12'($urandom);
    apb_wdata  = $urandom;
    if (write)
      irq_hold--;

    // ready in the third or fourth cycle after the start edge, the first when unmapped
    if (done && setup_edge - apb_last_end >= 8 && setup_edge - reset_seen_pcycle > 20) begin
      if (addr[1:0] == 0 && addr <= REG_BATCH_COUNT) begin
        if (apb_answer_pcycle - setup_edge != 3 && apb_answer_pcycle - setup_edge != 4)
          fail($sformatf("access to 0x%03h ended %0d cycles after its start edge", addr, apb_answer_pcycle - setup_edge));
      end else if (apb_answer_pcycle - setup_edge != 1) begin
        fail($sformatf("unmapped access to 0x%03h ended %0d cycles after its start edge", addr, apb_answer_pcycle - setup_edge));
      end
      apb_timed++;
    end
    if (done)
      apb_last_end = apb_answer_pcycle;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data);
    bit slverr;
    bit done;
    apb_access(0, addr, 0, data, slverr, done);
    if (!done || slverr)
      fail($sformatf("read of 0x%03h: done %0d slverr %0d", addr, done, slverr));
  endtask

  task automatic apb_write_register(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit          slverr;
    bit          done;
    apb_access(1, addr, data, rdata, slverr, done);
    if (!done || slverr)
      fail($sformatf("write of 0x%03h: done %0d slverr %0d", addr, done, slverr));
    if (rdata != 0)
      fail($sformatf("write of 0x%03h returned apb_rdata 0x%0h", addr, rdata));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(addr, data);
    if (data != expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", addr, data, expected));
  endtask

  // every register against the model, at rest
  task automatic check_registers();
    for (int offset = 0; offset <= 'h20; offset += 4)
      apb_expect(12'(offset), model_register(12'(offset)));
  endtask

  // register writes that the model follows
  task automatic write_control(input logic [31:0] value);
    apb_write_register(REG_CONTROL, value);
    model_control = value & 1;
  endtask

  task automatic write_enable(input logic [31:0] value);
    apb_write_register(REG_IRQ_ENABLE, value);
    model_enable = value[3:0];
  endtask

  task automatic write_error(input logic [31:0] value);
    apb_write_register(REG_ERROR, value);
    clear_flags(value[3:0]);
  endtask

  task automatic write_count(input int kind, input logic [31:0] value);
    apb_write_register(REG_RANGE_COUNT + 12'(4 * kind), value);
    clear_count(kind);
  endtask

  // ----------------------------------------------------------------------
  // Stimulus helpers
  // ----------------------------------------------------------------------
  int          next_pointer;
  int unsigned batch_stamp;

  task automatic step(input int count = 1);
    repeat (count) @(negedge clk);
  endtask

  function automatic int tile_in_slice(int slice, int local_index);
    return (local_index << 3) | ((slice ^ (local_index >> 2)) & 7);
  endfunction

  function automatic logic [19:0] new_pointer();
    next_pointer++;
    return 20'(next_pointer * 'h9E37 + 'h5A5A5);
  endfunction

  function automatic int unsigned new_stamp();
    int unsigned stamp;
    stamp = batch_stamp;
    if (batch_stamp < 4095 && ($urandom % 2) == 1)
      batch_stamp++;
    return stamp;
  endfunction

  function automatic void queue_record(int pipe, int tile, int unsigned stamp);
    logic [19:0] pointer;
    pointer = new_pointer();
    pipe_queue[pipe].push_back({12'(tile), pointer, 12'(stamp)});
  endfunction

  // markers carry don't-care pointer and stamp fields
  function automatic void queue_marker(int pipe);
    logic [31:0] noise;
    noise = $urandom;
    pipe_queue[pipe].push_back({12'hFFF, noise});
  endfunction

  function automatic void queue_markers();
    queue_marker(0);
    queue_marker(1);
    batch_stamp = $urandom % 8;
  endfunction

  // Records of each listed tile in turn; pipe_mode 0 alternates the pipes, 1 and 2 use one pipe.
  function automatic void queue_tiles(int tiles[$], int counts[$], int pipe_mode = 0);
    for (int k = 0; k < tiles.size(); k++)
      for (int i = 0; i < counts[k]; i++)
        queue_record(pipe_mode == 0 ? (i % 2) : pipe_mode - 1, tiles[k], new_stamp());
  endfunction

  function automatic bit pipes_empty();
    return pipe_queue[0].size() == 0 && pipe_queue[1].size() == 0;
  endfunction

  function automatic bit engines_quiet();
    for (int e = 0; e < ENGINES; e++)
      if (engine_buffered[e] != 0 || !u_model.port_idle(e))
        return 0;
    return 1;
  endfunction

  task automatic wait_pipes(input int limit);
    int waited;
    waited = 0;
    while (!pipes_empty()) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("pipes stuck with %0d and %0d records", pipe_queue[0].size(), pipe_queue[1].size()));
    end
  endtask

  // every record sent, every batch delivered and retired
  task automatic wait_done(input int limit);
    int waited;
    waited = 0;
    while (!(pipes_empty() && u_model.all_done() && engines_quiet())) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("no progress: %0d tiles undelivered, batch %0d draining, pipes %0d and %0d",
                       u_model.pending_tiles(), u_model.drain_batch,
                       pipe_queue[0].size(), pipe_queue[1].size()));
    end
  endtask

  // ----------------------------------------------------------------------
  // Engine settings
  // ----------------------------------------------------------------------
  task automatic engines_default();
    for (int e = 0; e < ENGINES; e++) begin
      engine_enable[e]  = 1;
      engine_limit[e]   = engine_requested[e];
      engine_flight[e]  = 4;
      engine_consume[e] = 1;
      engine_delay[e]   = 0;
      engine_req_pct[e] = 100;
      engine_ret_pct[e] = 100;
    end
  endtask

  task automatic engines_run();
    for (int e = 0; e < ENGINES; e++)
      engine_limit[e] = FOREVER;
  endtask

  task automatic engine_request(input int e, input int count);
    engine_limit[e] = engine_requested[e] + count;
  endtask

  task automatic pulse_retire(input int e);
    force_retire[e] = 1;
    step();
    force_retire[e] = 0;
  endtask

  task automatic pulse_request(input int e);
    force_req[e] = 1;
    step();
    force_req[e] = 0;
  endtask

  // ----------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------
  task automatic wait_ready(input int limit);
    int waited;
    bit all;
    waited = 0;
    do begin
      step();
      waited++;
      all = bin_ready[0] && bin_ready[1];
      for (int e = 0; e < ENGINES; e++)
        all &= eng_ready[e];
      if (waited > limit)
        fail("ready outputs not high after reset");
    end while (!all);
  endtask

  // both resets at the specification's minimum length, then the free-list walk
  task automatic reset_start();
    rst_n = 0;
    presetn = 0;
    core_reset_event();
    #(core_reset_ns + 3.3);
    presetn = 1;
    #(2.71);
    rst_n = 1;
    wait_ready(100);
    step(160);
  endtask

  task automatic finish_run();
    step(20);
    $display("BENCH PASS");
    $finish;
  endtask

  // ----------------------------------------------------------------------
  // Shared scenario pieces
  // ----------------------------------------------------------------------
  function automatic void queue_tile(int tile, int count, int pipe_mode = 0);
    for (int i = 0; i < count; i++)
      queue_record(pipe_mode == 0 ? (i % 2) : pipe_mode - 1, tile, new_stamp());
  endfunction

  // tiles spread over both pipes, interleaved a record at a time
  function automatic void queue_random_batch(int records, int hot_percent, int range_percent);
    int tile;
    tile = $urandom % TILES;
    for (int i = 0; i < records; i++) begin
      int pipe;
      pipe = $urandom % 2;
      if (($urandom % 100) < range_percent)
        queue_record(pipe, TILES + ($urandom % 3583), new_stamp());
      else begin
        if (($urandom % 100) >= hot_percent)
          tile = $urandom % TILES;
        queue_record(pipe, tile, new_stamp());
      end
    end
    queue_markers();
  endfunction

  // a few tiles per slice, many entries each, records of the tiles interleaved
  function automatic void queue_dense_batch(int tiles, int entries);
    int chosen [$];
    for (int k = 0; k < tiles; k++)
      chosen.push_back($urandom % TILES);
    for (int i = 0; i < tiles * entries; i++)
      queue_record($urandom % 2, chosen[$urandom % tiles], new_stamp());
    queue_markers();
  endfunction

  task automatic wait_engine_quiet(input int e, input int limit);
    int waited;
    waited = 0;
    while (engine_in_flight[e] != 0 || engine_buffered[e] != 0 || !u_model.port_idle(e)
           || engine_requested[e] < engine_limit[e]) begin
      step();
      waited++;
      if (waited > limit)
        fail($sformatf("engine %0d never finished its tiles", e));
    end
  endtask

  task automatic expect_tile(input int e, input int tile);
    if (last_first_tile[e] != tile)
      fail($sformatf("engine %0d got tile %0d, the specification's pick is tile %0d", e, last_first_tile[e], tile));
  endtask

  // ----------------------------------------------------------------------
  // workload: balanced batch, figures
  // ----------------------------------------------------------------------
  task automatic test_workload();
    longint span;
    real    rate;

    reset_start();
    engines_default();
    engines_run();

    // pipe 1 runs two tiles ahead of pipe 0, so the pipes meet on no slice and the stamps interleave
    for (int j = 0; j < TILES; j++)
      for (int i = 0; i < 8; i++) begin
        queue_record(0, j, 4 * j + i / 2);
        queue_record(1, (j + 2) % TILES, 4 * (j + 2) + (i + 1) / 2);
      end
    queue_marker(0);
    queue_marker(1);

    stall_cycles = 0;
    measure_stall = 1;
    wait_pipes(20000);
    measure_stall = 0;
    wait_done(20000);

    span = u_model.last_ref_cycle - u_model.first_ref_cycle + 1;
    rate = real'(u_model.total_refs) / real'(span);
    $display("drain: %0d references in %0d cycles", u_model.total_refs, span);
    $display("FIGURE drain_refs_per_cycle %0.3f", rate);
    $display("FIGURE bin_stall_cycles %0d", stall_cycles);
    if (u_model.total_refs != TILES * 16)
      fail($sformatf("%0d references, expected %0d", u_model.total_refs, TILES * 16));
    if (rate < 7.0)
      fail("drain_refs_per_cycle below the specification's 7.0");
    if (stall_cycles != 0)
      fail("binning stalled");
    check_registers();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // latency: request to first reference without contention
  // ----------------------------------------------------------------------
  // Counted in clk edges from the edge that samples engE_req (it loads the
  // request input register, cycle 1 of the path) to the edge at which the
  // engine samples the first engE_ref_valid, so a reference that leaves the
  // port output register in cycle n counts n.
  task automatic test_latency();
    int home;
    int steal;

    reset_start();
    engines_default();

    queue_tile(5, 3);
    queue_markers();
    wait_pipes(1000);
    step(100);
    engine_request(5, 1);
    wait_done(1000);
    home = int'(first_ref_edge[5] - req_edge[5]);
    expect_tile(5, 5);
    $display("FIGURE first_ref_cycles %0d", home);

    // home slice empty: the tile is stolen
    queue_tile(2, 4);
    queue_markers();
    wait_pipes(1000);
    step(100);
    engine_request(6, 1);
    wait_done(1000);
    steal = int'(first_ref_edge[6] - req_edge[6]);
    expect_tile(6, 2);
    $display("first reference after %0d cycles from the home slice, %0d from a victim", home, steal);

    if (home > 10 || steal > 10)
      fail("first reference later than the specification's 10 cycles");
    if (home != 9)
      fail($sformatf("first reference after %0d cycles, the specification gives 9", home));
    check_registers();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // steal_end: end of batch steals, one token per slice
  // ----------------------------------------------------------------------
  task automatic test_steal_end();
    int earlier [ENGINES];

    reset_start();
    engines_default();

    // every engine requests once, in one cycle, from a batch held by slice 7 alone
    for (int k = 0; k < 8; k++)
      queue_tile(tile_in_slice(7, k), 6);
    queue_markers();
    wait_pipes(1000);
    step(100);
    for (int e = 0; e < ENGINES; e++)
      engine_request(e, 1);
    wait_done(3000);
    for (int e = 0; e < ENGINES; e++)
      if (engine_tiles[e] != 1)
        fail($sformatf("engine %0d received %0d tiles for its one request", e, engine_tiles[e]));

    // Round robin from engine 0 takes the first tile. Each later tile becomes ready one cycle
    // before the victim register sees it, so engine 7 takes the second from its home slice and
    // engines 1 to 6 the rest in turn.
    expect_tile(0, tile_in_slice(7, 0));
    expect_tile(7, tile_in_slice(7, 1));
    for (int e = 1; e < 7; e++)
      expect_tile(e, tile_in_slice(7, e + 1));

    // a balanced start that ends with every engine stealing from slice 7
    for (int s = 0; s < 7; s++)
      for (int k = 0; k < 2; k++)
        queue_tile(tile_in_slice(s, k), 8);
    for (int k = 0; k < 12; k++)
      queue_tile(tile_in_slice(7, k), 8);
    queue_markers();
    wait_pipes(2000);
    step(100);
    for (int e = 0; e < ENGINES; e++)
      engine_request(e, e < 2 ? 4 : 3);
    wait_done(4000);

    // the batch's last tile, stolen by engines 2 and 3 in consecutive cycles
    for (int e = 0; e < ENGINES; e++)
      earlier[e] = engine_tiles[e];
    queue_tile(tile_in_slice(7, 3), 5);
    queue_markers();
    wait_pipes(1000);
    step(100);
    engine_request(2, 1);
    step();
    engine_request(3, 1);
    step(300);
    if (engine_tiles[2] + engine_tiles[3] - earlier[2] - earlier[3] != 1)
      fail("one tile served two steals");

    // next batch: the waiting request is served, and engine 4 asks twice while its home slice holds one tile
    queue_tile(tile_in_slice(4, 0), 4);
    for (int k = 0; k < 3; k++)
      queue_tile(tile_in_slice(1, k), 9);
    queue_markers();
    wait_pipes(1000);
    step(100);
    earlier[4] = engine_tiles[4];
    engine_request(4, 2);
    step(60);
    engine_request(1, 1);
    wait_done(3000);
    if (engine_tiles[4] - earlier[4] != 2)
      fail("engine 4 did not get two tiles");
    if (slice_trace[4][slice_trace[4].size() - 2] != 4 || slice_trace[4][slice_trace[4].size() - 1] != 1)
      fail("engine 4 was not served by its home slice and then by the victim");

    // two back-to-back requests and one tile in the whole batch, in the home slice: one tile,
    // and the second request waits for the next batch
    earlier[4] = engine_tiles[4];
    queue_tile(tile_in_slice(4, 3), 5);
    queue_markers();
    wait_pipes(1000);
    step(100);
    engine_request(4, 2);
    step(300);
    if (engine_tiles[4] - earlier[4] != 1)
      fail("two requests were served by one home tile");
    queue_tile(tile_in_slice(6, 3), 4);
    queue_markers();
    wait_done(2000);
    if (engine_tiles[4] - earlier[4] != 2)
      fail("the waiting request was not served by the next batch");

    // the last tile, stolen by engines 5 and 6 in the same cycle
    for (int e = 0; e < ENGINES; e++)
      earlier[e] = engine_tiles[e];
    queue_tile(tile_in_slice(0, 9), 3);
    queue_markers();
    wait_pipes(1000);
    step(100);
    engine_request(5, 1);
    engine_request(6, 1);
    step(300);
    if (engine_tiles[5] + engine_tiles[6] - earlier[5] - earlier[6] != 1)
      fail("one tile served two steals");
    queue_tile(tile_in_slice(2, 1), 3);
    queue_markers();
    wait_done(2000);

    check_registers();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // dwell: both pipes on one tile, then on a 2x2 corner
  // ----------------------------------------------------------------------
  task automatic test_dwell();
    int pipe1_corner [4];

    reset_start();
    engines_default();
    pipe1_corner = '{32, 33, 0, 1};

    stall_cycles = 0;
    measure_stall = 1;
    step();
    require_ready = 1;
    for (int i = 0; i < 32; i++) begin
      queue_record(0, 37, 2 * i);
      queue_record(1, 37, 2 * i + (i % 2));
    end
    wait_pipes(200);
    step(4);

    // small primitives on the corner, round robin
    for (int k = 0; k < 64; k++)
      for (int t = 0; t < 4; t++) begin
        queue_record(0, t < 2 ? t : 30 + t, 64 + k);
        queue_record(1, pipe1_corner[t], 64 + k + (k % 2));
      end
    wait_pipes(600);
    step(4);
    require_ready = 0;
    measure_stall = 0;
    $display("dwell: %0d stalled cycles", stall_cycles);
    if (stall_cycles != 0)
      fail("binning stalled on one tile or on the tile corner");

    // six sub-lists per pipe in one slice: headers written back and read again
    for (int k = 0; k < 10; k++)
      for (int t = 0; t < 6; t++) begin
        queue_record(0, tile_in_slice(3, 10 + t), 200 + k);
        queue_record(1, tile_in_slice(6, 20 + t), 200 + k);
      end
    queue_markers();
    engines_run();
    wait_done(5000);
    check_registers();

    // Four sub-lists open at a time, the window moving by one tile and then by two. Each
    // new sub-list replaces the least recently used header, so binning never stalls.
    // Pipe 1 works a slice ahead of pipe 0.
    stall_cycles = 0;
    measure_stall = 1;
    require_ready = 1;
    for (int s = 0; s < SLICES; s++) begin
      for (int j = 0; j < 16; j++)
        for (int i = 0; i < 4; i++) begin
          queue_record(0, tile_in_slice(s, j + i), 8 * s);
          queue_record(1, tile_in_slice((s + 1) % SLICES, j + i), 8 * s);
        end
      for (int j = 20; j < 40; j += 2)
        for (int i = 0; i < 4; i++) begin
          queue_record(0, tile_in_slice(s, j + i), 8 * s + 1);
          queue_record(1, tile_in_slice((s + 1) % SLICES, j + i), 8 * s + 1);
        end
    end
    wait_pipes(3000);
    step(4);
    require_ready = 0;
    measure_stall = 0;
    $display("dwell: %0d stalled cycles on the sliding windows", stall_cycles);
    if (stall_cycles != 0)
      fail("binning stalled on a window of four sub-lists");

    // Both pipes open a new sub-list with every record, so both want the header SRAM in
    // every cycle. They take turns, so neither link stalls two cycles in a row.
    for (int s = 0; s < SLICES; s++) begin
      longest_stall[0] = 0;
      longest_stall[1] = 0;
      measure_stall = 1;
      for (int l = 42; l < 64; l++) begin
        queue_record(0, tile_in_slice(s, l), 100 + s);
        queue_record(1, tile_in_slice(s, l), 100 + s);
      end
      wait_pipes(1000);
      step(4);
      measure_stall = 0;
      $display("dwell: slice %0d, longest stall %0d cycles on pipe 0, %0d on pipe 1", s, longest_stall[0], longest_stall[1]);
      if (longest_stall[0] > 1 || longest_stall[1] > 1)
        fail($sformatf("a link stalled %0d cycles in a row while both pipes shared slice %0d's header SRAM",
                       longest_stall[0] > longest_stall[1] ? longest_stall[0] : longest_stall[1], s));
    end
    queue_markers();
    wait_done(5000);
    check_registers();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // cross_steal: two slices steal from each other
  // ----------------------------------------------------------------------
  function automatic string trace_text(int e, int count);
    string text;
    text = "";
    for (int i = slice_trace[e].size() - count; i < slice_trace[e].size(); i++)
      if (i >= 0)
        text = {text, $sformatf(" %0d", slice_trace[e][i])};
    return text;
  endfunction

  // slices 1 and 2 hold the batch, two tiles each unless told
  task automatic queue_pair_batch(input int tiles_each, input int entries);
    for (int k = 0; k < tiles_each; k++) begin
      queue_tile(tile_in_slice(1, k), entries);
      queue_tile(tile_in_slice(2, k), entries + 1);
    end
    queue_markers();
    wait_pipes(1000);
    step(100);
  endtask

  task automatic test_cross_steal();
    reset_start();
    engines_default();

    // Requests in consecutive cycles: the second finds the home token taken and steals.
    queue_pair_batch(2, 12);
    engine_request(1, 4);
    wait_done(3000);
    $display("port 1 slices:%s", trace_text(1, 4));
    if (slice_trace[1][0] != 1 || slice_trace[1][1] != 2)
      fail("engine 1 did not steal from slice 2 while its home token was taken");
    queue_pair_batch(2, 12);
    engine_request(2, 4);
    wait_done(3000);
    $display("port 2 slices:%s", trace_text(2, 4));
    if (slice_trace[2][0] != 2 || slice_trace[2][1] != 1)
      fail("engine 2 did not steal from slice 1 while its home token was taken");

    // Crossed steals held at once: port 1 gets A(1) X(2) B(1), port 2 gets C(2) Y(1) D(2).
    // Slow engines keep all six tiles in flight, so each slice holds a tile that waits for
    // the other slice's tile on the same port.
    queue_pair_batch(3, 30);
    engine_consume[1] = 2;
    engine_consume[2] = 2;
    engine_request(1, 2);
    step(30);
    engine_request(2, 2);
    step(30);
    engine_request(1, 1);
    step();
    engine_request(2, 1);
    wait_done(3000);
    $display("port 1 slices:%s, port 2 slices:%s", trace_text(1, 3), trace_text(2, 3));
    if (trace_text(1, 3) != " 1 2 1" || trace_text(2, 3) != " 2 1 2")
      fail("the crossed steals are not the specification's picks");

    // the same with late credits on one port
    queue_pair_batch(3, 30);
    engine_consume[1] = 1;
    engine_delay[1] = 6;
    engine_consume[2] = 3;
    engine_request(1, 2);
    step(30);
    engine_request(2, 2);
    step(30);
    engine_request(1, 1);
    step();
    engine_request(2, 1);
    wait_done(3000);
    engine_delay[1] = 0;
    engine_consume[2] = 1;

    // Grant order A, B, B, B, A, A on port 0 (A from slice 1, B from its home slice 0), so the
    // fifth and sixth grants reuse the first two sequence numbers. The sixth is granted while
    // the fifth still waits behind the B tiles, and must not pass it.
    queue_tile(tile_in_slice(1, 0), 6);
    queue_markers();
    wait_pipes(1000);
    step(100);
    engine_request(0, 1);
    wait_done(1000);
    for (int k = 0; k < 3; k++)
      queue_tile(tile_in_slice(0, k), 30);
    queue_tile(tile_in_slice(1, 1), 8);
    queue_tile(tile_in_slice(1, 2), 8);
    queue_markers();
    wait_pipes(1000);
    step(100);
    for (int k = 0; k < 5; k++) begin
      engine_request(0, 1);
      step(20);
    end
    wait_done(3000);
    $display("port 0 slices:%s", trace_text(0, 6));
    if (trace_text(0, 6) != " 1 0 0 0 1 1")
      fail("port 0 was not granted A, B, B, B, A, A");

    // In every slice a short tile is stolen between two tiles of the home engine, so the home
    // engine's next tile follows its own previous one and not the stolen one, and all four
    // contexts fill.
    for (int slice = 0; slice < SLICES; slice++) begin
      int thief;
      thief = (slice + 3) % SLICES;
      queue_tile(tile_in_slice(slice, 0), 24);
      queue_tile(tile_in_slice(slice, 1), 3);
      for (int k = 2; k < 5; k++)
        queue_tile(tile_in_slice(slice, k), 10);
      queue_markers();
      wait_pipes(1000);
      step(100);
      engine_consume[slice] = 2;
      engine_request(slice, 1);
      step(20);
      engine_request(thief, 1);
      step(5);
      engine_request(slice, 3);
      wait_done(3000);
      engine_consume[slice] = 1;
      expect_tile(thief, tile_in_slice(slice, 1));
      if (trace_text(slice, 4) != $sformatf(" %0d %0d %0d %0d", slice, slice, slice, slice))
        fail($sformatf("engine %0d was not served by its home slice", slice));
    end
    check_registers();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // next_batch: records of the next batch during a drain, empty slice
  // ----------------------------------------------------------------------
  task automatic test_next_batch();
    reset_start();
    engines_default();

    // batch 0: slice 0 finishes early, the rest drain slowly
    queue_tile(0, 2);
    for (int s = 1; s < SLICES; s++)
      queue_tile(tile_in_slice(s, 0), 40);
    queue_markers();

    // batch 1 arrives at once, tile 0 again
    queue_tile(0, 6);
    queue_tile(tile_in_slice(0, 1), 4);
    for (int s = 1; s < SLICES; s++)
      queue_tile(tile_in_slice(s, 1), 5);
    queue_markers();

    for (int e = 1; e < ENGINES; e++)
      engine_consume[e] = 6;
    engines_run();
    wait_pipes(4000);
    if (u_model.drain_batch != 0 || u_model.batches_closed != 2)
      fail("batch 1 was not binned during the drain of batch 0, the run does not cover its case");
    wait_done(8000);

    // batch 2 held by slow engines, batch 3 empty in slice 3, batch 4 fills slice 3
    for (int s = 0; s < SLICES; s++)
      queue_tile(tile_in_slice(s, 2), s == 5 ? 60 : 20);
    queue_markers();
    for (int s = 0; s < SLICES; s++)
      if (s != 3)
        queue_tile(tile_in_slice(s, 3), 3);
    queue_markers();
    for (int s = 0; s < SLICES; s++)
      queue_tile(tile_in_slice(s, 4), 2 + s);
    queue_tile(tile_in_slice(3, 5), 7);
    queue_markers();
    for (int e = 0; e < ENGINES; e++)
      engine_consume[e] = e == 5 ? 8 : 3;
    wait_pipes(4000);
    if (u_model.drain_batch > 2)
      fail("batches 3 and 4 were not binned while batch 2 was held, the run does not cover its case");
    wait_done(8000);

    // a sub-list of the previous batch leaves nothing behind: tiles with pipe-1 records only,
    // then the same tiles with pipe-0 records only
    for (int s = 0; s < SLICES; s++)
      queue_tile(tile_in_slice(s, 9), 5 + s, 2);
    queue_markers();
    for (int s = 0; s < SLICES; s++)
      queue_tile(tile_in_slice(s, 9), 3 + s, 1);
    queue_markers();
    wait_done(4000);
    check_registers();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // errors: out-of-range tiles, markers, block overflow
  // ----------------------------------------------------------------------
  task automatic test_errors();
    int bad [7];

    reset_start();
    engines_default();
    engines_run();
    write_enable(4'hF);

    // out-of-range tiles, some on both pipes in one cycle
    bad = '{512, 513, 1023, 2048, 4094, 'h800, 'hFFE};
    for (int k = 0; k < 7; k++) begin
      queue_tile(k * 37, 4);
      queue_record(0, bad[k], new_stamp());
      queue_record(1, bad[(k + 3) % 7], new_stamp());
      queue_tile(k * 37 + 1, 3, 2);
    end
    queue_tile(tile_in_slice(6, 40), 40, 1);
    queue_markers();
    wait_done(3000);
    step(100);
    check_registers();
    write_error(32'h1);
    write_count(EVENT_RANGE, $urandom);
    check_registers();

    // markers: pipe 0 two batches ahead, then two empty batches
    queue_marker(0);
    queue_marker(0);
    queue_tile(tile_in_slice(3, 1), 5, 2);
    queue_marker(1);
    queue_tile(tile_in_slice(4, 2), 6, 2);
    queue_marker(1);
    queue_markers();
    queue_markers();
    queue_tile(tile_in_slice(5, 7), 4);
    queue_markers();
    wait_done(3000);
    step(100);
    check_registers();

    // Every slice fills its 128 blocks. Pipe 1 takes 64 of them with two-entry sub-lists and
    // is given time to finish, then pipe 0 takes the rest, with three-block sub-lists among
    // them, and overruns with two dropped entries in each of eight tiles. The drain reads the
    // three-block chains with the free list empty.
    irq_uncertain = 1;
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 64; l++)
        queue_record(1, tile_in_slice(s, l), new_stamp());
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < 64; l++)
        queue_record(1, tile_in_slice(s, l), new_stamp());
    wait_pipes(3000);
    step(100);
    u_model.appends_settled();
    for (int l = 0; l < 64; l++)
      for (int s = 0; s < SLICES; s++)
        queue_tile(tile_in_slice(s, l), l < 52 ? 2 : l < 56 ? 34 : 3, 1);
    queue_markers();
    wait_done(12000);
    step(200);
    irq_uncertain = 0;
    step(100);
    if (u_model.sum_overflow_drops() != 128)
      fail($sformatf("the model predicts %0d dropped entries, the case needs 128", u_model.sum_overflow_drops()));
    check_registers();

    // Every block back, in chains that grow side by side: in each slice each pipe feeds four
    // tiles a record at a time, 242 entries each, so the 128 blocks of a slice are taken in
    // turn by eight chains and no chain's next block is the free list's next block.
    for (int round = 0; round < 242; round++)
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 4; k++) begin
          queue_record(0, tile_in_slice(s, 8 * k), new_stamp());
          queue_record(1, tile_in_slice(s, 8 * k + 5), new_stamp());
        end
    queue_markers();
    wait_done(20000);
    step(100);
    check_registers();
    write_error(32'hF);
    for (int kind = 0; kind < 5; kind++)
      write_count(kind, 0);
    check_registers();
    overflow_pair_case();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // engine: protocol cases, picks, credits
  // ----------------------------------------------------------------------
  task automatic test_engine();
    int start;

    reset_start();
    engines_default();
    write_enable(4'hC);

    // three tiles a slice, entry counts rising with the slice number
    for (int s = 0; s < SLICES; s++)
      for (int k = 0; k < 3; k++)
        queue_tile(tile_in_slice(s, k), 4 + s);
    queue_markers();
    wait_pipes(1000);
    step(100);

    // alone, each engine takes its home slice's lowest tile
    for (int e = 0; e < ENGINES; e++) begin
      engine_request(e, 1);
      wait_engine_quiet(e, 500);
      expect_tile(e, tile_in_slice(e, 0));
    end

    // engine 0 empties its home slice, then steals from the slice with most entries left
    engine_request(0, 1);
    wait_engine_quiet(0, 500);
    expect_tile(0, tile_in_slice(0, 1));
    engine_request(0, 1);
    wait_engine_quiet(0, 500);
    expect_tile(0, tile_in_slice(0, 2));
    engine_request(0, 1);
    wait_engine_quiet(0, 500);
    expect_tile(0, tile_in_slice(7, 1));
    engine_request(0, 1);
    wait_engine_quiet(0, 500);
    expect_tile(0, tile_in_slice(6, 1));
    engine_request(0, 12);
    wait_done(2000);

    // four in flight, none retired, then a fifth request
    for (int k = 0; k < 8; k++)
      queue_tile(tile_in_slice(2, k), 6);
    for (int k = 0; k < 2; k++)
      queue_tile(tile_in_slice(6, k), 5);
    queue_markers();
    wait_pipes(1000);
    step(100);
    engine_ret_pct[2] = 0;
    start = engine_tiles[2];
    engine_request(2, 4);
    while (engine_tiles[2] - start < 4 || engine_buffered[2] != 0)
      step();
    step(20);
    pulse_request(2);
    step(40);

    // stray retires, three in one cycle
    pulse_retire(6);
    force_retire[0] = 1;
    force_retire[1] = 1;
    force_retire[3] = 1;
    step();
    force_retire[0] = 0;
    force_retire[1] = 0;
    force_retire[3] = 0;
    step(40);

    // a stray retire and a request in one cycle: the request is taken as if alone
    force_retire[6] = 1;
    early_req[6] = 1;
    step();
    force_retire[6] = 0;
    step(40);

    // retire and request in one cycle at four in flight
    engine_ret_pct[2] = 100;
    engine_request(2, 4);
    engine_request(6, 1);
    wait_done(3000);
    if (engine_pairs[2] == 0)
      fail("no retire and request in one cycle at four in flight, the run does not cover its case");
    step(100);
    check_registers();

    // the port stops at eight references without credits, and one credit sends one more
    queue_tile(tile_in_slice(3, 4), 20);
    queue_markers();
    wait_pipes(1000);
    step(100);
    engine_hold[3] = 1;
    start = engine_refs[3];
    engine_request(3, 1);
    step(60);
    if (engine_refs[3] - start != 8)
      fail($sformatf("port 3 sent %0d references on its 8 credits", engine_refs[3] - start));
    engine_hold[3] = 0;
    step();
    engine_hold[3] = 1;
    step(30);
    if (engine_refs[3] - start != 9)
      fail($sformatf("port 3 sent %0d references after one credit", engine_refs[3] - start - 8));
    if (ref_edge[3] - credit_edge[3] != 3)
      fail($sformatf("reference %0d cycles after its credit, the specification gives 3", ref_edge[3] - credit_edge[3]));
    engine_hold[3] = 0;
    wait_done(1000);

    // slow consumers and late credits
    for (int k = 0; k < 16; k++)
      queue_tile((k * 97) % TILES, 30);
    queue_markers();
    engine_consume[3] = 7;
    engine_delay[3]   = 3;
    engine_consume[4] = 2;
    engine_delay[4]   = 10;
    engine_ret_pct[5] = 20;
    engine_request(3, 4);
    engine_request(4, 4);
    engine_request(5, 4);
    engine_request(7, 4);
    wait_done(6000);

    // In each slice four tiles whose one-entry sub-list leads 20 entries of the other
    // pipe in stamp order, kept in all four read contexts by slow engines, then the same
    // with the pipes swapped
    for (int e = 0; e < ENGINES; e++) begin
      engine_consume[e] = 4;
      engine_delay[e]   = 0;
      engine_ret_pct[e] = 100;
    end
    for (int swap = 0; swap < 2; swap++) begin
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < 4; k++) begin
          queue_record((k + swap) % 2, tile_in_slice(s, k), 40 * s + 10 * k);
          for (int i = 0; i < 20; i++)
            queue_record((k + swap + 1) % 2, tile_in_slice(s, k), 40 * s + 10 * k + 1 + i / 3);
        end
      queue_markers();
      wait_pipes(2000);
      step(100);
      for (int e = 0; e < ENGINES; e++)
        engine_request(e, 4);
      wait_done(3000);
    end
    write_error(32'hF);
    check_registers();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // apb: registers, errors, interrupt
  // ----------------------------------------------------------------------
  task automatic check_irq_now(input bit expected);
    repeat (IRQ_SETTLE + 2) @(posedge pclk);
    if (apb_irq != expected)
      fail($sformatf("apb_irq is %0d, expected %0d", apb_irq, expected));
  endtask

  task automatic test_apb();
    logic [11:0] unmapped [12];
    logic [31:0] data;
    bit          slverr;
    bit          done;
    longint      started;
    int          tiles_before;

    reset_start();
    engines_default();
    check_registers();

    // read and write every register
    write_control(32'hFFFF_FFFF);
    check_registers();
    write_control(32'h0000_0002);
    check_registers();
    write_enable(32'hFFFF_FFF0);
    check_registers();
    write_enable(32'h0000_0005);
    check_registers();
    apb_write_register(REG_STATUS, 32'hFFFF_FFFF);
    for (int kind = 0; kind < 5; kind++)
      write_count(kind, 32'hFFFF_FFFF);
    write_error(32'hFFFF_FFFF);
    check_registers();

    // spaced accesses, timed
    for (int offset = 0; offset <= 'h20; offset += 4) begin
      repeat (10) @(negedge pclk);
      apb_expect(12'(offset), model_register(12'(offset)));
    end
    repeat (10) @(negedge pclk);
    write_enable(32'h0000_0006);
    repeat (10) @(negedge pclk);
    apb_access(0, 12'h030, 0, data, slverr, done);
    if (apb_timed != 11)
      fail($sformatf("%0d of 11 accesses were timed", apb_timed));

    // unmapped and misaligned offsets answer at once with an error and change nothing
    unmapped = '{12'h024, 12'h028, 12'h040, 12'h100, 12'h7FC, 12'hFFC,
                 12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h021};
    for (int i = 0; i < 12; i++) begin
      for (int write = 0; write < 2; write++) begin
        started = pcycle;
        apb_access(write[0], unmapped[i], 32'hFFFF_FFFF, data, slverr, done);
        if (!done || !slverr || data != 0)
          fail($sformatf("unmapped 0x%03h: done %0d slverr %0d rdata 0x%0h", unmapped[i], done, slverr, data));
        if (pcycle - started > 3)
          fail($sformatf("unmapped 0x%03h took %0d pclk cycles", unmapped[i], pcycle - started));
      end
    end
    check_registers();

    // each error kind, with its flag and count
    queue_record(0, 600, 0);
    queue_record(1, 4000, 0);
    queue_record(0, 2047, 1);
    step(40);
    pulse_retire(3);
    force_retire[4] = 1;
    force_retire[5] = 1;
    step();
    force_retire[4] = 0;
    force_retire[5] = 0;
    engine_request(1, 4);
    step(20);
    pulse_request(1);
    step(20);
    check_registers();

    // interrupt: each enable bit alone
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      write_enable(32'(1 << bit_index));
      check_irq_now(model_irq());
    end
    write_enable(32'hF);
    check_irq_now(1);

    // write-1-to-clear one bit at a time
    write_error(32'h0);
    check_registers();
    write_error(32'h1);
    check_registers();
    write_error(32'h8);
    check_irq_now(1);
    write_error(32'h4);
    check_irq_now(0);
    check_registers();

    // counters clear on any write, each alone
    write_count(EVENT_STRAY, 32'h1234_5678);
    check_registers();
    write_count(EVENT_RANGE, 32'h0);
    check_registers();
    write_count(EVENT_DROP, 32'hFFFF_FFFF);
    check_registers();

    // drain_hold keeps a binned batch from draining
    write_control(32'h1);
    for (int k = 0; k < 4; k++)
      queue_tile(tile_in_slice(k, 1), 5);
    queue_markers();
    wait_pipes(1000);
    step(200);
    tiles_before = engine_tiles[1];
    apb_expect(REG_STATUS, 32'(u_model.drains_done() % 64));
    if (engine_tiles[1] != tiles_before || engine_refs[1] != 0)
      fail("references during drain_hold");

    // released; one engine keeps its tile so the drain stays open
    engine_ret_pct[1] = 0;
    write_control(32'h0);
    while (engine_tiles[1] == 0 || engine_buffered[1] != 0)
      step();
    apb_expect(REG_STATUS, 32'h100 | 32'(u_model.drains_done() % 64));
    engine_ret_pct[1] = 100;
    engine_request(0, 1);
    wait_done(3000);
    step(100);
    check_registers();

    // a counter held at its top value
    for (int e = 0; e < ENGINES; e++)
      if (u_model.outstanding[e] == 0)
        force_retire[e] = 1;
    step(8200);
    for (int e = 0; e < ENGINES; e++)
      force_retire[e] = 0;
    step(40);
    check_registers();
    write_count(EVENT_STRAY, 0);
    write_error(32'hF);
    check_registers();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // Reset helpers
  // ----------------------------------------------------------------------
  longint bin_first_cycle_transfers;
  bit     bin_after_reset [2];

  always @(negedge rst_n)
    for (int p = 0; p < 2; p++)
      bin_after_reset[p] = 1;

  always @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (rst_n && bin_ready[p] && bin_after_reset[p]) begin
        if (bin_valid[p])
          bin_first_cycle_transfers++;
        bin_after_reset[p] = 0;
      end
    for (int e = 0; e < ENGINES; e++)
      if (early_req[e] && eng_ready[e])
        early_req[e] <= 0;
  end

  // records and requests waiting at the ports in the first cycle after the core reset
  task automatic arm_first_cycle();
    queue_record(0, tile_in_slice(2, 7), 0);
    queue_record(1, tile_in_slice(5, 7), 0);
    for (int e = 0; e < ENGINES; e++)
      if (e % 3 == 0)
        early_req[e] = 1;
  endtask

  // One reset at its minimum length, a whole number of pclk cycles after the setup edge of the
  // access in flight plus a fraction of a cycle, so successive runs of a loop land in each cycle
  // of the transfer between the clocks.
  task automatic reset_in_access(input bit core, input int pclk_cycles, input real fraction_ns);
    wait (apb_sel);
    @(posedge pclk);
    repeat (pclk_cycles) @(posedge pclk);
    #(fraction_ns);
    if (core) begin
      rst_n = 0;
      #(core_reset_ns);
      arm_first_cycle();
      rst_n = 1;
    end else begin
      presetn = 0;
      #(PCLK_NS * 4.0);
      presetn = 1;
    end
  endtask

  // a batch of traffic across every slice
  function automatic void queue_traffic(int tiles, int entries);
    for (int k = 0; k < tiles; k++)
      queue_tile(($urandom % TILES), entries);
    queue_markers();
  endfunction

  // ----------------------------------------------------------------------
  // reset_core: rst_n alone
  // ----------------------------------------------------------------------
  task automatic test_reset_core();
    logic [31:0] data;
    logic [31:0] value;
    bit          slverr;
    bit          done;
    longint      transfers;

    reset_start();
    engines_default();
    engines_run();

    for (int iteration = 0; iteration < 8; iteration++) begin
      value = 32'(1 + iteration % 15);
      write_enable(value);
      for (int e = 0; e < ENGINES; e++)
        engine_consume[e] = 1 + (iteration + e) % 3;
      queue_traffic(32, 12);
      queue_traffic(32, 12);
      step(150 + ($urandom % 400));

      // an access in flight while rst_n falls, at a later point of it each time
      transfers = bin_first_cycle_transfers;
      fork
        begin
          if (iteration % 2 == 0)
            apb_access(0, REG_IRQ_ENABLE, 0, data, slverr, done);
          else
            apb_access(1, REG_IRQ_ENABLE, 32'hA, data, slverr, done);
        end
        reset_in_access(1, iteration, 0.3 + ($urandom % 9000) / 1000.0);
      join
      if (!done || slverr)
        fail("access across the core reset did not complete");
      if (iteration % 2 == 0 && data != value && data != 0)
        fail($sformatf("read across the core reset returned 0x%0h", data));

      // first cycle after the reset: the records and requests are taken
      wait_ready(100);
      step(2);
      if (bin_first_cycle_transfers - transfers != 2)
        fail("a record waiting at a link was not taken in the first ready cycle");
      for (int e = 0; e < ENGINES; e++)
        if (early_req[e])
          fail($sformatf("engine %0d request waiting for eng%0d_ready was not taken", e, e));

      // registers are back at reset values, a write may have landed after the reset
      apb_read(REG_IRQ_ENABLE, data);
      if (iteration % 2 == 1 && data != 0 && data != 32'hA)
        fail($sformatf("IRQ_ENABLE 0x%0h after a write across the core reset", data));
      if (iteration % 2 == 0 && data != 0)
        fail($sformatf("IRQ_ENABLE 0x%0h after the core reset", data));
      model_enable = data[3:0];
      queue_markers();
      wait_done(6000);
      step(50);
      check_registers();
    end

    // while the free lists are built, a link takes ten records of one slice and then waits
    rst_n = 0;
    #(core_reset_ns + 0.37);
    for (int i = 0; i < 14; i++)
      queue_record(0, tile_in_slice(4, 0), i);
    transfers = pipe_accepted[0];
    rst_n = 1;
    wait_ready(100);
    step(60);
    if (pipe_accepted[0] - transfers != 10)
      fail($sformatf("%0d records taken while the free lists were built, the specification gives 10",
                     pipe_accepted[0] - transfers));
    step(200);
    if (pipe_accepted[0] - transfers != 14)
      fail("records not taken after the free lists were built");
    queue_markers();
    wait_done(2000);
    check_registers();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // reset_apb: presetn alone, then both resets
  // ----------------------------------------------------------------------
  task automatic test_reset_apb();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] previous;
    bit          slverr;
    bit          done;

    reset_start();
    engines_default();
    engines_run();
    write_enable(32'h3);
    previous = 32'h3;

    // presetn alone, in each cycle of an access, traffic running
    for (int iteration = 0; iteration < 12; iteration++) begin
      queue_traffic(12, 6);
      step(20 + ($urandom % 100));
      value = 32'(iteration % 16);
      fork
        begin
          if (iteration % 3 == 1)
            apb_access(1, REG_IRQ_ENABLE, value, data, slverr, done);
          else
            apb_access(0, iteration % 3 == 0 ? REG_IRQ_ENABLE : REG_STATUS, 0, data, slverr, done);
        end
        reset_in_access(0, iteration % 6, 0.3 + ($urandom % 9000) / 1000.0);
      join

      // an access in the first pclk cycle after the reset ends
      apb_read(REG_IRQ_ENABLE, data);
      if (iteration % 3 == 1) begin
        if (data != previous && data != value)
          fail($sformatf("IRQ_ENABLE 0x%0h after a write cut by presetn", data));
      end else if (data != previous) begin
        fail($sformatf("IRQ_ENABLE 0x%0h changed by presetn", data));
      end
      previous = data;
      model_enable = data[3:0];
    end
    wait_done(6000);
    step(50);
    check_registers();

    // both resets from a random state, released in either order
    for (int iteration = 0; iteration < 4; iteration++) begin
      write_enable($urandom);
      write_control($urandom & 32'h2);
      queue_traffic(30, 7);
      queue_record(0, 3000, 0);
      step(100 + ($urandom % 500));
      fork
        begin
          #(($urandom % 5000) / 1000.0);
          rst_n = 0;
          #(core_reset_ns + ($urandom % 3000) / 1000.0);
          arm_first_cycle();
          rst_n = 1;
        end
        begin
          #(($urandom % 5000) / 1000.0);
          presetn = 0;
          #(PCLK_NS * 4.0 + ($urandom % 3000) / 1000.0);
          presetn = 1;
          apb_read(REG_CONTROL, data);
          if (data != 0)
            fail("CONTROL not at its reset value after both resets");
        end
      join
      wait_ready(100);
      step(2);
      for (int e = 0; e < ENGINES; e++)
        if (early_req[e])
          fail($sformatf("engine %0d request waiting for eng%0d_ready was not taken", e, e));
      queue_markers();
      wait_done(6000);
      step(50);
      check_registers();
    end
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // random: traffic and engines within the protocol
  // ----------------------------------------------------------------------
  task automatic test_random();
    reset_start();
    engines_default();
    for (int e = 0; e < ENGINES; e++) begin
      engine_flight[e]  = 1 + $urandom % 4;
      engine_consume[e] = 1 + $urandom % 3;
      engine_delay[e]   = $urandom % 6;
      engine_req_pct[e] = 30 + $urandom % 71;
      engine_ret_pct[e] = 30 + $urandom % 71;
    end
    engines_run();
    write_enable(32'h1);

    for (int batch = 0; batch < 8; batch++) begin
      pipe_idle_pct[0] = $urandom % 40;
      pipe_idle_pct[1] = $urandom % 40;
      if (batch % 2 == 0)
        queue_random_batch(200 + $urandom % 500, $urandom % 90, 1);
      else
        queue_dense_batch(48, 6 + $urandom % 20);
      if (batch % 2 == 1)
        wait_pipes(8000);
      for (int e = 0; e < ENGINES; e++)
        if (($urandom % 4) == 0)
          engine_consume[e] = 1 + $urandom % 4;
    end
    wait_done(40000);
    pipe_idle_pct[0] = 0;
    pipe_idle_pct[1] = 0;
    step(100);
    check_registers();
    chain_link_case();
    finish_run();
  endtask

  // ----------------------------------------------------------------------
  // block rate: both pipes start blocks in the same cycles, run first in dwell
  // ----------------------------------------------------------------------
  // Each pipe feeds tiles 81, 89, 96 and 104 (slice 3, local 10 to 13) a record at a time, so
  // in cycles 4 to 7 both pipes append the second entry of all four sub-lists, and each of
  // those entries takes a new block.
  task automatic block_rate_case();
    longint taken [2];

    reset_start();
    engines_default();

    for (int k = 0; k < 16; k++)
      for (int t = 0; t < 4; t++) begin
        queue_record(0, tile_in_slice(3, 10 + t), 2 * k);
        queue_record(1, tile_in_slice(3, 10 + t), 2 * k + (k % 2));
      end
    queue_marker(0);
    queue_marker(1);

    // both links offer a record in every cycle until the markers are taken
    for (int p = 0; p < 2; p++) begin
      taken[p] = pipe_accepted[p];
      ready_low[p] = 0;
    end
    watch_ready = 1;
    wait_pipes(400);
    watch_ready = 0;
    watch_open = 0;
    $display("block_rate: bin0_ready low in %0d cycles, bin1_ready low in %0d cycles", ready_low[0], ready_low[1]);
    for (int p = 0; p < 2; p++)
      if (ready_low[p] != 0)
        fail($sformatf("bin%0d_ready low in %0d cycles, the first after %0d records, while both pipes took blocks",
                       p, ready_low[p], first_low[p] - taken[p]));
    if (pipe_accepted[0] - taken[0] != 65 || pipe_accepted[1] - taken[1] != 65)
      fail("the links did not take 64 records and a marker each, the run does not cover its case");

    // the stored entries, through the drain
    engines_run();
    wait_done(3000);
    for (int t = 0; t < 4; t++)
      if (u_model.batches[0].expect_pointer[tile_in_slice(3, 10 + t)].size() != 32)
        fail("a tile of the batch does not hold 32 entries, the run does not cover its case");
    check_registers();
  endtask

  // ----------------------------------------------------------------------
  // status idle: STATUS from the markers to the end of the drain, run first in next_batch
  // ----------------------------------------------------------------------
  // Each pipe sends one to three records to each of four tiles in every slice, pipe 1 a cycle
  // behind pipe 0 and four slices away from it, so the markers are taken in cycles T and T+1.
  function automatic void queue_status_batch(int pipe);
    int order;
    order = 0;
    for (int i = 0; i < SLICES; i++) begin
      int slice;
      slice = pipe == 0 ? i : (i + 4) % SLICES;
      for (int k = 0; k < 4; k++)
        for (int r = 0; r <= (slice + k) % 3; r++) begin
          queue_record(pipe, tile_in_slice(slice, 4 + k), order / 3);
          order++;
        end
    end
    queue_marker(pipe);
  endfunction

  // A read is judged only when its start edge is at least 4 cycles after T and it ends before
  // the engines may retire, so its sample lies in the window whatever the crossing takes.
  task automatic read_status_idle(input int phase, input realtime marker, input longint refs_before,
                                  inout int judged);
    logic [31:0] data;
    bit          started;
    real         first;
    real         last;

    started = u_model.total_refs > refs_before;
    apb_read(REG_STATUS, data);
    first = (setup_time - marker) / period_ns;
    last = (apb_answer_time - marker) / period_ns;
    $display("status_idle: phase %0d, STATUS 0x%08h read from T+%0.1f to T+%0.1f cycles", phase, data, first, last);
    if (first < 4.0)
      return;
    judged++;
    if (data[9])
      fail($sformatf("STATUS 0x%08h from a read between T+%0.1f and T+%0.1f cycles: idle while batch 4 is binned and not drained",
                     data, first, last));
    if (data != 32'h004 && data != 32'h104)
      fail($sformatf("STATUS 0x%08h, expected 0x00000004 before the drain starts or 0x00000104 during it", data));
    if (started && data != 32'h104)
      fail($sformatf("STATUS 0x%08h after batch 4's first reference, expected 0x00000104", data));
  endtask

  // The batch is released at each clk cycle of a pclk period in turn, and in the second nine
  // runs the reads start a pclk cycle later, so over the 18 runs the first read starts about
  // once a cycle from T+6 to T+24.
  task automatic status_idle_case();
    int judged;

    judged = 0;
    for (int phase = 0; phase < 18; phase++) begin
      longint refs_before;

      // rst_n falls between clk edges, so the monitors see it on one side of an edge
      step();
      reset_start();
      engines_default();
      engines_run();

      // batches 0 to 3, drained, with four requests of each engine pending after them
      for (int b = 0; b < 4; b++) begin
        queue_tile(tile_in_slice(2 * b, b), 3);
        queue_tile(tile_in_slice(2 * b + 1, b), 2);
        queue_markers();
      end
      wait_done(3000);
      step(20);
      for (int e = 0; e < ENGINES; e++) begin
        if (u_model.outstanding[e] != 4 || u_model.held_tile[e].size() != 0)
          fail($sformatf("engine %0d has not four requests pending, the run does not cover its case", e));
        engine_ret_pct[e] = 0;
      end

      // batch 4 at this run's phase
      @(posedge pclk);
      step(1 + phase % 9);
      queue_status_batch(0);
      step();
      queue_status_batch(1);
      wait_pipes(400);
      if (marker_time[1] - marker_time[0] < 0.5 * period_ns || marker_time[1] - marker_time[0] > 1.5 * period_ns)
        fail("the markers were not taken in consecutive cycles, the run does not cover its case");

      // reads while no tile can be retired, then the drain ends
      refs_before = u_model.total_refs;
      if (phase >= 9)
        #(PCLK_NS);
      repeat (3)
        read_status_idle(phase, marker_time[0], refs_before, judged);
      if (u_model.drains_done() != 4)
        fail("batch 4 drained while its tiles were held");
      for (int e = 0; e < ENGINES; e++)
        engine_ret_pct[e] = 100;
      wait_done(3000);
      step(20);
      apb_expect(REG_STATUS, model_register(REG_STATUS));
    end
    $display("status_idle: %0d reads judged", judged);
    if (judged != 54)
      fail("a read started before T+4, the run does not cover its case");
    check_registers();
  endtask

  // ----------------------------------------------------------------------
  // overflow pairs: both pipes drop in one cycle, run last in errors
  // ----------------------------------------------------------------------
  // Every slice fills its 128 blocks from both pipes and keeps tile 0 at one entry of each
  // pipe. With the free lists empty, both pipes then send four rounds of tile 0 records to
  // every slice in step. From the second round, once both headers are loaded again, both
  // pipes need a block in the same cycle, and each dropped entry must still be counted.
  task automatic overflow_pair_case();
    int drops;

    irq_uncertain = 1;
    drops = u_model.sum_overflow_drops();

    // 2 two-block and 124 one-block sub-lists a slice
    for (int l = 0; l < 64; l++)
      for (int s = 0; s < SLICES; s++) begin
        queue_tile(tile_in_slice(s, l), l == 0 ? 1 : l == 1 ? 18 : 2, 1);
        queue_tile(tile_in_slice(s, l), l == 0 ? 1 : l == 1 ? 18 : 2, 2);
      end
    wait_pipes(3000);
    step(100);
    u_model.appends_settled();

    // both pipes in step, one record a slice a cycle
    for (int round = 0; round < 4; round++)
      for (int s = 0; s < SLICES; s++) begin
        queue_record(0, tile_in_slice(s, 0), new_stamp());
        queue_record(1, tile_in_slice(s, 0), new_stamp());
      end
    queue_markers();
    wait_done(6000);
    step(200);
    irq_uncertain = 0;
    step(100);
    if (u_model.sum_overflow_drops() - drops != 64)
      fail($sformatf("the model predicts %0d dropped entries, the case needs 64", u_model.sum_overflow_drops() - drops));
    check_registers();
  endtask

  // ----------------------------------------------------------------------
  // chain links: every block a non-last block of each pipe, run last in random
  // ----------------------------------------------------------------------
  // In each batch one pipe fills all 128 blocks of a slice with two sub-lists fed in turn, so
  // every block but the two chain ends gets a link that differs from its free-list link. Those
  // ends are the last two blocks of the free list, which the drain before freed first and so
  // were no chain end in it, and two such batches of one pipe make every block a non-last block
  // of that pipe.
  task automatic chain_link_case();
    int drops;

    engines_default();
    engines_run();
    drops = u_model.sum_overflow_drops();

    // Slices 0 and 1 bin in even batches, slices 2 and 3 in odd ones, so one pair bins
    // while the other drains. Each slice is filled twice by one pipe, then twice by the other.
    for (int batch = 0; batch < 8; batch++) begin
      int slice;
      int pipe;
      slice = 2 * (batch % 2);
      pipe = batch < 4 ? 0 : 1;

      // 1010 entries take 64 blocks
      for (int i = 0; i < 1010; i++)
        for (int k = 0; k < 2; k++) begin
          queue_record(pipe, tile_in_slice(slice, 20 + 21 * k), new_stamp());
          queue_record(1 - pipe, tile_in_slice(slice + 1, 20 + 21 * k), new_stamp());
        end
      queue_markers();
    end
    wait_done(30000);
    step(100);
    if (u_model.sum_overflow_drops() != drops)
      fail("an entry was dropped, the run does not cover its case");
    check_registers();
  endtask

  // ----------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------
  initial begin
    int seed;
    real watchdog_us;

    // every bench variable set before time 0 ends
    rst_n = 0;
    presetn = 0;
    cycle = 0;
    pcycle = 0;
    scan_en = 0;
    scan_in = 0;
    apb_sel = 0;
    apb_enable = 0;
    apb_write = 0;
    apb_addr = 0;
    apb_wdata = 0;
    measure_stall = 0;
    stall_cycles = 0;
    require_ready = 0;
    watch_ready = 0;
    watch_open = 0;
    next_pointer = 0;
    batch_stamp = 0;
    irq_uncertain = 0;
    irq_hold = 0;
    irq_change_pcycle = 0;
    irq_expect_prev = 0;
    presetn_seen = 0;
    apb_answered = 0;
    apb_answer_data = 0;
    apb_answer_error = 0;
    apb_answer_pcycle = 0;
    apb_answer_time = 0;
    setup_time = 0;
    apb_last_end = 0;
    reset_seen_pcycle = 0;
    setup_edge = 0;
    apb_timed = 0;
    bin_first_cycle_transfers = 0;
    reset_edges_skip = 3;
    release_edges = 0;
    for (int p = 0; p < 2; p++) begin
      bin_valid[p] = 0;
      bin_data[p] = 0;
      stall_run[p] = 0;
      longest_stall[p] = 0;
      pipe_idle_pct[p] = 0;
      pipe_accepted[p] = 0;
      bin_after_reset[p] = 0;
      ready_low[p] = 0;
      first_low[p] = 0;
      marker_time[p] = 0;
    end
    for (int e = 0; e < ENGINES; e++) begin
      force_req[e] = 0;
      force_retire[e] = 0;
      early_req[e] = 0;
      engine_enable[e] = 0;
      engine_hold[e] = 0;
      engine_limit[e] = 0;
      engine_flight[e] = 4;
      engine_consume[e] = 1;
      engine_delay[e] = 0;
      engine_req_pct[e] = 100;
      engine_ret_pct[e] = 100;
      req_edge[e] = 0;
      credit_edge[e] = 0;
      ref_edge[e] = 0;
      ref_hold[e] = 0;
      first_ref_edge[e] = 0;
      last_first_tile[e] = -1;
      ready_seen[e] = 0;
    end
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    core_reset_ns = 16.0 * period_ns > 4.0 * PCLK_NS ? 16.0 * period_ns : 4.0 * PCLK_NS;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    core_reset_event();

    case (test_name)
      "workload":    watchdog_us = 40;
      "random":      watchdog_us = 80;
      default:       watchdog_us = 40;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail("watchdog expired");
      end
    join_none

    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "steal_end":   test_steal_end();
      "dwell": begin
        block_rate_case();
        test_dwell();
      end
      "cross_steal": test_cross_steal();
      "next_batch": begin
        status_idle_case();
        test_next_batch();
      end
      "errors":      test_errors();
      "engine":      test_engine();
      "apb":         test_apb();
      "reset_core":  test_reset_core();
      "reset_apb":   test_reset_apb();
      "random":      test_random();
      default:       fail("unknown +test");
    endcase
  end

endmodule
