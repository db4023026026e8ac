// Deparser and queue manager models
package mdc_tb_traffic_pkg;
  import mdc_tb_pkg::*;

  typedef enum int {
    SHAPE_MIXED,
    SHAPE_THREE,
    SHAPE_ONE,
    SHAPE_EMPTY
  } vector_shape_t;

  // Ingress deparser
  class ingress_source;
    random_source  random;
    int            offer_percent = 0;
    int            queued = 0;
    vector_shape_t shape = SHAPE_MIXED;

    function new(input random_source source);
      random = source;
    endfunction

    function bit offer(output vector_t data, output bitmap_t bitmap);
      data = random.vector();
      case (shape)
        SHAPE_THREE: bitmap = random.bitmap_three();
        SHAPE_ONE:   bitmap = random.bitmap_of(random.range(1, 8));
        SHAPE_EMPTY: bitmap = '0;
        default:     bitmap = random.bitmap();
      endcase
      if (queued > 0) begin
        queued--;
        return 1'b1;
      end
      return random.chance(offer_percent);
    endfunction
  endclass

  typedef struct {
    handle_t handle;
    int      copies;
    int      arrival;
  } pool_entry_t;

  // Queue manager: holds handles and returns copies of them
  class queue_manager;
    random_source random;
    pool_entry_t  pool[$];
    handle_t      stale[$];
    int           multicast_percent = 25;
    int           most_copies = 3;
    bit           force_last = 1'b0;

    function new(input random_source source);
      random = source;
    endfunction

    function void receive(input handle_t handle, input int cycle);
      pool_entry_t entry;
      entry.handle = handle;
      entry.copies = random.chance(multicast_percent) ? random.range(1, most_copies) : 0;
      entry.arrival = cycle;
      pool.push_back(entry);
    endfunction

    // Core reset voids every handle
    function void reset_all();
      pool.delete();
      stale.delete();
    endfunction

    // Store clear: keep the old handles apart to return on purpose
    function void retire_all();
      stale.delete();
      foreach (pool[i])
        stale.push_back(pool[i].handle);
      pool.delete();
    endfunction

    function int size();
      return pool.size();
    endfunction

    // Next copy of an entry, the last one removes it
    function void take(input int index, output handle_t handle, output bit last);
      handle = pool[index].handle;
      last = pool[index].copies == 0 || force_last;
      if (last)
        pool.delete(index);
      else
        pool[index].copies--;
    endfunction

    function bit pick_random(output handle_t handle, output bit last);
      if (pool.size() == 0)
        return 1'b0;
      take(random.below(pool.size()), handle, last);
      return 1'b1;
    endfunction

    // The newest handle, returned as early as allowed
    function bit pick_newest(output handle_t handle, output bit last);
      if (pool.size() == 0)
        return 1'b0;
      take(pool.size() - 1, handle, last);
      return 1'b1;
    endfunction

    function bit pick_oldest(output handle_t handle, output bit last);
      if (pool.size() == 0)
        return 1'b0;
      take(0, handle, last);
      return 1'b1;
    endfunction

    // A handle with no bank in the mask, else any
    function bit pick_avoiding(input int mask, output handle_t handle, output bit last);
      if (pool.size() == 0)
        return 1'b0;
      for (int tries = 0; tries < 16; tries++) begin
        int index = random.below(pool.size());
        if ((handle_banks(pool[index].handle) & mask) == 0) begin
          take(index, handle, last);
          return 1'b1;
        end
      end
      take(random.below(pool.size()), handle, last);
      return 1'b1;
    endfunction

    // Three-chunk handle whose banks overlap the mask most
    function bit find_covering(input int mask, output handle_t handle);
      int best = -1;
      int best_overlap = -1;
      foreach (pool[i]) begin
        int overlap = bits_set(16'(handle_banks(pool[i].handle) & mask));
        if (handle_count(pool[i].handle) == 3 && overlap > best_overlap) begin
          best = i;
          best_overlap = overlap;
        end
      end
      if (best < 0)
        return 1'b0;
      handle = pool[best].handle;
      return 1'b1;
    endfunction

    // Take out a handle for the tests to return themselves
    function bit withdraw(input int index, output handle_t handle);
      if (index >= pool.size())
        return 1'b0;
      handle = pool[index].handle;
      pool.delete(index);
      return 1'b1;
    endfunction
  endclass

endpackage
