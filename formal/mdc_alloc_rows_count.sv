// Free-row counts of one bank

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

  logic       pending_q;
  logic [8:0] bitmap_free_rows;
  (* anyseq *) logic row_in_use;

  // hold the allocation for one edge, as the bank does
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      pending_q <= 1'b0;
    end else begin
      pending_q <= allocate;
    end
  end

  // Let a row be freed in any cycle in which the bank holds one, named by a
  // handle or not, so that every queue manager is covered.
  assign freed = row_in_use & (bitmap_free_rows != 9'd256);
  assign double_free = free & ~freed;

  // count the free rows as the bank does
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bitmap_free_rows <= 9'd256;
    end else begin
      bitmap_free_rows <= bitmap_free_rows + 9'(freed) - 9'(pending_q);
    end
  end

  assign free_rows = bitmap_free_rows - 9'(pending_q);

  // rows are not tracked
  assign next_row = '0;

endmodule
