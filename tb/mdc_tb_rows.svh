// Upper rows of the free-row search

  // Free one row alone with a one-chunk handle that names only that row. The block never
  // gives out such a handle, but a well-formed handle frees every row in use that it names,
  // so the other chunks of the row's vector stay stored.
  task automatic free_single_row(input int bank, input int row);
    inject(make_handle(model.generation, 1, random.bitmap_of(random.range(1, 8)), bank, row,
                       0, 0, 0, 0), 1'b1);
  endtask

  function automatic string highest_rows(input int highest[MAX_BANKS]);
    string text = "";
    for (int b = 0; b < model.banks; b++)
      text = {text, $sformatf(" %0d", highest[b])};
    return text;
  endfunction

  // Drive banks 4, 6, 7 and any from 8 up to the capacity bound. While three banks are read
  // every cycle, each three-chunk vector puts two chunks in banks 3 and 5 and one in the
  // least used bank of the group. Banks 3 and 5 are freed row by row at once, so the group
  // keeps every row that admission allows and shares it evenly.
  task automatic test_upper_rows();
    int group[$] = '{4, 6, 7};
    int group_banks = 0;
    int rows_held;
    int rows_before = 0;
    int highest[MAX_BANKS];
    int floor_row;
    int batch;
    int accepted;
    int round = 0;
    handle_t handle;

    model.returns_dead_handles = 1'b1;
    qm.multicast_percent = 0;
    foreach (highest[b])
      highest[b] = -1;
    for (int b = 8; b < model.banks; b++)
      group.push_back(b);
    foreach (group[i])
      group_banks |= 1 << group[i];

    // store one three-chunk vector and read it every cycle
    ingress.shape = SHAPE_THREE;
    ingress.queued = 1;
    while (qm.size() == 0)
      @(negedge core_clk);
    wait_quiet();
    pin_three_banks();
    if ((handle_banks(pinned_handle) & group_banks) != 0) begin
      fail($sformatf("pinned handle %h reads a bank of the group", pinned_handle));
      return;
    end
    for (int k = 0; k < 3; k++)
      highest[handle_bank(pinned_handle, k)] = handle_row(pinned_handle, k);

    forever begin
      settle_store();
      if (ing_ready !== 1'b1)
        break;
      batch = (model.effective_threshold() - model.occupied()) / 3;
      batch = (batch > 16) ? 16 : (batch < 1) ? 1 : batch;
      accepted = model.accepted_total;

      // Offer a vector every second cycle. Back to back, the choice would still see the
      // counts from before the last chunk and could give one bank two rows in a row.
      for (int i = 0; i < batch; i++) begin
        ingress.queued = 1;
        core_cycles(2);
      end
      settle_store();
      if (model.accepted_total == accepted)
        break;
      rows_held = 0;
      foreach (group[i])
        rows_held += model.used[group[i]];

      // keep the group's rows and free the others
      for (int i = qm.size() - 1; i >= 0; i--) begin
        void'(qm.withdraw(i, handle));
        for (int k = 0; k < handle_count(handle); k++) begin
          int bank = handle_bank(handle, k);
          int row = handle_row(handle, k);
          if (row > highest[bank])
            highest[bank] = row;
          if (!in_group(bank, group))
            free_single_row(bank, row);
        end
      end
      round++;

      // stop if the group took no row of the batch
      if (rows_held <= rows_before) begin
        fail($sformatf("[core %0d] the group took no row in round %0d", model.cycle, round));
        break;
      end
      rows_before = rows_held;
      if (round % 6 == 0)
        $display("[core %0d] store holds %0d chunks, rows in use:%s", model.cycle,
                 model.occupied(), group_rows(group));
    end
    settle_store();
    $display("[core %0d] store holds %0d chunks, rows in use:%s", model.cycle, model.occupied(),
             group_rows(group));
    $display("[core %0d] highest row taken in banks 0 to %0d:%s", model.cycle, model.banks - 1,
             highest_rows(highest));

    // The group shares the usable capacity less the pinned vector. Each of its banks must
    // take its share of that, less one row for the uneven split, and rows count from 0.
    floor_row = (model.effective_threshold() - 3) / group.size() - 2;
    foreach (group[i])
      if (highest[group[i]] < floor_row)
        fail($sformatf("bank %0d reached row %0d, expected at least %0d", group[i],
                       highest[group[i]], floor_row));

    // let go of the read, then clear the store
    pinned_handle = '0;
    dequeue_mode = DEQUEUE_OFF;
    wait_quiet();
    reg_write(REG_CONTROL, 32'h1);
    core_cycles(40);
    reg_check(REG_STATUS);
    settle_and_check();
  endtask
