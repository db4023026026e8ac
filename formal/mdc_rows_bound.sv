// Row bound of the allocator

module mdc_rows_bound #(
  parameter int BANKS = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ing_valid,
  input  logic [23:0]      ing_bitmap,
  input  logic             qm_deq_valid,
  input  logic [63:0]      qm_deq_handle,
  input  logic             qm_deq_last,
  input  logic [11:0]      threshold,
  input  logic [BANKS-1:0] bank_disable,
  input  logic             clear_start
);

  logic                    ing_ready_q;
  logic                    ing_ready;
  logic                    qm_enq_valid;
  logic [63:0]             qm_enq_handle;
  logic [7:0]              stage_counts;
  logic                    e4_valid;
  logic [1:0]              e4_count;
  logic [23:0]             e4_bitmap;
  logic [767:0]            e4_chunks;
  logic [BANKS-1:0]        read_banks;
  logic [2:0][3:0]         read_bank;
  logic [2:0]              read_distinct;
  logic [BANKS-1:0][2:0]   read_chunk;
  logic [BANKS-1:0][7:0]   read_row;
  logic [BANKS-1:0][2:0]   write_select;
  logic [BANKS-1:0][2:0]   write_position;
  logic [BANKS-1:0][7:0]   write_row;
  logic [BANKS-1:0]        bank_reading;
  logic [BANKS-1:0][7:0]   bank_row;
  logic [BANKS-1:0][255:0] read_data;
  logic [BANKS-1:0][2:0]   read_select;
  logic                    free_enable;
  logic                    bad_handle;
  logic                    double_free;
  logic [1:0]              generation;
  logic [11:0]             effective_threshold;
  logic                    banks_low;
  logic                    clear_busy;
  logic [11:0]             occupancy;
  logic                    stall_threshold;
  logic                    stall_banks;
  logic                    egr_valid;
  logic [767:0]            egr_data;
  logic [23:0]             egr_bitmap;

  // start with two cycles of reset, then check
  logic [1:0] start_count = 2'd0;
  logic       started;

  always_ff @(posedge clk) begin
    if (start_count != 2'd2) begin
      start_count <= start_count + 2'd1;
    end
  end

  assign started = start_count == 2'd2;

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  assign ing_ready = ing_ready_q & rst_n;

  mdc_pack u_pack (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .ing_valid    (ing_valid),
    .ing_data     ('0),
    .ing_bitmap   (ing_bitmap),
    .ing_ready    (ing_ready),
    .stage_counts (stage_counts),
    .e4_valid     (e4_valid),
    .e4_count     (e4_count),
    .e4_bitmap    (e4_bitmap),
    .e4_chunks    (e4_chunks)
  );

  mdc_alloc #(
    .BANKS (BANKS)
  ) u_alloc (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
    .ing_ready           (ing_ready_q),
    .stage_counts        (stage_counts),
    .e4_valid            (e4_valid),
    .e4_count            (e4_count),
    .e4_bitmap           (e4_bitmap),
    .qm_enq_valid        (qm_enq_valid),
    .qm_enq_handle       (qm_enq_handle),
    .read_banks          (read_banks),
    .read_bank           (read_bank),
    .read_distinct       (read_distinct),
    .read_row            (read_row),
    .write_select        (write_select),
    .write_position      (write_position),
    .write_row           (write_row),
    .bank_reading        (bank_reading),
    .bank_row            (bank_row),
    .free_enable         (free_enable),
    .threshold           (threshold),
    .bank_disable        (bank_disable),
    .clear_start         (clear_start),
    .effective_threshold (effective_threshold),
    .banks_low           (banks_low),
    .clear_busy          (clear_busy),
    .generation          (generation),
    .occupancy           (occupancy),
    .stall_threshold     (stall_threshold),
    .stall_banks         (stall_banks),
    .double_free         (double_free)
  );

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    mdc_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .read_chunk     (read_chunk[b]),
      .read_row       (read_row[b]),
      .write_select   (write_select[b]),
      .write_position (write_position[b]),
      .write_row      (write_row[b]),
      .write_chunks   (e4_chunks),
      .reading        (bank_reading[b]),
      .access_row     (bank_row[b]),
      .read_data      (read_data[b]),
      .read_select    (read_select[b])
    );
  end

  mdc_unpack #(
    .BANKS (BANKS)
  ) u_unpack (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .qm_deq_valid  (qm_deq_valid),
    .qm_deq_handle (qm_deq_handle),
    .qm_deq_last   (qm_deq_last),
    .generation    (generation),
    .read_banks    (read_banks),
    .read_bank     (read_bank),
    .read_distinct (read_distinct),
    .read_chunk    (read_chunk),
    .read_row      (read_row),
    .free_enable   (free_enable),
    .bad_handle    (bad_handle),
    .read_data     (read_data),
    .read_select   (read_select),
    .egr_valid     (egr_valid),
    .egr_data      (egr_data),
    .egr_bitmap    (egr_bitmap)
  );

  // The proof is split into levels, each proved with the facts of the levels
  // below it taken as given. Level 1 holds in every cycle that follows
  // another, whatever the state, levels 2 to 5 follow within a cycle, and the
  // bound's own level is the last.
`ifndef MDC_LEVEL
  `define MDC_LEVEL 6
`endif
  localparam int LEVEL = `MDC_LEVEL;

  // A task may prove one fact of level 2 alone, since they rest on level 1 only.
`ifndef MDC_PART
  `define MDC_PART 0
`endif
  localparam int PART = `MDC_PART;

  localparam int BANK_CAPACITY = 251;

  // Bcap of an enabled set
  function automatic logic [12:0] capacity(input logic [BANKS-1:0] enabled);
    case ($countones(enabled))
      6:       return 13'(1 * BANK_CAPACITY);
      7:       return 13'(2 * BANK_CAPACITY);
      8:       return 13'(3 * BANK_CAPACITY);
      9:       return 13'(4 * BANK_CAPACITY);
      10:      return 13'(5 * BANK_CAPACITY);
      default: return 13'd0;
    endcase
  endfunction

  logic [1:0]             count_e1;
  logic [1:0]             count_e2;
  logic [1:0]             count_e3;
  logic [1:0]             count_e4;
  logic [11:0]            threshold_before;
  logic [11:0]            budget_e1;
  logic [11:0]            budget_e2;
  logic [11:0]            budget_e3;
  logic [11:0]            budget_e4;
  logic [11:0]            occupancy_before;
  logic [BANKS-1:0][8:0]  free_rows_before;
  logic [BANKS-1:0]       placement_before;
  logic [BANKS-1:0]       admitted_before;
  logic [BANKS-1:0][12:0] held;
  logic [BANKS-1:0][12:0] held_before;
  logic [BANKS-1:0]       allocated_before;
  logic [BANKS-1:0]       freed_before;
  logic [12:0]            rows_held;
  logic [12:0]            rows_held_before;
  logic [12:0]            rows_counted_before;
  logic [BANKS-1:0][12:0] stepped;
  logic [12:0]            rows_stepped;
  logic [12:0]            allocations;
  logic [12:0]            allocations_before;
  logic [12:0]            frees;
  logic [12:0]            frees_before;
  logic [12:0]            allocations_copied;
  logic [12:0]            frees_copied;
  logic                   emptied_before;
  logic                   before_in_range;
  logic                   counts_valid;
  logic [BANKS-1:0]       bank_valid;

  assign count_e1 = stage_counts[1:0];
  assign count_e2 = stage_counts[3:2];
  assign count_e3 = stage_counts[5:4];
  assign count_e4 = stage_counts[7:6];

  // Carry each vector's admitting threshold beside it, and keep what the
  // ranking saw in the cycle before.
  always_ff @(posedge clk) begin
    threshold_before <= effective_threshold;
    budget_e1 <= threshold_before;
    budget_e2 <= budget_e1;
    budget_e3 <= budget_e2;
    budget_e4 <= budget_e3;
    occupancy_before <= occupancy;
    free_rows_before <= u_alloc.free_rows;
    placement_before <= u_alloc.placement_enabled;
    admitted_before <= u_alloc.enabled_history_q[3];
    held_before <= held;
    allocated_before <= u_alloc.allocate;
    freed_before <= u_alloc.freed;
    rows_held_before <= rows_held;
    allocations_copied <= allocations;
    frees_copied <= frees;
    emptied_before <= !rst_n || u_alloc.clear_edge;
  end

  // Count the rows held and the allocations in flat sums of 13 bits, so that
  // the solver can take the sum of the banks apart.
  always_comb begin
    rows_held = '0;
    rows_counted_before = '0;
    allocations = '0;
    allocations_before = '0;
    frees = '0;
    frees_before = '0;
    rows_stepped = '0;
    before_in_range = 1'b1;
    counts_valid = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      held[b] = 13'd256 - 13'(u_alloc.free_rows[b]);
      before_in_range = before_in_range && (free_rows_before[b] >= 9'd1) && (free_rows_before[b] <= 9'd256);
      counts_valid = counts_valid && bank_valid[b];
      rows_held = rows_held + held[b];
      rows_counted_before = rows_counted_before + held_before[b];
      allocations = allocations + 13'(u_alloc.allocate[b]);
      allocations_before = allocations_before + 13'(allocated_before[b]);
      frees = frees + 13'(u_alloc.freed[b]);
      frees_before = frees_before + 13'(freed_before[b]);
      stepped[b] = held_before[b] + 13'(allocated_before[b]) - 13'(freed_before[b]);
      rows_stepped = rows_stepped + stepped[b];
    end
  end

  // Ranking facts: the ranking is an order with the open banks first, and a
  // bank is taken only if at most five banks open to placement rank ahead of it.
  for (genvar x = 0; x < BANKS; x++) begin : gen_ranked
    logic [BANKS-1:0] ahead;
    logic [BANKS-1:0] beside;
    logic [BANKS-1:0] eligible_mask;
    logic [3:0]       ranked_ahead;
    logic [3:0]       eligible_ahead;
    logic [3:0]       read_ahead;
    logic [12:0]      beside_weight;
    logic             counts_in_range;

    always_comb begin
      ranked_ahead = '0;
      eligible_ahead = '0;
      read_ahead = '0;
      beside_weight = '0;
      counts_in_range = 1'b1;
      for (int b = 0; b < BANKS; b++) begin
        counts_in_range = counts_in_range && (free_rows_before[b] <= 9'd256);
        ahead[b] = (b != x) && placement_before[b] && (free_rows_before[b] >= 9'd2) &&
                   ((free_rows_before[b] > free_rows_before[x]) || ((free_rows_before[b] == free_rows_before[x]) && (b < x)));
        beside[b] = (b == x) || (admitted_before[b] && !ahead[b]);
        ranked_ahead = ranked_ahead + 4'(u_alloc.ahead[x][b]);
        eligible_mask[b] = u_alloc.ahead[x][b] && u_alloc.eligible[b];
        eligible_ahead = eligible_ahead + 4'(eligible_mask[b]);
        read_ahead = read_ahead + 4'(u_alloc.ahead[x][b] && read_banks[b]);
        beside_weight = beside_weight + (beside[b] ? 13'd252 : 13'd0);
      end
    end

    always_comb begin
      if (started) begin
        if (LEVEL == 1) f_rank_counted : assert (u_alloc.rank_q[x] == ranked_ahead && !u_alloc.ahead[x][x]);
        else if (LEVEL > 1 && LEVEL < 6) assume (u_alloc.rank_q[x] == ranked_ahead && !u_alloc.ahead[x][x]);

        if (u_alloc.allocate[x]) begin
          if (LEVEL == 1) f_five_ahead : assert ($countones(ahead) <= 5 && placement_before[x] && free_rows_before[x] >= 9'd2 && (admitted_before & ~placement_before) == '0);
          else if (LEVEL > 1 && LEVEL < 6) assume ($countones(ahead) <= 5 && placement_before[x] && free_rows_before[x] >= 9'd2 && (admitted_before & ~placement_before) == '0);

          // With 252 rows or more in the bank, the banks at its side hold more than Bcap.
          if (LEVEL == 2 && (PART == 0 || PART == 1)) f_beside_weight : assert (beside_weight > capacity(admitted_before));
          else if (LEVEL > 2) assume (beside_weight > capacity(admitted_before));

          if (LEVEL == 2 && (PART == 0 || PART == 2)) f_held_rows : assert (!counts_in_range || free_rows_before[x] >= 9'd5 || rows_counted_before >= beside_weight);
          else if (LEVEL > 2) assume (!counts_in_range || free_rows_before[x] >= 9'd5 || rows_counted_before >= beside_weight);
        end

        if (LEVEL == 2 && (PART == 0 || PART == 7)) f_reads_matched : assert ($countones(u_alloc.read_ahead[x]) == read_ahead);
        else if (LEVEL > 2 && LEVEL < 6) assume ($countones(u_alloc.read_ahead[x]) == read_ahead);

        if (u_alloc.eligible[x]) begin
          if (LEVEL == 2 && (PART == 0 || PART == 3)) f_reads_counted : assert (u_alloc.rank_q[x] == read_ahead + eligible_ahead);
          else if (LEVEL > 2 && LEVEL < 6) assume (u_alloc.rank_q[x] == read_ahead + eligible_ahead);
        end
      end
    end

    for (genvar m = 0; m < 3; m++) begin : gen_chunk
      always_comb begin
        if (started && u_alloc.eligible[x] && u_alloc.write_position[x][m]) begin
          if (LEVEL == 3) f_chunk_by_rank : assert (eligible_ahead == 4'(m));
          else if (LEVEL > 3 && LEVEL < 6) assume (eligible_ahead == 4'(m));
        end
      end
    end

    for (genvar j = 0; j < BANKS; j++) begin : gen_pair
      if (j != x) begin : gen_other
        always_comb begin
          if (started) begin
            if (LEVEL == 1) f_antisymmetric : assert (u_alloc.ahead[x][j] != u_alloc.ahead[j][x]);
            else if (LEVEL > 1 && LEVEL < 6) assume (u_alloc.ahead[x][j] != u_alloc.ahead[j][x]);

            if (u_alloc.ahead[x][j] && u_alloc.open_q[x]) begin
              if (LEVEL == 1) f_open_first : assert (u_alloc.open_q[j]);
              else if (LEVEL > 1 && LEVEL < 6) assume (u_alloc.open_q[j]);
            end

            if (u_alloc.eligible[x] && u_alloc.eligible[j] && u_alloc.ahead[x][j]) begin
              if (LEVEL == 2 && (PART == 0 || PART == 4)) f_order_nested : assert ((gen_ranked[j].eligible_mask & ~eligible_mask) == '0 && eligible_mask[j] && !gen_ranked[j].eligible_mask[j]);
              else if (LEVEL > 2 && LEVEL < 6) assume ((gen_ranked[j].eligible_mask & ~eligible_mask) == '0 && eligible_mask[j] && !gen_ranked[j].eligible_mask[j]);

              if (LEVEL == 3) f_order_counted : assert (eligible_ahead > gen_ranked[j].eligible_ahead);
              else if (LEVEL > 3 && LEVEL < 6) assume (eligible_ahead > gen_ranked[j].eligible_ahead);
            end
          end
        end

        for (genvar i = 0; i < BANKS; i++) begin : gen_third
          if (i != x && i != j) begin : gen_other
            always_comb begin
              if (started && u_alloc.ahead[x][j] && u_alloc.ahead[j][i]) begin
                if (LEVEL == 1) f_transitive : assert (u_alloc.ahead[x][i]);
                else if (LEVEL > 1 && LEVEL < 6) assume (u_alloc.ahead[x][i]);
              end
            end
          end
        end
      end
    end
  end

  // Step each bank's rows and their sum by the allocations and frees.
  for (genvar b = 0; b < BANKS; b++) begin : gen_stepped
    assign bank_valid[b] = (u_alloc.gen_rows[b].u_rows.bitmap_free_rows <= 9'd256) && (u_alloc.gen_rows[b].u_rows.bitmap_free_rows >= 9'(u_alloc.gen_rows[b].u_rows.pending_q));

    always_comb begin
      if (started && !emptied_before && free_rows_before[b] >= 9'd1 && free_rows_before[b] <= 9'd256) begin
        if (LEVEL == 1) f_bank_stepped : assert (held[b] == stepped[b]);
        else if (LEVEL > 1 && LEVEL < 6) assume (held[b] == stepped[b]);
      end

      if (started) begin
        if (LEVEL == 1) f_bank_copied : assert (held_before[b] == 13'd256 - 13'(free_rows_before[b]));
        else if (LEVEL > 1 && LEVEL < 6) assume (held_before[b] == 13'd256 - 13'(free_rows_before[b]));
      end
    end
  end

  always_comb begin
    if (started) begin
      if (LEVEL == 1) f_rows_copied : assert (rows_held_before == rows_counted_before && allocations_copied == allocations_before && frees_copied == frees_before && 13'(u_alloc.freed_count) == frees);
      else if (LEVEL > 1) assume (rows_held_before == rows_counted_before && allocations_copied == allocations_before && frees_copied == frees_before && 13'(u_alloc.freed_count) == frees);

      if (!emptied_before && before_in_range) begin
        if (LEVEL == 2 && (PART == 0 || PART == 6)) f_rows_stepped : assert (rows_held == rows_stepped);
        else if (LEVEL > 2) assume (rows_held == rows_stepped);
      end

      // A free takes a row that the bank holds, so the frees are within the rows.
      if (counts_valid) begin
        if (LEVEL == 2 && (PART == 0 || PART == 5)) f_frees_held : assert (frees <= rows_held && rows_held <= 13'(256 * BANKS));
        else if (LEVEL > 2) assume (frees <= rows_held && rows_held <= 13'(256 * BANKS));
      end

      if (LEVEL == 5) f_sum_regrouped : assert (rows_stepped == rows_counted_before + allocations_before - frees_before);
      else if (LEVEL > 5) assume (rows_stepped == rows_counted_before + allocations_before - frees_before);
    end
  end

  // a vector takes one bank for each chunk
  always_comb begin
    if (started) begin
      if (LEVEL == 4) f_one_bank_a_chunk : assert (allocations <= 13'(count_e4));
      else if (LEVEL > 4) assume (allocations <= 13'(count_e4));
    end
  end

  // the bound and the admission argument behind it
  if (LEVEL == 6) begin : gen_bound
    always_comb begin
      if (started) begin
        // thresholds within Bcap of their enabled sets
        a_threshold_capped : assert (13'(effective_threshold) <= capacity(u_alloc.admission_enabled_q));
        a_threshold_before_capped : assert (13'(threshold_before) <= capacity(u_alloc.enabled_history_q[0]));
        if (count_e1 != 2'd0) a_budget_e1_capped : assert (13'(budget_e1) <= capacity(u_alloc.enabled_history_q[1]));
        if (count_e2 != 2'd0) a_budget_e2_capped : assert (13'(budget_e2) <= capacity(u_alloc.enabled_history_q[2]));
        if (count_e3 != 2'd0) a_budget_e3_capped : assert (13'(budget_e3) <= capacity(u_alloc.enabled_history_q[3]));
        if (count_e4 != 2'd0) a_budget_e4_capped : assert (13'(budget_e4) <= capacity(admitted_before));

        // occupancy within the admitting threshold along the pipeline
        if (ing_ready_q) a_admitted_e0 : assert (13'(occupancy) + 13'(count_e2) + 13'(count_e3) + 13'(count_e4) <= 13'(threshold_before));
        if (count_e1 != 2'd0) a_admitted_e1 : assert (13'(occupancy) + 13'(count_e3) + 13'(count_e4) <= 13'(budget_e1));
        if (count_e2 != 2'd0) a_admitted_e2 : assert (13'(occupancy) + 13'(count_e4) <= 13'(budget_e2));
        if (count_e3 != 2'd0) a_admitted_e3 : assert (13'(occupancy) <= 13'(budget_e3));
        if (count_e4 != 2'd0) a_admitted_e4 : assert (13'(occupancy_before) <= 13'(budget_e4) && 13'(occupancy) <= 13'(budget_e4) + 13'd3);
        a_occupancy_range : assert (13'(occupancy) <= capacity('1) + 13'd6);

        // OCC holds every row set or pending
        a_rows_held : assert (rows_held <= 13'(occupancy));
        if (count_e4 != 2'd0) a_rows_held_before : assert (rows_held_before <= 13'(occupancy_before));
        if (count_e4 != 2'd0) a_admitted_placed : assert ((admitted_before & ~placement_before) == '0);
      end
    end

    for (genvar b = 0; b < BANKS; b++) begin : gen_check
      always_comb begin
        if (started) begin
          a_free_rows_range : assert (u_alloc.free_rows[b] <= 9'd256 && u_alloc.gen_rows[b].u_rows.bitmap_free_rows <= 9'd256 && u_alloc.gen_rows[b].u_rows.bitmap_free_rows >= 9'(u_alloc.gen_rows[b].u_rows.pending_q));
          if (count_e4 != 2'd0) a_free_rows_before_range : assert (free_rows_before[b] <= 9'd256);

          // a bank is taken only with 251 rows or fewer in the cycle before
          if (u_alloc.allocate[b]) a_chosen_with_room : assert (free_rows_before[b] >= 9'd5);

          // the bound
          a_rows_bound : assert (u_alloc.free_rows[b] >= 9'(256 - `MDC_MOST_ROWS));
        end
      end
    end
  end

endmodule
