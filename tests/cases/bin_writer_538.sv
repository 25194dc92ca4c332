// ----------------------------------------------------------------------
// bin_writer_538.sv  Mutant that changes the header port order
// ----------------------------------------------------------------------
// Bad input of the mutant proofs: header_turn stuck at 0, tdu_bin_writer.sv
// line 538, a mutant that the dwell run kills. Its copy below differs from
// the RTL's turn where both pipes want the header SRAM, so the proof fails.
module bin_writer_538 (
  input logic clk,
  input logic rst_n,
  input logic writeback_valid [2],
  input logic read_pending [2],
  input logic header_turn
);

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // turn as the mutant keeps it
  logic turn_mutant;

  always_ff @(posedge clk) begin
    turn_mutant <= 1'b0;
  end

  // equal wherever the header port reads it
  always_comb begin
    if (started && (writeback_valid[0] || read_pending[0]) && (writeback_valid[1] || read_pending[1]))
      assert (turn_mutant == header_turn);
  end

endmodule

bind tdu_bin_writer bin_writer_538 u_bin_writer_538 (.*);
