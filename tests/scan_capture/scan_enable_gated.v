// Scan flops with one scan enable taken through logic
module scan_enable_gated (clk, scan_en, test_mode, d, scan_in, q);

  input clk;
  input scan_en;
  input test_mode;
  input d;
  input scan_in;
  output q;

  wire scan_en_buffered;
  wire scan_en_gated;
  wire stage;

  sky130_fd_sc_hd__buf_2 enable_buffer (
    .A(scan_en),
    .X(scan_en_buffered)
  );

  sky130_fd_sc_hd__and2_1 enable_gate (
    .A(scan_en),
    .B(test_mode),
    .X(scan_en_gated)
  );

  sky130_fd_sc_hd__sdfxtp_1 first (
    .CLK(clk),
    .D(d),
    .SCD(scan_in),
    .SCE(scan_en_buffered),
    .Q(stage)
  );

  sky130_fd_sc_hd__sdfxtp_1 second (
    .CLK(clk),
    .D(d),
    .SCD(stage),
    .SCE(scan_en_gated),
    .Q(q)
  );

endmodule
