// Free rows of one bank

module mdc_alloc_rows (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       allocate,
  input  logic [7:0] read_row,
  input  logic       free,
  input  logic [7:0] free_row,
  output logic [7:0] next_row,
  output logic [8:0] free_rows,
  output logic       freed,
  output logic       double_free
);

  logic [255:0] used_q;
  logic [255:0] used_d;
  logic [255:0] free_mask;
  logic [255:0] allocate_mask;
  logic [255:0] release_mask;
  logic         row_in_use_q;
  logic         pending_q;
  logic [15:0]  pending_high_q;
  logic [15:0]  pending_low_q;
  logic         freed_before_q;
  logic [7:0]   freed_row_before_q;
  logic         lowest_is_next;
  logic [8:0]   bitmap_free_rows;
  logic         bitmap_enable;
  logic         bitmap_clk;
  logic [7:0]   lowest;
  logic [7:0]   second;

  // Hold an allocation for one edge before it enters the bitmap, so the late
  // allocate signal drives a few registers and not every row.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= allocate;
    end
  end

  // Keep the pending row decoded by halves, so it masks the free-row search
  // with one gate.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_high_q <= '0;
    end else begin
      pending_high_q <= allocate ? (16'd1 << next_row[7:4]) : '0;
    end
  end

  always_ff @(posedge clk) begin
    pending_low_q <= 16'd1 << next_row[3:0];
  end

  // decode the rows that change
  always_comb begin
    release_mask = '0;
    release_mask[free_row] = free;
    for (int i = 0; i < 256; i++) begin
      allocate_mask[i] = pending_high_q[i / 16] & pending_low_q[i % 16];
    end
  end

  assign free_mask = ~(used_q | allocate_mask);

  // Look up the row that D1 reads one cycle ahead of its free. No chunk can
  // take it meanwhile, because a bank that D1 reads is never chosen, so only
  // a free of the same row on this edge changes it. A pending allocation is
  // never a row that a handle names yet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_in_use_q <= 1'b0;
    end else begin
      row_in_use_q <= used_q[read_row] && !(free && (free_row == read_row));
    end
  end

  // check the freed row
  assign freed = free & row_in_use_q;
  assign double_free = free & ~row_in_use_q;

  // update the bitmap, allocation over a free of the same row
  assign used_d = clear ? '0 : ((used_q & ~release_mask) | allocate_mask);
  assign bitmap_enable = pending_q | free | clear | ~rst_n;

  mdc_clock_gate u_bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_enable),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always_ff @(posedge bitmap_clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else begin
      used_q <= used_d;
    end
  end

  // Count the free rows of the bitmap, which takes each allocation an edge
  // late, and take the pending allocation off the count.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bitmap_free_rows <= 9'd256;
    end else begin
      bitmap_free_rows <= bitmap_free_rows + 9'(freed) - 9'(pending_q);
    end
  end

  assign free_rows = bitmap_free_rows - 9'(pending_q);

  // search the lowest and second-lowest free rows
  for (genvar level = 0; level <= 8; level++) begin : gen_level
    localparam int NODES = 256 >> level;
    logic [NODES-1:0]   any;
    logic [NODES-1:0]   two;
    logic [8*NODES-1:0] first_index;
    logic [8*NODES-1:0] second_index;

    if (level == 0) begin : gen_leaf
      assign any = free_mask;
      assign two = '0;
      assign first_index = '0;
      assign second_index = '0;
    end else begin : gen_node
      for (genvar n = 0; n < NODES; n++) begin : gen_pair
        logic       lower_any;
        logic       lower_two;
        logic       upper_any;
        logic       upper_two;
        logic [7:0] lower_first;
        logic [7:0] lower_second;
        logic [7:0] upper_first;
        logic [7:0] upper_second;

        assign lower_any = gen_level[level-1].any[2*n];
        assign lower_two = gen_level[level-1].two[2*n];
        assign upper_any = gen_level[level-1].any[2*n+1];
        assign upper_two = gen_level[level-1].two[2*n+1];
        assign lower_first = gen_level[level-1].first_index[16*n +: 8];
        assign lower_second = gen_level[level-1].second_index[16*n +: 8];
        assign upper_first = gen_level[level-1].first_index[16*n+8 +: 8] | 8'(1 << (level-1));
        assign upper_second = gen_level[level-1].second_index[16*n+8 +: 8] | 8'(1 << (level-1));

        assign any[n] = lower_any | upper_any;
        assign two[n] = lower_two | upper_two | (lower_any & upper_any);
        assign first_index[8*n +: 8] = lower_any ? lower_first : upper_first;
        assign second_index[8*n +: 8] = lower_two ? lower_second : (lower_any ? upper_first : upper_second);
      end
    end
  end

  assign lowest = gen_level[8].first_index;
  assign second = gen_level[8].second_index;

  // Keep the next row one cycle ahead. The next row is the lowest free row
  // unless a free on the last edge opened a lower one, which registers tell
  // without waiting for the search.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      freed_before_q <= 1'b0;
    end else begin
      freed_before_q <= freed;
    end
  end

  always_ff @(posedge clk) begin
    freed_row_before_q <= free_row;
  end

  assign lowest_is_next = !(freed_before_q && (freed_row_before_q < next_row));

  // Take the second-lowest row when this bank takes the lowest now.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      next_row <= '0;
    end else if (allocate && lowest_is_next) begin
      next_row <= second;
    end else begin
      next_row <= lowest;
    end
  end

  // A chunk only goes to a free row.
  a_allocate_free_row : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate |-> !used_q[next_row] && !allocate_mask[next_row]);

  // The registered test agrees with the search.
  a_lowest_is_next : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) allocate |-> lowest_is_next == (lowest == next_row));

endmodule
