// Scan shift flush
`timescale 1ns/1ps

// Top of the level under test
`ifndef DUT_TOP
`define DUT_TOP mdc
`endif

module scan_flush_tb;

  import scan_flush_chains::*;

  localparam real SHIFT_PERIOD = 10.0;

  logic         clock = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         ing_ready;
  logic         qm_enq_valid;
  logic [63:0]  qm_enq_handle;
  logic         egr_valid;
  logic [767:0] egr_data;
  logic [23:0]  egr_bitmap;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;

  // Run both clocks in phase at the shift period
  always #(SHIFT_PERIOD / 2) clock = ~clock;

  `DUT_TOP dut (
    .core_clk       (clock),
    .core_rst_n     (1'b1),
    .ring_clk       (clock),
    .ring_rst_n     (1'b1),
    .ing_valid      (1'b0),
    .ing_data       (768'b0),
    .ing_bitmap     (24'b0),
    .ing_ready      (ing_ready),
    .qm_enq_valid   (qm_enq_valid),
    .qm_enq_handle  (qm_enq_handle),
    .qm_deq_valid   (1'b0),
    .qm_deq_handle  (64'b0),
    .qm_deq_last    (1'b0),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_bitmap     (egr_bitmap),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'b0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Draw a pattern for each chain
  bit [SHIFTS-1:0] pattern [CHAINS];
  int first_known [CHAINS];
  int mismatches [CHAINS];
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < SHIFTS; shift++)
        pattern[chain][shift] = 1'($urandom);
      first_known[chain] = -1;
      mismatches[chain] = 0;
    end
  end

  // Shift, then compare mid-cycle
  // The chains hold unknowns from power-up, so a chain's output must stay
  // unknown for exactly its length and then give the pattern back.
  int failed = 0;
  int spares_listed = 0;
  int spares_flushed = 0;
  initial begin
    $display("scan_flush: %0d chains, %0d shifts at %0.1f ns", CHAINS, SHIFTS, SHIFT_PERIOD);
    for (int shift = 0; shift < SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][shift];
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int arrived = shift + 1 - LENGTHS[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = shift + 1;
        if (arrived >= 0 && scan_out[chain] !== (pattern[chain][arrived] ^ INVERTED[chain]))
          mismatches[chain]++;
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit passed = first_known[chain] == LENGTHS[chain] && mismatches[chain] == 0;
      $display("scan_flush: chain %0d length %0d, output known after %s shifts, %0d of %0d bits wrong, %s",
               chain, LENGTHS[chain], first_known[chain] < 0 ? "no" : $sformatf("%0d", first_known[chain]),
               mismatches[chain], SHIFTS - LENGTHS[chain] + 1, passed ? "pass" : "FAIL");
      spares_listed += SPARES[chain];
      if (passed)
        spares_flushed += SPARES[chain];
      else
        failed++;
    end
    if (spares_listed > 0)
      $display("scan_flush: %0d of %0d spare flip-flops on flushed chains", spares_flushed, spares_listed);
    if (failed)
      $error("scan_flush: FAIL, %0d of %0d chains", failed, CHAINS);
    else
      $display("scan_flush: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(2 * SHIFTS * SHIFT_PERIOD);
    $error("scan_flush: FAIL, time-out");
    $finish;
  end

endmodule
