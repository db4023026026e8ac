// Free enable against its mutant

module mdc_free_enable_check #(
  parameter int BANKS = 8
) (
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    qm_deq_valid,
  input  logic [63:0]             qm_deq_handle,
  input  logic                    qm_deq_last,
  input  logic [1:0]              generation,
  input  logic [BANKS-1:0][255:0] read_data,
  input  logic [BANKS-1:0][2:0]   write_select,
  input  logic [BANKS-1:0][2:0]   write_position,
  input  logic [BANKS-1:0][7:0]   write_row,
  input  logic [767:0]            write_chunks
);

  // run both clock phases, low first
  (* gclk *) logic global_clock;
  logic clk = 1'b0;

  always_ff @(posedge global_clock) begin
    clk <= !clk;
  end

  // hold reset over the first two edges
  logic [1:0] edges = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (edges != 2'd2) begin
      edges <= edges + 2'd1;
    end
  end

  assign started = edges == 2'd2;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // The allocator is left out. Its choice and the generation are free
  // inputs, which covers every value that it can give.
  logic [BANKS-1:0]        read_banks;
  logic [2:0][3:0]         read_bank;
  logic [2:0]              read_distinct;
  logic [BANKS-1:0][2:0]   read_chunk;
  logic [BANKS-1:0][7:0]   read_row;
  logic [BANKS-1:0]        bank_reading;
  logic [BANKS-1:0][7:0]   bank_row;
  logic [BANKS-1:0][255:0] bank_data;
  logic [BANKS-1:0][2:0]   read_select;
  logic                    free_enable;
  logic                    bad_handle;
  logic                    egr_valid;
  logic [767:0]            egr_data;
  logic [23:0]             egr_bitmap;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    mdc_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .read_chunk     (read_chunk[b]),
      .read_row       (read_row[b]),
      .write_select   (write_select[b]),
      .write_position (write_position[b]),
      .write_row      (write_row[b]),
      .write_chunks   (write_chunks),
      .reading        (bank_reading[b]),
      .access_row     (bank_row[b]),
      .read_data      (bank_data[b]),
      .read_select    (read_select[b])
    );
  end

  mdc_unpack #(
    .BANKS (BANKS)
  ) u_unpack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .qm_deq_valid  (qm_deq_valid),
    .qm_deq_handle (qm_deq_handle),
    .qm_deq_last   (qm_deq_last),
    .generation    (generation),
    .read_banks    (read_banks),
    .read_bank     (read_bank),
    .read_distinct (read_distinct),
    .read_chunk    (read_chunk),
    .read_row      (read_row),
    .free_enable   (free_enable),
    .bad_handle    (bad_handle),
    .read_data     (read_data),
    .read_select   (read_select),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_bitmap    (egr_bitmap)
  );

  // The mutant's free enable, taken from the same registers
  logic mutant_free_enable;

`ifdef MDC_MUTANT_MALFORMED
  assign mutant_free_enable = u_unpack.d2_valid && u_unpack.d2_last && !1'b0 && (u_unpack.d2_generation == generation);
`else
  assign mutant_free_enable = 1'b1 && u_unpack.d2_last && !u_unpack.d2_malformed && (u_unpack.d2_generation == generation);
`endif

  // A bank reads only in the cycle after D1 held a handle, which D2 then
  // holds. The rest of the block takes the free enable only through each
  // bank's read, so the mutant is equal wherever every bank gets the same free.
  for (genvar b = 0; b < BANKS; b++) begin : gen_check
    always_comb begin
      if (edges != 2'd0) begin
        a_read_after_handle : assert (!bank_reading[b] || u_unpack.d2_valid);
        a_same_free : assert ((bank_reading[b] && free_enable) == (bank_reading[b] && mutant_free_enable));
      end
    end
  end

endmodule
