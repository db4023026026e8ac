// Storage bank

module mdc_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [2:0]   read_chunk,
  input  logic [7:0]   read_row,
  input  logic [2:0]   write_select,
  input  logic [2:0]   write_position,
  input  logic [7:0]   write_row,
  input  logic [767:0] write_chunks,
  output logic         reading,
  output logic [7:0]   access_row,
  output logic [255:0] read_data,
  output logic [2:0]   read_select
);

  logic         read;
  logic         write;
  logic [255:0] write_data;
  logic         enable_q;
  logic         write_q;
  logic [7:0]   row_q;
  logic [2:0]   chunk_q;
  logic         data_clk;
  logic [255:0] write_data_q;

  assign read = |read_chunk;
  assign write = |write_select;

  // pick this bank's chunk off the bus
  always_comb begin
    write_data = '0;
    for (int k = 0; k < 3; k++) begin
      write_data = write_data | (write_chunks[256*k +: 256] & {256{write_position[k]}});
    end
  end

  // register the access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      chunk_q <= '0;
      read_select <= '0;
    end else begin
      enable_q <= read | write;
      write_q <= write;
      chunk_q <= read_chunk;
      read_select <= chunk_q;
    end
  end

  // register the address
  always_ff @(posedge clk) begin
    row_q <= read ? read_row : write_row;
  end

  // register the write data
  mdc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    write_data_q <= write_data;
  end

  fakeram7_256x256 u_sram (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (row_q),
    .wd_in   (write_data_q),
    .rd_out  (read_data)
  );

  assign reading = enable_q & ~write_q;
  assign access_row = row_q;

  // The bank choice must steer every write away from a bank that D1 reads.
  a_single_access : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read && write));

endmodule
