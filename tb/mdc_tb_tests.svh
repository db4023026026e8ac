// Compressor test sequences

`include "mdc_tb_rows.svh"
`include "mdc_tb_forged.svh"
`include "mdc_tb_frees.svh"
`include "mdc_tb_resets.svh"
`include "mdc_tb_test_mode.svh"

  // Random traffic, returns and register reads
  task automatic test_random();
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 30;
    idle_noise = 1'b1;
    for (int phase = 0; phase < 10; phase++) begin
      traffic(random.range(40, 100), DEQUEUE_RANDOM, random.range(30, 90));
      $display("[core %0d] random phase %0d: offer %0d%%, return %0d%%", model.cycle, phase,
               ingress.offer_percent, return_percent);
      fork
        core_cycles(400);
        begin
          ring_cycles(random.range(5, 30));
          reg_check(REG_OCCUPANCY);
          reg_check(REG_STATUS);
          reg_check(8'(random.range(int'(REG_STALL_THRESHOLD), int'(REG_DOUBLE_FREE))));
        end
      join
      if (phase == 2)
        reg_write(REG_THRESHOLD, 32'(random.range(60, 400)));
      if (phase == 4)
        reg_write(REG_THRESHOLD, 32'(capacity_for(model.banks)));
      if (phase == 6)
        reg_write(REG_BANK_DISABLE, 32'(1 << random.below(model.banks)));
      if (phase == 8)
        reg_write(REG_BANK_DISABLE, '0);
    end


    // free at random, then refill, so the free rows scatter
    qm.multicast_percent = 10;
    for (int round = 0; round < 8; round++) begin
      traffic(100, DEQUEUE_OFF, 0);
      core_cycles(random.range(100, 250));
      traffic(0, DEQUEUE_RANDOM, random.range(50, 100));
      core_cycles(random.range(100, 250));
      pool_floor = random.range(60, 180);
      traffic(100, DEQUEUE_RANDOM, 100);
      core_cycles(200);
      pool_floor = 0;
    end
    settle_and_check();
  endtask

  // Sustained one in and one out a cycle
  task automatic test_workload();
    int window = 2000;
    int accepted_before;
    int delivered_before;
    int start_cycle;
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 0;
    pool_floor = 24;
    traffic(100, DEQUEUE_OLDEST, 100);
    core_cycles(60);
    accepted_before = model.accepted_total;
    delivered_before = model.delivered_total;
    start_cycle = model.cycle;
    core_cycles(window);
    $display("FIGURE vectors_in_per_cycle %0.3f",
             real'(model.accepted_total - accepted_before) / real'(model.cycle - start_cycle));
    $display("FIGURE vectors_out_per_cycle %0.3f",
             real'(model.delivered_total - delivered_before) / real'(model.cycle - start_cycle));
    check_all_registers();
    settle_and_check();
    $display("FIGURE dequeue_latency_cycles %0d", model.largest_latency);
    $display("FIGURE cycles %0d", model.cycle);
  endtask

  // Fill until ingress stalls for a while
  task automatic fill_until_stalled(input int most_cycles, input vector_shape_t shape = SHAPE_THREE);
    int stalled = 0;
    ingress.shape = shape;
    traffic(100, dequeue_mode, return_percent);
    for (int i = 0; i < most_cycles && stalled < 24; i++) begin
      @(negedge core_clk);
      stalled = (ing_ready === 1'b0) ? stalled + 1 : 0;
    end
    $display("[core %0d] store holds %0d chunks, effective threshold %0d", model.cycle,
             model.occupied(), model.effective_threshold());
  endtask

  // Pin a three-chunk handle inside the enabled banks and read it every cycle
  task automatic pin_three_banks();
    handle_t handle;
    int enabled = ((1 << model.banks) - 1) & ~int'(model.disabled_banks());
    pinned_handle = '0;
    for (int i = 0; i < qm.size(); i++) begin
      if (handle_count(qm.pool[i].handle) == 3 && (handle_banks(qm.pool[i].handle) & ~enabled) == 0) begin
        void'(qm.withdraw(i, handle));
        pinned_handle = handle;
        break;
      end
    end
    if (pinned_handle == '0) begin
      fail("no three-chunk handle to pin");
      return;
    end
    $display("[core %0d] reading banks %b every cycle", model.cycle, 10'(handle_banks(pinned_handle)));
    dequeue_mode = DEQUEUE_PINNED;
  endtask

  task automatic unpin();
    dequeue_mode = DEQUEUE_OFF;
    if (pinned_handle != '0)
      inject(pinned_handle, 1'b1);
    pinned_handle = '0;
    wait_quiet();
  endtask

  // Threshold crossings, capacity bound, the review's multicast pattern, disabled banks
  task automatic test_full();
    qm.multicast_percent = 0;
    reg_write(REG_STALL_THRESHOLD, '0);
    dequeue_mode = DEQUEUE_OFF;
    fill_until_stalled(600);
    check_all_registers();

    // cross the threshold both ways
    for (int round = 0; round < 4; round++) begin
      traffic(100, DEQUEUE_RANDOM, 100);
      core_cycles(random.range(10, 40));
      traffic(100, DEQUEUE_OFF, 0);
      core_cycles(random.range(20, 60));
    end
    reg_check(REG_STALL_THRESHOLD);
    reg_check(REG_OCCUPANCY);

    // threshold above the capacity bound
    reg_write(REG_THRESHOLD, 32'd1500);
    reg_check(REG_STATUS);
    fill_until_stalled(300);
    drain();

    // three banks read every cycle while the rest fill
    traffic(100, DEQUEUE_OFF, 0);
    core_cycles(12);
    ingress.offer_percent = 0;
    wait_quiet();
    pin_three_banks();
    fill_until_stalled(900);
    reg_check(REG_OCCUPANCY);
    reg_check(REG_STATUS);
    unpin();
    drain();

    // two banks disabled, the pattern again
    reg_write(REG_BANK_DISABLE, 32'h3);
    reg_check(REG_STATUS);
    traffic(100, DEQUEUE_OFF, 0);
    core_cycles(12);
    ingress.offer_percent = 0;
    wait_quiet();
    pin_three_banks();
    fill_until_stalled(600);
    reg_check(REG_STATUS);
    reg_check(REG_STALL_BANKS);
    unpin();
    drain();

    // fewer than six enabled banks stall on condition B alone
    reg_write(REG_STALL_THRESHOLD, '0);
    reg_write(REG_STALL_BANKS, '0);
    reg_write(REG_BANK_DISABLE, leave_enabled(5));
    traffic(100, DEQUEUE_OFF, 0);
    core_cycles(80);
    check_all_registers();
    reg_write(REG_BANK_DISABLE, '0);
    reg_write(REG_THRESHOLD, 32'(capacity_for(model.banks)));
    core_cycles(40);
    fill_upper_rows();
    settle_and_check();
  endtask

  // Wait until every vector is placed, every free is done and the bank choice has seen both
  task automatic settle_store();
    while (!model.settled() || injections.size() > 0)
      @(negedge core_clk);
    core_cycles(3);
  endtask

  function automatic bit in_group(input int bank, input int group[$]);
    foreach (group[i])
      if (group[i] == bank)
        return 1'b1;
    return 1'b0;
  endfunction

  // Bank of the group with the fewest rows in use, ties to the lower number
  function automatic int least_used(input int group[$]);
    int best = group[0];
    foreach (group[i])
      if (model.used[group[i]] < model.used[best])
        best = group[i];
    return best;
  endfunction

  function automatic string group_rows(input int group[$]);
    string text = "";
    foreach (group[i])
      text = {text, $sformatf(" bank %0d %0d", group[i], model.used[group[i]])};
    return text;
  endfunction

  // Raise the least used bank of the group with three-chunk vectors, one at a time or two in
  // back-to-back cycles. From even rows, a pair starts on every second row, so the search for
  // the second free row meets each pattern of a group of four rows.
  task automatic climb(input int group[$], input bit from_even);
    ingress.shape = SHAPE_THREE;
    forever begin
      int bank;
      settle_store();
      bank = least_used(group);
      if (model.occupied() + 6 > model.effective_threshold())
        break;
      if (from_even)
        ingress.queued = (model.used[bank] % 2 == 1) ? 1 : 2;
      else
        ingress.queued = random.range(1, 2);
      while (ingress.queued > 0)
        @(negedge core_clk);
    end
    $display("[core %0d] store holds %0d chunks, rows in use:%s", model.cycle, model.occupied(),
             group_rows(group));
  endtask

  // Free-row search in the upper rows. While three banks are read every cycle, one-chunk
  // vectors fill the others evenly up to the capacity bound. The two lowest of them are
  // emptied, and the rest climb further with three-chunk vectors, whose other two chunks go to
  // the emptied banks. Then a third of those vectors is freed to leave holes, and the climb
  // is repeated.
  task automatic fill_upper_rows();
    int heavy[$];
    int group[$];
    int pinned_banks;
    handle_t handle;

    // store one three-chunk vector and read it every cycle
    drain();
    ingress.shape = SHAPE_THREE;
    ingress.queued = 1;
    while (qm.size() == 0)
      @(negedge core_clk);
    wait_quiet();
    pin_three_banks();
    pinned_banks = handle_banks(pinned_handle);
    for (int b = 0; b < model.banks; b++)
      if (!pinned_banks[b])
        heavy.push_back(b);

    // fill the unread banks
    fill_until_stalled(1500, SHAPE_ONE);
    ingress.offer_percent = 0;
    settle_store();
    $display("[core %0d] rows in use:%s", model.cycle, group_rows(heavy));

    // empty the two lowest-numbered
    group = heavy[2 : heavy.size() - 1];
    for (int i = qm.size() - 1; i >= 0; i--)
      if (!in_group(handle_bank(qm.pool[i].handle, 0), group) && qm.withdraw(i, handle))
        inject(handle, 1'b1);
    settle_store();
    climb(group, 1'b1);

    // leave holes, then climb again
    for (int i = qm.size() - 1; i >= 0; i--)
      if (handle_count(qm.pool[i].handle) == 3 && random.chance(33) && qm.withdraw(i, handle))
        inject(handle, 1'b1);
    climb(group, 1'b0);

    unpin();
    drain();
  endtask

  // Enqueue every cycle against dequeues whose banks change every cycle
  task automatic test_alignment();
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 70;
    qm.most_copies = 4;
    pool_floor = 4;
    pool_ceiling = 48;
    traffic(100, DEQUEUE_ALIGNED, 100);
    core_cycles(800);
    ingress.shape = SHAPE_THREE;
    core_cycles(700);
    check_all_registers();
    pool_ceiling = 1 << 30;
    settle_and_check();
  endtask

  // Disable mask that leaves the given number of banks enabled
  function automatic logic [31:0] leave_enabled(input int count);
    return 32'((1 << (model.banks - count)) - 1);
  endfunction

  // Bank disable set and cleared under three-chunk traffic
  task automatic test_disable();
    logic [31:0] masks[$];
    handle_t handle;
    ingress.shape = SHAPE_THREE;
    qm.multicast_percent = 60;
    pool_floor = 16;
    pool_ceiling = 64;
    traffic(100, DEQUEUE_ALIGNED, 100);
    core_cycles(200);

    masks.push_back(32'h1);
    masks.push_back(32'h3);
    masks.push_back(leave_enabled(5));
    masks.push_back('0);
    masks.push_back(32'h30);
    masks.push_back(32'hC0);
    if (model.banks > 8) begin
      masks.push_back(32'h300);
      masks.push_back(32'h1E0);
      masks.push_back(32'h3E0);
    end
    masks.push_back(leave_enabled(4));
    masks.push_back(32'h5);
    masks.push_back('0);
    for (int i = 0; i < 4; i++)
      masks.push_back(32'(random.next32()) & leave_enabled(0) & ~32'(random.below(4) << 6));
    masks.push_back('0);

    foreach (masks[i]) begin
      // read the banks that stay enabled around the change
      dequeue_mode = DEQUEUE_ALIGNED;
      if (qm.find_covering(~int'(masks[i]) & ((1 << model.banks) - 1), handle) && random.chance(50)) begin
        pinned_handle = handle;
        dequeue_mode = DEQUEUE_PINNED;
      end
      $display("[core %0d] BANK_DISABLE %h under traffic", model.cycle, masks[i]);
      reg_write(REG_BANK_DISABLE, masks[i]);
      core_cycles(random.range(20, 80));
      pinned_handle = '0;
      dequeue_mode = DEQUEUE_ALIGNED;
      reg_check(REG_BANK_DISABLE);
      reg_check(REG_STATUS);
    end
    pool_ceiling = 1 << 30;
    settle_and_check();
  endtask

  // Store clear with traffic in flight, then the old handles returned
  task automatic test_clear();
    handle_t handle;
    int returned_stale = 0;
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 40;
    for (int round = 0; round < 5; round++) begin
      traffic(random.range(60, 100), DEQUEUE_RANDOM, random.range(40, 80));
      core_cycles(random.range(150, 300));
      $display("[core %0d] store clear %0d with %0d chunks stored", model.cycle, round, model.occupied());
      reg_write(REG_CONTROL, 32'h1);
      core_cycles(random.range(20, 60));
      reg_check(REG_STATUS);

      // return handles of the previous generation
      for (int i = 0; i < qm.stale.size() && i < 12; i++) begin
        inject(qm.stale[i], random.chance(50));
        returned_stale++;
      end
      core_cycles(30);
      check_all_registers();
    end

    // a write without bit 0 clears nothing
    reg_write(REG_CONTROL, 32'hFFFF_FFFE);
    reg_check(REG_STATUS);

    // clear on an idle store, then exact error count
    traffic(0, DEQUEUE_OFF, 0);
    wait_quiet();
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(40);
    reg_write(REG_BAD_HANDLE, '0);
    for (int i = 0; i < qm.stale.size() && i < 3; i++)
      inject(qm.stale[i], 1'b1);
    wait_quiet();
    check_all_registers();
    $display("[core %0d] %0d handles of an old generation returned", model.cycle, returned_stale);
    settle_and_check();
  endtask

  // A free row of a bank, or -1
  function automatic int free_row(input int bank);
    for (int row = ROWS - 1; row >= 0; row--)
      if (model.owner[bank][row] == -1)
        return row;
    return -1;
  endfunction

  // Malformed handles of each kind, double frees, counters
  task automatic test_errors();
    handle_t live_handles[$];
    handle_t handle;
    handle_t forged;
    int bank;
    model.returns_dead_handles = 1'b1;
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 0;
    traffic(60, DEQUEUE_OFF, 0);
    core_cycles(120);
    traffic(0, DEQUEUE_OFF, 0);
    wait_quiet();
    while (qm.size() > 0 && live_handles.size() < 40) begin
      void'(qm.withdraw(0, handle));
      live_handles.push_back(handle);
    end
    reg_write(REG_BAD_HANDLE, '0);
    reg_write(REG_DOUBLE_FREE, '0);

    // each kind of malformed handle, last and not
    for (int i = 0; i < 2; i++) begin
      bit last = i == 1;
      inject(make_handle(0, 0, '0, 0, 0, 0, 0, 0, 0), last);
      inject(make_handle(0, 0, random.bitmap_of(5), 1, 3, 0, 0, 0, 0), last);
      inject(make_handle(0, 1, random.bitmap_of(4), model.banks, 7, 0, 0, 0, 0), last);
      inject(make_handle(0, 1, random.bitmap_of(4), 15, 7, 0, 0, 0, 0), last);
      inject(make_handle(0, 3, random.bitmap_of(20), 0, 1, 1, 1, model.banks + 1, 1), last);
      inject(make_handle(0, 2, random.bitmap_of(12), 2, 5, 2, 6, 0, 0), last);
      inject(make_handle(0, 3, random.bitmap_of(24), 4, 5, 6, 6, 4, 9), last);
      handle = live_handles[i];
      forged = handle;
      forged[25:24] = (handle_count(handle) == 3) ? 2'd2 : 2'(handle_count(handle) + 1);
      inject(forged, last);
      forged = handle;
      forged[63:62] = 2'(handle_generation(handle) + 1 + random.below(3));
      inject(forged, last);
    end
    wait_quiet();
    check_all_registers();

    // unused chunk fields are ignored in a returned handle
    for (int i = 2; i < 8; i++) begin
      handle = live_handles[i];
      forged = handle;
      for (int k = handle_count(handle); k < 3; k++) begin
        forged[26 + 12*k +: 4] = 4'(random.below(16));
        forged[30 + 12*k +: 8] = 8'(random.below(256));
      end
      inject(forged, 1'b0);
    end
    wait_quiet();

    // the same last copy twice
    inject(live_handles[8], 1'b1);
    inject(live_handles[9], 1'b1);
    core_cycles(10);
    inject(live_handles[8], 1'b1);
    inject(live_handles[9], 1'b0);
    inject(live_handles[9], 1'b1);
    wait_quiet();

    // a well-formed handle naming free rows only
    bank = random.below(model.banks);
    forged = make_handle(0, 1, random.bitmap_of(3), bank, free_row(bank), 0, 0, 0, 0);
    inject(forged, 1'b1);
    wait_quiet();

    // one row in use and one free: the used row is freed and counted once
    handle = live_handles[10];
    bank = (handle_bank(handle, 0) + 1) % model.banks;
    forged = make_handle(0, 2, random.bitmap_of(12), handle_bank(handle, 0), handle_row(handle, 0),
                         bank, free_row(bank), 0, 0);
    inject(forged, 1'b1);
    wait_quiet();
    check_all_registers();

    // counters clear on a write of any value
    reg_write(REG_BAD_HANDLE, 32'(random.next32()));
    reg_write(REG_DOUBLE_FREE, 32'(random.next32()));
    reg_check(REG_BAD_HANDLE);
    reg_check(REG_DOUBLE_FREE);

    // give back the rest and check the store
    foreach (live_handles[i])
      if (i < 8 || i > 10)
        inject(live_handles[i], 1'b1);
    inject(live_handles[10], 1'b1);
    wait_quiet();
    check_all_registers();
    traffic(50, DEQUEUE_RANDOM, 50);
    core_cycles(200);
    settle_and_check();
  endtask

  // Raw request with the model told of any access to this node
  task automatic raw_request(input logic [31:0] command, input logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] answer);
    bit lost;
    bit for_this_node = command[31:30] == RING_REQUEST && command[23:16] == 8'd0;
    if (for_this_node) begin
      if (command[29])
        model.begin_write(command[7:0], data);
      else
        model.begin_read(command[7:0]);
    end
    ring_transfer(command, data, status, answer, lost);
    if (lost)
      fail($sformatf("request %h lost", command));
    if (!for_this_node)
      return;
    if (command[29])
      model.end_write(command[7:0], data, status, lost);
    else if (!lost)
      model.check_read(command[7:0], status, answer);
  endtask

  // Ring reset that ends just before the given words go out
  task automatic ring_reset_then(input logic [31:0] words[$], input bit inside_last_cycle);
    @(posedge ring_clk);
    #(ring_period * 0.3) ring_rst_n = 1'b0;
    hold_ring_reset(8, 8, 0.25);
    @(negedge ring_clk);
    if (!inside_last_cycle)
      @(negedge ring_clk);
    foreach (words[i])
      ring.send_word(words[i]);
    ring.gap(1);
  endtask

  // Command word in the last cycle of a ring reset, data word in the first after it
  task automatic partial_request();
    logic [31:0] words[$];
    words.push_back(ring_command(RING_REQUEST, 1'b1, 0, REG_THRESHOLD));
    words.push_back(32'd77);
    ring_reset_then(words, 1'b1);
    ring_cycles(RING_ANSWER_CYCLES + 4);
    if (ring.words_dropped == 0)
      fail("partial request not dropped");
    reg_check(REG_THRESHOLD);
  endtask

  // One command word and a single idle cycle before the next request
  task automatic lone_command(input logic [31:0] command);
    while (!ring.idle())
      @(negedge ring_clk);
    $display("[ring %0d] lone command word %h", ring.cycle, command);
    ring.send_word(command);
    ring.gap(1);
  endtask

  // Every register, failures, forwarding and framing
  task automatic test_regs();
    logic [1:0] status;
    logic [31:0] answer;
    logic [31:0] command;
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 20;
    traffic(30, DEQUEUE_RANDOM, 40);

    // reads and writes of every register
    check_all_registers();
    reg_write(REG_THRESHOLD, 32'hFFFF_F123);
    reg_check(REG_THRESHOLD);
    reg_check(REG_STATUS);
    reg_write(REG_THRESHOLD, '0);
    core_cycles(40);
    reg_check(REG_STATUS);
    reg_write(REG_THRESHOLD, 32'(capacity_for(model.banks)));
    reg_write(REG_BANK_DISABLE, '1);
    reg_check(REG_BANK_DISABLE);
    reg_check(REG_STATUS);
    core_cycles(40);
    reg_write(REG_BANK_DISABLE, 32'h2);
    reg_check(REG_BANK_DISABLE);
    reg_check(REG_STATUS);
    reg_write(REG_BANK_DISABLE, '0);
    reg_write(REG_CONTROL, '0);
    for (int address = int'(REG_STALL_THRESHOLD); address <= int'(REG_DOUBLE_FREE); address++) begin
      reg_write(8'(address), 32'(random.next32()));
      reg_check(8'(address));
    end

    // read-only writes and unknown addresses fail
    reg_write(REG_ID, 32'h1234_5678);
    reg_write(REG_STATUS, '1);
    reg_write(REG_OCCUPANCY, 32'h5);
    for (int i = 0; i < 5; i++) begin
      logic [7:0] address = (i == 0) ? 8'h0A : (i == 1) ? 8'h0F : (i == 2) ? 8'h10 : (i == 3) ? 8'h80 : 8'hFF;
      reg_check(address);
      reg_write(address, 32'(random.next32()));
    end
    check_all_registers();

    // reserved bits kept in the answer
    command = ring_command(RING_REQUEST, 1'b1, 0, REG_THRESHOLD);
    command[28:24] = 5'h15;
    command[15:8] = 8'hA5;
    raw_request(command, 32'd600, status, answer);
    command[29] = 1'b0;
    raw_request(command, 32'hDEAD_BEEF, status, answer);

    // requests for other nodes are forwarded and not carried out
    for (int i = 0; i < 5; i++) begin
      int hops = (i == 0) ? 1 : (i == 1) ? 2 : (i == 2) ? 5 : (i == 3) ? 127 : 255;
      command = ring_command(RING_REQUEST, i[0], hops, REG_THRESHOLD);
      command[28:24] = 5'(random.next32());
      raw_request(command, 32'd11, status, answer);
      if (answer !== 32'd11)
        fail($sformatf("forwarded data word %h changed", answer));
    end

    // answered and failed commands pass unchanged, whatever their hop count
    for (int i = 0; i < 6; i++) begin
      logic [1:0] marked = (i % 3 == 0) ? RING_DONE : (i % 3 == 1) ? RING_FAILED : RING_RESERVED;
      command = ring_command(marked, 1'b1, (i < 3) ? 0 : 3, REG_CONTROL);
      raw_request(command, 32'h1, status, answer);
      command = ring_command(marked, 1'b1, 0, REG_BANK_DISABLE);
      raw_request(command, 32'hFF, status, answer);
    end
    check_all_registers();

    // a third word in one burst is dropped
    command = ring_command(RING_REQUEST, 1'b1, 0, REG_THRESHOLD);
    while (!ring.idle())
      @(negedge ring_clk);
    model.begin_write(REG_THRESHOLD, 32'd321);
    ring.request(command, 32'd321);
    begin
      ring_word_t extra;
      extra.valid = 1'b1;
      extra.data = ring_command(RING_REQUEST, 1'b1, 0, REG_CONTROL);
      ring.outgoing.insert(2, extra);
    end
    while (!ring.finished)
      @(negedge ring_clk);
    model.end_write(REG_THRESHOLD, 32'd321, ring.answer_status, ring.lost);
    reg_check(REG_THRESHOLD);
    reg_check(REG_STATUS);

    // A forwarded request followed in the same burst by a write for this node. The node must
    // drop the write, because its command word does not follow an idle cycle.
    while (!ring.idle())
      @(negedge ring_clk);
    command = ring_command(RING_REQUEST, 1'b0, 3, REG_THRESHOLD);
    ring.request(command, 32'd12);
    ring.outgoing.insert(2, '{valid: 1'b1, data: ring_command(RING_REQUEST, 1'b1, 0, REG_THRESHOLD)});
    ring.outgoing.insert(3, '{valid: 1'b1, data: 32'd123});
    while (!ring.finished)
      @(negedge ring_clk);
    ring_cycles(RING_ANSWER_CYCLES);
    reg_check(REG_THRESHOLD);

    // a request that arrives while the node waits on the core is dropped
    while (!ring.idle())
      @(negedge ring_clk);
    model.begin_read(REG_OCCUPANCY);
    ring.request(ring_command(RING_REQUEST, 1'b0, 0, REG_OCCUPANCY), '0);
    ring.send_word(ring_command(RING_REQUEST, 1'b1, 1, REG_CONTROL));
    ring.send_word(32'h1);
    ring.gap(1);
    while (!ring.finished)
      @(negedge ring_clk);
    model.check_read(REG_OCCUPANCY, ring.answer_status, ring.answer_data);
    ring_cycles(4);

    // A command word alone is dropped and the request after it is served. Had the node taken
    // the next command word as the data of the lone CONTROL write, its bit 0 would start a clear.
    lone_command(ring_command(RING_REQUEST, 1'b1, 0, REG_CONTROL));
    reg_check(REG_THRESHOLD);
    reg_check(REG_STATUS);
    lone_command(ring_command(RING_REQUEST, 1'b1, 2, REG_CONTROL));
    reg_check(REG_THRESHOLD);
    lone_command(ring_command(RING_DONE, 1'b0, 0, REG_ID));
    reg_check(REG_STATUS);

    // a data word without its command after a ring reset
    partial_request();
    reg_write(REG_THRESHOLD, 32'(capacity_for(model.banks)));
    settle_and_check();
  endtask

  // Core reset alone in mid-traffic, and with ring accesses pending
  task automatic test_core_reset();
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 30;

    // reset values, and returns in every cycle of a reset
    check_reset_values("after power-up");
    values_across_core_reset(1'b0);
    returns_through_core_reset();

    for (int round = 0; round < 3; round++) begin
      injection_t first;
      traffic(random.range(60, 90), DEQUEUE_RANDOM, random.range(40, 80));
      core_cycles(random.range(150, 300));

      // offer a vector in every cycle around the reset
      ingress.offer_percent = 100;
      first.handle = make_handle(0, 0, '0, 0, 0, 0, 0, 0, 0);
      first.last = 1'b1;
      after_reset.delete();
      after_reset.push_back(first);
      fork
        core_reset();
        begin
          core_cycles(20);
          for (int i = 0; i < 6; i++)
            inject(handle_t'(random.next64()), random.chance(50));
        end
      join
      wait_core_running();
      core_cycles(8);
      reg_check(REG_BAD_HANDLE);
      check_all_registers();
    end

    // access in flight when a long reset asserts, and one during it
    for (int round = 0; round < 4; round++) begin
      traffic(80, DEQUEUE_RANDOM, 60);
      fork
        reg_write(REG_THRESHOLD, 32'(100 + round));
        begin
          while (!ring.answer_expected)
            @(negedge ring_clk);
          ring_cycles(round);
          @(posedge core_clk);
          #(core_period * phase_fraction()) core_rst_n = 1'b0;
          $display("[core %0d] long core reset asserted with an access pending", model.cycle);
        end
      join
      core_cycles(40);
      reg_write(REG_THRESHOLD, 32'd200);
      reg_check(REG_ID);
      reg_write(REG_CONTROL, 32'h1);
      core_cycles(random.range(100, 300));
      hold_core_reset(0, 0, phase_fraction());
      wait_core_running();
      core_cycles(4);
      check_all_registers();
    end

    // a reset of minimum length in every core cycle of a register write's crossing
    for (int offset = 0; offset < 28; offset++) begin
      logic [31:0] value = 32'(300 + offset);
      traffic(70, DEQUEUE_RANDOM, 50);
      fork
        reg_write(REG_THRESHOLD, value);
        begin
          while (!ring.answer_expected)
            @(negedge ring_clk);
          core_cycles(offset);
          $display("[core %0d] core reset %0d cycles after the data word of a write", model.cycle, offset);
          core_reset();
        end
      join
      wait_core_running();
      core_cycles(2);
      reg_check(REG_THRESHOLD);
      reg_check(REG_STATUS);
    end
    settle_and_check();
  endtask

  // Ring reset alone in mid-traffic and in each cycle of a transfer
  task automatic test_ring_reset();
    logic [31:0] words[$];
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 30;
    check_reset_values("after power-up");
    traffic(80, DEQUEUE_RANDOM, 60);
    core_cycles(100);
    forwarding_across_ring_reset();
    repeat (2) begin
      ring_reset();
      wait_ring_running();
      check_all_registers();
    end

    for (int delay = 0; delay < 14; delay++) begin
      logic [31:0] value = 32'(random.range(200, 700));
      while (!ring.idle())
        @(negedge ring_clk);
      $display("[ring %0d] ring reset %0d cycles into a write of THRESHOLD %0d", ring.cycle, delay, value);
      model.begin_write(REG_THRESHOLD, value);
      ring.request(ring_command(RING_REQUEST, 1'b1, 0, REG_THRESHOLD), value);
      fork
        begin
          ring_cycles(delay);
          ring_reset();
        end
        while (!ring.finished)
          @(negedge ring_clk);
      join
      model.end_write(REG_THRESHOLD, value, ring.answer_status, ring.lost);
      wait_ring_running();
      reg_check(REG_THRESHOLD);
      reg_check(REG_BANK_DISABLE);
      reg_check(REG_STATUS);
      reg_write(REG_THRESHOLD, value);
      reg_check(REG_THRESHOLD);
    end

    // A request sent while a ring reset is on, with the master idle when it began. The node
    // drops its words, so the master must see it lost and repeat it.
    for (int delay = 0; delay < 12; delay++) begin
      logic [31:0] value = 32'(random.range(200, 700));
      while (!ring.idle())
        @(negedge ring_clk);
      fork
        ring_reset();
        begin
          @(negedge ring_rst_n);
          ring_cycles(delay);
          $display("[ring %0d] write of THRESHOLD %0d sent %0d cycles into a ring reset", ring.cycle,
                   value, delay);
          reg_write(REG_THRESHOLD, value);
        end
      join
      wait_ring_running();
      reg_check(REG_THRESHOLD);
    end

    // a request in the first cycle after the ring reset
    words.push_back(ring_command(RING_REQUEST, 1'b1, 0, REG_THRESHOLD));
    words.push_back(32'd500);
    model.begin_write(REG_THRESHOLD, 32'd500);
    ring.busy = 1'b1;
    ring.finished = 1'b0;
    ring.lost = 1'b0;
    ring.reset_seen = 1'b0;
    ring_reset_then(words, 1'b0);
    while (!ring.finished)
      @(negedge ring_clk);
    if (ring.lost || ring.answer_status != RING_DONE)
      fail("request in the first cycle after a ring reset not served");
    model.end_write(REG_THRESHOLD, 32'd500, ring.answer_status, ring.lost);
    reg_check(REG_THRESHOLD);

    partial_request();
    reg_write(REG_THRESHOLD, 32'(capacity_for(model.banks)));
    settle_and_check();
  endtask

  // Both resets together and overlapping, each at its minimum, random phases
  task automatic test_both_resets();
    ingress.shape = SHAPE_MIXED;
    qm.multicast_percent = 30;
    check_reset_values("after power-up");
    values_across_core_reset(1'b1);
    for (int round = 0; round < 6; round++) begin
      traffic(random.range(50, 100), DEQUEUE_RANDOM, random.range(30, 80));
      core_cycles(random.range(60, 200));
      $display("[core %0d] both resets, pattern %0d", model.cycle, round % 3);
      case (round % 3)
        0: fork
          both_resets_together();
          begin
            @(negedge ring_rst_n);
            ring_cycles(3);
            wait_ring_running();
            reg_check(REG_ID);
          end
        join
        1: fork
          core_reset();
          begin
            ring_cycles(random.range(1, 6));
            ring_reset();
          end
        join
        default: fork
          ring_reset();
          begin
            core_cycles(random.range(1, 20));
            core_reset();
          end
        join
      endcase
      wait_core_running();
      wait_ring_running();
      check_all_registers();
      reg_write(REG_THRESHOLD, 32'(random.range(300, 753)));
      reg_check(REG_THRESHOLD);
    end

    // both resets in every ring cycle of a register write's crossing
    for (int offset = 0; offset < 10; offset++) begin
      traffic(70, DEQUEUE_RANDOM, 50);
      fork
        reg_write(REG_THRESHOLD, 32'(400 + offset));
        begin
          while (!ring.answer_expected)
            @(negedge ring_clk);
          ring_cycles(offset);
          $display("[ring %0d] both resets %0d cycles after the data word of a write", ring.cycle, offset);
          both_resets_together();
        end
      join
      wait_core_running();
      wait_ring_running();
      reg_check(REG_THRESHOLD);
      reg_check(REG_STATUS);
    end
    settle_and_check();
  endtask

  // Both resets fall together and are held for their minimum lengths
  task automatic both_resets_together();
    realtime core_fraction = 0.1 + 0.4 * real'(random.below(1000)) / 1000.0;
    realtime ring_fraction = phase_fraction();

    // fall early in the core cycle so the shift off a ring edge stays inside it
    @(posedge core_clk);
    #(core_period * core_fraction);
    avoid_ring_edge();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      hold_core_reset(64, 16, core_fraction);
      hold_ring_reset(8, 8, ring_fraction);
    join
  endtask

  // Move a pin change off the ring clock edge
  task automatic avoid_ring_edge();
    real position = ($realtime - ring_phase) / ring_period;
    real fraction = position - $floor(position);
    if (fraction < 0.03 || fraction > 0.97)
      #(ring_period * 0.06);
  endtask

  task automatic run_test();
    case (test_name)
      "upper_rows":  test_upper_rows();
      "random":      test_random();
      "workload":    test_workload();
      "full":        test_full();
      "disable":     test_disable();
      "clear":       test_clear();
      "errors":      test_errors();
      "forged":      test_forged();
      "frees":       test_frees();
      "climb_even":  test_climb(0);
      "climb_odd":   test_climb(1);
      "regs":        test_regs();
      "core_reset":  test_core_reset();
      "ring_reset":  test_ring_reset();
      "both_resets": test_both_resets();
      "reset_bypass": test_reset_bypass();
      "ring_bypass": test_ring_bypass();
      "alignment":   test_alignment();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
