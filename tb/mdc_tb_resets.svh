// Reset checks to the cycle

  // Sample outputs ahead of the scoreboards, which sample on the falling edge, so that these
  // checks report first
  task automatic core_sample_point();
    @(posedge core_clk);
    #(core_period * 0.4);
  endtask

  task automatic ring_sample_point();
    @(posedge ring_clk);
    #(ring_period * 0.4);
  endtask

  // Read a register and compare it with a value known here
  task automatic read_expecting(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [1:0] status;
    logic [31:0] value;
    bit lost;
    model.begin_read(address);
    ring_transfer(ring_command(RING_REQUEST, 1'b0, 0, address), random.next32(), status, value, lost);
    if (lost || status != RING_DONE) begin
      model.watch_open = 1'b0;
      fail($sformatf("[core %0d] read of %s %s answered with status %0d%s", model.cycle,
                     register_name(address), what, status, lost ? ", lost" : ""));
      return;
    end
    if (value !== expected) begin
      model.watch_open = 1'b0;
      fail($sformatf("[core %0d] %s reads %h %s, expected %h", model.cycle, register_name(address),
                     value, what, expected));
      return;
    end
    model.check_read(address, status, value);
  endtask

  // THRESHOLD, BANK_DISABLE and the four counters at their reset values
  task automatic check_reset_values(input string what);
    read_expecting(REG_THRESHOLD, 32'(capacity_for(model.banks)), what);
    read_expecting(REG_BANK_DISABLE, '0, what);
    for (int address = int'(REG_STALL_THRESHOLD); address <= int'(REG_DOUBLE_FREE); address++)
      read_expecting(8'(address), '0, what);
    $display("[core %0d] THRESHOLD, BANK_DISABLE and the four counters read for their reset values %s",
             model.cycle, what);
  endtask

  // Events of all four counters: both stall conditions, a malformed handle and a last copy
  // that names a free row
  task automatic make_counters_count();
    logic [31:0] value;
    bit dead_handles = model.returns_dead_handles;
    int bank = random.below(model.banks);

    // store a few vectors and keep their handles
    traffic(0, DEQUEUE_OFF, 0);
    ingress.shape = SHAPE_MIXED;
    ingress.queued = random.range(2, 6);
    while (ingress.queued > 0)
      @(negedge core_clk);
    wait_quiet();
    if (model.occupied() == 0)
      fail("stimulus: no chunk stored for condition T");

    // stall on both conditions
    reg_write(REG_THRESHOLD, '0);
    reg_write(REG_BANK_DISABLE, leave_enabled(5));

    // count one handle error of each kind
    model.returns_dead_handles = 1'b1;
    inject(make_handle(model.generation, 0, '0, 0, 0, 0, 0, 0, 0), random.chance(50));
    inject(make_handle(model.generation, 1, random.bitmap_of(3), bank, free_row(bank), 0, 0, 0, 0), 1'b1);
    wait_quiet();
    model.returns_dead_handles = dead_handles;
    core_cycles(random.range(10, 40));

    // check that each counter left its reset value
    for (int address = int'(REG_STALL_THRESHOLD); address <= int'(REG_DOUBLE_FREE); address++) begin
      reg_read(8'(address), value);
      if (value == 0)
        fail($sformatf("stimulus: %s did not count", register_name(8'(address))));
    end
  endtask

  // Registers away from their reset values and the ID read last, then a reset of the minimum
  // length, after which every one reads its reset value
  task automatic values_across_core_reset(input bit with_ring);
    logic [31:0] threshold = 32'(random.range(1, capacity_for(model.banks) - 1));
    logic [31:0] disabled = 32'(random.range(1, (1 << model.banks) - 1));
    string reset_name = "a core reset";
    if (with_ring)
      reset_name = "both resets";
    make_counters_count();
    reg_write(REG_THRESHOLD, threshold);
    reg_write(REG_BANK_DISABLE, disabled);
    reg_check(REG_THRESHOLD);
    reg_check(REG_BANK_DISABLE);
    reg_check(REG_ID);
    $display("[core %0d] THRESHOLD %0d, BANK_DISABLE %h, counters running, then %s", model.cycle,
             threshold, disabled, reset_name);

    // reset with nothing offered or returned
    if (with_ring)
      both_resets_together();
    else
      core_reset();
    wait (!core_held && !ring_held);

    // the node may see the core in reset for a few ring cycles more
    ring_cycles(4);
    check_reset_values({"after ", reset_name});
  endtask

  // Return a handle in every cycle in which the core will be in reset. At a falling core_clk
  // edge the first synchronizer stage gives the reset state of the next cycle.
  task automatic return_in_reset(input handle_t kept[$], output int returned);
    handle_t handle;
    returned = 0;
    @(negedge core_clk iff core_sync[0] === 1'b0);
    while (core_sync[0] === 1'b0) begin
      handle = handle_t'(random.next64());
      if (kept.size() > 0 && random.chance(50))
        handle = kept[random.below(kept.size())];
      inject(handle, random.chance(50));
      returned++;
      @(negedge core_clk);
    end
  endtask

  // Egress and ingress around the end of a core reset. Handles were returned in every cycle of
  // the reset and one in the first cycle after it, so only that one gives an egress vector.
  task automatic check_core_reset_end(output int reset_cycles);
    reset_cycles = 0;
    do
      core_sample_point();
    while (!core_held);
    while (core_held) begin
      if (qm_deq_valid !== 1'b1)
        fail($sformatf("stimulus: no handle on qm_deq in core reset cycle %0d", reset_cycles));
      reset_cycles++;
      core_sample_point();
    end

    // first cycle after the reset
    if (qm_deq_valid !== 1'b1)
      fail("stimulus: no handle on qm_deq in the first cycle after a core reset");
    if (ing_valid !== 1'b1)
      fail("stimulus: no vector offered in the first cycle after a core reset");
    if (ing_ready !== 1'b0)
      fail($sformatf("[core %0d] ing_ready is %b in the first cycle after a core reset, expected low",
                     model.cycle + 1, ing_ready));
    for (int offset = 1; offset <= 5; offset++) begin
      if (egr_valid !== 1'b0)
        fail($sformatf("[core %0d] egr_valid is %b, %0d cycles after the last cycle of a core reset, for a handle returned during the reset",
                       model.cycle + 1, egr_valid, offset));
      core_sample_point();
    end
    if (egr_valid !== 1'b1)
      fail($sformatf("[core %0d] no egress vector for the handle returned in the first cycle after a core reset",
                     model.cycle + 1));
  endtask

  // A handle on qm_deq_* in every cycle of a core reset of the minimum length, in mid-traffic
  task automatic returns_through_core_reset();
    handle_t kept[$];
    handle_t handle;
    injection_t first;
    int returned;
    int reset_cycles;
    traffic(random.range(60, 90), DEQUEUE_RANDOM, random.range(40, 80));
    core_cycles(random.range(100, 200));

    // handles that the block gave out, to return in reset
    while (kept.size() < 8 && qm.size() > 0 && qm.withdraw(random.below(qm.size()), handle))
      kept.push_back(handle);

    // a vector offered in every cycle, and a malformed handle in the first cycle after
    ingress.offer_percent = 100;
    first.handle = make_handle(0, 0, '0, 0, 0, 0, 0, 0, 0);
    first.last = 1'b1;
    after_reset.delete();
    after_reset.push_back(first);
    while (injections.size() > 0)
      @(negedge core_clk);
    fork
      core_reset();
      return_in_reset(kept, returned);
      check_core_reset_end(reset_cycles);
    join
    if (returned != reset_cycles)
      fail($sformatf("stimulus: %0d handles returned in %0d cycles of core reset", returned, reset_cycles));
    $display("[core %0d] a handle in each of the %0d cycles of a core reset, none served", model.cycle,
             reset_cycles);
    wait_core_running();
    core_cycles(8);
    reg_check(REG_BAD_HANDLE);
  endtask

  // A request for another node, or for this one, with random content
  function automatic void push_request(ref ring_word_t words[$], input bit for_this_node);
    int hops = for_this_node ? 0 : random.range(1, 255);
    logic [7:0] address = for_this_node ? REG_THRESHOLD : 8'(random.below(16));
    words.push_back('{valid: 1'b1, data: ring_command(RING_REQUEST, !for_this_node && random.chance(50), hops, address)});
    words.push_back('{valid: 1'b1, data: random.next32()});
  endfunction

  function automatic void push_gap(ref ring_word_t words[$], input int cycles);
    repeat (cycles)
      words.push_back('{valid: 1'b0, data: '0});
  endfunction

  // Drive the words one a ring cycle from the next cycle on, with ring_rst_n falling in cycle
  // fall and rising in cycle rise, and compare ring_out with the expected words in every cycle
  task automatic ring_reset_sequence(input ring_word_t words[$], input int fall, input int rise,
                                     input ring_word_t expected[$], input string what);
    realtime fraction = phase_fraction();
    do
      @(negedge ring_clk);
    while (!ring.idle());
    foreach (words[k])
      ring.outgoing.push_back(words[k]);
    fork
      begin
        repeat (fall + 1) @(posedge ring_clk);
        #(ring_period * fraction) ring_rst_n = 1'b0;
        $display("[ring %0d] ring reset asserted", ring.cycle);
        repeat (rise - fall) @(posedge ring_clk);
        #(ring_period * fraction) ring_rst_n = 1'b1;
        $display("[ring %0d] ring reset released", ring.cycle);
      end
      foreach (expected[k]) begin
        string when;
        ring_sample_point();
        when = $sformatf("ring cycle %0d after ring_rst_n falls (%s)", k - fall, what);
        if (ring_out_valid !== expected[k].valid)
          fail($sformatf("[ring %0d] ring_out_valid is %b in %s, expected %b", ring.cycle + 1,
                         ring_out_valid, when, expected[k].valid));
        else if (expected[k].valid && ring_out_data !== expected[k].data)
          fail($sformatf("[ring %0d] ring_out_data is %h in %s, expected %h", ring.cycle + 1,
                         ring_out_data, when, expected[k].data));
      end
    join
  endtask

  // Forwarded words across the start and the end of a ring reset. Counted from cycle 0, the
  // pin falls in cycle 3 and rises in cycle 12, so the ring is in reset from cycle 5 to 13.
  task automatic forwarding_across_ring_reset();
    localparam int FALL = 3;
    localparam int RISE = FALL + 9;
    ring_word_t words[$];
    ring_word_t expected[$];
    logic [31:0] threshold;
    logic [31:0] command;

    // a command word forwarded in the first cycle after the fall, then requests in reset, and a
    // write for this node whose command word comes in the last cycle in reset
    reg_read(REG_THRESHOLD, threshold);
    push_gap(words, FALL - 1);
    push_request(words, 1'b0);
    push_gap(words, 1);
    for (int i = 0; i < 2; i++) begin
      push_request(words, random.chance(30));
      push_gap(words, 1);
    end
    push_gap(words, RISE + 1 - words.size());
    command = ring_command(RING_REQUEST, 1'b1, 0, REG_THRESHOLD);
    words.push_back('{valid: 1'b1, data: command});
    words.push_back('{valid: 1'b1, data: threshold ^ 32'h55});
    push_gap(words, 1);
    if (words[RISE + 1].data !== command || words[RISE].valid)
      fail("stimulus: ring words out of place");
    push_gap(expected, RISE + 3 + RING_ANSWER_CYCLES + 4);
    expected[FALL + 1] = '{valid: 1'b1, data: ring.forwarded(words[FALL - 1].data)};
    ring_reset_sequence(words, FALL, RISE, expected, "forwarded word at the fall, write at the rise");
    wait_ring_running();
    read_expecting(REG_THRESHOLD, threshold, "after a write whose command word came in the last cycle of a ring reset");

    // a data word forwarded in the first cycle after the fall, a request taken in that cycle
    // and dropped in reset, and one taken in the first cycle after the reset
    words.delete();
    expected.delete();
    push_gap(words, FALL - 2);
    push_request(words, 1'b0);
    push_gap(words, 1);
    push_request(words, 1'b0);
    push_gap(words, 1);
    for (int i = 0; i < 2; i++) begin
      push_request(words, random.chance(30));
      push_gap(words, 1);
    end
    push_gap(words, RISE + 2 - words.size());
    push_request(words, 1'b0);
    push_gap(words, 1);
    push_gap(expected, RISE + 8);
    expected[FALL] = '{valid: 1'b1, data: ring.forwarded(words[FALL - 2].data)};
    expected[FALL + 1] = words[FALL - 1];
    expected[RISE + 4] = '{valid: 1'b1, data: ring.forwarded(words[RISE + 2].data)};
    expected[RISE + 5] = words[RISE + 3];
    ring_reset_sequence(words, FALL, RISE, expected, "forwarded word at the fall, request after the rise");
    $display("[ring %0d] forwarded words across the fall and the rise of ring resets as specified", ring.cycle);
    wait_ring_running();
    reg_check(REG_THRESHOLD);
  endtask
