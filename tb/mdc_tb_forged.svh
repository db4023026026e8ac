// Handles that the block did not give out

  // Wait until the model has stepped through the given core cycle
  task automatic wait_model_cycle(input int target);
    while (model.cycle < target) begin
      @(negedge core_clk);
      #(core_period / 8);
    end
  endtask

  // Bitmap that needs the given number of chunks
  function automatic bitmap_t bitmap_for_chunks(input int count);
    return random.bitmap_of((count == 1) ? random.range(0, 8) : random.range(8 * count - 7, 8 * count));
  endfunction

  // Rows of held handles in distinct banks
  function automatic bit pick_rows(input handle_t held[$], input int count, output int bank[3],
                                   output int row[3]);
    int taken = 0;
    handle_t handle;
    int chunk;
    for (int k = 0; k < 3; k++) begin
      bank[k] = 0;
      row[k] = 0;
    end
    for (int k = 0; k < count; k++) begin
      for (int tries = 0; tries < 50; tries++) begin
        handle = held[random.below(held.size())];
        chunk = random.below(handle_count(handle));
        bank[k] = handle_bank(handle, chunk);
        row[k] = handle_row(handle, chunk);
        if (!taken[bank[k]])
          break;
      end
      if (taken[bank[k]])
        return 1'b0;
      taken |= 1 << bank[k];
    end
    return 1'b1;
  endfunction

  function automatic handle_t rows_handle(input int count, input int bank[3], input int row[3]);
    return make_handle(model.generation, count, bitmap_for_chunks(count), bank[0], row[0], bank[1],
                       row[1], bank[2], row[2]);
  endfunction

  // Same rows and bitmap in the current generation
  function automatic handle_t current_generation(input handle_t handle);
    handle_t result = handle;
    result[63:62] = 2'(model.generation);
    return result;
  endfunction

  // Store vectors of every size and hold their handles
  task automatic hold_vectors(input int cycles, output handle_t held[$]);
    handle_t handle;
    held.delete();
    ingress.shape = SHAPE_MIXED;
    traffic(70, DEQUEUE_OFF, 0);
    core_cycles(cycles);
    traffic(0, DEQUEUE_OFF, 0);
    wait_quiet();
    while (qm.size() > 0) begin
      void'(qm.withdraw(0, handle));
      held.push_back(handle);
    end
    $display("[core %0d] %0d vectors held, %0d chunks", model.cycle, held.size(), model.occupied());
  endtask

  // A last copy returned in the cycle before the handle of the vector that takes its row. The
  // row is found free, goes back to the free rows and stays in OCC until a store clear. No
  // vector follows it, because the bank could then give one row to two vectors.
  task automatic free_before_given();
    handle_t early;
    handle_t given;
    int accepted;
    int accept_cycle;
    drain();
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(40);
    reg_write(REG_DOUBLE_FREE, '0);

    // With every bank empty, one chunk goes to bank 0 row 0
    accepted = model.accepted_total;
    ingress.shape = SHAPE_ONE;
    ingress.queued = 1;
    while (model.accepted_total == accepted) begin
      @(negedge core_clk);
      #(core_period / 8);
    end
    accept_cycle = model.last_accept;
    early = make_handle(model.generation, 1, bitmap_for_chunks(1), 0, 0, 0, 0, 0, 0);
    wait_model_cycle(accept_cycle + LATENCY - 2);
    inject(early, 1'b1);
    wait_model_cycle(accept_cycle + LATENCY - 1);
    if (qm_deq_valid !== 1'b1 || qm_deq_handle !== early)
      fail($sformatf("[core %0d] stimulus: handle %h not returned in the cycle before the enqueue", model.cycle,
                     early));
    wait_model_cycle(accept_cycle + LATENCY);
    given = qm_enq_handle;
    if (qm_enq_valid !== 1'b1 || handle_bank(given, 0) != 0 || handle_row(given, 0) != 0)
      fail($sformatf("[core %0d] stimulus: handle %h given, expected bank 0 row 0", model.cycle, given));
    $display("[core %0d] handle %h returned as the last copy a cycle before %h was given", model.cycle,
             early, given);
    wait_quiet();
    reg_check(REG_DOUBLE_FREE);
    reg_check(REG_OCCUPANCY);

    // the vector still reads its chunk, and its own last copy finds the row free
    void'(qm.withdraw(qm.size() - 1, given));
    inject(given, 1'b0);
    inject(given, 1'b1);
    wait_quiet();
    check_all_registers();

    // a store clear sets OCC right again
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(40);
    check_all_registers();
  endtask

  // Well-formed handles made from rows of other handles, freed rows and rows across a clear
  task automatic test_forged();
    handle_t held[$];
    handle_t handle;
    int bank[3];
    int row[3];
    model.returns_dead_handles = 1'b1;
    qm.multicast_percent = 0;
    drain();
    reg_write(REG_DOUBLE_FREE, '0);
    reg_write(REG_BAD_HANDLE, '0);
    hold_vectors(80, held);

    // chunks of several vectors in one handle, read without a free
    for (int i = 0; i < 24; i++) begin
      int count = random.range(1, 3);
      if (pick_rows(held, count, bank, row))
        inject(rows_handle(count, bank, row), 1'b0);
    end
    wait_quiet();
    check_all_registers();

    // A last copy frees the rows that it names, whichever vector holds them. With no vector
    // stored meanwhile, the owners still read their chunks, and their own last copies find
    // those rows free.
    for (int i = 0; i < 4; i++) begin
      int count = random.range(1, 2);
      if (pick_rows(held[i:i], 1, bank, row)) begin
        if (count == 2) begin
          bank[1] = (bank[0] + 1 + random.below(model.banks - 1)) % model.banks;
          row[1] = random.below(ROWS);
        end
        inject(rows_handle(count, bank, row), 1'b1);
      end
    end
    wait_quiet();
    reg_check(REG_OCCUPANCY);
    reg_check(REG_DOUBLE_FREE);
    for (int i = 0; i < 4; i++)
      inject(held[i], 1'b0);
    for (int i = 0; i < 4; i++)
      inject(held[i], 1'b1);
    wait_quiet();
    check_all_registers();

    // freed rows keep their chunks until they are written again
    for (int i = 4; i < 10; i++)
      inject(held[i], 1'b1);
    wait_quiet();
    for (int i = 4; i < 10; i++)
      inject(held[i], random.chance(50));
    wait_quiet();
    check_all_registers();

    // so do the rows across a store clear, read in the new generation
    $display("[core %0d] store clear with %0d chunks stored", model.cycle, model.occupied());
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(40);
    for (int i = 10; i < held.size() && i < 20; i++)
      inject(current_generation(held[i]), random.chance(50));
    wait_quiet();
    check_all_registers();

    // rows written after the clear, read with rows from before it
    hold_vectors(30, held);
    for (int i = 0; i < 12; i++) begin
      int count = random.range(1, 3);
      if (pick_rows(held, count, bank, row)) begin
        if (count > 1 && random.chance(50))
          row[count - 1] = random.below(ROWS);
        inject(rows_handle(count, bank, row), random.chance(30));
      end
    end
    wait_quiet();
    check_all_registers();
    foreach (held[i])
      inject(held[i], 1'b1);
    wait_quiet();

    free_before_given();
    settle_and_check();
  endtask
