// Metadata vector compressor

module mdc #(
  parameter int BANKS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ing_valid,
  input  logic [767:0] ing_data,
  input  logic [23:0]  ing_bitmap,
  output logic         ing_ready,
  output logic         qm_enq_valid,
  output logic [63:0]  qm_enq_handle,
  input  logic         qm_deq_valid,
  input  logic [63:0]  qm_deq_handle,
  input  logic         qm_deq_last,
  output logic         egr_valid,
  output logic [767:0] egr_data,
  output logic [23:0]  egr_bitmap,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                    core_rst_sync_n;
  logic                    ring_rst_sync_n;
  logic                    ing_ready_q;
  logic                    qm_enq_valid_q;
  logic                    egr_valid_q;
  logic                    ring_out_valid_q;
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
  logic [11:0]             threshold;
  logic [BANKS-1:0]        bank_disable;
  logic                    clear_start;
  logic [11:0]             effective_threshold;
  logic                    banks_low;
  logic                    clear_busy;
  logic [11:0]             occupancy;
  logic                    stall_threshold;
  logic                    stall_banks;
  logic                    access_valid;
  logic                    access_write;
  logic [7:0]              access_address;
  logic [31:0]             access_write_data;
  logic [31:0]             access_read_data;
  logic                    access_ok;

  // synchronize each domain's reset
  mdc_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  mdc_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  // Gate the handshake outputs with the synchronized reset, so they fall
  // with the reset and not one edge later.
  assign ing_ready = ing_ready_q & core_rst_sync_n;
  assign qm_enq_valid = qm_enq_valid_q & core_rst_sync_n;
  assign egr_valid = egr_valid_q & core_rst_sync_n;
  assign ring_out_valid = ring_out_valid_q & ring_rst_sync_n;

  // drive the scan outputs low until the chains are stitched
  assign scan_out = '0;

  // pack the ingress vectors
  mdc_pack u_pack (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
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
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .ing_ready           (ing_ready_q),
    .stage_counts        (stage_counts),
    .e4_valid            (e4_valid),
    .e4_count            (e4_count),
    .e4_bitmap           (e4_bitmap),
    .qm_enq_valid        (qm_enq_valid_q),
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

  // store the chunks
  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    mdc_bank u_bank (
      .clk            (core_clk),
      .rst_n          (core_rst_sync_n),
      .scan_en        (scan_en),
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

  // restore the dequeued vectors
  mdc_unpack #(
    .BANKS (BANKS)
  ) u_unpack (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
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
    .egr_valid     (egr_valid_q),
    .egr_data      (egr_data),
    .egr_bitmap    (egr_bitmap)
  );

  // serve the ring and the registers
  mdc_regs #(
    .BANKS (BANKS)
  ) u_regs (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .scan_en             (scan_en),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_write_data   (access_write_data),
    .access_read_data    (access_read_data),
    .access_ok           (access_ok),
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
    .bad_handle          (bad_handle),
    .double_free         (double_free)
  );

  mdc_ring u_ring (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_sync_n),
    .scan_en           (scan_en),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid_q),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_ok         (access_ok)
  );

endmodule
