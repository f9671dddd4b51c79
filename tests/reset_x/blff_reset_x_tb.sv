// Four-state reset testbench
`timescale 1ns/1ps

module blff_reset_x_tb;

  localparam realtime REF_PERIOD = 40ns;
  localparam realtime REG_PERIOD = 39.7ns;
  localparam realtime TEST_PERIOD = 50ns;
  localparam int ACK_TIMEOUT = 64;
  localparam int READY_TIMEOUT = 400;
  localparam int CORE_CYCLES = 400;

  localparam logic [11:0] CTRL = 12'hA00;
  localparam logic [11:0] HARMONIC = 12'hA01;
  localparam logic [11:0] DRIVE_STATUS = 12'hA06;
  localparam logic [11:0] STATUS = 12'hA08;
  localparam logic [11:0] PLL_CTRL = 12'hA09;

  logic        pll_ref_clk;
  logic        core_rst_n;
  logic        reg_clk;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic [13:0] adc_data;
  logic        adc_valid;
  logic        adc_cycle_start;
  wire         clk_out_west;
  wire  [15:0] dac_data;
  wire         dac_valid;
  wire         clk_out_east;
  logic        test_clk;
  logic        test_mode;
  logic        scan_en;
  logic [19:0] scan_in;
  wire  [19:0] scan_out;

  blff_top dut (.*);

  // clocks, reg_clk asynchronous to the reference
  initial begin
    pll_ref_clk = 1'b0;
    forever #(REF_PERIOD / 2) pll_ref_clk = ~pll_ref_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #7ns;
    forever #(REG_PERIOD / 2) reg_clk = ~reg_clk;
  end

  initial begin
    test_clk = 1'b0;
    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;
  end

  // checker state
  int    errors;
  int    checks;
  bit    core_ready;
  bit    clocks_locked;
  int    core_cycles;
  int    west_edges;
  int    east_edges;

  task automatic fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("reset X: %t: %s", $realtime, text);
    end
  endtask

  // Check the register port at every falling reg_clk edge after time 0: the reset is
  // asserted at time 0, so the port must be known throughout.
  always @(negedge reg_clk) begin
    if ($realtime > 0) begin
      checks++;
      if ($isunknown(reg_ack)) begin
        fail("reg_ack unknown");
      end
      if (reg_ack === 1'b0 && reg_rdata !== 32'h0) begin
        fail($sformatf("reg_rdata %h while reg_ack is low", reg_rdata));
      end
    end
  end

  // Check the drive at every clk_core cycle once locked, and at every 10 ns before: the
  // core reset is asserted without a clock, so the drive is 0 from the start.
  always #10ns begin
    if (!clocks_locked) begin
      checks++;
      if (dac_data !== 16'h0 || dac_valid !== 1'b0) begin
        fail($sformatf("dac_data %h, dac_valid %b in the core reset", dac_data, dac_valid));
      end
    end
  end

  always @(negedge clk_out_east) begin
    if (clocks_locked) begin
      checks++;
      core_cycles++;
      if ($isunknown({dac_data, dac_valid})) begin
        fail($sformatf("dac_data %h, dac_valid %b unknown", dac_data, dac_valid));
      end else if (dac_data !== 16'h0) begin
        fail($sformatf("dac_data %h without a ramp", dac_data));
      end
      if (core_ready && core_cycles > 20 && $isunknown(scan_out)) begin
        fail($sformatf("scan_out %h unknown", scan_out));
      end
    end
  end

  // check the forwarded clocks once the PLL has locked
  always @(clk_out_west) begin
    west_edges++;
    if (clocks_locked && $isunknown(clk_out_west)) begin
      fail("clk_out_west unknown");
    end
  end

  always @(clk_out_east) begin
    east_edges++;
    if (clocks_locked && $isunknown(clk_out_east)) begin
      fail("clk_out_east unknown");
    end
  end

  // one four-phase access
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_addr = address;
    reg_we = write;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %h", address));
    end
    read_data = reg_rdata;
    if ($isunknown(read_data)) begin
      fail($sformatf("read data %h unknown at address %h", read_data, address));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    reg_addr = 'x;
    reg_wdata = 'x;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value);
    logic [31:0] data;
    access(1'b0, address, 32'h0, data);
    $display("reset X: read %h = %h", address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("address %h reads %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  // sequence
  logic [31:0] data;

  initial begin
    errors = 0;
    checks = 0;
    core_ready = 1'b0;
    clocks_locked = 1'b0;
    core_cycles = 0;
    west_edges = 0;
    east_edges = 0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 'x;
    reg_wdata = 'x;
    adc_data = 14'h0;
    adc_valid = 1'b0;
    adc_cycle_start = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("reset X: both resets asserted from an unknown start");

    // release the register port's reset clear of a reg_clk edge
    #400ns;
    reg_rst_n = 1'b1;
    $display("reset X: reg_rst_n released");
    repeat (3) @(negedge reg_clk);

    // a core access while the core is in reset is refused
    expect_read(CTRL, 32'hFFFF_FFFF, 32'h0);
    expect_read(PLL_CTRL, 32'hFFFF_FFFF, 32'h0000_0301);

    // release the core reset, then wait for the lock and the core
    core_rst_n = 1'b1;
    $display("reset X: core_rst_n released");
    for (int poll = 0; poll < READY_TIMEOUT && !core_ready; poll++) begin
      access(1'b0, STATUS, 32'h0, data);
      core_ready = data[1];
      if (data[0] === 1'b1 && !clocks_locked) begin
        clocks_locked = 1'b1;
        $display("reset X: STATUS shows the PLL locked");
      end
    end
    if (core_ready) begin
      $display("reset X: STATUS shows the core ready");
    end else begin
      fail("core never ready");
    end

    // registers after reset
    expect_read(STATUS, 32'h7, 32'h7);
    expect_read(CTRL, 32'hFFFF_FFFF, 32'h0);
    expect_read(HARMONIC, 32'hFFFF_FFFF, 32'h0000_4321);
    expect_read(DRIVE_STATUS, 32'hFFFF_FFFF, 32'h0);
    access(1'b1, CTRL, 32'hF, data);
    expect_read(CTRL, 32'hFFFF_FFFF, 32'hF);

    // run samples without a trigger, so every drive word stays 0
    @(negedge clk_out_west);
    adc_valid = 1'b1;
    for (int cycle = 0; cycle < CORE_CYCLES; cycle++) begin
      adc_data = $urandom();
      @(negedge clk_out_west);
    end
    if (dac_valid !== 1'b1) begin
      fail("dac_valid not high after valid samples");
    end
    if (west_edges < 2 * CORE_CYCLES || east_edges < 2 * CORE_CYCLES) begin
      fail($sformatf("forwarded clocks gave %0d and %0d edges", west_edges, east_edges));
    end

    // no drive word clipped
    expect_read(DRIVE_STATUS, 32'hFFFF_FFFF, 32'h0);

    if (errors == 0 && checks > 0) begin
      $display("reset X: %0d checks, %0d core cycles, PASS", checks, core_cycles);
    end else begin
      $error("reset X: %0d of %0d checks failed, FAIL", errors, checks);
    end
    $finish;
  end

  // stop a run that hangs
  initial begin
    #2ms;
    $error("reset X: time-out, FAIL");
    $finish;
  end

endmodule
