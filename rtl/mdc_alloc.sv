// Bank and row allocation

module mdc_alloc #(
  parameter int BANKS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  output logic                   ing_ready,
  input  logic [7:0]             stage_counts,
  input  logic                   e4_valid,
  input  logic [1:0]             e4_count,
  input  logic [23:0]            e4_bitmap,
  output logic                   qm_enq_valid,
  output logic [63:0]            qm_enq_handle,
  input  logic [BANKS-1:0]       read_banks,
  input  logic [2:0][3:0]        read_bank,
  input  logic [2:0]             read_distinct,
  input  logic [BANKS-1:0][7:0]  read_row,
  output logic [BANKS-1:0][2:0]  write_select,
  output logic [BANKS-1:0][2:0]  write_position,
  output logic [BANKS-1:0][7:0]  write_row,
  input  logic [BANKS-1:0]       bank_reading,
  input  logic [BANKS-1:0][7:0]  bank_row,
  input  logic                   free_enable,
  input  logic [11:0]            threshold,
  input  logic [BANKS-1:0]       bank_disable,
  input  logic                   clear_start,
  output logic [11:0]            effective_threshold,
  output logic                   banks_low,
  output logic                   clear_busy,
  output logic [1:0]             generation,
  output logic [11:0]            occupancy,
  output logic                   stall_threshold,
  output logic                   stall_banks,
  output logic                   double_free
);

  // A bank is roomy with one free row for each vector that can be admitted
  // and not yet placed. Three chunks and three reads need six roomy banks.
  localparam int ROOM_ROWS = 5;
  localparam int ROOMY_BANKS = 6;
  localparam int BANK_CAPACITY = 256 - ROOM_ROWS;
  localparam int SPARE_BANKS = ROOMY_BANKS - 1;
  localparam logic [11:0] RESET_THRESHOLD = 12'((BANKS - SPARE_BANKS) * BANK_CAPACITY);

  logic [BANKS-1:0]            enabled;
  logic [3:0]                  enabled_count;
  logic [11:0]                 threshold_limited;
  logic [BANKS-1:0]            admission_enabled_q;
  logic [3:0][BANKS-1:0]       enabled_history_q;
  logic [BANKS-1:0]            placement_enabled;
  logic [BANKS-1:0][7:0]       next_row;
  logic [BANKS-1:0][8:0]       free_rows;
  logic [BANKS-1:0]            freed;
  logic [BANKS-1:0]            bank_double_free;
  logic [BANKS-1:0]            allocate;
  logic [BANKS-1:0]            roomy;
  logic [3:0]                  roomy_count;
  logic [3:0]                  reserved;
  logic [12:0]                 demand;
  logic                        over_threshold;
  logic                        short_of_banks;
  logic                        ready_q;
  logic                        clear_edge;
  logic [BANKS-1:0][BANKS-1:0] ahead;
  logic [BANKS-1:0]            open_rows;
  logic [BANKS-1:0]            open_next;
  logic [BANKS-1:0]            open_q;
  logic [BANKS-1:0][BANKS-1:0] ahead_next;
  logic [BANKS-1:0][3:0]       rank_next;
  logic [BANKS-1:0][3:0]       rank_q;
  logic [BANKS-1:0][15:0]      ahead_padded;
  logic [BANKS-1:0][2:0]       read_ahead;
  logic [BANKS-1:0][3:0]       reads_ahead;
  logic [BANKS-1:0]            eligible;
  logic [2:0][BANKS-1:0]       chosen;
  logic [2:0][3:0]             chunk_bank;
  logic [2:0][7:0]             chunk_row;
  logic [2:0]                  chunk_wanted;
  logic [1:0]                  placed;
  logic [3:0]                  freed_count;
  logic [4:0]                  occupancy_step;
  logic [63:0]                 handle;
  logic                        handle_enable;
  logic                        handle_clk;

  // count the enabled banks
  assign enabled = ~bank_disable;

  always_comb begin
    enabled_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      enabled_count = enabled_count + 4'(enabled[b]);
    end
  end

  // Limit the threshold to the usable capacity. Each possible capacity is
  // compared ahead of the bank count, which arrives late.
  always_comb begin
    threshold_limited = '0;
    for (int e = ROOMY_BANKS; e <= BANKS; e++) begin
      if (enabled_count == 4'(e)) begin
        threshold_limited = (threshold < 12'((e - SPARE_BANKS) * BANK_CAPACITY)) ? threshold : 12'((e - SPARE_BANKS) * BANK_CAPACITY);
      end
    end
  end

  // register the enabled set and threshold for admission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      admission_enabled_q <= '1;
      effective_threshold <= RESET_THRESHOLD;
      banks_low <= (BANKS < ROOMY_BANKS);
    end else begin
      admission_enabled_q <= enabled;
      effective_threshold <= threshold_limited;
      banks_low <= (enabled_count < 4'(ROOMY_BANKS));
    end
  end

  // Place into the union of the enabled sets of the last five admissions,
  // so that a vector admitted before a disable still finds its banks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled_history_q <= '1;
    end else begin
      enabled_history_q <= {enabled_history_q[2:0], admission_enabled_q};
    end
  end

  assign placement_enabled = enabled | admission_enabled_q | enabled_history_q[0] | enabled_history_q[1] | enabled_history_q[2] | enabled_history_q[3];

  // keep the free rows of each bank
  for (genvar b = 0; b < BANKS; b++) begin : gen_rows
    assign allocate[b] = |write_select[b];
    assign write_row[b] = next_row[b];

    mdc_alloc_rows u_rows (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .clear         (clear_edge),
      .allocate      (allocate[b]),
      .read_row      (read_row[b]),
      .free          (bank_reading[b] & free_enable),
      .free_row      (bank_row[b]),
      .next_row      (next_row[b]),
      .free_rows     (free_rows[b]),
      .freed         (freed[b]),
      .double_free   (bank_double_free[b])
    );

    assign roomy[b] = admission_enabled_q[b] && (free_rows[b] >= 9'(ROOM_ROWS));
  end

  // sum the reservations of E1 to E4
  assign reserved = 4'(stage_counts[1:0]) + 4'(stage_counts[3:2]) + 4'(stage_counts[5:4]) + 4'(stage_counts[7:6]);
  assign demand = 13'(occupancy) + 13'(reserved);
  assign over_threshold = demand > 13'(effective_threshold);

  // count the roomy banks
  always_comb begin
    roomy_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      roomy_count = roomy_count + 4'(roomy[b]);
    end
  end

  assign short_of_banks = roomy_count < 4'(ROOMY_BANKS);

  // decide admission for the next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      stall_threshold <= 1'b0;
      stall_banks <= 1'b0;
    end else begin
      ready_q <= !clear_busy && !over_threshold && !short_of_banks;
      stall_threshold <= over_threshold;
      stall_banks <= short_of_banks;
    end
  end

  assign ing_ready = ready_q;

  // Clear once nothing is admitted and unplaced: ready is low, so no vector
  // enters now, and E1 to E4 are empty.
  assign clear_edge = clear_busy && !ready_q && (stage_counts == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_busy <= 1'b0;
      generation <= '0;
    end else if (clear_edge) begin
      clear_busy <= 1'b0;
      generation <= generation + 2'd1;
    end else if (clear_start) begin
      clear_busy <= 1'b1;
    end
  end

  // A bank is open to a chunk in the next cycle if it is enabled for
  // placement and has two free rows now, so one is left after this cycle's
  // allocation. Admission never lets a bank fill that far.
  assign open_next = placement_enabled & open_rows;

  for (genvar b = 0; b < BANKS; b++) begin : gen_open
    assign open_rows[b] = free_rows[b] >= 9'd2;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q <= '1;
    end else begin
      open_q <= open_next;
    end
  end

  // Rank the banks for the next cycle, open ones first, then by the most free
  // rows, ties to the lower bank.
  for (genvar j = 0; j < BANKS; j++) begin : gen_rank
    assign ahead_next[j][j] = 1'b0;
    assign ahead[j][j] = 1'b0;

    for (genvar b = j + 1; b < BANKS; b++) begin : gen_pair
      logic lower_first;
      logic lower_first_q;

      assign lower_first = (open_next[j] && !open_next[b]) || ((open_next[j] == open_next[b]) && (free_rows[j] >= free_rows[b]));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          lower_first_q <= 1'b1;
        end else begin
          lower_first_q <= lower_first;
        end
      end

      assign ahead_next[b][j] = lower_first;
      assign ahead_next[j][b] = !lower_first;
      assign ahead[b][j] = lower_first_q;
      assign ahead[j][b] = !lower_first_q;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rank_next[b] = '0;
      for (int j = 0; j < BANKS; j++) begin
        rank_next[b] = rank_next[b] + 4'(ahead_next[b][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        rank_q[b] <= 4'(b);
      end
    end else begin
      rank_q <= rank_next;
    end
  end

  // Take out the banks that D1 reads. Every bank ranked ahead of an open bank
  // is open, so each read needs only a lookup in the ranking and a count.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      ahead_padded[b] = '0;
      ahead_padded[b][BANKS-1:0] = ahead[b];
      for (int m = 0; m < 3; m++) begin
        read_ahead[b][m] = read_distinct[m] && ahead_padded[b][read_bank[m]];
      end
      reads_ahead[b][0] = !(|read_ahead[b]);
      reads_ahead[b][1] = (read_ahead[b] == 3'b001) || (read_ahead[b] == 3'b010) || (read_ahead[b] == 3'b100);
      reads_ahead[b][2] = (read_ahead[b] == 3'b011) || (read_ahead[b] == 3'b101) || (read_ahead[b] == 3'b110);
      reads_ahead[b][3] = &read_ahead[b];
    end
  end

  // give chunk m the bank of rank m among the open banks that D1 does not read
  assign eligible = open_q & ~read_banks;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      chunk_wanted[m] = e4_valid && (2'(m) < e4_count);
    end
  end

  // The write data follows the rank alone, so its wide select stays off the
  // path of the allocation.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int m = 0; m < 3; m++) begin
        write_position[b][m] = 1'b0;
        for (int a = 0; a < 4; a++) begin
          write_position[b][m] = write_position[b][m] | (reads_ahead[b][a] && (rank_q[b] == 4'(m + a)));
        end
        chosen[m][b] = write_position[b][m] && eligible[b] && chunk_wanted[m];
        write_select[b][m] = chosen[m][b];
      end
    end
  end

  // encode each chunk's bank and row
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      chunk_bank[m] = '0;
      chunk_row[m] = '0;
      for (int b = 0; b < BANKS; b++) begin
        chunk_bank[m] = chunk_bank[m] | (4'(b) & {4{chosen[m][b]}});
        chunk_row[m] = chunk_row[m] | (next_row[b] & {8{chosen[m][b]}});
      end
    end
  end

  // assemble the handle, zero when no vector is placed
  assign handle = {
    generation & {2{e4_valid}},
    chunk_row[2],
    chunk_bank[2],
    chunk_row[1],
    chunk_bank[1],
    chunk_row[0],
    chunk_bank[0],
    e4_count & {2{e4_valid}},
    e4_bitmap & {24{e4_valid}}
  };

  assign handle_enable = e4_valid | qm_enq_valid | ~rst_n;

  mdc_clock_gate u_handle_gate (
    .clk         (clk),
    .enable      (handle_enable),
    .test_enable (scan_en),
    .gated_clk   (handle_clk)
  );

  always_ff @(posedge handle_clk) begin
    if (!rst_n) begin
      qm_enq_handle <= '0;
    end else begin
      qm_enq_handle <= handle;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qm_enq_valid <= 1'b0;
    end else begin
      qm_enq_valid <= e4_valid;
    end
  end

  // track the occupancy
  assign placed = e4_valid ? e4_count : 2'd0;

  always_comb begin
    freed_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      freed_count = freed_count + 4'(freed[b]);
    end
  end

  assign occupancy_step = 5'(placed) - 5'(freed_count);

  always_ff @(posedge clk) begin
    if (!rst_n || clear_edge) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy + {{7{occupancy_step[4]}}, occupancy_step};
    end
  end

  // flag a free of a row that is already free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      double_free <= 1'b0;
    end else begin
      double_free <= |bank_double_free;
    end
  end

  // Admission leaves every vector enough banks, so each chunk is placed.
  a_chunks_placed : assert property (@(posedge clk) disable iff (rst_n !== 1'b1) e4_valid |-> (|chosen[e4_count - 2'd1]));

endmodule
