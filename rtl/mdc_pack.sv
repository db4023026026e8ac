// Enqueue pack pipeline

module mdc_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         ing_valid,
  input  logic [767:0] ing_data,
  input  logic [23:0]  ing_bitmap,
  input  logic         ing_ready,
  output logic [7:0]   stage_counts,
  output logic         e4_valid,
  output logic [1:0]   e4_count,
  output logic [23:0]  e4_bitmap,
  output logic [767:0] e4_chunks
);

  // count chunks, one per eight valid containers and at least one
  function automatic logic [1:0] chunk_count(input logic [23:0] bitmap);
    logic [4:0] ones;
    ones = '0;
    for (int i = 0; i < 24; i++) begin
      ones = ones + 5'(bitmap[i]);
    end
    if (ones > 5'd16) begin
      return 2'd3;
    end
    if (ones > 5'd8) begin
      return 2'd2;
    end
    return 2'd1;
  endfunction

  logic         accept;
  logic         e1_clk;
  logic         e1_valid;
  logic [767:0] e1_data;
  logic [23:0]  e1_bitmap;
  logic [1:0]   e1_count;

  logic [4:0][23:0] move;
  logic [767:0]     shift1_data;
  logic [767:0]     shift2_data;

  logic         e2_clk;
  logic [1:0]   e2_count;
  logic [767:0] e2_data;
  logic [23:0]  e2_bitmap;
  logic [23:4]  e2_move4;
  logic [23:8]  e2_move8;
  logic [23:16] e2_move16;

  logic [767:0] shift4_data;
  logic [767:0] shift8_data;
  logic [767:0] shift16_data;

  logic         e3_clk;
  logic [1:0]   e3_count;
  logic [767:0] e3_data;
  logic [23:0]  e3_bitmap;

  logic         e4_clk;

  // load E1 on accept
  assign accept = ing_valid & ing_ready;

  mdc_clock_gate u_e1_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
    end else begin
      e1_valid <= accept;
    end
  end

  always_ff @(posedge e1_clk) begin
    e1_data   <= ing_data;
    e1_bitmap <= ing_bitmap;
  end

  // Count E1's chunks from its register to keep the popcount off the ingress port path.
  // The stage counts are zero for an empty stage, so E2 to E4 need no valid bit.
  assign e1_count = e1_valid ? chunk_count(e1_bitmap) : 2'd0;

  // shift by 1 and 2 in E2
  mdc_compact_select u_select (
    .bitmap (e1_bitmap),
    .move   (move)
  );

  mdc_compact #(.SHIFT(1)) u_shift1 (
    .move     (move[0]),
    .data_in  (e1_data),
    .data_out (shift1_data)
  );

  mdc_compact #(.SHIFT(2)) u_shift2 (
    .move     (move[1]),
    .data_in  (shift1_data),
    .data_out (shift2_data)
  );

  mdc_clock_gate u_e2_gate (
    .clk         (clk),
    .enable      (e1_valid),
    .test_enable (scan_en),
    .gated_clk   (e2_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_count <= 2'd0;
    end else begin
      e2_count <= e1_count;
    end
  end

  // Register the later selects, one per container, so that E3 starts its shifts from flip-flops.
  always_ff @(posedge e2_clk) begin
    e2_data   <= shift2_data;
    e2_bitmap <= e1_bitmap;
    e2_move4  <= move[2][23:4];
    e2_move8  <= move[3][23:8];
    e2_move16 <= move[4][23:16];
  end

  // shift by 4, 8 and 16 in E3
  mdc_compact #(.SHIFT(4)) u_shift4 (
    .move     ({e2_move4, 4'b0}),
    .data_in  (e2_data),
    .data_out (shift4_data)
  );

  mdc_compact #(.SHIFT(8)) u_shift8 (
    .move     ({e2_move8, 8'b0}),
    .data_in  (shift4_data),
    .data_out (shift8_data)
  );

  mdc_compact #(.SHIFT(16)) u_shift16 (
    .move     ({e2_move16, 16'b0}),
    .data_in  (shift8_data),
    .data_out (shift16_data)
  );

  mdc_clock_gate u_e3_gate (
    .clk         (clk),
    .enable      (e2_count != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (e3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e3_count <= 2'd0;
    end else begin
      e3_count <= e2_count;
    end
  end

  always_ff @(posedge e3_clk) begin
    e3_data   <= shift16_data;
    e3_bitmap <= e2_bitmap;
  end

  // hold the chunk bus in E4
  mdc_clock_gate u_e4_gate (
    .clk         (clk),
    .enable      (e3_count != 2'd0),
    .test_enable (scan_en),
    .gated_clk   (e4_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e4_count <= 2'd0;
    end else begin
      e4_count <= e3_count;
    end
  end

  always_ff @(posedge e4_clk) begin
    e4_chunks <= e3_data;
    e4_bitmap <= e3_bitmap;
  end

  assign e4_valid     = e4_count != 2'd0;
  assign stage_counts = {e4_count, e3_count, e2_count, e1_count};

  // check the count against its bitmap
  assert property (@(posedge clk) disable iff (!rst_n) e4_valid |-> e4_count == chunk_count(e4_bitmap));

endmodule
