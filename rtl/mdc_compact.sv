// Compaction shift stage

module mdc_compact #(
  parameter int SHIFT = 1
) (
  input  logic [23:0]  move,
  input  logic [767:0] data_in,
  output logic [767:0] data_out
);

  // take the container SHIFT slots above when it moves
  for (genvar p = 0; p < 24; p++) begin : gen_slot
    if (p + SHIFT < 24) begin : gen_shift
      assign data_out[32*p +: 32] = move[p + SHIFT] ? data_in[32*(p + SHIFT) +: 32] : data_in[32*p +: 32];
    end else begin : gen_keep
      assign data_out[32*p +: 32] = data_in[32*p +: 32];
    end
  end

endmodule
