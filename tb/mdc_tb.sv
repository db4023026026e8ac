// Compressor testbench
`timescale 1ns/1ps

module mdc_tb;
  import mdc_tb_pkg::*;
  import mdc_tb_model_pkg::*;
  import mdc_tb_ring_pkg::*;
  import mdc_tb_traffic_pkg::*;

  typedef enum int {
    DEQUEUE_OFF,
    DEQUEUE_RANDOM,
    DEQUEUE_OLDEST,
    DEQUEUE_ALIGNED,
    DEQUEUE_PINNED,
    DEQUEUE_DRAIN
  } dequeue_mode_t;

  typedef struct {
    handle_t handle;
    bit      last;
  } injection_t;

  // Run settings
  string   test_name = "random";
  int      seed = 1;
  realtime core_period = 0.943;
  realtime ring_period = 4.0;
  realtime ring_phase = 1.337;
  realtime watchdog_ns = 100000.0;

  // Ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ing_valid = 1'b0;
  logic [767:0] ing_data = '0;
  logic [23:0]  ing_bitmap = '0;
  logic         ing_ready;
  logic         qm_enq_valid;
  logic [63:0]  qm_enq_handle;
  logic         qm_deq_valid = 1'b0;
  logic [63:0]  qm_deq_handle = '0;
  logic         qm_deq_last = 1'b0;
  logic         egr_valid;
  logic [767:0] egr_data;
  logic [23:0]  egr_bitmap;
  logic         ring_in_valid = 1'b0;
  logic [31:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  mdc dut (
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
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Bench objects
  random_source  random;
  core_model     model;
  ring_master    ring;
  ingress_source ingress;
  queue_manager  qm;

  // Traffic knobs
  dequeue_mode_t dequeue_mode = DEQUEUE_OFF;
  int            return_percent = 0;
  int            newest_percent = 15;
  int            pool_floor = 0;
  int            pool_ceiling = 1 << 30;
  bit            idle_noise = 1'b0;
  handle_t       pinned_handle = '0;
  int            previous_banks = 0;
  injection_t    injections[$];
  injection_t    after_reset[$];
  bit            core_was_held = 1'b1;

  // Reset synchronizer mirrors
  // In test mode the ring mirror follows the pin, as the block does, so the ring scoreboard
  // keeps checking through a test-mode ring reset. Test-mode core resets mute the core model.
  logic [1:0] core_sync = 2'b00;
  logic [1:0] ring_sync = 2'b00;
  wire        core_held = !core_sync[1];
  wire        ring_held = scan_mode ? !ring_rst_n : !ring_sync[1];

  always @(posedge core_clk)
    core_sync <= {core_sync[0], core_rst_n};

  always @(posedge ring_clk)
    ring_sync <= {ring_sync[0], ring_rst_n};

  // Clocks
  realtime core_high;
  realtime ring_high;

  task automatic run_core_clock();
    forever begin
      #(core_period - core_high) core_clk = 1'b1;
      #(core_high) core_clk = 1'b0;
    end
  endtask

  task automatic run_ring_clock();
    #(ring_phase);
    forever begin
      ring_clk = 1'b1;
      #(ring_high) ring_clk = 1'b0;
      #(ring_period - ring_high);
    end
  endtask

  // Core inputs a quarter period after the edge
  always @(posedge core_clk) begin
    #(core_period / 4);
    drive_core();
  end

  function automatic void drive_core();
    vector_t data;
    bitmap_t bitmap;
    injection_t item;
    bit offered;
    bit returned = 1'b0;
    handle_t handle = '0;
    bit last = 1'b0;

    // ingress
    offered = ingress.offer(data, bitmap);
    ing_valid = offered;
    ing_data = (offered || idle_noise) ? data : '0;
    ing_bitmap = (offered || idle_noise) ? bitmap : '0;

    // dequeue
    if (!core_held && core_was_held && after_reset.size() > 0) begin
      item = after_reset.pop_front();
      handle = item.handle;
      last = item.last;
      returned = 1'b1;
    end else if (injections.size() > 0) begin
      item = injections.pop_front();
      handle = item.handle;
      last = item.last;
      returned = 1'b1;
    end else if (qm.size() > pool_floor) begin
      qm.force_last = dequeue_mode == DEQUEUE_DRAIN || qm.size() > pool_ceiling;
      case (dequeue_mode)
        DEQUEUE_RANDOM:
          if (random.chance(return_percent)) begin
            if (random.chance(newest_percent))
              returned = qm.pick_newest(handle, last);
            else
              returned = qm.pick_random(handle, last);
          end
        DEQUEUE_OLDEST, DEQUEUE_DRAIN:
          returned = qm.pick_oldest(handle, last);
        DEQUEUE_ALIGNED:
          returned = qm.pick_avoiding(previous_banks, handle, last);
        default: ;
      endcase
    end
    if (!returned && dequeue_mode == DEQUEUE_PINNED && pinned_handle != '0) begin
      handle = pinned_handle;
      last = 1'b0;
      returned = 1'b1;
    end
    core_was_held = core_held;
    previous_banks = returned ? handle_banks(handle) : 0;
    qm_deq_valid = returned;
    qm_deq_handle = returned ? handle : (idle_noise ? handle_t'(random.next64()) : '0);
    qm_deq_last = returned ? last : (idle_noise && random.chance(50));
  endfunction

  // Core outputs in the second half of the cycle
  always @(negedge core_clk) begin
    core_sample_t s;
    s.in_reset = core_held;
    s.ing_valid = ing_valid;
    s.ing_data = ing_data;
    s.ing_bitmap = ing_bitmap;
    s.ing_ready = ing_ready;
    s.qm_enq_valid = qm_enq_valid;
    s.qm_enq_handle = qm_enq_handle;
    s.qm_deq_valid = qm_deq_valid;
    s.qm_deq_handle = qm_deq_handle;
    s.qm_deq_last = qm_deq_last;
    s.egr_valid = egr_valid;
    s.egr_data = egr_data;
    s.egr_bitmap = egr_bitmap;
    model.step(s);
    if (model.reset_entered)
      qm.reset_all();
    if (model.clear_seen)
      qm.retire_all();
    if (model.handle_given)
      qm.receive(model.given_handle, model.cycle);
  end

  // Ring words a quarter period after the edge
  always @(posedge ring_clk) begin
    ring_word_t word;
    #(ring_period / 4);
    word = ring.next_word();
    ring_in_valid = word.valid;
    ring_in_data = word.data;
  end

  always @(negedge ring_clk)
    ring.observe(ring_held, ring_out_valid, ring_out_data);

  // Handshake outputs move only at their clock edge
  realtime core_edge = 0.0;
  realtime ring_edge = 0.0;

  always @(posedge core_clk)
    core_edge = $realtime;

  always @(posedge ring_clk)
    ring_edge = $realtime;

  always @(ing_ready or qm_enq_valid or egr_valid)
    if (model != null && model.checking && $realtime != core_edge)
      fail($sformatf("core handshake output changed at %0t, away from a core_clk edge", $realtime));

  // In test mode ring_rst_n reaches the output gate directly, so ring_out_valid may fall with it
  always @(ring_out_valid)
    if (ring != null && ring.checking && $realtime != ring_edge &&
        !(scan_mode === 1'b1 && ring_rst_n === 1'b0 && ring_out_valid === 1'b0))
      fail($sformatf("ring_out_valid changed at %0t, away from a ring_clk edge", $realtime));

  // Waits
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_quiet();
    while (!model.quiet() || injections.size() > 0)
      @(negedge core_clk);
  endtask

  // A random point inside a clock cycle, away from both edges
  function automatic realtime phase_fraction();
    return 0.1 + 0.8 * real'(random.below(1000)) / 1000.0;
  endfunction

  // Core reset, held for the given cycles of both clocks
  task automatic core_reset(input int core_count = 64, input int ring_count = 16);
    realtime fraction = phase_fraction();
    @(posedge core_clk);
    #(core_period * fraction) core_rst_n = 1'b0;
    $display("[core %0d] core reset asserted", model.cycle);
    hold_core_reset(core_count, ring_count, fraction);
  endtask

  task automatic hold_core_reset(input int core_count, input int ring_count, input realtime fraction);
    fork
      repeat (core_count) @(posedge core_clk);
      repeat (ring_count) @(posedge ring_clk);
    join
    @(posedge core_clk);
    #(core_period * fraction) core_rst_n = 1'b1;
    $display("[core %0d] core reset released", model.cycle);
  endtask

  // Ring reset, held for the given cycles of both clocks
  task automatic ring_reset(input int ring_count = 8, input int core_count = 8);
    realtime fraction = phase_fraction();
    @(posedge ring_clk);
    #(ring_period * fraction) ring_rst_n = 1'b0;
    $display("[ring %0d] ring reset asserted", ring.cycle);
    hold_ring_reset(ring_count, core_count, fraction);
  endtask

  task automatic hold_ring_reset(input int ring_count, input int core_count, input realtime fraction);
    fork
      repeat (ring_count) @(posedge ring_clk);
      repeat (core_count) @(posedge core_clk);
    join
    @(posedge ring_clk);
    #(ring_period * fraction) ring_rst_n = 1'b1;
    $display("[ring %0d] ring reset released", ring.cycle);
  endtask

  task automatic wait_core_running();
    while (model.in_reset)
      @(negedge core_clk);
  endtask

  task automatic wait_ring_running();
    while (ring.in_reset)
      @(negedge ring_clk);
  endtask

  // One request on the ring and its answer
  task automatic ring_transfer(input logic [31:0] command, input logic [31:0] data,
                               output logic [1:0] status, output logic [31:0] answer, output bit lost);
    while (!ring.idle())
      @(negedge ring_clk);
    ring.request(command, data);
    while (!ring.finished)
      @(negedge ring_clk);
    status = ring.answer_status;
    answer = ring.answer_data;
    lost = ring.lost;
  endtask

  // Register access with the answer judged by the model
  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    bit lost;
    for (int attempt = 0; attempt < 4; attempt++) begin
      model.begin_read(address);
      ring_transfer(ring_command(RING_REQUEST, 1'b0, 0, address), random.next32(), status, value, lost);
      if (!lost) begin
        model.check_read(address, status, value);
        return;
      end
      model.watch_open = 1'b0;
    end
    fail($sformatf("read of %s lost four times", register_name(address)));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    logic [1:0] status;
    logic [31:0] answer;
    bit lost;
    for (int attempt = 0; attempt < 4; attempt++) begin
      model.begin_write(address, value);
      ring_transfer(ring_command(RING_REQUEST, 1'b1, 0, address), value, status, answer, lost);
      model.end_write(address, value, status, lost);
      if (!lost)
        return;
    end
    fail($sformatf("write of %s lost four times", register_name(address)));
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [31:0] value;
    reg_read(address, value);
  endtask

  task automatic check_all_registers();
    for (int address = 0; address <= int'(REG_DOUBLE_FREE); address++)
      reg_check(8'(address));
  endtask

  // Identity and the bank count it gives
  task automatic read_identity();
    logic [31:0] value;
    logic [1:0] status;
    bit lost;
    ring_transfer(ring_command(RING_REQUEST, 1'b0, 0, REG_ID), '0, status, value, lost);
    if (lost || status != RING_DONE || value[31:16] != ID_CODE || value[15:8] != ID_VERSION ||
        value[7:0] < 8 || value[7:0] > 10) begin
      fail($sformatf("ID reads %h with status %0d", value, status));
      return;
    end
    model.set_banks(int'(value[7:0]));
    $display("[core %0d] ID %h, %0d banks, usable capacity %0d", model.cycle, value,
             model.banks, capacity_for(model.banks));
  endtask

  // Both resets from power-up, then identity
  task automatic start_up();
    fork
      begin
        core_cycles(4);
        model.checking = 1'b1;
      end
      begin
        ring_cycles(4);
        ring.checking = 1'b1;
      end
    join
    fork
      hold_core_reset(64, 16, phase_fraction());
      hold_ring_reset(16, 64, phase_fraction());
    join
    wait_core_running();
    wait_ring_running();
    read_identity();
  endtask

  // Traffic settings
  task automatic traffic(input int offer_percent, input dequeue_mode_t mode, input int percent);
    ingress.offer_percent = offer_percent;
    dequeue_mode = mode;
    return_percent = percent;
  endtask

  task automatic inject(input handle_t handle, input bit last);
    injection_t item;
    item.handle = handle;
    item.last = last;
    injections.push_back(item);
  endtask

  // Return every held handle and let the store empty
  task automatic drain();
    ingress.offer_percent = 0;
    dequeue_mode = DEQUEUE_DRAIN;
    pool_floor = 0;
    core_cycles(8);
    while (qm.size() > 0 || !model.quiet())
      @(negedge core_clk);
    dequeue_mode = DEQUEUE_OFF;
    core_cycles(4);
  endtask

  task automatic settle_and_check();
    drain();
    ring_cycles(2);
    check_all_registers();
    if (model.occupied() != 0)
      fail($sformatf("model occupancy %0d after draining", model.occupied()));
  endtask

  task automatic finish_run();
    $display("[core %0d] %0d vectors accepted, %0d handles, %0d delivered, %0d stall cycles",
             model.cycle, model.accepted_total, model.handles_total, model.delivered_total,
             model.stall_cycles);
    $display("[ring %0d] longest answer %0d cycles after the data word", ring.cycle, ring.longest_answer);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  `include "mdc_tb_tests.svh"

  // Run each test of a comma-separated list in turn
  task automatic run_tests();
    string list = test_name;
    int start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_name = list.substr(start, i - 1);
        if (test_name != list)
          $display("[core %0d] test %s", model.cycle, test_name);
        run_test();
        start = i + 1;
      end
  endtask

  // Hold the design's assertions off until its first core reset
  // A random start state breaks the free-row invariants, which hold only from a reset on. Two
  // core edges with the reset pin low have cleared the synchronizer, and with it the counts.
  initial begin
    $assertoff(0, dut);
    repeat (2) @(posedge core_clk iff core_rst_n === 1'b0);
    $asserton(0, dut);
  end

  // Run
  initial begin
    real value;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("ring_ns=%f", value))
      ring_period = value;
    if ($value$plusargs("ring_phase_ns=%f", value))
      ring_phase = value;
    core_high = real'($rtoi(core_period * 500.0 + 0.5)) / 1000.0;
    ring_high = ring_period / 2.0;
    random = new(longint'(seed));
    model = new();
    ring = new();
    ingress = new(random);
    qm = new(random);
    $display("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed,
             core_period, ring_period);
    fork
      run_core_clock();
      run_ring_clock();
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0t", test_name, $realtime));
        finish_run();
      end
    join_none
    start_up();
    run_tests();
    finish_run();
  end

endmodule
