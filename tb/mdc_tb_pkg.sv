// Testbench definitions
package mdc_tb_pkg;

  localparam int MAX_BANKS = 10;
  localparam int ROWS = 256;
  localparam int LATENCY = 5;
  localparam int PENDING_VECTORS = 5;
  localparam int MIN_ENABLED = 6;
  localparam int RING_ANSWER_CYCLES = 40;
  localparam logic [15:0] ID_CODE = 16'h4D44;
  localparam logic [7:0] ID_VERSION = 8'h01;

  typedef logic [63:0]  handle_t;
  typedef logic [767:0] vector_t;
  typedef logic [23:0]  bitmap_t;

  // register addresses
  localparam logic [7:0] REG_ID              = 8'h00;
  localparam logic [7:0] REG_THRESHOLD       = 8'h01;
  localparam logic [7:0] REG_BANK_DISABLE    = 8'h02;
  localparam logic [7:0] REG_CONTROL         = 8'h03;
  localparam logic [7:0] REG_STATUS          = 8'h04;
  localparam logic [7:0] REG_OCCUPANCY       = 8'h05;
  localparam logic [7:0] REG_STALL_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_STALL_BANKS     = 8'h07;
  localparam logic [7:0] REG_BAD_HANDLE      = 8'h08;
  localparam logic [7:0] REG_DOUBLE_FREE     = 8'h09;

  // ring command status
  localparam logic [1:0] RING_REQUEST  = 2'd0;
  localparam logic [1:0] RING_DONE     = 2'd1;
  localparam logic [1:0] RING_FAILED   = 2'd2;
  localparam logic [1:0] RING_RESERVED = 2'd3;

  // counter numbers in the model
  localparam int CNT_STALL_THRESHOLD = 0;
  localparam int CNT_STALL_BANKS     = 1;
  localparam int CNT_BAD_HANDLE      = 2;
  localparam int CNT_DOUBLE_FREE     = 3;

  // expected egress kinds
  typedef enum int {
    EGR_NONE,
    EGR_VECTOR,
    EGR_ZERO,
    EGR_VECTOR_OR_ZERO,
    EGR_STORED
  } egress_kind_t;

  // Failure count of the run
  int failures = 0;

  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction

  function automatic int ones(input bitmap_t bitmap);
    int n = 0;
    for (int i = 0; i < 24; i++)
      n += int'(bitmap[i]);
    return n;
  endfunction

  function automatic int chunks_for(input bitmap_t bitmap);
    int n = ones(bitmap);
    return (n == 0) ? 1 : (n + 7) / 8;
  endfunction

  // Valid container of the given rank in slot order, as packed into the chunks
  function automatic logic [31:0] packed_container(input vector_t data, input bitmap_t bitmap,
                                                   input int position);
    int n = 0;
    for (int i = 0; i < 24; i++)
      if (bitmap[i]) begin
        if (n == position)
          return data[32*i +: 32];
        n++;
      end
    return '0;
  endfunction

  function automatic vector_t slot_mask(input bitmap_t bitmap);
    vector_t mask = '0;
    for (int i = 0; i < 24; i++)
      if (bitmap[i])
        mask[32*i +: 32] = 32'hFFFF_FFFF;
    return mask;
  endfunction

  // handle fields
  function automatic int handle_count(input handle_t handle);
    return int'(handle[25:24]);
  endfunction

  function automatic int handle_bank(input handle_t handle, input int k);
    return int'(handle[26 + 12*k +: 4]);
  endfunction

  function automatic int handle_row(input handle_t handle, input int k);
    return int'(handle[30 + 12*k +: 8]);
  endfunction

  function automatic int handle_generation(input handle_t handle);
    return int'(handle[63:62]);
  endfunction

  function automatic bitmap_t handle_bitmap(input handle_t handle);
    return handle[23:0];
  endfunction

  function automatic handle_t make_handle(input int generation, input int count,
                                          input bitmap_t bitmap,
                                          input int bank0, input int row0,
                                          input int bank1, input int row1,
                                          input int bank2, input int row2);
    handle_t handle = '0;
    handle[63:62] = 2'(generation);
    handle[61:54] = 8'(row2);
    handle[53:50] = 4'(bank2);
    handle[49:42] = 8'(row1);
    handle[41:38] = 4'(bank1);
    handle[37:30] = 8'(row0);
    handle[29:26] = 4'(bank0);
    handle[25:24] = 2'(count);
    handle[23:0]  = bitmap;
    return handle;
  endfunction

  // Zero the chunk fields at and above the count
  function automatic handle_t canonical_handle(input handle_t handle);
    handle_t result = handle;
    for (int k = handle_count(handle); k < 3; k++) begin
      result[26 + 12*k +: 4] = '0;
      result[30 + 12*k +: 8] = '0;
    end
    return result;
  endfunction

  // Banks named by the chunks below the count
  function automatic int handle_banks(input handle_t handle);
    int mask = 0;
    for (int k = 0; k < handle_count(handle); k++)
      mask |= 1 << handle_bank(handle, k);
    return mask;
  endfunction

  // usable capacity for E enabled banks
  function automatic int capacity_for(input int enabled);
    return (enabled >= MIN_ENABLED) ? (enabled - PENDING_VECTORS) * (ROWS - PENDING_VECTORS) : 0;
  endfunction

  function automatic int bits_set(input logic [15:0] mask);
    int n = 0;
    for (int i = 0; i < 16; i++)
      n += int'(mask[i]);
    return n;
  endfunction

  function automatic logic [31:0] ring_command(input logic [1:0] status, input bit write,
                                               input int hops, input logic [7:0] address);
    logic [31:0] word = '0;
    word[31:30] = status;
    word[29]    = write;
    word[23:16] = 8'(hops);
    word[7:0]   = address;
    return word;
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address)
      REG_ID:              return "ID";
      REG_THRESHOLD:       return "THRESHOLD";
      REG_BANK_DISABLE:    return "BANK_DISABLE";
      REG_CONTROL:         return "CONTROL";
      REG_STATUS:          return "STATUS";
      REG_OCCUPANCY:       return "OCCUPANCY";
      REG_STALL_THRESHOLD: return "STALL_THRESHOLD";
      REG_STALL_BANKS:     return "STALL_BANKS";
      REG_BAD_HANDLE:      return "BAD_HANDLE";
      REG_DOUBLE_FREE:     return "DOUBLE_FREE";
      default:             return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  // Seeded generator, the same in every simulator
  class random_source;
    local longint unsigned state;

    function new(input longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 64'h1;
    endfunction

    function longint unsigned next64();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned next32();
      longint unsigned value = next64();
      return value[63:32];
    endfunction

    function int below(input int limit);
      if (limit <= 1)
        return 0;
      return int'(next32() % limit);
    endfunction

    function int range(input int low, input int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(input int percent);
      return below(100) < percent;
    endfunction

    function vector_t vector();
      vector_t data;
      for (int i = 0; i < 24; i++)
        data[32*i +: 32] = next32();
      return data;
    endfunction

    // Bitmap with exactly n valid containers
    function bitmap_t bitmap_of(input int n);
      bitmap_t bitmap = '0;
      int placed = 0;
      while (placed < n) begin
        int slot = below(24);
        if (!bitmap[slot]) begin
          bitmap[slot] = 1'b1;
          placed++;
        end
      end
      return bitmap;
    endfunction

    // Mix of empty, full, chunk edges and random bitmaps
    function bitmap_t bitmap();
      int pick = below(100);
      if (pick < 6)
        return '0;
      if (pick < 12)
        return '1;
      if (pick < 20)
        return bitmap_of(8);
      if (pick < 28)
        return bitmap_of(16);
      if (pick < 36)
        return bitmap_of(17);
      if (pick < 44)
        return bitmap_of(range(1, 7));
      if (pick < 60)
        return bitmap_of(range(9, 15));
      if (pick < 76)
        return bitmap_of(range(18, 23));
      return bitmap_t'(next32());
    endfunction

    // Bitmap that needs three chunks
    function bitmap_t bitmap_three();
      return bitmap_of(range(17, 24));
    endfunction
  endclass

endpackage
