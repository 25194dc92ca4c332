// ----------------------------------------------------------------------
// reset_bound_tied.v  Reset gates with tied and ungated APB read bits
// ----------------------------------------------------------------------
// The netlist of reset_bound.v with its read data changed: apb_rdata[31:16]
// are tied low as synthesis ties the reserved bits at the top, bit 16
// from TIELO through a buffer, bit 17 from TIEHI through an inverter and
// bits 18 to 31 from TIELO through two buffers. Two bits have no path
// from presetn and no constant either: apb_rdata[15] comes from a flop
// with no reset, and apb_rdata[14] from a buffer whose input has no
// driver. The reset bound must pass the tied bits and fail those two.
module reset_bound (
  clk, rst_n,
  bin0_valid, bin0_data, bin0_ready, bin1_valid, bin1_data, bin1_ready,
  eng0_req, eng0_retire, eng0_credit, eng0_ref_valid, eng0_ref_data, eng0_ready,
  eng1_req, eng1_retire, eng1_credit, eng1_ref_valid, eng1_ref_data, eng1_ready,
  eng2_req, eng2_retire, eng2_credit, eng2_ref_valid, eng2_ref_data, eng2_ready,
  eng3_req, eng3_retire, eng3_credit, eng3_ref_valid, eng3_ref_data, eng3_ready,
  eng4_req, eng4_retire, eng4_credit, eng4_ref_valid, eng4_ref_data, eng4_ready,
  eng5_req, eng5_retire, eng5_credit, eng5_ref_valid, eng5_ref_data, eng5_ready,
  eng6_req, eng6_retire, eng6_credit, eng6_ref_valid, eng6_ref_data, eng6_ready,
  eng7_req, eng7_retire, eng7_credit, eng7_ref_valid, eng7_ref_data, eng7_ready,
  pclk, presetn, apb_sel, apb_enable, apb_write, apb_addr, apb_wdata,
  apb_rdata, apb_ready, apb_slverr, apb_irq,
  scan_en, scan_in, scan_out
);
  // Core
  input         clk;
  input         rst_n;

  // Binner links
  input         bin0_valid;
  input  [43:0] bin0_data;
  output        bin0_ready;
  input         bin1_valid;
  input  [43:0] bin1_data;
  output        bin1_ready;

  // Engine ports
  input         eng0_req, eng1_req, eng2_req, eng3_req, eng4_req, eng5_req, eng6_req, eng7_req;
  input         eng0_retire, eng1_retire, eng2_retire, eng3_retire;
  input         eng4_retire, eng5_retire, eng6_retire, eng7_retire;
  input         eng0_credit, eng1_credit, eng2_credit, eng3_credit;
  input         eng4_credit, eng5_credit, eng6_credit, eng7_credit;
  output        eng0_ref_valid, eng1_ref_valid, eng2_ref_valid, eng3_ref_valid;
  output        eng4_ref_valid, eng5_ref_valid, eng6_ref_valid, eng7_ref_valid;
  output [39:0] eng0_ref_data, eng1_ref_data, eng2_ref_data, eng3_ref_data;
  output [39:0] eng4_ref_data, eng5_ref_data, eng6_ref_data, eng7_ref_data;
  output        eng0_ready, eng1_ready, eng2_ready, eng3_ready;
  output        eng4_ready, eng5_ready, eng6_ready, eng7_ready;

  // APB
  input         pclk;
  input         presetn;
  input         apb_sel;
  input         apb_enable;
  input         apb_write;
  input  [11:0] apb_addr;
  input  [31:0] apb_wdata;
  output [31:0] apb_rdata;
  output        apb_ready;
  output        apb_slverr;
  output        apb_irq;

  // Scan
  input         scan_en;
  input  [17:0] scan_in;
  output [17:0] scan_out;

  wire core_stage1;
  wire core_reset_n;
  wire core_ready;
  wire apb_stage1;
  wire apb_reset_n;
  wire apb_held;
  wire apb_rdata14_open;
  wire apb_rdata16_low;
  wire apb_rdata17_high;
  wire apb_rdata18_low, apb_rdata18_mid;
  wire apb_rdata19_low, apb_rdata19_mid;
  wire apb_rdata20_low, apb_rdata20_mid;
  wire apb_rdata21_low, apb_rdata21_mid;
  wire apb_rdata22_low, apb_rdata22_mid;
  wire apb_rdata23_low, apb_rdata23_mid;
  wire apb_rdata24_low, apb_rdata24_mid;
  wire apb_rdata25_low, apb_rdata25_mid;
  wire apb_rdata26_low, apb_rdata26_mid;
  wire apb_rdata27_low, apb_rdata27_mid;
  wire apb_rdata28_low, apb_rdata28_mid;
  wire apb_rdata29_low, apb_rdata29_mid;
  wire apb_rdata30_low, apb_rdata30_mid;
  wire apb_rdata31_low, apb_rdata31_mid;

  // Reset synchronizers
  DFFASRHQNx1_ASAP7_75t_L core_sync_stage1 (.CLK(clk), .D(1'b1), .RESETN(rst_n), .SETN(1'b1), .QN(core_stage1));
  DFFASRHQNx1_ASAP7_75t_L core_sync_stage2 (.CLK(clk), .D(core_stage1), .RESETN(rst_n), .SETN(1'b1), .QN(core_reset_n));
  DFFASRHQNx1_ASAP7_75t_L apb_sync_stage1 (.CLK(pclk), .D(1'b1), .RESETN(presetn), .SETN(1'b1), .QN(apb_stage1));
  DFFASRHQNx1_ASAP7_75t_L apb_sync_stage2 (.CLK(pclk), .D(apb_stage1), .RESETN(presetn), .SETN(1'b1), .QN(apb_reset_n));

  // Registered outputs before their reset gates
  DFFHQNx1_ASAP7_75t_L core_ready_reg (.CLK(clk), .D(core_reset_n), .QN(core_ready));
  DFFHQNx1_ASAP7_75t_L apb_held_reg (.CLK(pclk), .D(apb_reset_n), .QN(apb_held));

  // Core reset gates
  AND2x2_ASAP7_75t_L bin0_ready_gate (.A(core_ready), .B(rst_n), .Y(bin0_ready));
  AND2x2_ASAP7_75t_L bin1_ready_gate (.A(core_ready), .B(rst_n), .Y(bin1_ready));
  AND2x2_ASAP7_75t_L eng0_ready_gate (.A(core_ready), .B(rst_n), .Y(eng0_ready));
  AND2x2_ASAP7_75t_L eng1_ready_gate (.A(core_ready), .B(rst_n), .Y(eng1_ready));
  AND2x2_ASAP7_75t_L eng2_ready_gate (.A(core_ready), .B(rst_n), .Y(eng2_ready));
  AND2x2_ASAP7_75t_L eng3_ready_gate (.A(core_ready), .B(rst_n), .Y(eng3_ready));
  AND2x2_ASAP7_75t_L eng4_ready_gate (.A(core_ready), .B(rst_n), .Y(eng4_ready));
  AND2x2_ASAP7_75t_L eng5_ready_gate (.A(core_ready), .B(rst_n), .Y(eng5_ready));
  AND2x2_ASAP7_75t_L eng6_ready_gate (.A(core_ready), .B(rst_n), .Y(eng6_ready));
  AND2x2_ASAP7_75t_L eng7_ready_gate (.A(core_ready), .B(rst_n), .Y(eng7_ready));

  // APB reset gates
  AND2x2_ASAP7_75t_L apb_ready_gate (.A(apb_held), .B(presetn), .Y(apb_ready));
  AND2x2_ASAP7_75t_L apb_slverr_gate (.A(apb_held), .B(presetn), .Y(apb_slverr));
  AND2x2_ASAP7_75t_L apb_irq_gate (.A(apb_held), .B(presetn), .Y(apb_irq));
  AND2x2_ASAP7_75t_L apb_rdata0_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[0]));
  AND2x2_ASAP7_75t_L apb_rdata1_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[1]));
  AND2x2_ASAP7_75t_L apb_rdata2_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[2]));
  AND2x2_ASAP7_75t_L apb_rdata3_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[3]));
  AND2x2_ASAP7_75t_L apb_rdata4_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[4]));
  AND2x2_ASAP7_75t_L apb_rdata5_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[5]));
  AND2x2_ASAP7_75t_L apb_rdata6_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[6]));
  AND2x2_ASAP7_75t_L apb_rdata7_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[7]));
  AND2x2_ASAP7_75t_L apb_rdata8_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[8]));
  AND2x2_ASAP7_75t_L apb_rdata9_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[9]));
  AND2x2_ASAP7_75t_L apb_rdata10_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[10]));
  AND2x2_ASAP7_75t_L apb_rdata11_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[11]));
  AND2x2_ASAP7_75t_L apb_rdata12_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[12]));
  AND2x2_ASAP7_75t_L apb_rdata13_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[13]));
  BUFx2_ASAP7_75t_L apb_rdata14_buf (.A(apb_rdata14_open), .Y(apb_rdata[14]));
  DFFHQNx1_ASAP7_75t_L apb_rdata15_reg (.CLK(pclk), .D(apb_wdata[15]), .QN(apb_rdata[15]));
  TIELOx1_ASAP7_75t_L apb_rdata16_tie (.L(apb_rdata16_low));
  BUFx2_ASAP7_75t_L apb_rdata16_buf (.A(apb_rdata16_low), .Y(apb_rdata[16]));
  TIEHIx1_ASAP7_75t_L apb_rdata17_tie (.H(apb_rdata17_high));
  INVx1_ASAP7_75t_L apb_rdata17_inv (.A(apb_rdata17_high), .Y(apb_rdata[17]));
  TIELOx1_ASAP7_75t_L apb_rdata18_tie (.L(apb_rdata18_low));
  BUFx2_ASAP7_75t_L apb_rdata18_buf1 (.A(apb_rdata18_low), .Y(apb_rdata18_mid));
  BUFx2_ASAP7_75t_L apb_rdata18_buf2 (.A(apb_rdata18_mid), .Y(apb_rdata[18]));
  TIELOx1_ASAP7_75t_L apb_rdata19_tie (.L(apb_rdata19_low));
  BUFx2_ASAP7_75t_L apb_rdata19_buf1 (.A(apb_rdata19_low), .Y(apb_rdata19_mid));
  BUFx2_ASAP7_75t_L apb_rdata19_buf2 (.A(apb_rdata19_mid), .Y(apb_rdata[19]));
  TIELOx1_ASAP7_75t_L apb_rdata20_tie (.L(apb_rdata20_low));
  BUFx2_ASAP7_75t_L apb_rdata20_buf1 (.A(apb_rdata20_low), .Y(apb_rdata20_mid));
  BUFx2_ASAP7_75t_L apb_rdata20_buf2 (.A(apb_rdata20_mid), .Y(apb_rdata[20]));
  TIELOx1_ASAP7_75t_L apb_rdata21_tie (.L(apb_rdata21_low));
  BUFx2_ASAP7_75t_L apb_rdata21_buf1 (.A(apb_rdata21_low), .Y(apb_rdata21_mid));
  BUFx2_ASAP7_75t_L apb_rdata21_buf2 (.A(apb_rdata21_mid), .Y(apb_rdata[21]));
  TIELOx1_ASAP7_75t_L apb_rdata22_tie (.L(apb_rdata22_low));
  BUFx2_ASAP7_75t_L apb_rdata22_buf1 (.A(apb_rdata22_low), .Y(apb_rdata22_mid));
  BUFx2_ASAP7_75t_L apb_rdata22_buf2 (.A(apb_rdata22_mid), .Y(apb_rdata[22]));
  TIELOx1_ASAP7_75t_L apb_rdata23_tie (.L(apb_rdata23_low));
  BUFx2_ASAP7_75t_L apb_rdata23_buf1 (.A(apb_rdata23_low), .Y(apb_rdata23_mid));
  BUFx2_ASAP7_75t_L apb_rdata23_buf2 (.A(apb_rdata23_mid), .Y(apb_rdata[23]));
  TIELOx1_ASAP7_75t_L apb_rdata24_tie (.L(apb_rdata24_low));
  BUFx2_ASAP7_75t_L apb_rdata24_buf1 (.A(apb_rdata24_low), .Y(apb_rdata24_mid));
  BUFx2_ASAP7_75t_L apb_rdata24_buf2 (.A(apb_rdata24_mid), .Y(apb_rdata[24]));
  TIELOx1_ASAP7_75t_L apb_rdata25_tie (.L(apb_rdata25_low));
  BUFx2_ASAP7_75t_L apb_rdata25_buf1 (.A(apb_rdata25_low), .Y(apb_rdata25_mid));
  BUFx2_ASAP7_75t_L apb_rdata25_buf2 (.A(apb_rdata25_mid), .Y(apb_rdata[25]));
  TIELOx1_ASAP7_75t_L apb_rdata26_tie (.L(apb_rdata26_low));
  BUFx2_ASAP7_75t_L apb_rdata26_buf1 (.A(apb_rdata26_low), .Y(apb_rdata26_mid));
  BUFx2_ASAP7_75t_L apb_rdata26_buf2 (.A(apb_rdata26_mid), .Y(apb_rdata[26]));
  TIELOx1_ASAP7_75t_L apb_rdata27_tie (.L(apb_rdata27_low));
  BUFx2_ASAP7_75t_L apb_rdata27_buf1 (.A(apb_rdata27_low), .Y(apb_rdata27_mid));
  BUFx2_ASAP7_75t_L apb_rdata27_buf2 (.A(apb_rdata27_mid), .Y(apb_rdata[27]));
  TIELOx1_ASAP7_75t_L apb_rdata28_tie (.L(apb_rdata28_low));
  BUFx2_ASAP7_75t_L apb_rdata28_buf1 (.A(apb_rdata28_low), .Y(apb_rdata28_mid));
  BUFx2_ASAP7_75t_L apb_rdata28_buf2 (.A(apb_rdata28_mid), .Y(apb_rdata[28]));
  TIELOx1_ASAP7_75t_L apb_rdata29_tie (.L(apb_rdata29_low));
  BUFx2_ASAP7_75t_L apb_rdata29_buf1 (.A(apb_rdata29_low), .Y(apb_rdata29_mid));
  BUFx2_ASAP7_75t_L apb_rdata29_buf2 (.A(apb_rdata29_mid), .Y(apb_rdata[29]));
  TIELOx1_ASAP7_75t_L apb_rdata30_tie (.L(apb_rdata30_low));
  BUFx2_ASAP7_75t_L apb_rdata30_buf1 (.A(apb_rdata30_low), .Y(apb_rdata30_mid));
  BUFx2_ASAP7_75t_L apb_rdata30_buf2 (.A(apb_rdata30_mid), .Y(apb_rdata[30]));
  TIELOx1_ASAP7_75t_L apb_rdata31_tie (.L(apb_rdata31_low));
  BUFx2_ASAP7_75t_L apb_rdata31_buf1 (.A(apb_rdata31_low), .Y(apb_rdata31_mid));
  BUFx2_ASAP7_75t_L apb_rdata31_buf2 (.A(apb_rdata31_mid), .Y(apb_rdata[31]));
endmodule
