// Reset synchronizer

module mdc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  // Assertion and release both pass two edges, so every output that the
  // synchronized reset gates switches only after a clock edge. Synthesis
  // builds the stages from rtl/cells/mdc_reset_sync.v. The second stage
  // holds the complement, as its cell does, so that each register pairs
  // with its cell in equivalence.
  logic stage1;
  logic stage2_n;

  always_ff @(posedge clk) begin
    stage1   <= rst_in_n;
    stage2_n <= !stage1;
  end

  // bypass in test
  assign rst_out_n = scan_mode ? rst_in_n : !stage2_n;

endmodule
