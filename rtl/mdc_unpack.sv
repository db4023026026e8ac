// Dequeue and vector restore

module mdc_unpack #(
  parameter int BANKS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    qm_deq_valid,
  input  logic [63:0]             qm_deq_handle,
  input  logic                    qm_deq_last,
  input  logic [1:0]              generation,
  output logic [BANKS-1:0]        read_banks,
  output logic [2:0][3:0]         read_bank,
  output logic [2:0]              read_distinct,
  output logic [BANKS-1:0][2:0]   read_chunk,
  output logic [BANKS-1:0][7:0]   read_row,
  output logic                    free_enable,
  output logic                    bad_handle,
  input  logic [BANKS-1:0][255:0] read_data,
  input  logic [BANKS-1:0][2:0]   read_select,
  output logic                    egr_valid,
  output logic [767:0]            egr_data,
  output logic [23:0]             egr_bitmap
);

  logic                     d1_valid;
  logic [63:0]              d1_handle;
  logic                     d1_last;
  logic                     d1_clk;
  logic [1:0]               handle_generation;
  logic [1:0]               handle_count;
  logic [23:0]              handle_bitmap;
  logic [2:0][3:0]          handle_bank;
  logic [2:0][7:0]          handle_row;
  logic [2:0]               named;
  logic [4:0]               container_count;
  logic [1:0]               bitmap_count;
  logic                     bad_count;
  logic                     bad_bank;
  logic                     same_bank;
  logic [2:0]               repeated;
  logic                     stale;
  logic                     malformed;
  logic                     d2_valid;
  logic                     d2_malformed;
  logic                     d2_last;
  logic [1:0]               d2_generation;
  logic [23:0]              d2_bitmap;
  logic                     d2_clk;
  logic                     read_valid;
  logic [23:0]              read_bitmap;
  logic                     read_clk;
  logic [767:0]             chunks;
  logic                     d3_valid;
  logic [23:0]              d3_bitmap;
  logic [767:0]             d3_chunks;
  logic                     d3_enable;
  logic                     d3_clk;
  logic [767:0]             slot_data;
  logic                     d4_enable;
  logic                     d4_clk;

  // load the D1 handle register, idle while the core is in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= qm_deq_valid;
    end
  end

  mdc_clock_gate u_d1_gate (
    .clk         (clk),
    .enable      (qm_deq_valid),
    .test_enable (scan_en),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_handle <= qm_deq_handle;
    d1_last <= qm_deq_last;
  end

  // split the handle
  assign handle_generation = d1_handle[63:62];
  assign handle_count = d1_handle[25:24];
  assign handle_bitmap = d1_handle[23:0];

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      handle_bank[m] = d1_handle[26 + 12*m +: 4];
      handle_row[m] = d1_handle[30 + 12*m +: 8];
      named[m] = d1_valid && (2'(m) < handle_count);
    end
  end

  // decode the read of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_row[b] = '0;
      for (int m = 0; m < 3; m++) begin
        read_chunk[b][m] = named[m] && (handle_bank[m] == 4'(b));
        read_row[b] = read_row[b] | (handle_row[m] & {8{read_chunk[b][m]}});
      end
      read_banks[b] = |read_chunk[b];
    end
  end

  // count the chunks that the bitmap needs
  always_comb begin
    container_count = '0;
    for (int i = 0; i < 24; i++) begin
      container_count = container_count + 5'(handle_bitmap[i]);
    end
  end

  assign bitmap_count = (container_count > 5'd16) ? 2'd3 : ((container_count > 5'd8) ? 2'd2 : 2'd1);

  // check the handle, a count of zero included
  assign bad_count = handle_count != bitmap_count;

  always_comb begin
    bad_bank = 1'b0;
    same_bank = 1'b0;
    for (int m = 0; m < 3; m++) begin
      repeated[m] = 1'b0;
      for (int k = 0; k < m; k++) begin
        repeated[m] = repeated[m] | (handle_bank[k] == handle_bank[m]);
      end
      bad_bank = bad_bank | (named[m] && (handle_bank[m] >= 4'(BANKS)));
      same_bank = same_bank | (named[m] && repeated[m]);
      read_distinct[m] = named[m] && !repeated[m];
    end
  end

  assign read_bank = handle_bank;

  assign stale = handle_generation != generation;
  assign malformed = bad_count || bad_bank || same_bank || stale;

  // carry the handle's status into D2, beside its reads in the bank registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
      d2_malformed <= 1'b0;
    end else begin
      d2_valid <= d1_valid;
      d2_malformed <= malformed;
    end
  end

  mdc_clock_gate u_d2_gate (
    .clk         (clk),
    .enable      (d1_valid),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_last <= d1_last;
    d2_generation <= handle_generation;
    d2_bitmap <= handle_bitmap;
  end

  // Free on the read edge, and only if no store clear came since the check.
  assign free_enable = d2_valid && d2_last && !d2_malformed && (d2_generation == generation);
  assign bad_handle = d2_valid && d2_malformed;

  // hold the bitmap while the banks read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= d2_valid;
    end
  end

  mdc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (d2_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_bitmap <= d2_malformed ? '0 : d2_bitmap;
  end

  // select each chunk from the bank that holds it
  always_comb begin
    chunks = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 3; k++) begin
        chunks[256*k +: 256] = chunks[256*k +: 256] | (read_data[b] & {256{read_select[b][k]}});
      end
    end
  end

  // load the D3 chunk register, bitmap zero when empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= 1'b0;
    end else begin
      d3_valid <= read_valid;
    end
  end

  assign d3_enable = read_valid | d3_valid | ~rst_n;

  mdc_clock_gate u_d3_gate (
    .clk         (clk),
    .enable      (d3_enable),
    .test_enable (scan_en),
    .gated_clk   (d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    if (!rst_n || !read_valid) begin
      d3_bitmap <= '0;
    end else begin
      d3_bitmap <= read_bitmap;
    end
  end

  always_ff @(posedge d3_clk) begin
    d3_chunks <= chunks;
  end

  // restore the slots
  mdc_expand u_expand (
    .bitmap      (d3_bitmap),
    .packed_data (d3_chunks),
    .slot_data   (slot_data)
  );

  // load the D4 egress register, zero when empty
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= d3_valid;
    end
  end

  assign d4_enable = d3_valid | egr_valid | ~rst_n;

  mdc_clock_gate u_d4_gate (
    .clk         (clk),
    .enable      (d4_enable),
    .test_enable (scan_en),
    .gated_clk   (d4_clk)
  );

  always_ff @(posedge d4_clk) begin
    if (!rst_n) begin
      egr_bitmap <= '0;
      egr_data <= '0;
    end else begin
      egr_bitmap <= d3_bitmap;
      egr_data <= slot_data;
    end
  end

endmodule
