// ----------------------------------------------------------------------
// slice_368.sv  Slice ref_local equal to the mutant's with every reference
// ----------------------------------------------------------------------
// Mutant: the enable of the ref_local output register stuck at 1
// (sign-off's place tdu_slice.sv:368). Its value may then differ from the
// RTL's only in cycles without a reference, which the crossbar ignores
// (tdu_xbar_local.sv).
module slice_368 (
  input logic       clk,
  input logic       reset_n,
  input logic [5:0] ref_local_next,
  input logic       ref_valid,
  input logic [5:0] ref_local
);

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!reset_n);
  end

  // ref_local as the mutant loads it, in every cycle
  logic [5:0] ref_local_mutant;

  always_ff @(posedge clk) begin
    if (!reset_n)
      ref_local_mutant <= '0;
    else
      ref_local_mutant <= ref_local_next;
  end

  always_comb begin
    if (started && ref_valid)
      assert (ref_local_mutant == ref_local);
  end

endmodule

bind tdu_slice slice_368 u_slice_368 (.*);
