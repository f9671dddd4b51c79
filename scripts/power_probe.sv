// Activity counters for the power breakdown

// Count the cycles in which a clock gate passes its clock
module blff_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles = 0;
  longint unsigned open_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable === 1'b1 || test_enable === 1'b1)
      open_cycles <= open_cycles + 1;
  end

  final $display("POWER gate %m %0d %0d", cycles, open_cycles);

endmodule

// Count the accesses of each SRAM port
module blff_sram_probe (
  input logic clk,
  input logic p0_en,
  input logic p0_we,
  input logic p1_en
);

  longint unsigned cycles = 0;
  longint unsigned port0_reads = 0;
  longint unsigned port0_writes = 0;
  longint unsigned port1_reads = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (p0_en === 1'b1 && p0_we === 1'b1)
      port0_writes <= port0_writes + 1;
    if (p0_en === 1'b1 && p0_we !== 1'b1)
      port0_reads <= port0_reads + 1;
    if (p1_en === 1'b1)
      port1_reads <= port1_reads + 1;
  end

  final $display("POWER sram %m %0d %0d %0d %0d", cycles, port0_reads, port0_writes, port1_reads);

endmodule

// The SRAM wrapper of the level, release 1.8's unless the build names another
`ifndef BLFF_SRAM_WRAPPER
`define BLFF_SRAM_WRAPPER blff_sram_512x32
`endif

bind blff_clock_gate blff_gate_probe u_power_probe (.clk(clk), .enable(enable), .test_enable(test_enable));
bind `BLFF_SRAM_WRAPPER blff_sram_probe u_power_probe (.clk(clk), .p0_en(p0_en), .p0_we(p0_we), .p1_en(p1_en));

// Dump the activity into the file named by +activity_file
module blff_activity_dump;

  string file_name;

  initial begin
    if ($value$plusargs("activity_file=%s", file_name)) begin
      $dumpfile(file_name);
      $dumpvars(0, blff_tb.dut);
    end
  end

endmodule

bind blff_tb blff_activity_dump u_activity_dump ();
