// Expansion network

module mdc_expand (
  input  logic [23:0]  bitmap,
  input  logic [767:0] packed_data,
  output logic [767:0] slot_data
);

  logic [4:0][23:0]  move;
  logic [5:0][767:0] level;

  mdc_compact_select u_select (
    .bitmap (bitmap),
    .move   (move)
  );

  // undo the compaction shifts, 16 first
  assign level[5] = packed_data;

  for (genvar k = 4; k >= 0; k--) begin : gen_stage
    localparam int SPAN = 1 << k;

    for (genvar p = 0; p < 24; p++) begin : gen_slot
      if (p >= SPAN) begin : gen_shift
        assign level[k][32*p +: 32] = move[k][p] ? level[k + 1][32*(p - SPAN) +: 32] : level[k + 1][32*p +: 32];
      end else begin : gen_keep
        assign level[k][32*p +: 32] = level[k + 1][32*p +: 32];
      end
    end
  end

  // zero the invalid slots
  for (genvar p = 0; p < 24; p++) begin : gen_clear
    assign slot_data[32*p +: 32] = level[0][32*p +: 32] & {32{bitmap[p]}};
  end

endmodule
