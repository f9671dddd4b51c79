// Drive status hold at the maximum
`timescale 1ns/1ps

module blff_drive_status_tb;
  import blff_pkg::*;

  localparam int COUNT_MAX = 24'hFF_FFFF;

  logic                                        clk = 1'b0;
  logic                                        rst_in_n = 1'b0;
  logic [NUM_HARMONICS-1:0][CONTRIB_WIDTH-1:0] contrib_data = '0;
  logic                                        contrib_valid = 1'b0;
  logic [DRIVE_WIDTH-1:0]                      dac_data;
  logic                                        dac_valid;
  logic                                        clear_count = 1'b0;
  logic                                        clear_high = 1'b0;
  logic                                        clear_low = 1'b0;
  logic [25:0]                                 drive_status;
  int                                          errors = 0;
  int                                          checks = 0;

  blff_drive_summer dut (
    .clk           (clk),
    .rst_in_n      (rst_in_n),
    .test_mode     (1'b0),
    .contrib_data  (contrib_data),
    .contrib_valid (contrib_valid),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .clear_count   (clear_count),
    .clear_high    (clear_high),
    .clear_low     (clear_low),
    .drive_status  (drive_status)
  );

  always #5 clk = ~clk;

  task automatic expect_status(input logic [25:0] value, input string what);
    checks++;
    if (drive_status !== value) begin
      errors++;
      $display("ERROR %s: DRIVE_STATUS %h, expected %h", what, drive_status, value);
    end else begin
      $display("%s: DRIVE_STATUS %h", what, drive_status);
    end
  endtask

  // Every word clips above: four contributions of 16384
  task automatic clip_above(input int words);
    for (int j = 0; j < NUM_HARMONICS; j++)
      contrib_data[j] = CONTRIB_WIDTH'(16384);
    repeat (words) @(posedge clk);
    #1;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    #1;
    rst_in_n = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    expect_status('0, "after reset");

    // Count every word up to the maximum and hold there
    // The first clipped word lands one edge after the landing register takes it.
    $display("counting %0d clipped words", COUNT_MAX + 100);
    clip_above(COUNT_MAX + 101);
    expect_status({2'b01, 24'(COUNT_MAX)}, "held at the maximum");

    // A clear that meets a clipped word counts that word
    clear_count = 1'b1;
    @(posedge clk);
    #1;
    clear_count = 1'b0;
    expect_status({2'b01, 24'd1}, "clear at the maximum with a clipped word");
    repeat (9) @(posedge clk);
    #1;
    expect_status({2'b01, 24'd10}, "counting again");

    if (errors == 0)
      $display("drive status hold: %0d checks, PASS", checks);
    else
      $error("drive status hold: %0d of %0d checks failed, FAIL", errors, checks);
    $finish;
  end

  // Watchdog
  initial begin
    #200_000_000;
    $error("drive status hold: time-out, FAIL");
    $finish;
  end

endmodule
