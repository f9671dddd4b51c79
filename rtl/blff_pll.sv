// PLL black box
module blff_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [5:0] fb_div,
  output logic       clk_out,
  output logic       locked
);
endmodule
