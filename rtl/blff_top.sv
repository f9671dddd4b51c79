// Haapsalu-BLFF top
module blff_top
  import blff_pkg::*;
(
  // PLL reference and resets, north
  input  logic        pll_ref_clk,
  input  logic        core_rst_n,

  // register port, north
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // converter interface, west
  input  logic [13:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_cycle_start,
  output logic        clk_out_west,

  // DAC interface, east
  output logic [15:0] dac_data,
  output logic        dac_valid,
  output logic        clk_out_east,

  // test, south
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);
endmodule
