// Top whose admission flag has no reset

module mdc (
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

  logic [2:0] pending_q;
  logic       ready_q;

  // The count has no reset, so it stays unknown from power-up.
  always_ff @(posedge core_clk) begin
    pending_q <= pending_q + 3'(ing_valid && ready_q) - 3'(qm_deq_valid);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ready_q <= 1'b0;
    else
      ready_q <= pending_q != 3'd7;
  end

  assign ing_ready = ready_q;
  assign qm_enq_valid = 1'b0;
  assign qm_enq_handle = '0;
  assign egr_valid = 1'b0;
  assign egr_data = '0;
  assign egr_bitmap = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign scan_out = '0;

endmodule
