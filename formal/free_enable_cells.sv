// Cell models for the free enable proof

// The gate latches its enable while the clock is low, so a register behind it
// loads on a rising edge only if the enable was high in the cycle before.
// The proof runs both clock phases to keep that timing.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The stored data plays no part in the frees.
module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  assign rd_out = '0;

endmodule
