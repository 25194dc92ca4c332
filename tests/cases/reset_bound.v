// ----------------------------------------------------------------------
// reset_bound.v  Reset gates and synchronizers behind the top's ports
// ----------------------------------------------------------------------
// The ports are those of lusk_tdu, so the top's SDC reads without a name
// that matches nothing. Each reset drives its two synchronizer flops and
// one AND gate for each output that it gates, as in the top. The other
// ports are left open.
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
  AND2x2_ASAP7_75t_L apb_rdata14_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[14]));
  AND2x2_ASAP7_75t_L apb_rdata15_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[15]));
  AND2x2_ASAP7_75t_L apb_rdata16_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[16]));
  AND2x2_ASAP7_75t_L apb_rdata17_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[17]));
  AND2x2_ASAP7_75t_L apb_rdata18_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[18]));
  AND2x2_ASAP7_75t_L apb_rdata19_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[19]));
  AND2x2_ASAP7_75t_L apb_rdata20_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[20]));
  AND2x2_ASAP7_75t_L apb_rdata21_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[21]));
  AND2x2_ASAP7_75t_L apb_rdata22_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[22]));
  AND2x2_ASAP7_75t_L apb_rdata23_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[23]));
  AND2x2_ASAP7_75t_L apb_rdata24_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[24]));
  AND2x2_ASAP7_75t_L apb_rdata25_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[25]));
  AND2x2_ASAP7_75t_L apb_rdata26_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[26]));
  AND2x2_ASAP7_75t_L apb_rdata27_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[27]));
  AND2x2_ASAP7_75t_L apb_rdata28_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[28]));
  AND2x2_ASAP7_75t_L apb_rdata29_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[29]));
  AND2x2_ASAP7_75t_L apb_rdata30_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[30]));
  AND2x2_ASAP7_75t_L apb_rdata31_gate (.A(apb_held), .B(presetn), .Y(apb_rdata[31]));
endmodule
