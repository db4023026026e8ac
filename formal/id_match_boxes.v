// Black boxes for the ID match proof

// The proof cuts every instance of these cells into inputs and outputs, so
// only their pins are needed.
(* blackbox *)
module fakeram7_256x256 (
  output [255:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [255:0] wd_in,
  input          clk,
  input          ce_in
);
endmodule

(* blackbox *)
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  CLK,
  input  ENA,
  input  SE
);
endmodule

(* blackbox *)
module DFFASRHQNx1_ASAP7_75t_R (
  output QN,
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN
);
endmodule
