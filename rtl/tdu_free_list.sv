// ----------------------------------------------------------------------
// tdu_free_list.sv  Block link table and free list
// ----------------------------------------------------------------------
module tdu_free_list (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  output logic       ready,

  // allocation, up to two blocks a cycle
  input  logic       allocate,
  input  logic       allocate_second,
  output logic [6:0] allocate_block,
  output logic [6:0] second_block,
  output logic       empty,
  output logic       single,

  // chain links of appended blocks, one per pipe
  input  logic [1:0] link_write,
  input  logic [1:0][6:0] link_write_block,
  input  logic [1:0][6:0] link_write_value,

  // release
  input  logic       release_block,
  input  logic [6:0] release_number,

  // shared link read port
  input  logic       read_select,
  input  logic [6:0] read_block,
  output logic [6:0] read_link
);

  localparam int BLOCKS = 128;

  logic [6:0] links [BLOCKS];
  logic [6:0] head;
  logic [7:0] free_count;
  logic       walking;
  logic [6:0] walk_block;
  logic       push;
  logic [6:0] push_block;
  logic [6:0] read_address;
  logic [6:0] head_link;
  logic [6:0] third_block;

  // Read port: the free head while binning, the reader's block while draining.
  // Allocation and the chain walk never meet, since a slice never bins and
  // drains at the same time.
  assign read_address = read_select ? read_block : head;
  assign read_link    = links[read_address];
  assign head_link    = read_link;

  // The block after the first two, for a cycle that takes both
  assign third_block = links[head_link];

  // Push: the reset walk frees 127 down to 0, leaving the chain 0, 1, .. 127
  assign push       = walking || release_block;
  assign push_block = walking ? walk_block : release_number;

  // A block freed in the cycle of an allocation goes straight to the allocator.
  // Its link is then written with the head, which is harmless because an
  // appended block's link is written before anything follows it.
  assign allocate_block = push ? push_block : head;
  assign second_block   = push ? head : head_link;
  assign empty          = (free_count == 8'd0) && !push;
  assign single         = (free_count == 8'd0) || ((free_count == 8'd1) && !push);

  // Link table, one clock gate per link
  for (genvar i = 0; i < BLOCKS; i++) begin : g_link
    logic link_clk;
    logic link_hit_first;
    logic link_hit_second;
    logic push_hit;

    assign link_hit_first  = link_write[0] && (link_write_block[0] == 7'(i));
    assign link_hit_second = link_write[1] && (link_write_block[1] == 7'(i));
    assign push_hit        = push && (push_block == 7'(i));

    tdu_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_hit_first || link_hit_second || push_hit),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    logic [6:0] link;

    always_ff @(posedge link_clk) begin
      if (link_hit_first) begin
        link <= link_write_value[0];
      end else if (link_hit_second) begin
        link <= link_write_value[1];
      end else begin
        link <= head;
      end
    end

    assign links[i] = link;
  end

  // Allocation arrives late, so every count is formed ahead of it
  logic [7:0] count_kept;
  logic [7:0] count_allocated;
  logic [7:0] count_allocated_two;

  assign count_kept          = free_count + {7'd0, push};
  assign count_allocated     = count_kept - 8'd1;
  assign count_allocated_two = count_kept - 8'd2;

  // Head and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      free_count <= '0;
      walking    <= 1'b1;
      walk_block <= 7'd127;
    end else begin
      if (push && !allocate) begin
        head <= push_block;
      end else if (allocate && allocate_second) begin
        head <= push ? head_link : third_block;
      end else if (allocate && !push) begin
        head <= head_link;
      end
      if (allocate && allocate_second) begin
        free_count <= count_allocated_two;
      end else if (allocate) begin
        free_count <= count_allocated;
      end else begin
        free_count <= count_kept;
      end
      if (walking) begin
        walk_block <= walk_block - 7'd1;
        walking    <= (walk_block != 7'd0);
      end
    end
  end

  assign ready = !walking;

endmodule
