// SRAM model for the four-state run
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [256];

  // Read before write; an idle cycle leaves the output unknown
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= memory[addr_in];
      if (we_in === 1'b1)
        memory[addr_in] <= wd_in;
      else if (we_in !== 1'b0)
        memory[addr_in] <= 'x;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
