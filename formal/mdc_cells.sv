// Cell models for the proofs

// Every register that a gate clocks is read in the proofs only in cycles that
// follow a cycle with the gate enabled, so an open gate gives the same values.
module mdc_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule

// The stored data plays no part in the row counts.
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
