// Core scoreboard
package mdc_tb_model_pkg;
  import mdc_tb_pkg::*;

  // Core ports in one cycle
  typedef struct {
    bit      in_reset;
    logic    ing_valid;
    vector_t ing_data;
    bitmap_t ing_bitmap;
    logic    ing_ready;
    logic    qm_enq_valid;
    handle_t qm_enq_handle;
    logic    qm_deq_valid;
    handle_t qm_deq_handle;
    logic    qm_deq_last;
    logic    egr_valid;
    vector_t egr_data;
    bitmap_t egr_bitmap;
  } core_sample_t;

  typedef struct {
    vector_t data;
    bitmap_t bitmap;
    int      accept_cycle;
    int      handle_cycle;
    bit      corrupt;
  } vector_record_t;

  typedef struct {
    int id;
    int due;
  } enqueue_expect_t;

  typedef struct {
    int           due;
    int           dequeue_cycle;
    egress_kind_t kind;
    bit           shape_only;
    handle_t      handle;
    bitmap_t      bitmap;
    vector_t      data;
    vector_t      known;
  } egress_expect_t;

  typedef struct {
    int      due;
    handle_t handle;
    int      id;
  } free_t;

  typedef struct {
    int due;
    int counter;
  } count_t;

  // Configuration as the core sees it
  typedef struct {
    logic [11:0]          threshold;
    logic [MAX_BANKS-1:0] disabled;
  } config_t;

  class core_model;
    int banks = 8;
    int cycle = 0;
    bit in_reset = 1'b1;
    bit checking = 1'b0;
    bit returns_dead_handles = 1'b0;
    int reset_epoch = 0;
    int generation = 0;

    // configuration and its write windows
    config_t active;
    config_t other;
    bit      write_open = 1'b0;
    int      admission_relaxed_until = -1;
    int      placement_relaxed_until = -1;

    // store clear
    bit clear_open = 1'b0;
    bit clear_applied = 1'b0;
    int clear_deadline = 0;
    int clear_closes = -1;

    // store clear stall at ing_ready
    int clear_begin = 0;
    bit clear_answered = 1'b0;
    bit ready_before = 1'b0;
    int last_accept = -100;
    int low_start = -1;
    int low_accept = -100;
    bit low_explained = 1'b0;
    bit low_since_begin = 1'b0;
    bit stall_ended = 1'b0;
    int stall_accept;
    int stall_rise;
    bit stall_explained;

    // store
    int owner[MAX_BANKS][ROWS];
    int used[MAX_BANKS];
    int occupancy = 0;
    int occupancy_history[8];
    int accepted_chunks[8];
    int read_banks[4];
    int live[handle_t];
    vector_record_t records[int];
    int next_id = 0;

    // SRAM rows as last written, which a handle that the block did not give out reads
    bit      row_known[MAX_BANKS][ROWS];
    int      row_chunk[MAX_BANKS][ROWS];
    bitmap_t row_bitmap[MAX_BANKS][ROWS];
    vector_t row_data[MAX_BANKS][ROWS];

    // expectations
    enqueue_expect_t enqueues[$];
    egress_expect_t  egresses[$];
    free_t           frees[$];
    count_t          late_counts[$];
    bit              ready_known = 1'b1;
    bit              ready_expected = 1'b0;
    string           ready_reason = "reset";

    // counters as bounds
    longint count_low[4];
    longint count_high[4];
    longint count_since[4];
    bit     count_tracking[4];

    // register read window
    bit          watch_open = 1'b0;
    bit          watch_reset = 1'b0;
    bit          watch_running = 1'b0;
    bit          watch_interrupted = 1'b0;
    longint      watch_low[4];
    int          watch_occupancy_min;
    int          watch_occupancy_max;
    logic [31:0] watch_status[$];

    // results for the bench
    bit      handle_given = 1'b0;
    handle_t given_handle;
    int      given_id;
    bit      reset_entered = 1'b0;
    bit      clear_seen = 1'b0;
    int      accepted_total = 0;
    int      delivered_total = 0;
    int      handles_total = 0;
    int      largest_latency = 0;
    int      stall_cycles = 0;

    function new();
      reset_store();
      active = default_config();
      other = active;
      for (int c = 0; c < 4; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
        count_since[c] = 0;
        count_tracking[c] = 1'b0;
      end
    endfunction

    function config_t default_config();
      config_t result;
      result.threshold = 12'(capacity_for(banks));
      result.disabled = '0;
      return result;
    endfunction

    function void set_banks(input int count);
      banks = count;
      active = default_config();
      other = active;
    endfunction

    // Every row free
    function void free_all_rows();
      for (int b = 0; b < MAX_BANKS; b++) begin
        used[b] = 0;
        for (int r = 0; r < ROWS; r++)
          owner[b][r] = -1;
      end
      occupancy = 0;
      live.delete();
    endfunction

    function void reset_store();
      free_all_rows();
      for (int i = 0; i < 8; i++) begin
        occupancy_history[i] = 0;
        accepted_chunks[i] = 0;
      end
      for (int i = 0; i < 4; i++)
        read_banks[i] = 0;
      records.delete();
    endfunction

    // Configuration queries
    function int enabled_count(input config_t setting);
      int n = 0;
      for (int b = 0; b < banks; b++)
        if (!setting.disabled[b])
          n++;
      return n;
    endfunction

    function int teff(input config_t setting);
      int bound = capacity_for(enabled_count(setting));
      return (int'(setting.threshold) < bound) ? int'(setting.threshold) : bound;
    endfunction

    function int banks_with_room(input config_t setting);
      int n = 0;
      for (int b = 0; b < banks; b++)
        if (!setting.disabled[b] && ROWS - used[b] >= PENDING_VECTORS)
          n++;
      return n;
    endfunction

    function bit admission_relaxed();
      return write_open || cycle <= admission_relaxed_until;
    endfunction

    function bit placement_relaxed();
      return write_open || cycle <= placement_relaxed_until;
    endfunction

    function int reserved();
      int sum = 0;
      for (int d = 1; d <= 4; d++)
        sum += accepted_chunks[(cycle - d) & 7];
      return sum;
    endfunction

    // Counter events
    function void count_event(input int counter, input bit certain);
      count_high[counter]++;
      if (count_tracking[counter])
        count_since[counter]++;
      if (certain) begin
        count_t late;
        late.due = cycle + 6;
        late.counter = counter;
        late_counts.push_back(late);
      end
    endfunction

    function void settle_counts();
      while (late_counts.size() > 0 && late_counts[0].due <= cycle) begin
        count_t late = late_counts.pop_front();
        count_low[late.counter]++;
      end
    endfunction

    // Core reset entry
    function void enter_reset();
      reset_entered = 1'b1;
      reset_epoch++;
      forget_free_rows();
      enqueues.delete();
      egresses.delete();
      frees.delete();
      late_counts.delete();
      reset_store();
      generation = 0;
      active = default_config();
      other = active;
      admission_relaxed_until = -1;
      placement_relaxed_until = -1;
      clear_open = 1'b0;
      clear_applied = 1'b0;
      for (int c = 0; c < 4; c++) begin
        count_low[c] = 0;
        count_high[c] = 0;
        count_since[c] = 0;
      end
      if (watch_open && watch_running)
        watch_interrupted = 1'b1;
      watch_reset = 1'b1;
      ready_before = 1'b0;
    endfunction

    // Vectors in flight when the core reset asserts may have been written to free rows
    function void forget_free_rows();
      for (int b = 0; b < MAX_BANKS; b++)
        for (int r = 0; r < ROWS; r++)
          if (owner[b][r] == -1)
            row_known[b][r] = 1'b0;
    endfunction

    // Store clear as seen in the model
    function void apply_clear();
      free_all_rows();
      clear_seen = 1'b1;
      generation = (generation + 1) & 3;
      clear_applied = 1'b1;
      clear_closes = cycle + 1;
      $display("[core %0d] store clear seen, generation %0d", cycle, generation);
    endfunction

    function bit clear_unresolved();
      return clear_open && !clear_applied;
    endfunction

    // One core cycle, sampled in its second half
    function void step(input core_sample_t s);
      cycle++;
      handle_given = 1'b0;
      reset_entered = 1'b0;
      clear_seen = 1'b0;

      if (s.in_reset) begin
        // data outputs may hold their last value in the first reset cycle
        if (in_reset)
          check_zero_when_idle(s);
        else
          enter_reset();
        in_reset = 1'b1;
        check_quiet(s);
        ready_known = 1'b1;
        ready_expected = 1'b0;
        ready_reason = "core in reset";
        if (watch_open)
          watch_reset = 1'b1;
        return;
      end
      in_reset = 1'b0;
      if (watch_open)
        watch_running = 1'b1;

      check_zero_when_idle(s);
      settle_counts();
      if (clear_unresolved() && cycle >= clear_deadline) begin
        if (checking && !low_since_begin)
          fail($sformatf("[core %0d] store clear did not hold ing_ready low", cycle));
        apply_clear();
      end
      if (clear_open && clear_applied && cycle > clear_closes)
        clear_open = 1'b0;

      apply_frees();
      check_enqueue(s);
      read_rows();
      check_egress(s);
      check_ready(s);
      record_accept(s);
      track_stall(s);
      record_dequeue(s);
      occupancy_history[cycle & 7] = occupancy;
      predict_ready();
      update_watch();
    endfunction

    function void check_quiet(input core_sample_t s);
      if (!checking)
        return;
      if (s.ing_ready !== 1'b0)
        fail($sformatf("[core %0d] ing_ready is %b while the core is in reset", cycle, s.ing_ready));
      if (s.qm_enq_valid !== 1'b0)
        fail($sformatf("[core %0d] qm_enq_valid is %b while the core is in reset", cycle, s.qm_enq_valid));
      if (s.egr_valid !== 1'b0)
        fail($sformatf("[core %0d] egr_valid is %b while the core is in reset", cycle, s.egr_valid));
    endfunction

    function void check_zero_when_idle(input core_sample_t s);
      if (!checking)
        return;
      if (s.qm_enq_valid !== 1'b1 && s.qm_enq_handle !== '0)
        fail($sformatf("[core %0d] qm_enq_handle %h while qm_enq_valid is low", cycle, s.qm_enq_handle));
      if (s.egr_valid !== 1'b1 && (s.egr_data !== '0 || s.egr_bitmap !== '0))
        fail($sformatf("[core %0d] egress data or bitmap %h not zero while egr_valid is low",
                       cycle, s.egr_bitmap));
    endfunction

    // Handle given for the oldest accepted vector
    function void check_enqueue(input core_sample_t s);
      bit due = enqueues.size() > 0 && enqueues[0].due == cycle;
      enqueue_expect_t expect_item;

      if (enqueues.size() > 0 && enqueues[0].due < cycle)
        fail($sformatf("[core %0d] scoreboard lost the handle of vector %0d", cycle, enqueues[0].id));
      if (s.qm_enq_valid !== 1'b1) begin
        if (s.qm_enq_valid !== 1'b0 && checking)
          fail($sformatf("[core %0d] qm_enq_valid is %b", cycle, s.qm_enq_valid));
        if (due) begin
          expect_item = enqueues.pop_front();
          fail($sformatf("[core %0d] no handle for vector %0d accepted in cycle %0d",
                         cycle, expect_item.id, records[expect_item.id].accept_cycle));
          records.delete(expect_item.id);
        end
        return;
      end
      if (!due) begin
        fail($sformatf("[core %0d] handle %h given with no vector accepted five cycles before",
                       cycle, s.qm_enq_handle));
        return;
      end
      expect_item = enqueues.pop_front();
      place(s.qm_enq_handle, expect_item.id);
    endfunction

    // Legality of a new handle, then its rows taken
    function void place(input handle_t handle, input int id);
      vector_record_t record = records[id];
      int count = handle_count(handle);
      int seen_banks = 0;
      int avoid = read_banks[(cycle - 2) & 3];
      bit legal = 1'b1;
      string where = $sformatf("[core %0d] handle %h of vector %0d (accepted %0d)",
                               cycle, handle, id, record.accept_cycle);

      if (clear_unresolved() && handle_generation(handle) == ((generation + 1) & 3)) begin
        if (!stall_ended)
          fail($sformatf("%s: next generation before ing_ready rose after a store clear", where));
        else
          judge_stall(1'b1);
        if (clear_unresolved())
          apply_clear();
      end
      if (handle_generation(handle) != generation) begin
        fail($sformatf("%s: generation %0d, expected %0d", where, handle_generation(handle), generation));
        legal = 1'b0;
      end
      if (handle_bitmap(handle) !== record.bitmap) begin
        fail($sformatf("%s: bitmap differs from the accepted %h", where, record.bitmap));
        legal = 1'b0;
      end
      if (count != chunks_for(record.bitmap)) begin
        fail($sformatf("%s: count %0d for %0d valid containers", where, count, ones(record.bitmap)));
        legal = 1'b0;
      end
      for (int k = 0; k < 3; k++) begin
        int bank = handle_bank(handle, k);
        int row = handle_row(handle, k);
        if (k >= count) begin
          if (bank != 0 || row != 0) begin
            fail($sformatf("%s: unused chunk %0d not zero", where, k));
            legal = 1'b0;
          end
          continue;
        end
        if (bank >= banks) begin
          fail($sformatf("%s: chunk %0d in bank %0d of %0d", where, k, bank, banks));
          legal = 1'b0;
          continue;
        end
        if (seen_banks[bank]) begin
          fail($sformatf("%s: two chunks in bank %0d", where, bank));
          legal = 1'b0;
        end
        seen_banks |= 1 << bank;
        if (active.disabled[bank] && !(placement_relaxed() && !other.disabled[bank])) begin
          fail($sformatf("%s: chunk %0d in disabled bank %0d", where, k, bank));
          legal = 1'b0;
        end
        if (avoid[bank]) begin
          fail($sformatf("%s: chunk %0d in bank %0d, read by the dequeue handle of cycle %0d",
                         where, k, bank, cycle - 2));
          legal = 1'b0;
        end
        if (owner[bank][row] != -1) begin
          fail($sformatf("%s: bank %0d row %0d is in use by vector %0d",
                         where, bank, row, owner[bank][row]));
          legal = 1'b0;
        end
      end
      handles_total++;
      if (!legal) begin
        records.delete(id);
        return;
      end
      for (int k = 0; k < count; k++) begin
        int bank = handle_bank(handle, k);
        int row = handle_row(handle, k);
        owner[bank][row] = id;
        used[bank]++;
        occupancy++;
        row_known[bank][row] = 1'b1;
        row_chunk[bank][row] = k;
        row_bitmap[bank][row] = record.bitmap;
        row_data[bank][row] = record.data;
      end
      records[id].handle_cycle = cycle;
      live[handle] = id;
      handle_given = 1'b1;
      given_handle = handle;
      given_id = id;
    endfunction

    // Frees on the read edge, seen from the cycle after
    function void apply_frees();
      while (frees.size() > 0 && frees[0].due == cycle) begin
        free_t item = frees.pop_front();
        bit double_free = 1'b0;
        if (handle_generation(item.handle) != generation)
          continue;
        for (int k = 0; k < handle_count(item.handle); k++) begin
          int bank = handle_bank(item.handle, k);
          int row = handle_row(item.handle, k);
          int holder = owner[bank][row];
          if (holder == -1) begin
            double_free = 1'b1;
            continue;
          end
          if (holder != item.id && records.exists(holder))
            records[holder].corrupt = 1'b1;
          owner[bank][row] = -1;

          // A row whose handle was given in the cycle after the return is found free. It goes
          // back to the free rows but stays in OCC and in its bank's rows in use.
          if (holder != item.id && records.exists(holder) && records[holder].handle_cycle == item.due - 2) begin
            double_free = 1'b1;
            $display("[core %0d] bank %0d row %0d freed by handle %h before its own handle was given; it stays counted",
                     cycle, bank, row, item.handle);
            continue;
          end
          used[bank]--;
          occupancy--;
        end
        if (double_free)
          count_event(CNT_DOUBLE_FREE, !clear_unresolved());
        if (item.id >= 0 && records.exists(item.id))
          records.delete(item.id);
      end
    endfunction

    // Restored vector five cycles after its handle
    function void check_egress(input core_sample_t s);
      bit due = egresses.size() > 0 && egresses[0].due == cycle;
      egress_expect_t item;
      vector_t mask;
      bit zero_seen;
      bit vector_seen;
      bit shape_seen;

      if (s.egr_valid !== 1'b1) begin
        if (s.egr_valid !== 1'b0 && checking)
          fail($sformatf("[core %0d] egr_valid is %b", cycle, s.egr_valid));
        if (due) begin
          item = egresses.pop_front();
          fail($sformatf("[core %0d] no egress vector for handle %h returned in cycle %0d",
                         cycle, item.handle, item.dequeue_cycle));
        end
        return;
      end
      if (!due) begin
        fail($sformatf("[core %0d] egress vector with no handle returned five cycles before", cycle));
        return;
      end
      item = egresses.pop_front();
      delivered_total++;
      if (cycle - item.dequeue_cycle > largest_latency)
        largest_latency = cycle - item.dequeue_cycle;
      mask = slot_mask(item.bitmap);
      zero_seen = s.egr_bitmap === '0 && s.egr_data === '0;
      shape_seen = s.egr_bitmap === item.bitmap && (s.egr_data & ~mask) === '0;
      vector_seen = shape_seen && (s.egr_data === (item.data & mask));
      case (item.kind)
        EGR_VECTOR:
          if (!vector_seen)
            fail($sformatf("[core %0d] egress for handle %h of cycle %0d: bitmap %h, expected %h, %0d slots differ",
                           cycle, item.handle, item.dequeue_cycle, s.egr_bitmap, item.bitmap,
                           slots_differing(s.egr_data, item.data & mask)));
        EGR_ZERO:
          if (!zero_seen)
            fail($sformatf("[core %0d] egress for malformed handle %h of cycle %0d is not zero (bitmap %h)",
                           cycle, item.handle, item.dequeue_cycle, s.egr_bitmap));
        EGR_STORED:
          if (!shape_seen || (s.egr_data & item.known) !== (item.data & item.known))
            fail($sformatf("[core %0d] egress for handle %h of cycle %0d: bitmap %h, expected %h, %0d slots differ from the rows it names",
                           cycle, item.handle, item.dequeue_cycle, s.egr_bitmap, item.bitmap,
                           slots_differing(s.egr_data & item.known, item.data & item.known)));
        EGR_VECTOR_OR_ZERO: begin
          if (!(zero_seen || (item.shape_only ? shape_seen : vector_seen)))
            fail($sformatf("[core %0d] egress for handle %h of cycle %0d during a clear is neither the vector nor zero",
                           cycle, item.handle, item.dequeue_cycle));
          if (zero_seen && item.bitmap != '0)
            count_low[CNT_BAD_HANDLE]++;
        end
        default: ;
      endcase
    endfunction

    // Rows read on the edge that ends cycle c + 2 of a handle returned in cycle c. A vector
    // whose handle is given in that cycle is written on the same edge, but never to a bank
    // that the handle reads.
    function void read_rows();
      foreach (egresses[i])
        if (egresses[i].kind == EGR_STORED && egresses[i].dequeue_cycle + 2 == cycle)
          expect_stored(egresses[i].handle, egresses[i].data, egresses[i].known);
    endfunction

    // Packed container n of the handle comes from position n mod 8 of the row of chunk n / 8.
    // Positions past the stored vector's last valid container, and rows not written since the
    // start or free at a core reset, are not known.
    function void expect_stored(input handle_t handle, output vector_t data, output vector_t known);
      int n = 0;
      data = '0;
      known = '0;
      for (int i = 0; i < 24; i++) begin
        int bank;
        int row;
        int position;
        if (!handle[i])
          continue;
        bank = handle_bank(handle, n / 8);
        row = handle_row(handle, n / 8);
        position = 8 * row_chunk[bank][row] + n % 8;
        if (row_known[bank][row] && position < ones(row_bitmap[bank][row])) begin
          data[32*i +: 32] = packed_container(row_data[bank][row], row_bitmap[bank][row], position);
          known[32*i +: 32] = '1;
        end
        n++;
      end
    endfunction

    function int slots_differing(input vector_t seen, input vector_t expected);
      int n = 0;
      for (int i = 0; i < 24; i++)
        if (seen[32*i +: 32] !== expected[32*i +: 32])
          n++;
      return n;
    endfunction

    // Runs of ing_ready low while a store clear is unresolved. The clear's own run ends two
    // cycles after the clear edge, which follows the placement of the last vector accepted
    // before the run, so it ends seven or more cycles after that vector's accept.
    function void track_stall(input core_sample_t s);
      bit ready = s.ing_ready === 1'b1;
      if (!ready && ready_before) begin
        low_start = cycle;
        low_accept = last_accept;
        low_explained = !ready_expected;
      end
      if (!ready && clear_unresolved())
        low_since_begin = 1'b1;
      if (ready && !ready_before && low_start >= 0 && clear_unresolved() && cycle > clear_begin) begin
        stall_ended = 1'b1;
        stall_accept = low_accept;
        stall_rise = cycle;
        stall_explained = low_explained;
        if (clear_answered)
          judge_stall(1'b0);
      end
      ready_before = ready;
    endfunction

    // The stall of a clear that is known to be done. Without a handle of the next generation,
    // a run that began as a threshold or bank stall may have ended before the clear took effect.
    function void judge_stall(input bit certain);
      if (checking && (certain || !stall_explained) && stall_rise < stall_accept + 7)
        fail($sformatf("[core %0d] ing_ready rose in cycle %0d during a store clear, %0d cycles after the vector accepted in cycle %0d",
                       cycle, stall_rise, stall_rise - stall_accept, stall_accept));
      // with six banks enabled ing_ready rises exactly two cycles after the clear edge
      if (enabled_count(active) >= MIN_ENABLED && !admission_relaxed())
        apply_clear();
    endfunction

    // Admission against the rule
    function void check_ready(input core_sample_t s);
      if (s.ing_ready !== 1'b0 && s.ing_ready !== 1'b1) begin
        if (checking)
          fail($sformatf("[core %0d] ing_ready is %b", cycle, s.ing_ready));
        return;
      end
      if (s.ing_ready === 1'b0)
        stall_cycles++;
      if (!ready_known || !checking)
        return;
      if (s.ing_ready !== ready_expected) begin
        if (ready_expected)
          fail($sformatf("[core %0d] ingress stalled at or below the effective threshold (%s)",
                         cycle, ready_reason));
        else
          fail($sformatf("[core %0d] ing_ready high, expected low (%s)", cycle, ready_reason));
      end
    endfunction

    function void record_accept(input core_sample_t s);
      accepted_chunks[cycle & 7] = 0;
      if (s.ing_valid === 1'b1 && s.ing_ready === 1'b1) begin
        vector_record_t record;
        enqueue_expect_t expect_item;
        record.data = s.ing_data;
        record.bitmap = s.ing_bitmap;
        record.accept_cycle = cycle;
        record.handle_cycle = -1;
        record.corrupt = 1'b0;
        records[next_id] = record;
        expect_item.id = next_id;
        expect_item.due = cycle + LATENCY;
        enqueues.push_back(expect_item);
        accepted_chunks[cycle & 7] = chunks_for(s.ing_bitmap);
        accepted_total++;
        next_id++;
        last_accept = cycle;
      end
    endfunction

    // Returned handle, its egress and free
    function void record_dequeue(input core_sample_t s);
      handle_t handle;
      handle_t key;
      egress_expect_t item;
      int count;
      int mask = 0;
      bit malformed = 1'b0;
      bit unsure;

      read_banks[cycle & 3] = 0;
      if (s.qm_deq_valid !== 1'b1)
        return;
      handle = s.qm_deq_handle;
      count = handle_count(handle);
      if (count == 0 || count != chunks_for(handle_bitmap(handle)))
        malformed = 1'b1;
      for (int k = 0; k < count; k++) begin
        int bank = handle_bank(handle, k);
        if (bank >= banks || mask[bank])
          malformed = 1'b1;
        else
          mask |= 1 << bank;
      end
      if (handle_generation(handle) != generation)
        malformed = 1'b1;
      unsure = clear_unresolved() && !malformed;

      item.due = cycle + LATENCY;
      item.dequeue_cycle = cycle;
      item.handle = handle;
      item.bitmap = handle_bitmap(handle);
      item.data = '0;
      item.known = '0;
      item.shape_only = 1'b0;
      if (malformed) begin
        item.kind = EGR_ZERO;
        count_event(CNT_BAD_HANDLE, 1'b1);
        egresses.push_back(item);
        return;
      end
      if (!unsure)
        read_banks[cycle & 3] = mask;
      key = canonical_handle(handle);
      if (live.exists(key)) begin
        int id = live[key];
        if (records[id].handle_cycle >= cycle)
          fail($sformatf("[core %0d] bench returned handle %h before the cycle after its enqueue",
                         cycle, handle));
        item.data = records[id].data;
        item.kind = records[id].corrupt ? EGR_STORED : EGR_VECTOR;
        item.shape_only = records[id].corrupt;
        if (s.qm_deq_last === 1'b1) begin
          free_t returned;
          returned.due = cycle + 3;
          returned.handle = key;
          returned.id = id;
          frees.push_back(returned);
          live.delete(key);
        end
      end else begin
        if (!returns_dead_handles && !unsure)
          fail($sformatf("[core %0d] bench returned handle %h after its last copy", cycle, handle));
        item.kind = EGR_STORED;
        item.shape_only = 1'b1;
        if (s.qm_deq_last === 1'b1) begin
          free_t returned;
          returned.due = cycle + 3;
          returned.handle = key;
          returned.id = -1;
          frees.push_back(returned);
        end
      end
      if (unsure) begin
        item.kind = EGR_VECTOR_OR_ZERO;
        count_event(CNT_BAD_HANDLE, 1'b0);
      end
      egresses.push_back(item);
    endfunction

    // Expected ing_ready of the next cycle
    function void predict_ready();
      int held = reserved();
      bit threshold_active = occupancy + held > teff(active);
      bit banks_active = banks_with_room(active) < MIN_ENABLED;
      bit threshold_other = occupancy + held > teff(other);
      bit banks_other = banks_with_room(other) < MIN_ENABLED;
      bit relaxed = admission_relaxed();
      bit ready_active = !(threshold_active || banks_active);
      bit ready_other = !(threshold_other || banks_other);

      ready_reason = $sformatf("OCC %0d RESV %0d TEFF %0d, %0d banks with room",
                               occupancy, held, teff(active), banks_with_room(active));
      if (relaxed)
        ready_reason = {ready_reason, $sformatf(", or TEFF %0d after a configuration write", teff(other))};
      ready_known = 1'b1;
      ready_expected = ready_active;
      if (clear_open)
        ready_known = 1'b0;
      if (relaxed && ready_active != ready_other)
        ready_known = 1'b0;

      if (checking && !clear_open && !relaxed && banks_active && occupancy + held <= teff(active) &&
          enabled_count(active) >= MIN_ENABLED)
        fail($sformatf("[core %0d] condition B holds at or below the effective threshold (%s)",
                       cycle, ready_reason));

      // stall counters
      if (clear_open) begin
        count_event(CNT_STALL_THRESHOLD, 1'b0);
        count_event(CNT_STALL_BANKS, 1'b0);
      end else begin
        if (threshold_active || (relaxed && threshold_other))
          count_event(CNT_STALL_THRESHOLD, threshold_active && (!relaxed || threshold_other));
        if (banks_active || (relaxed && banks_other))
          count_event(CNT_STALL_BANKS, banks_active && (!relaxed || banks_other));
      end
    endfunction

    // STATUS values possible in this cycle
    function void add_status(input config_t setting);
      for (int busy = 0; busy < 2; busy++) begin
        for (int step_ahead = 0; step_ahead < 2; step_ahead++) begin
          logic [31:0] value = '0;
          if (busy == 1 && !clear_open)
            continue;
          if (step_ahead == 1 && !clear_unresolved())
            continue;
          value[11:0] = 12'(teff(setting));
          value[16] = enabled_count(setting) < MIN_ENABLED;
          value[17] = 1'(busy);
          value[21:20] = 2'((generation + step_ahead) & 3);
          if (!status_possible(value))
            watch_status.push_back(value);
        end
      end
    endfunction

    function bit status_possible(input logic [31:0] value);
      foreach (watch_status[i])
        if (watch_status[i] === value)
          return 1'b1;
      return 1'b0;
    endfunction

    function string status_list();
      string text = "";
      foreach (watch_status[i])
        text = {text, $sformatf(" %h", watch_status[i])};
      return text;
    endfunction

    function void update_watch();
      if (!watch_open)
        return;
      if (occupancy < watch_occupancy_min)
        watch_occupancy_min = occupancy;
      if (occupancy > watch_occupancy_max)
        watch_occupancy_max = occupancy;
      if (clear_open)
        watch_occupancy_min = 0;
      add_status(active);
      if (admission_relaxed())
        add_status(other);
    endfunction

    // Register read seen from the core
    function void begin_read(input logic [7:0] address);
      watch_open = 1'b1;
      watch_reset = in_reset;
      watch_running = !in_reset;
      watch_status.delete();
      for (int c = 0; c < 4; c++)
        watch_low[c] = count_low[c];
      watch_occupancy_min = occupancy;
      watch_occupancy_max = occupancy;
      for (int i = 0; i < 8; i++) begin
        if (occupancy_history[i] < watch_occupancy_min)
          watch_occupancy_min = occupancy_history[i];
        if (occupancy_history[i] > watch_occupancy_max)
          watch_occupancy_max = occupancy_history[i];
      end
      update_watch();
    endfunction

    function bit known_address(input logic [7:0] address);
      return address <= REG_DOUBLE_FREE;
    endfunction

    function bit writable(input logic [7:0] address);
      return address inside {REG_THRESHOLD, REG_BANK_DISABLE, REG_CONTROL, REG_STALL_THRESHOLD,
                             REG_STALL_BANKS, REG_BAD_HANDLE, REG_DOUBLE_FREE};
    endfunction

    // Answer status against the rules, true when the value is to be judged
    function bit judge_status(input string what, input logic [1:0] status, input bit allowed);
      bit reset_only = watch_reset && !watch_running;
      if (status != RING_DONE && status != RING_FAILED) begin
        fail($sformatf("[core %0d] %s answered with status %0d", cycle, what, status));
        return 1'b0;
      end
      if (!allowed || reset_only) begin
        if (status != RING_FAILED)
          fail($sformatf("[core %0d] %s answered done, expected failed%s", cycle, what,
                         reset_only ? " while the core is in reset" : ""));
        return 1'b0;
      end
      if (watch_reset)
        return 1'b0;
      if (status != RING_DONE) begin
        fail($sformatf("[core %0d] %s answered failed", cycle, what));
        return 1'b0;
      end
      return 1'b1;
    endfunction

    function void check_read(input logic [7:0] address, input logic [1:0] status,
                             input logic [31:0] value);
      string what = $sformatf("read of %s", register_name(address));
      logic [31:0] expected;
      watch_open = 1'b0;
      if (!judge_status(what, status, known_address(address)))
        return;
      case (address)
        REG_ID: begin
          expected = {ID_CODE, ID_VERSION, 8'(banks)};
          if (value !== expected)
            fail($sformatf("[core %0d] ID reads %h, expected %h", cycle, value, expected));
        end
        REG_THRESHOLD:
          if (value !== {20'b0, active.threshold} &&
              !(admission_relaxed() && value === {20'b0, other.threshold}))
            fail($sformatf("[core %0d] THRESHOLD reads %h, expected %0d", cycle, value, active.threshold));
        REG_BANK_DISABLE: begin
          expected = 32'(active.disabled);
          if (value !== expected && !(admission_relaxed() && value === 32'(other.disabled)))
            fail($sformatf("[core %0d] BANK_DISABLE reads %h, expected %h", cycle, value, expected));
        end
        REG_CONTROL:
          if (value !== '0)
            fail($sformatf("[core %0d] CONTROL reads %h, expected 0", cycle, value));
        REG_STATUS:
          if (!status_possible(value))
            fail($sformatf("[core %0d] STATUS reads %h, expected one of%s", cycle, value, status_list()));
        REG_OCCUPANCY:
          if (value[31:12] !== '0 || int'(value[11:0]) < watch_occupancy_min ||
              int'(value[11:0]) > watch_occupancy_max)
            fail($sformatf("[core %0d] OCCUPANCY reads %0d, expected %0d to %0d", cycle, value,
                           watch_occupancy_min, watch_occupancy_max));
        default: begin
          int c = int'(address) - int'(REG_STALL_THRESHOLD);
          if (longint'(value) < watch_low[c] || longint'(value) > count_high[c])
            fail($sformatf("[core %0d] %s reads %0d, expected %0d to %0d", cycle,
                           register_name(address), value, watch_low[c], count_high[c]));
        end
      endcase
    endfunction

    // Register write seen from the core
    function void begin_write(input logic [7:0] address, input logic [31:0] value);
      watch_open = 1'b1;
      watch_reset = in_reset;
      watch_running = !in_reset;
      watch_interrupted = 1'b0;
      case (address)
        REG_THRESHOLD, REG_BANK_DISABLE: begin
          if (!write_open)
            other = active;
          other = with_write(other, address, value);
          write_open = 1'b1;
        end
        REG_CONTROL:
          if (value[0] && !in_reset) begin
            clear_open = 1'b1;
            clear_applied = 1'b0;
            clear_deadline = 32'h7FFF_FFFF;
            clear_begin = cycle;
            clear_answered = 1'b0;
            stall_ended = 1'b0;
            low_since_begin = !ready_before;
          end
        REG_STALL_THRESHOLD, REG_STALL_BANKS, REG_BAD_HANDLE, REG_DOUBLE_FREE: begin
          int c = int'(address) - int'(REG_STALL_THRESHOLD);
          count_tracking[c] = 1'b1;
          count_since[c] = 0;
        end
        default: ;
      endcase
    endfunction

    function config_t with_write(input config_t setting, input logic [7:0] address,
                                 input logic [31:0] value);
      config_t result = setting;
      if (address == REG_THRESHOLD)
        result.threshold = value[11:0];
      else if (address == REG_BANK_DISABLE)
        result.disabled = value[MAX_BANKS-1:0] & MAX_BANKS'((1 << banks) - 1);
      return result;
    endfunction

    // Answer of a write; a lost answer keeps the window open for the repeat
    function void end_write(input logic [7:0] address, input logic [31:0] value,
                            input logic [1:0] status, input bit lost);
      string what = $sformatf("write of %s", register_name(address));
      bit done;
      watch_open = 1'b0;
      if (lost)
        return;
      done = judge_status(what, status, writable(address));
      // A done answer across a reset that began in the window comes from an access made
      // before that reset, which the reset undid. One that began before the window is done.
      if (watch_reset && !in_reset && status == RING_DONE && writable(address) && !watch_interrupted)
        done = 1'b1;
      case (address)
        REG_THRESHOLD, REG_BANK_DISABLE: begin
          if (done) begin
            config_t previous = active;
            active = with_write(active, address, value);
            other = previous;
          end else begin
            other = active;
          end
          write_open = 1'b0;
          admission_relaxed_until = cycle + 2;
          placement_relaxed_until = cycle + 7;
        end
        REG_CONTROL:
          if (clear_open && !clear_applied) begin
            if (done) begin
              clear_deadline = cycle + 16;
              clear_answered = 1'b1;
              if (ready_before && stall_ended)
                judge_stall(1'b0);
            end else begin
              clear_open = 1'b0;
            end
          end
        REG_STALL_THRESHOLD, REG_STALL_BANKS, REG_BAD_HANDLE, REG_DOUBLE_FREE: begin
          int c = int'(address) - int'(REG_STALL_THRESHOLD);
          if (done) begin
            count_high[c] = count_since[c];
            count_low[c] = 0;
            for (int i = late_counts.size() - 1; i >= 0; i--)
              if (late_counts[i].counter == c)
                late_counts.delete(i);
          end
          count_tracking[c] = 1'b0;
        end
        default: ;
      endcase
    endfunction

    // Queries for the tests
    function int effective_threshold();
      return teff(active);
    endfunction

    function int occupied();
      return occupancy;
    endfunction

    function bit quiet();
      return enqueues.size() == 0 && egresses.size() == 0 && frees.size() == 0;
    endfunction

    // Nothing placed or freed from now on, reads aside
    function bit settled();
      return enqueues.size() == 0 && frees.size() == 0;
    endfunction

    function int vectors_pending();
      return enqueues.size();
    endfunction

    function logic [MAX_BANKS-1:0] disabled_banks();
      return active.disabled;
    endfunction
  endclass

endpackage
