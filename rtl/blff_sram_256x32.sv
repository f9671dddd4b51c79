// 256x32 two-port SRAM wrapper
module blff_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // port 0, read and write
  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [7:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  // port 1, read only
  input  logic        p1_en,
  input  logic [7:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  // A read on port 1 never meets a write on port 0. The pin registers have no
  // reset, so the check starts once the core reset has cleared the enables.
  assert property (@(posedge clk) disable iff (!rst_n) !(p0_en === 1'b1 && p0_we === 1'b1 && p1_en === 1'b1));

  logic clk0_gated;
  logic clk1_gated;

  // Gate each port's clock with its enable
  // The macro draws its clock pins' power on every edge, selected or not. The
  // enables come from registers, as csb does. In shift the clocks run, so
  // shifting can write the tables.
  blff_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (p0_en),
    .test_enable (scan_en),
    .gated_clk   (clk0_gated)
  );

  blff_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (p1_en),
    .test_enable (scan_en),
    .gated_clk   (clk1_gated)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk0_gated),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'b1111),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (clk1_gated),
    .csb1   (~p1_en),
    .addr1  (p1_addr),
    .dout1  (p1_rdata)
  );

endmodule
