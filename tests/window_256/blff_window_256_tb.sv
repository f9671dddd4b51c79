// Unmapped table words of blff_top_256
`timescale 1ns/1ps

module blff_window_256_tb;

  localparam logic [11:0] STATUS = 12'hA08;
  localparam logic [11:0] UNMAPPED [2] = '{12'hA07, 12'hA0A};
  localparam int UNMAPPED_CYCLES = 2;
  localparam int ACK_LIMIT = 64;
  localparam int POLL_LIMIT = 200;

  // Table windows of the register map
  localparam int WINDOWS = 5;
  localparam logic [11:0] WINDOW_BASE [WINDOWS] = '{12'h000, 12'h200, 12'h400, 12'h600, 12'h800};
  localparam string WINDOW_NAME [WINDOWS] = '{"frequency", "gain 0", "gain 1", "gain 2", "gain 3"};
  // Each high word has its word k - 256 among the low words, so that an alias shows in both.
  localparam int LOW_WORDS [3] = '{0, 44, 255};
  localparam int HIGH_WORDS [3] = '{256, 300, 511};

  // Count checks of the reset, the unmapped addresses and each window
  localparam int EXPECTED_CHECKS = 5 + 10 + 30 * WINDOWS;

  // Ports
  logic        pll_ref_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [13:0] adc_data = '0;
  logic        adc_valid = 1'b0;
  logic        adc_cycle_start = 1'b0;
  logic        clk_out_west;
  logic [15:0] dac_data;
  logic        dac_valid;
  logic        clk_out_east;
  logic        test_clk = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  blff_top dut (
    .pll_ref_clk     (pll_ref_clk),
    .core_rst_n      (core_rst_n),
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_n),
    .reg_req         (reg_req),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .adc_data        (adc_data),
    .adc_valid       (adc_valid),
    .adc_cycle_start (adc_cycle_start),
    .clk_out_west    (clk_out_west),
    .dac_data        (dac_data),
    .dac_valid       (dac_valid),
    .clk_out_east    (clk_out_east),
    .test_clk        (test_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Clocks
  // reg_clk runs slightly slow against the reference, so its phase against
  // clk_core moves from one access to the next.
  initial forever #20.0 pll_ref_clk = ~pll_ref_clk;

  initial begin
    #7.3;
    forever #20.003 reg_clk = ~reg_clk;
  end

  initial forever #25.0 test_clk = ~test_clk;

  // Checks
  int checks = 0;
  int errors = 0;
  int unmapped_cycles = -1;

  task automatic check(input bit ok, input string what);
    checks++;
    if (ok) begin
      $display("check %0d: %s", checks, what);
    end else begin
      errors++;
      $display("check %0d ERROR: %s", checks, what);
    end
  endtask

  // Run one four-phase transfer and count clk_reg cycles from the edge that
  // takes reg_req to the one that raises reg_ack (ACK_LIMIT when none does)
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int cycles);
    @(posedge reg_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    @(posedge reg_clk);
    #1;
    cycles = 0;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(posedge reg_clk);
      #1;
      cycles++;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    for (int edges = 0; reg_ack !== 1'b0 && edges < ACK_LIMIT; edges++) begin
      @(posedge reg_clk);
      #1;
    end
    if (reg_ack !== 1'b0) begin
      errors++;
      $display("ERROR reg_ack still %b %0d cycles after reg_req fell at 0x%03h", reg_ack, ACK_LIMIT, address);
    end
  endtask

  function automatic logic [31:0] word_data(input int window, input int word);
    return {4'hB, 4'(window), 8'h5A, 16'(word)};
  endfunction

  // Read STATUS, and clear the refused bit when it is set
  task automatic read_status(output logic [31:0] status);
    logic [31:0] discard;
    int cycles;
    access(1'b0, STATUS, '0, status, cycles);
    if (status[2] === 1'b1)
      access(1'b1, STATUS, 32'h4, discard, cycles);
  endtask

  // Check the access before as not refused
  task automatic check_not_refused(input string what);
    logic [31:0] status;
    read_status(status);
    check(status[2] === 1'b0, $sformatf("%s: not refused (STATUS 0x%08h)", what, status));
  endtask

  // Access an unmapped address and hold it to two cycles
  task automatic unmapped_access(input bit write, input logic [11:0] address);
    logic [31:0] read_data;
    int cycles;
    string what;
    what = $sformatf("%s of unmapped 0x%03h", write ? "write" : "read", address);
    access(write, address, 32'hDEAD_BEEF, read_data, cycles);
    if (unmapped_cycles < 0)
      unmapped_cycles = cycles;
    check(cycles == UNMAPPED_CYCLES && cycles == unmapped_cycles,
      $sformatf("%s: acknowledged in %0d clk_reg cycles, expected %0d", what, cycles, UNMAPPED_CYCLES));
    if (!write)
      check(read_data === '0, $sformatf("%s: read 0x%08h, expected 0", what, read_data));
    check_not_refused(what);
  endtask

  // Access word WORD of window WINDOW and check it as the depth of 256 words gives
  task automatic window_access(input bit write, input int window, input int word);
    logic [31:0] read_data;
    logic [31:0] expected;
    int cycles;
    string what;
    what = $sformatf("%s word %0d %s", WINDOW_NAME[window], word, write ? "write" : "read");
    access(write, WINDOW_BASE[window] + 12'(word), word_data(window, word), read_data, cycles);

    // Hold words past the depth to the unmapped address's cycles
    if (word >= 256)
      check(cycles == unmapped_cycles && cycles == UNMAPPED_CYCLES,
        $sformatf("%s: acknowledged in %0d clk_reg cycles, unmapped 0x%03h took %0d", what, cycles,
          UNMAPPED[0], unmapped_cycles));
    else
      check(cycles < ACK_LIMIT, $sformatf("%s: acknowledged in %0d clk_reg cycles", what, cycles));

    // Check read data
    if (!write) begin
      expected = word >= 256 ? '0 : word_data(window, word);
      if (word >= 256 && read_data === word_data(window, word))
        check(1'b0, $sformatf("%s: read 0x%08h, the value written there, expected 0", what, read_data));
      else
        check(read_data === expected, $sformatf("%s: read 0x%08h, expected 0x%08h", what, read_data, expected));
    end

    check_not_refused(what);
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] read_data;
    int cycles;
    int polls;

    // Reset both domains
    repeat (4) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    // Wait for the lock at the reset divider
    polls = 0;
    do begin
      access(1'b0, STATUS, '0, status, cycles);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    check(status[0] === 1'b1, $sformatf("PLL locked after %0d STATUS reads", polls));

    // Access a table in the core reset
    // The refusal must show in STATUS bit 2, so that the checks below can tell it from an unmapped answer.
    access(1'b0, WINDOW_BASE[0], '0, read_data, cycles);
    check(cycles == UNMAPPED_CYCLES && read_data === '0,
      $sformatf("frequency word 0 read in the core reset: %0d clk_reg cycles, read 0x%08h", cycles, read_data));
    read_status(status);
    check(status[2] === 1'b1, $sformatf("read in the core reset refused (STATUS 0x%08h)", status));
    access(1'b0, STATUS, '0, status, cycles);
    check(status[2] === 1'b0, $sformatf("refused bit cleared (STATUS 0x%08h)", status));

    // Release the core and wait for it to be ready
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      access(1'b0, STATUS, '0, status, cycles);
      polls++;
    end while (status[1] !== 1'b1 && polls < POLL_LIMIT);
    check(status[1] === 1'b1, $sformatf("core ready after %0d STATUS reads", polls));

    // Measure unmapped addresses
    foreach (UNMAPPED[i]) begin
      unmapped_access(1'b0, UNMAPPED[i]);
      unmapped_access(1'b1, UNMAPPED[i]);
    end

    // Write, then read, each window
    for (int window = 0; window < WINDOWS; window++) begin
      $display("window %s at 0x%03h", WINDOW_NAME[window], WINDOW_BASE[window]);
      foreach (LOW_WORDS[i])
        window_access(1'b1, window, LOW_WORDS[i]);
      foreach (HIGH_WORDS[i])
        window_access(1'b1, window, HIGH_WORDS[i]);
      foreach (HIGH_WORDS[i])
        window_access(1'b0, window, HIGH_WORDS[i]);
      foreach (LOW_WORDS[i])
        window_access(1'b0, window, LOW_WORDS[i]);
    end

    if (checks != EXPECTED_CHECKS) begin
      errors++;
      $display("ERROR %0d checks run, expected %0d", checks, EXPECTED_CHECKS);
    end
    if (errors == 0)
      $display("window-256: %0d checks, PASS", checks);
    else
      $error("window-256: %0d checks, %0d failed, FAIL", checks, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #2_000_000;
    $error("window-256: time-out after %0d checks, FAIL", checks);
    $finish;
  end

endmodule
