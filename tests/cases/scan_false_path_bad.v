// ----------------------------------------------------------------------
// scan_false_path_bad.v  Scan inputs reaching functional data pins
// ----------------------------------------------------------------------
// Chain 0's input buffer also drives a flop's D pin, so scan_in[0] is
// captured with scan_en low. Chain 1's first flop has SE tied high.
// Chain 2 is clean and must pass.
module scan_false_path_bad (clk, scan_en, scan_in, scan_out, data_in);
  input clk;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input data_in;

  wire scan_en_buffered;
  wire chain0_in;
  wire chain0_link0;
  wire chain1_link0;
  wire chain2_in;
  wire chain2_link0;
  wire data_link;

  // Enable tree
  BUFx4_ASAP7_75t_R scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));

  // Chain 0
  BUFx2_ASAP7_75t_R chain0_input (.A(scan_in[0]), .Y(chain0_in));
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(chain0_in), .QN(chain0_link0));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(chain0_in), .SE(scan_en_buffered), .SI(chain0_link0), .QN(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(data_in), .SE(1'b1), .SI(scan_in[1]), .QN(chain1_link0));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(chain1_link0), .SE(scan_en), .SI(chain1_link0), .QN(scan_out[1]));

  // Chain 2
  HB1xp67_ASAP7_75t_R chain2_input (.A(scan_in[2]), .Y(chain2_in));
  SDFHx1_ASAP7_75t_R chain2_flop0 (.CLK(clk), .D(data_link), .SE(scan_en_buffered), .SI(chain2_in), .QN(chain2_link0));
  SDFHx1_ASAP7_75t_R chain2_flop1 (.CLK(clk), .D(data_in), .SE(scan_en_buffered), .SI(chain2_link0), .QN(data_link));
  BUFx2_ASAP7_75t_R chain2_output (.A(data_link), .Y(scan_out[2]));
endmodule
