// ----------------------------------------------------------------------
// bin_writer_270.sv  Landing header read touches a slot already newest
// ----------------------------------------------------------------------
// Mutant: the age touch when a header read lands turned off (sign-off's
// place tdu_bin_writer.sv:270). The touch changes no age while the slot
// read is already the newest (age 0), so the mutant matches the RTL.
module bin_writer_270 (
  input logic       clk,
  input logic       rst_n,
  input logic [1:0] mode_bits [2],
  input logic       read_pending [2],
  input logic       read_landing [2],
  input logic       append_try [2],
  input logic       install_go [2],
  input logic       load_go [2],
  input logic [1:0] read_slot [2],
  input logic [1:0] slot_age [2][4]
);

  localparam logic [1:0] LOAD = 2'd1;

  // reset in the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (!rst_n);
  end

  // the touch taken away by the mutant
  always_comb begin
    for (int p = 0; p < 2; p++)
      if (started && rst_n && read_landing[p] && !append_try[p] && !install_go[p] && !load_go[p])
        assert (slot_age[p][read_slot[p]] == 2'd0);
  end

  // strengthening: a header read belongs to the LOAD mode, which touches nothing else
  always_comb begin
    if (started)
      for (int p = 0; p < 2; p++) begin
        assert ((mode_bits[p] == LOAD) == (read_pending[p] || read_landing[p]));
        assert (!(read_pending[p] && read_landing[p]));
        if (read_pending[p] || read_landing[p])
          assert (slot_age[p][read_slot[p]] == 2'd0);
      end
  end

endmodule

bind tdu_bin_writer bin_writer_270 u_bin_writer_270 (
  .*,
  .mode_bits ('{mode[0], mode[1]})
);
