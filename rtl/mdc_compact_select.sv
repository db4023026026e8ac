// Network stage selects

module mdc_compact_select (
  input  logic [23:0]      bitmap,
  output logic [4:0][23:0] move
);

  logic [5:0][23:0][4:0] block_zeros;
  logic [23:0][4:0]      zeros_below;

  // count zeros per power-of-two block in a Sklansky prefix
  for (genvar i = 0; i < 24; i++) begin : gen_leaf
    assign block_zeros[0][i] = {4'b0, ~bitmap[i]};
  end

  for (genvar l = 0; l < 5; l++) begin : gen_level
    for (genvar i = 0; i < 24; i++) begin : gen_slot
      if (((i >> l) & 1) == 1) begin : gen_add
        assign block_zeros[l + 1][i] = block_zeros[l][i] + block_zeros[l][((i >> l) << l) - 1];
      end else begin : gen_pass
        assign block_zeros[l + 1][i] = block_zeros[l][i];
      end
    end
  end

  assign zeros_below[0] = '0;

  for (genvar q = 1; q < 24; q++) begin : gen_below
    assign zeros_below[q] = block_zeros[5][q - 1];
  end

  // Stage k moves slot q by 2^k when bit k of the zeros below q is set. Invalid containers
  // move too but never land on a valid one, so no select needs the valid bit or waits on an
  // earlier stage.
  for (genvar k = 0; k < 5; k++) begin : gen_stage
    for (genvar q = 0; q < 24; q++) begin : gen_slot
      assign move[k][q] = zeros_below[q][k];
    end
  end

endmodule
