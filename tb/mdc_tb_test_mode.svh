// Reset bypass in test mode

  // With scan_mode high the core reset pin acts on the core without the
  // synchronizer, so ing_ready falls with the pin and rises one edge after it.
  task automatic test_reset_bypass();
    realtime fraction;
    int rising_edges;

    // empty the store and stop traffic
    drain();
    core_cycles(4);
    if (ing_ready !== 1'b1)
      fail($sformatf("[core %0d] ing_ready is %b before the test-mode resets", model.cycle, ing_ready));

    // The model follows the synchronizer, which the bypass skips, so it is
    // muted until a functional reset brings both back in step.
    model.checking = 1'b0;
    @(posedge core_clk);
    #(core_period / 2) scan_mode = 1'b1;
    $display("[core %0d] scan_mode high", model.cycle);

    for (int round = 0; round < 4; round++) begin
      fraction = 0.2 + 0.2 * real'(round);

      // assert the reset inside a cycle and look before the next edge
      @(posedge core_clk);
      #(core_period * fraction) core_rst_n = 1'b0;
      #(core_period * 0.05);
      $display("[core %0d] test-mode core reset asserted %0.2f into the cycle", model.cycle, fraction);
      if (ing_ready !== 1'b0)
        fail($sformatf("[core %0d] ing_ready %b with core_rst_n low in test mode and no core_clk edge since",
                       model.cycle, ing_ready));
      core_cycles(4 + round);

      // release it and count the edges until ing_ready rises
      @(posedge core_clk);
      #(core_period * fraction) core_rst_n = 1'b1;
      $display("[core %0d] test-mode core reset released", model.cycle);
      if (ing_ready !== 1'b0)
        fail($sformatf("[core %0d] ing_ready %b before any edge after the test-mode reset", model.cycle, ing_ready));
      rising_edges = 0;
      while (ing_ready !== 1'b1 && rising_edges < 6) begin
        @(posedge core_clk);
        rising_edges++;
        #(core_period / 4);
      end
      $display("[core %0d] ing_ready high after %0d edges", model.cycle, rising_edges);
      if (rising_edges != 1)
        fail($sformatf("[core %0d] ing_ready rose %0d edges after core_rst_n in test mode, expected 1",
                       model.cycle, rising_edges));
      core_cycles(2);
    end

    // leave test mode through a functional reset of minimum length
    @(posedge core_clk);
    #(core_period / 2) scan_mode = 1'b0;
    core_cycles(4);
    @(posedge core_clk);
    #(core_period / 2) core_rst_n = 1'b0;
    $display("[core %0d] functional core reset asserted", model.cycle);
    core_cycles(4);
    model.checking = 1'b1;
    hold_core_reset(64, 16, 0.5);
    wait_core_running();
    $display("[core %0d] functional operation resumed", model.cycle);

    // run traffic and check the registers
    ingress.shape = SHAPE_MIXED;
    traffic(70, DEQUEUE_RANDOM, 60);
    core_cycles(300);
    settle_and_check();
  endtask

  // Drive the words one a ring cycle from the next cycle on, with ring_rst_n low from the given
  // fraction of cycle fall to the same fraction of cycle rise, and compare ring_out with the
  // expected words in every cycle. The pin moves ahead of every sample point, the scoreboard's
  // included, so that each sample sees the reset state in which the block ends the cycle.
  task automatic ring_bypass_sequence(input ring_word_t words[$], input int fall, input int rise,
                                      input realtime fraction, input ring_word_t at_fall,
                                      input ring_word_t expected[$]);
    do
      @(negedge ring_clk);
    while (!ring.idle());
    foreach (words[k])
      ring.outgoing.push_back(words[k]);
    fork
      begin
        repeat (fall + 1) @(posedge ring_clk);
        #(ring_period * (fraction - 0.05));
        if (ring_out_valid !== 1'b1 || ring_out_data !== at_fall.data)
          fail($sformatf("[ring %0d] ring_out %b %h just before ring_rst_n falls in test mode, expected the forwarded word %h",
                         ring.cycle + 1, ring_out_valid, ring_out_data, at_fall.data));

        // pull the pin low and look again before the next edge
        #(ring_period * 0.05) ring_rst_n = 1'b0;
        #(ring_period * 0.02);
        $display("[ring %0d] test-mode ring reset asserted %0.2f into the cycle", ring.cycle + 1, fraction);
        if (ring_out_valid !== 1'b0)
          fail($sformatf("[ring %0d] ring_out_valid %b with ring_rst_n low in test mode and no ring_clk edge since",
                         ring.cycle + 1, ring_out_valid));

        repeat (rise - fall) @(posedge ring_clk);
        #(ring_period * fraction) ring_rst_n = 1'b1;
        $display("[ring %0d] test-mode ring reset released", ring.cycle + 1);
      end
      foreach (expected[k]) begin
        ring_sample_point();
        if (ring_out_valid !== expected[k].valid)
          fail($sformatf("[ring %0d] ring_out_valid is %b in ring cycle %0d after ring_rst_n falls in test mode, expected %b",
                         ring.cycle + 1, ring_out_valid, k - fall, expected[k].valid));
        else if (expected[k].valid && ring_out_data !== expected[k].data)
          fail($sformatf("[ring %0d] ring_out_data is %h in ring cycle %0d after ring_rst_n falls in test mode, expected %h",
                         ring.cycle + 1, ring_out_data, k - fall, expected[k].data));
      end
    join
  endtask

  // With scan_mode high the ring reset pin acts on the node without the synchronizer, so the
  // node is in reset exactly while the pin is low. Counted from cycle 0, the pin falls in cycle
  // 4, during a forwarded word, and rises 8 to 14 cycles later. Every word from the fall up to
  // the cycle of the rise is dropped, and a request that starts in the next cycle is forwarded.
  task automatic test_ring_bypass();
    localparam int FALL = 4;
    ring_word_t words[$];
    ring_word_t expected[$];
    ring_word_t at_fall;
    realtime fraction;
    int rise;
    int first;

    // keep traffic running in the core, which a ring reset leaves alone
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 20;
    traffic(60, DEQUEUE_RANDOM, 50);
    core_cycles(100);
    reg_check(REG_THRESHOLD);

    // enter test mode between requests, with scan_en low
    do
      @(negedge ring_clk);
    while (!ring.idle());
    scan_mode = 1'b1;
    $display("[ring %0d] scan_mode high", ring.cycle);

    for (int round = 0; round < 4; round++) begin
      fraction = 0.12 + 0.07 * real'(round);
      rise = FALL + 8 + 2 * round;
      words.delete();
      expected.delete();

      // a request for another node whose data word, or in odd rounds its command word, leaves
      // in the cycle of the fall
      first = FALL - 3 + round % 2;
      push_gap(words, first);
      push_request(words, 1'b0);
      push_gap(words, 1);

      // requests while the pin is low, the last one ending in the cycle before the rise
      while (words.size() + 5 <= rise) begin
        push_request(words, random.chance(30));
        push_gap(words, 1);
      end
      push_gap(words, rise - 2 - words.size());
      push_request(words, random.chance(30));

      // a request for another node from the first cycle that starts after the rise
      push_gap(words, 1);
      push_request(words, 1'b0);
      push_gap(words, 1);
      if (!words[rise - 1].valid || words[rise].valid || !words[rise + 1].valid)
        fail("stimulus: ring words out of place around the rise");

      // expected words on ring_out
      push_gap(expected, rise + 9);
      if (round % 2 == 0) begin
        expected[FALL - 1] = '{valid: 1'b1, data: ring.forwarded(words[first].data)};
        at_fall = words[first + 1];
      end else
        at_fall = '{valid: 1'b1, data: ring.forwarded(words[first].data)};
      expected[rise + 3] = '{valid: 1'b1, data: ring.forwarded(words[rise + 1].data)};
      expected[rise + 4] = words[rise + 2];
      ring_bypass_sequence(words, FALL, rise, fraction, at_fall, expected);
      $display("[ring %0d] test-mode ring reset of %0d cycles: words from the fall to the rise dropped, the next request forwarded",
               ring.cycle, rise - FALL);
    end

    // an access to this node, still in test mode
    reg_check(REG_THRESHOLD);
    reg_check(REG_OCCUPANCY);

    // leave test mode through functional resets of minimum length
    do
      @(negedge ring_clk);
    while (!ring.idle());
    scan_mode = 1'b0;
    $display("[ring %0d] scan_mode low", ring.cycle);
    ring_cycles(4);
    both_resets_together();
    wait_core_running();
    wait_ring_running();
    $display("[core %0d] functional operation resumed", model.cycle);

    // run traffic and ring accesses
    traffic(70, DEQUEUE_RANDOM, 60);
    reg_write(REG_THRESHOLD, 32'(random.range(300, 700)));
    reg_check(REG_THRESHOLD);
    core_cycles(300);
    settle_and_check();
  endtask
