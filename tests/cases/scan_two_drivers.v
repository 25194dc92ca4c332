// ----------------------------------------------------------------------
// scan_two_drivers.v  Scan netlist with doubly driven nets
// ----------------------------------------------------------------------
// Chain 0 ends as the top's chains did in run 13: the port gate's output is
// assigned to scan_out[0], which also carries the chain's last buffer.
// Chain 1 is whole, but a tie-high and a tie-low drive its flops' data net.
module scan_two_drivers (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire chain0_link0;
  wire chain0_link1;
  wire chain0_last;
  wire scan_out_gated_0;
  wire chain1_link0;
  wire chain1_last;
  wire chain1_data;

  // Chain 0
  SDFHx1_ASAP7_75t_R chain0_flop0 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_link0));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_link0), .QN(chain0_link1));
  SDFHx1_ASAP7_75t_R chain0_flop2 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(chain0_link1), .QN(chain0_last));
  BUFx2_ASAP7_75t_R chain0_buffer (.A(chain0_last), .Y(scan_out[0]));
  AND2x2_ASAP7_75t_R scan_out_gate_0 (.A(scan_out[0]), .B(scan_en), .Y(scan_out_gated_0));
  assign scan_out[0] = scan_out_gated_0;

  // Chain 1
  TIEHIx1_ASAP7_75t_R chain1_tie_high (.H(chain1_data));
  TIELOx1_ASAP7_75t_R chain1_tie_low (.L(chain1_data));
  SDFHx1_ASAP7_75t_R chain1_flop0 (.CLK(clk), .D(chain1_data), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_link0));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.CLK(clk), .D(chain1_data), .SE(scan_en), .SI(chain1_link0), .QN(chain1_last));
  BUFx2_ASAP7_75t_R chain1_buffer (.A(chain1_last), .Y(scan_out[1]));
endmodule
