// Reset synchronizer cells

module mdc_reset_sync (clk, rst_in_n, scan_mode, rst_out_n);
  input  clk;
  input  rst_in_n;
  input  scan_mode;
  output rst_out_n;

  wire stage1_qn;
  wire stage2_qn;

  // Build the stages from kit flip-flops that have no scan twin, so that scan
  // leaves them outside the chains. Synthesis reads this module in place of
  // rtl/mdc_reset_sync.sv, whose registers store what these cells store.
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
