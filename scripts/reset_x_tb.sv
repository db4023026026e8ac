// Reset from power-up, four-state
`timescale 1ns/1ps

// Top of the level under test
`ifndef DUT_TOP
`define DUT_TOP mdc
`endif

module reset_x_tb;

  localparam real CORE_PERIOD = 0.943;
  localparam real RING_PERIOD = 4.0;
  localparam real RING_PHASE = 0.611;
  localparam int CORE_RESET_CORE_CYCLES = 64;
  localparam int CORE_RESET_RING_CYCLES = 16;
  localparam int RING_RESET_CORE_CYCLES = 8;
  localparam int RING_RESET_RING_CYCLES = 8;
  localparam int IDLE_CORE_CYCLES = 200;
  localparam int TRAFFIC_CORE_CYCLES = 600;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic [767:0] ing_data = '0;
  logic [23:0]  ing_bitmap = '0;
  logic         qm_deq_valid = 1'b0;
  logic [63:0]  qm_deq_handle = '0;
  logic         qm_deq_last = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ing_ready;
  logic         qm_enq_valid;
  logic [63:0]  qm_enq_handle;
  logic         egr_valid;
  logic [767:0] egr_data;
  logic [23:0]  egr_bitmap;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic [15:0]  scan_out;

  // Run both clocks from time zero
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #(RING_PHASE);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  `DUT_TOP dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .ing_bitmap     (ing_bitmap),
    .ing_ready      (ing_ready),
    .qm_enq_valid   (qm_enq_valid),
    .qm_enq_handle  (qm_enq_handle),
    .qm_deq_valid   (qm_deq_valid),
    .qm_deq_handle  (qm_deq_handle),
    .qm_deq_last    (qm_deq_last),
    .egr_valid      (egr_valid),
    .egr_data       (egr_data),
    .egr_bitmap     (egr_bitmap),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'b0),
    .scan_out       (scan_out)
  );

  // Count edges of each clock
  int core_edges = 0;
  int ring_edges = 0;
  always @(posedge core_clk) core_edges++;
  always @(posedge ring_clk) ring_edges++;

  // Release each reset after its minimum low time
  int core_release = -1;
  int ring_release = -1;
  initial begin
    wait (core_edges >= CORE_RESET_CORE_CYCLES && ring_edges >= CORE_RESET_RING_CYCLES);
    #0.1;
    core_rst_n = 1'b1;
    core_release = core_edges;
    $display("reset_x: core_rst_n released at %0.3f ns, after %0d core and %0d ring edges",
             $realtime, core_edges, ring_edges);
  end
  initial begin
    wait (core_edges >= RING_RESET_CORE_CYCLES && ring_edges >= RING_RESET_RING_CYCLES);
    #0.1;
    ring_rst_n = 1'b1;
    ring_release = ring_edges;
    $display("reset_x: ring_rst_n released at %0.3f ns, after %0d core and %0d ring edges",
             $realtime, core_edges, ring_edges);
  end

  // Start random known traffic after an idle spell
  bit traffic = 1'b0;
  initial begin
    wait (core_release >= 0 && ring_release >= 0);
    wait (core_edges >= core_release + IDLE_CORE_CYCLES);
    traffic = 1'b1;
    $display("reset_x: idle for %0d core cycles after reset, random traffic from %0.3f ns",
             IDLE_CORE_CYCLES, $realtime);
  end

  always @(posedge core_clk) begin
    if (traffic) begin
      #0.1;
      ing_valid = 1'($urandom);
      for (int word = 0; word < 24; word++)
        ing_data[32 * word +: 32] = $urandom;
      ing_bitmap = 24'($urandom);
      qm_deq_valid = ($urandom_range(3) == 0);
      qm_deq_handle = {$urandom, $urandom};
      qm_deq_last = 1'($urandom);
    end
  end

  always @(posedge ring_clk) begin
    if (traffic) begin
      #0.1;
      ring_in_valid = 1'($urandom);
      ring_in_data = $urandom;
    end
  end

  // Sample mid-cycle from the second edge after assertion on
  int unknown_ready = 0;
  int unknown_enqueue = 0;
  int unknown_egress = 0;
  int unknown_ring = 0;
  int unknown_data = 0;
  int core_samples = 0;
  int ring_samples = 0;

  // Name the phase of a domain, which is in reset until the second edge after release
  function automatic string phase(int release_edge, int edges);
    if (release_edge < 0 || edges < release_edge + 2)
      return "in reset";
    return traffic ? "in traffic" : "idle after reset";
  endfunction

  task automatic note_unknown(string name, ref int count, input string when);
    if (count == 0)
      $display("reset_x: %s unknown at %0.3f ns, %s", name, $realtime, when);
    count++;
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= 2) begin
      core_samples++;
      if ($isunknown(ing_ready))
        note_unknown("ing_ready", unknown_ready, phase(core_release, core_edges));
      if ($isunknown(qm_enq_valid))
        note_unknown("qm_enq_valid", unknown_enqueue, phase(core_release, core_edges));
      if ($isunknown(egr_valid))
        note_unknown("egr_valid", unknown_egress, phase(core_release, core_edges));
      if (core_release >= 0 && !traffic && core_edges > core_release + 2
          && $isunknown({qm_enq_handle, egr_data, egr_bitmap}))
        unknown_data++;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_edges >= 2) begin
      ring_samples++;
      if ($isunknown(ring_out_valid))
        note_unknown("ring_out_valid", unknown_ring, phase(ring_release, ring_edges));
    end
  end

  // Report after the traffic
  initial begin
    wait (traffic);
    wait (core_edges >= core_release + IDLE_CORE_CYCLES + TRAFFIC_CORE_CYCLES);
    #0.1;
    $display("reset_x: %0d core and %0d ring samples", core_samples, ring_samples);
    $display("reset_x: unknown samples ing_ready %0d, qm_enq_valid %0d, egr_valid %0d, ring_out_valid %0d",
             unknown_ready, unknown_enqueue, unknown_egress, unknown_ring);
    if (unknown_data)
      $display("reset_x: note: core data outputs unknown in %0d idle cycles after reset", unknown_data);
    if (unknown_ready + unknown_enqueue + unknown_egress + unknown_ring)
      $error("reset_x: FAIL, a control output is unknown");
    else
      $display("reset_x: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $error("reset_x: FAIL, time-out");
    $finish;
  end

endmodule
