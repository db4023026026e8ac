// Frees and the free-row search in every bank

  function automatic bit in_list(input int value, input int list[$]);
    foreach (list[i])
      if (list[i] == value)
        return 1'b1;
    return 1'b0;
  endfunction

  // Offer runs of one to three vectors back to back
  task automatic offer_runs(input int runs);
    for (int i = 0; i < runs; i++) begin
      ingress.queued = random.range(1, 3);
      while (ingress.queued > 0)
        @(negedge core_clk);
      core_cycles(random.range(1, 3));
    end
  endtask

  // Free every row of a bank with one-row handles, in random order, some of them twice in
  // back-to-back cycles. Rows in use are freed and free ones count as double frees.
  task automatic sweep_bank(input int bank);
    int rows[$];
    for (int r = 0; r < ROWS; r++)
      rows.push_back(r);
    rows.shuffle();
    foreach (rows[i]) begin
      free_single_row(bank, rows[i]);
      if (random.chance(5))
        free_single_row(bank, rows[i]);
    end
    wait_quiet();
    reg_check(REG_DOUBLE_FREE);
    reg_check(REG_OCCUPANCY);
  endtask

  // Banks that a one-bank climb leaves enabled: the bank itself, three that a handle of free
  // rows reads every cycle and two spare banks. Six enabled banks make admission depend on the
  // climbing bank's free rows, and the usable capacity is its rows alone.
  function automatic logic [31:0] others_disabled(input int bank, output int reads[$], output int spare[$]);
    logic [31:0] disabled = '0;
    reads.delete();
    spare.delete();
    for (int j = 1; j < 4; j++)
      reads.push_back((bank + j) % model.banks);
    for (int j = 4; j < 6; j++)
      spare.push_back((bank + j) % model.banks);
    for (int j = 6; j < model.banks; j++)
      disabled[(bank + j) % model.banks] = 1'b1;
    return disabled;
  endfunction

  // Keep the climbing bank's rows and free every other chunk, with one handle a vector
  task automatic keep_bank_rows(input int bank, inout int rows[$], inout int highest);
    handle_t handle;
    int banks[3];
    int others[3];
    int count;
    for (int i = qm.size() - 1; i >= 0; i--) begin
      void'(qm.withdraw(i, handle));
      count = 0;
      banks = '{0, 0, 0};
      others = '{0, 0, 0};
      for (int k = 0; k < handle_count(handle); k++)
        if (handle_bank(handle, k) == bank) begin
          rows.push_back(handle_row(handle, k));
          if (handle_row(handle, k) > highest)
            highest = handle_row(handle, k);
        end else begin
          banks[count] = handle_bank(handle, k);
          others[count] = handle_row(handle, k);
          count++;
        end
      if (count > 0)
        inject(rows_handle(count, banks, others), 1'b1);
    end
  endtask

  // Free two rows of the climbing bank and let two vectors back to back take two rows again.
  // Rows that the bank does not hold are left alone.
  function automatic bit holds_row(input int rows[$], input int row);
    int found[$] = rows.find_first_index(item) with (item == row);
    return found.size() > 0;
  endfunction

  task automatic refill_two_rows(input int bank, input int first, input int second, inout int rows[$],
                                 inout int highest, output bit stored);
    int given;
    stored = 1'b1;
    if (first == second || !holds_row(rows, first) || !holds_row(rows, second))
      return;
    rows = rows.find(item) with (item != first && item != second);
    free_single_row(bank, first);
    free_single_row(bank, second);
    given = model.handles_total;
    ingress.queued = 2;
    for (int wait_cycles = 0; wait_cycles < 40 && model.handles_total < given + 2; wait_cycles++)
      @(negedge core_clk);
    if (model.handles_total < given + 2) begin
      fail($sformatf("[core %0d] stimulus: two vectors not stored after rows %0d and %0d of bank %0d were freed",
                     model.cycle, first, second, bank));
      stored = 1'b0;
      return;
    end
    keep_bank_rows(bank, rows, highest);
    settle_store();
  endtask

  // One bank climbs alone: each three-chunk vector puts one chunk in it and two in the spare
  // banks, which are freed at once. Vectors come in runs, so the bank takes rows in runs and
  // the search for the second free row and the pending row's mask meet every part of it.
  // Rows of the bank are freed now and then while vectors are placed, so a free meets an
  // allocation of its bank. The bank passes through 8 to 4 free rows with admission depending
  // on it. Then each row in turn is freed together with the top row and two vectors back to
  // back take both again, so the search meets a hole in every place. Last, every row of the
  // bank is freed with one-row handles.
  task automatic climb_alone(input int bank);
    int reads[$];
    int spare[$];
    int rows[$];
    int holes[$];
    int highest = -1;
    int accepted;
    bit stored;
    logic [31:0] disabled = others_disabled(bank, reads, spare);

    reg_write(REG_BANK_DISABLE, disabled);
    core_cycles(8);
    pinned_handle = make_handle(model.generation, 3, random.bitmap_three(), reads[0], ROWS - 1, reads[1],
                                ROWS - 1, reads[2], ROWS - 1);
    dequeue_mode = DEQUEUE_PINNED;
    ingress.shape = SHAPE_THREE;

    // climb until admission stops
    forever begin
      accepted = model.accepted_total;
      fork
        offer_runs(6);
        begin
          core_cycles(random.range(2, 12));
          if (rows.size() > 0 && random.chance(30)) begin
            int pick = random.below(rows.size());
            free_single_row(bank, rows[pick]);
            rows.delete(pick);
          end
        end
      join
      settle_store();
      if (model.accepted_total == accepted)
        break;
      keep_bank_rows(bank, rows, highest);
      settle_store();
    end
    keep_bank_rows(bank, rows, highest);
    settle_store();
    $display("[core %0d] bank %0d climbed alone to %0d rows in use, highest row %0d, BANK_DISABLE %h",
             model.cycle, bank, model.used[bank], highest, disabled);
    if (model.used[bank] < model.effective_threshold())
      fail($sformatf("[core %0d] stimulus: bank %0d holds %0d rows, expected at least %0d", model.cycle,
                     bank, model.used[bank], model.effective_threshold()));

    // With fewer than five free rows left the bank no longer counts for condition B, which
    // then holds in every cycle, as condition T does. Count both over a quiet stretch.
    reg_write(REG_STALL_BANKS, '0);
    reg_write(REG_STALL_THRESHOLD, '0);
    core_cycles(300);
    reg_check(REG_STALL_BANKS);
    reg_check(REG_STALL_THRESHOLD);

    // Free the rows from 246 up, which leaves room to admit two vectors. Then free each lower
    // row in random order with the top row, and let two vectors back to back take both rows
    // again. Then do the same with each even row and the row above it, from row 0 up, so the
    // rows above the pair are in use when the second of the two is searched.
    rows.sort();
    while (rows.size() > 0 && rows[rows.size() - 1] >= 246) begin
      free_single_row(bank, rows[rows.size() - 1]);
      void'(rows.pop_back());
    end
    settle_store();
    holes = rows;
    holes.shuffle();
    foreach (holes[h]) begin
      rows.sort();
      refill_two_rows(bank, holes[h], rows[rows.size() - 1], rows, highest, stored);
      if (!stored)
        break;
    end
    for (int row = 0; row + 1 < holes.size(); row += 2) begin
      refill_two_rows(bank, row, row + 1, rows, highest, stored);
      if (!stored)
        break;
    end
    dequeue_mode = DEQUEUE_OFF;
    pinned_handle = '0;
    wait_quiet();
    sweep_bank(bank);
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(40);
    reg_write(REG_BANK_DISABLE, '0);
    check_all_registers();
  endtask

  // Every second bank through its upper rows, from the given one
  task automatic test_climb(input int first);
    model.returns_dead_handles = 1'b1;
    qm.multicast_percent = 0;
    drain();
    reg_write(REG_DOUBLE_FREE, '0);
    for (int bank = first; bank < model.banks; bank += 2)
      climb_alone(bank);
    settle_and_check();
  endtask

  // Last copies against earlier copies, the same last copy twice, frees across a store clear
  task automatic test_frees();
    handle_t held[$];
    handle_t handle;
    model.returns_dead_handles = 1'b1;
    qm.multicast_percent = 0;
    drain();
    reg_write(REG_DOUBLE_FREE, '0);

    // every row of every bank freed while free
    for (int b = 0; b < model.banks; b++)
      sweep_bank(b);

    // A last copy with earlier copies right before and after it, the same last copy in
    // back-to-back cycles and one cycle apart, and copies of vectors that share no row
    hold_vectors(100, held);
    for (int i = 0; i + 4 <= held.size() && i < 40; i += 4) begin
      inject(held[i], 1'b0);
      inject(held[i], 1'b1);
      inject(held[i], 1'b0);
      inject(held[i + 1], 1'b1);
      inject(held[i + 1], 1'b1);
      inject(held[i + 2], 1'b1);
      inject(held[i + 3], 1'b0);
      inject(held[i + 2], 1'b1);
      inject(held[i + 3], 1'b1);
      inject(held[i + 3], 1'b0);
    end
    wait_quiet();
    check_all_registers();

    // the same with vectors placed meanwhile, which may take the freed rows at once
    hold_vectors(100, held);
    ingress.shape = SHAPE_MIXED;
    traffic(80, DEQUEUE_OFF, 0);
    for (int i = 0; i + 2 <= held.size() && i < 40; i += 2) begin
      inject(held[i], 1'b1);
      inject(held[i], 1'b1);
      inject(held[i + 1], 1'b0);
      inject(held[i + 1], 1'b1);
    end
    wait_quiet();
    traffic(0, DEQUEUE_OFF, 0);
    wait_quiet();
    check_all_registers();

    // last copies in every cycle around a store clear: frees before the clear edge count,
    // later ones are dropped
    hold_vectors(60, held);
    fork
      reg_write(REG_CONTROL, 32'h1);
      foreach (held[i])
        inject(held[i], 1'b1);
    join
    wait_quiet();
    core_cycles(20);
    check_all_registers();
    settle_and_check();
  endtask
