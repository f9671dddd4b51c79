// SEQ_STATUS around a trigger
`timescale 1ns/1ps

module blff_seq_status_tb;

  localparam logic [11:0] SCHEDULE = 12'hA02;
  localparam logic [11:0] SEQ_STATUS = 12'hA05;
  localparam logic [11:0] STATUS = 12'hA08;

  // BP_LAST at its reset value and SEG_SHIFT 4
  localparam logic [31:0] SCHEDULE_VALUE = 32'h01FF_0004;
  localparam int SEG_SHIFT = 4;
  localparam int BP_LAST = 511;
  localparam int LOAD_SAMPLES = 16;

  // Trials in samples. Each starts with a held level, which is a trigger and
  // then sets START_HELD, and ends with the trigger under test in segment 2
  // of the ramp that the level started. Back-to-back reads come every 27 or
  // 30 samples, so each trial is longer than the last by a pseudo-random 0
  // to 30 samples, and the reads take every phase against the trigger.
  localparam int TRIALS = 240;
  localparam int TRIAL_SAMPLES = 121;
  localparam int TRIAL_SPREAD = 31;
  localparam int LEVEL_SAMPLES = 4;
  localparam int TRIGGER_DELAY = 56;
  localparam int PLAN_LEAD = 40;

  // Edges t against the trigger at sample n_T
  localparam int WINDOW_FIRST = -6;
  localparam int WINDOW_LAST = 24;
  localparam int CHECK_FIRST = -30;
  localparam int CHECK_LAST = 40;
  localparam int OFFSETS = CHECK_LAST - CHECK_FIRST + 1;
  localparam int LOAD_FIRST = 2;
  localparam int LOAD_LAST = 17;
  localparam int MIN_RUNNING_TRIGGERS = 3;

  localparam int ACK_LIMIT = 64;
  localparam int POLL_LIMIT = 200;
  localparam int PRINT_LIMIT = 20;
  localparam realtime COINCIDENCE = 0.01;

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
  // clk_core moves from one read to the next.
  initial forever #20.0 pll_ref_clk = ~pll_ref_clk;

  initial begin
    #7.3;
    forever #20.003 reg_clk = ~reg_clk;
  end

  initial forever #25.0 test_clk = ~test_clk;

  // Trial plan
  int plan_base = -1;
  int plan_end = -1;
  int level_at [TRIALS];
  int trigger_at [TRIALS];
  bit cycle_start_plan [];

  function automatic bit planned_start(input int sample);
    if (plan_base < 0 || sample < plan_base || sample >= plan_end)
      return 1'b0;
    return cycle_start_plan[sample - plan_base];
  endfunction

  // Number the clk_core edges at the west pins and drive the converter
  // Sample n is the word at edge n, so sample n + 1 is driven just after edge n.
  int edge_count = -1;
  realtime edge_time [$];

  initial forever begin
    @(posedge clk_out_west);
    edge_time.push_back($realtime);
    edge_count++;
    #1;
    adc_valid = 1'b1;
    adc_cycle_start = planned_start(edge_count + 1);
  end

  // Checks
  int checks = 0;
  int errors = 0;
  int printed = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (printed < PRINT_LIMIT)
        $display("check %0d ERROR: %s", checks, what);
      else if (printed == PRINT_LIMIT)
        $display("check %0d ERROR: more errors follow, not printed", checks);
      printed++;
    end
  endtask

  // Run one four-phase transfer. cycles counts clk_reg edges from the one
  // that takes reg_req to the one that raises reg_ack, and pass_time is the
  // edge two after the first, at which the port passes the request on.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int cycles, output realtime pass_time);
    @(posedge reg_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;

    @(posedge reg_clk);
    #1;
    cycles = 0;
    pass_time = 0.0;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(posedge reg_clk);
      if (cycles == 1)
        pass_time = $realtime;
      #1;
      cycles++;
    end
    if (reg_ack !== 1'b1) begin
      $error("seq-status: no reg_ack within %0d clk_reg cycles at 0x%03h, FAIL", ACK_LIMIT, address);
      $finish;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    for (int edges = 0; reg_ack !== 1'b0 && edges < ACK_LIMIT; edges++) begin
      @(posedge reg_clk);
      #1;
    end
    check(reg_ack === 1'b0, $sformatf("reg_ack falls after reg_req at 0x%03h", address));
  endtask

  // Find t, the third clk_core edge after the passing reg_clk edge. A
  // clk_core edge at the same moment as that edge has no defined order in
  // the simulation, so such a read is left out.
  function automatic int edge_t(input realtime pass_time, output bit close);
    close = 1'b0;
    for (int n = edge_time.size() - 1; n >= 0; n--) begin
      if (edge_time[n] > pass_time - COINCIDENCE && edge_time[n] < pass_time + COINCIDENCE)
        close = 1'b1;
      if (edge_time[n] <= pass_time)
        return n + 3;
    end
    return -1;
  endfunction

  // Expected SEQ_STATUS of a read at edge t near a trial's trigger
  // A read at edge t shows the state after sample t - 2.
  function automatic logic [31:0] expected_status(input int trial, input int t);
    int offset;
    int sample;
    int segment;
    logic [2:0] flags;
    offset = t - trigger_at[trial];
    sample = t - 2;
    if (offset < LOAD_FIRST) begin
      flags = 3'b101;
      segment = (sample - (level_at[trial] + LOAD_SAMPLES)) >>> SEG_SHIFT;
    end else if (offset <= LOAD_LAST) begin
      flags = 3'b010;
      segment = 0;
    end else begin
      flags = 3'b001;
      segment = (sample - (trigger_at[trial] + LOAD_SAMPLES)) >>> SEG_SHIFT;
    end
    if (segment > BP_LAST)
      segment = BP_LAST;
    return {13'h0, flags, 7'h0, 9'(segment)};
  endfunction

  // Reads seen at each offset t - n_T
  int seen [OFFSETS];
  bit [7:0] flags_seen [OFFSETS];
  int left_out = 0;
  int running_triggers = 0;

  task automatic take_read(input int t, input logic [31:0] value);
    int trial;
    int offset;
    logic [31:0] expected;
    logic [31:0] before_trigger;
    trial = -1;
    for (int k = 0; k < TRIALS; k++)
      if (t >= trigger_at[k] + CHECK_FIRST && t <= trigger_at[k] + CHECK_LAST)
        trial = k;
    if (trial < 0) begin
      $display("read at edge %0d, outside the trials: 0x%08h", t, value);
      return;
    end

    offset = t - trigger_at[trial];
    expected = expected_status(trial, t);
    seen[offset - CHECK_FIRST]++;
    flags_seen[offset - CHECK_FIRST][value[18:16]] = 1'b1;
    $display("trial %0d: read at t = n_T%s%0d: SEQ_STATUS 0x%08h", trial, offset < 0 ? "-" : "+",
      offset < 0 ? -offset : offset, value);
    check(value === expected, $sformatf("trial %0d, t = n_T%s%0d: SEQ_STATUS 0x%08h, expected 0x%08h",
      trial, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, value, expected));

    // Count load-frame reads whose trigger came in a running ramp past its first segment
    before_trigger = expected_status(trial, trigger_at[trial] + 1);
    if (offset >= LOAD_FIRST && offset <= LOAD_LAST && before_trigger[16] && before_trigger[8:0] != '0
        && value[16] === 1'b0 && value[8:0] === '0)
      running_triggers++;
  endtask

  function automatic string offset_name(input int offset);
    return $sformatf("n_T%s%0d", offset < 0 ? "-" : "+", offset < 0 ? -offset : offset);
  endfunction

  initial begin
    logic [31:0] status;
    logic [31:0] read_data;
    int cycles;
    int polls;
    int position;
    int spread;
    int first_running;
    int load_count;
    int load_first_seen;
    int load_last_seen;
    realtime pass_time;
    bit close;
    int t;

    // Reset both domains and wait for the lock at the reset divider
    repeat (4) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    polls = 0;
    do begin
      access(1'b0, STATUS, '0, status, cycles, pass_time);
      polls++;
    end while (status[0] !== 1'b1 && polls < POLL_LIMIT);
    check(status[0] === 1'b1, $sformatf("PLL locked after %0d STATUS reads", polls));

    // Release the core and wait for it to be ready
    core_rst_n = 1'b1;
    polls = 0;
    do begin
      access(1'b0, STATUS, '0, status, cycles, pass_time);
      polls++;
    end while (status[1] !== 1'b1 && polls < POLL_LIMIT);
    check(status[1] === 1'b1, $sformatf("core ready after %0d STATUS reads", polls));
    $display("core ready after %0d STATUS reads", polls);

    // Set SEG_SHIFT 4 and read the status before any trigger
    access(1'b1, SCHEDULE, SCHEDULE_VALUE, read_data, cycles, pass_time);
    access(1'b0, SCHEDULE, '0, read_data, cycles, pass_time);
    check(read_data === SCHEDULE_VALUE, $sformatf("SCHEDULE reads 0x%08h, expected 0x%08h", read_data,
      SCHEDULE_VALUE));
    access(1'b0, SEQ_STATUS, '0, read_data, cycles, pass_time);
    check(read_data === '0, $sformatf("SEQ_STATUS before any trigger reads 0x%08h", read_data));

    // Lay out the trials ahead of the converter
    plan_base = edge_count + PLAN_LEAD;
    position = 0;
    spread = 1;
    for (int k = 0; k < TRIALS; k++) begin
      level_at[k] = plan_base + position;
      trigger_at[k] = level_at[k] + TRIGGER_DELAY;
      spread = (spread * 1103515245 + 12345) & 32'h7fff_ffff;
      position += TRIAL_SAMPLES + (spread >> 16) % TRIAL_SPREAD;
    end
    plan_end = plan_base + position;
    cycle_start_plan = new[position];
    for (int k = 0; k < TRIALS; k++) begin
      for (int n = 0; n < LEVEL_SAMPLES; n++)
        cycle_start_plan[level_at[k] - plan_base + n] = 1'b1;
      cycle_start_plan[trigger_at[k] - plan_base] = 1'b1;
    end
    $display("%0d trials from sample %0d, trigger at level + %0d, last trigger at sample %0d", TRIALS,
      plan_base, TRIGGER_DELAY, trigger_at[TRIALS - 1]);

    // Read SEQ_STATUS back to back through every trial
    while (edge_count < plan_end) begin
      access(1'b0, SEQ_STATUS, '0, read_data, cycles, pass_time);
      check(cycles == 5 || cycles == 6, $sformatf("SEQ_STATUS read acknowledged in %0d clk_reg cycles", cycles));
      t = edge_t(pass_time, close);
      if (close) begin
        left_out++;
        $display("read with a clk_core edge at its passing reg_clk edge, left out: 0x%08h", read_data);
      end else begin
        take_read(t, read_data);
      end
    end

    // Report each t seen
    $display("reads left out at a clk_core edge: %0d", left_out);
    for (int offset = CHECK_FIRST; offset <= CHECK_LAST; offset++) begin
      string flags;
      flags = "";
      for (int value = 0; value < 8; value++)
        if (flags_seen[offset - CHECK_FIRST][value])
          flags = {flags, $sformatf(" 0b%03b", 3'(value))};
      $display("t = %s: %0d reads, bits 18:16%s", offset_name(offset), seen[offset - CHECK_FIRST],
        seen[offset - CHECK_FIRST] > 0 ? flags : " not read");
    end

    // Check every t of the window was seen
    for (int offset = WINDOW_FIRST; offset <= WINDOW_LAST; offset++)
      check(seen[offset - CHECK_FIRST] > 0, $sformatf("t = %s never read", offset_name(offset)));

    // Measure the load frame and the ramp start as the reads show them
    load_count = 0;
    load_first_seen = 0;
    load_last_seen = 0;
    first_running = 0;
    for (int offset = 0; offset <= CHECK_LAST; offset++) begin
      if (flags_seen[offset - CHECK_FIRST][3'b010] || flags_seen[offset - CHECK_FIRST][3'b011]) begin
        if (load_count == 0)
          load_first_seen = offset;
        load_last_seen = offset;
        load_count++;
      end
      for (int value = 1; value < 8; value += 2)
        if (first_running == 0 && offset >= LOAD_FIRST && flags_seen[offset - CHECK_FIRST][value])
          first_running = offset;
    end
    $display("load frame (bit 17) read at %0d values of t, %s to %s", load_count, offset_name(load_first_seen),
      offset_name(load_last_seen));
    check(load_count == LOAD_LAST - LOAD_FIRST + 1 && load_first_seen == LOAD_FIRST,
      $sformatf("load frame read at %0d values of t, %s to %s, expected 16, %s to %s", load_count,
        offset_name(load_first_seen), offset_name(load_last_seen), offset_name(LOAD_FIRST),
        offset_name(LOAD_LAST)));
    $display("ramp running (bit 16) read again from t = %s", offset_name(first_running));
    check(first_running == LOAD_LAST + 1, $sformatf("bit 16 read again from t = %s, expected %s",
      offset_name(first_running), offset_name(LOAD_LAST + 1)));
    $display("%0d reads in load frames started in segment 2 of a running ramp, bit 16 and segment 0 in each",
      running_triggers);
    check(running_triggers >= MIN_RUNNING_TRIGGERS, $sformatf("%0d reads in load frames of a running ramp",
      running_triggers));

    if (errors == 0)
      $display("seq-status: %0d checks, PASS", checks);
    else
      $error("seq-status: %0d checks, %0d failed, FAIL", checks, errors);
    $finish;
  end

  // Watchdog
  initial begin
    #5_000_000;
    $error("seq-status: time-out after %0d checks, FAIL", checks);
    $finish;
  end

endmodule
