// Two short scan chains, one flip-flop behind a clock gate that stays shut in shift
module mdc (core_clk,
    core_rst_n,
    ring_clk,
    ring_rst_n,
    ing_valid,
    ing_data,
    ing_bitmap,
    ing_ready,
    qm_enq_valid,
    qm_enq_handle,
    qm_deq_valid,
    qm_deq_handle,
    qm_deq_last,
    egr_valid,
    egr_data,
    egr_bitmap,
    ring_in_valid,
    ring_in_data,
    ring_out_valid,
    ring_out_data,
    scan_en,
    scan_mode,
    scan_in,
    scan_out);
 input core_clk;
 input core_rst_n;
 input ring_clk;
 input ring_rst_n;
 input ing_valid;
 input [767:0] ing_data;
 input [23:0] ing_bitmap;
 output ing_ready;
 output qm_enq_valid;
 output [63:0] qm_enq_handle;
 input qm_deq_valid;
 input [63:0] qm_deq_handle;
 input qm_deq_last;
 output egr_valid;
 output [767:0] egr_data;
 output [23:0] egr_bitmap;
 input ring_in_valid;
 input [31:0] ring_in_data;
 output ring_out_valid;
 output [31:0] ring_out_data;
 input scan_en;
 input scan_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 wire low;
 wire gated_clk;
 wire chain0_0;
 wire chain0_1;
 wire chain0_1_buffered;
 wire chain0_2;
 wire chain1_0;
 wire chain1_1;
 wire chain1_1_inverted;
 wire chain1_2;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 SDFHx1_ASAP7_75t_R \chain0.stage0  (.CLK(core_clk),
    .QN(chain0_0),
    .D(ing_valid),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \chain0.stage1  (.CLK(core_clk),
    .QN(chain0_1),
    .D(ing_valid),
    .SE(scan_en),
    .SI(chain0_0));
 BUFx2_ASAP7_75t_R chain0_buffer (.A(chain0_1),
    .Y(chain0_1_buffered));
 SDFHx1_ASAP7_75t_R \chain0.stage2  (.CLK(core_clk),
    .QN(chain0_2),
    .D(ing_valid),
    .SE(scan_en),
    .SI(chain0_1_buffered));
 ICGx1_ASAP7_75t_R chain1_gate (.CLK(ring_clk),
    .ENA(low),
    .SE(low),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R \chain1.stage0  (.CLK(ring_clk),
    .QN(chain1_0),
    .D(ring_in_valid),
    .SE(scan_en),
    .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_R \chain1.stage1  (.CLK(gated_clk),
    .QN(chain1_1),
    .D(ring_in_valid),
    .SE(scan_en),
    .SI(chain1_0));
 INVx1_ASAP7_75t_R chain1_inverter (.A(chain1_1),
    .Y(chain1_1_inverted));
 SDFHx1_ASAP7_75t_R \chain1.stage2  (.CLK(ring_clk),
    .QN(chain1_2),
    .D(ring_in_valid),
    .SE(scan_en),
    .SI(chain1_1_inverted));
 assign scan_out[0] = chain0_2;
 assign scan_out[1] = chain1_2;
 assign scan_out[15:2] = 14'b0;
 assign ing_ready = low;
 assign qm_enq_valid = low;
 assign qm_enq_handle = 64'b0;
 assign egr_valid = low;
 assign egr_data = 768'b0;
 assign egr_bitmap = 24'b0;
 assign ring_out_valid = low;
 assign ring_out_data = 32'b0;
endmodule
