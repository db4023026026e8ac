// Reset synchronizer

module mdc_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic stage1_qn;
  logic stage2_qn;

  // Assertion and release both pass two edges, so every output that the
  // synchronized reset gates switches only after a clock edge. The set and
  // reset pins stay inactive; the cells are kept outside the scan chains.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (rst_in_n),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  // bypass in test
  assign rst_out_n = scan_mode ? rst_in_n : stage2_qn;

endmodule
