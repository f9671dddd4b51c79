// Core reset during a register access
`timescale 1ns/1ps

module blff_core_reset_tb;

  localparam logic [11:0] CTRL = 12'hA00;
  localparam logic [11:0] STATUS = 12'hA08;
  localparam logic [11:0] WINDOW_BASE [5] = '{12'h000, 12'h200, 12'h400, 12'h600, 12'h800};
  localparam string WINDOW_NAME [5] = '{"frequency", "gain 0", "gain 1", "gain 2", "gain 3"};

  // Access kinds under test
  localparam int CTRL_READ = 0;
  localparam int TABLE_READ = 1;
  localparam int TABLE_WRITE = 2;
  localparam int KINDS = 3;
  localparam string KIND_NAME [KINDS] = '{"CTRL read", "table read", "table write"};

  // reg_clk runs 0.022 ns a period slow against three clk_core periods, so
  // the phase of the two clocks moves through a core period every 600
  // clk_reg cycles.
  localparam realtime REFERENCE_HALF = 20.0;
  localparam realtime REG_HALF = 20.011;
  localparam realtime REG_PERIOD = 2.0 * REG_HALF;

  // Sweep of the reset's assertion, from reg_req rising past the acknowledge
  // Each pass steps through the access in sevenths of a clk_reg period, moved
  // by a further 1/42 of a period from pass to pass, and pairs every step with
  // another pulse length.
  localparam int STEPS_PER_PERIOD = 7;
  localparam int PASSES = 6;
  localparam int SWEEP_PERIODS [KINDS] = '{9, 11, 11};
  localparam int PULSES = 6;
  localparam realtime PULSE [PULSES] = '{1.5, 5.0, 12.0, 40.0, 150.0, 1000.0};

  // Recovery sweep: release phases and the clk_reg edges waited before one STATUS read
  localparam int RELEASE_PHASES = 14;
  localparam int RELEASE_WAITS = 12;
  localparam realtime RECOVERY_PULSE = 200.0;

  // Bounds of the testbench
  localparam int ACK_LIMIT = 64;
  localparam int FALL_LIMIT = 4;
  localparam int POLL_LIMIT = 40;
  localparam int READY_LIMIT = 16;
  localparam int LOCK_POLL_LIMIT = 60;
  localparam int PERFORMED_CYCLES = 5;
  localparam int REFUSED_CYCLES = 2;
  localparam int PRINT_LIMIT = 40;
  localparam realtime LOCK_STOP = 1000.0;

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
  // The reference can be stopped, which drops the PLL's lock.
  bit reference_on = 1'b1;

  initial forever begin
    #(REFERENCE_HALF);
    if (reference_on)
      pll_ref_clk = ~pll_ref_clk;
  end

  initial begin
    #7.3;
    forever #(REG_HALF) reg_clk = ~reg_clk;
  end

  initial forever #25.0 test_clk = ~test_clk;

  // Log the clk_reg edges
  realtime reg_edge_time [$];

  always @(posedge reg_clk)
    reg_edge_time.push_back($realtime);

  // Count clk_reg rising edges after from, up to and including to
  function automatic int edges_between(input realtime from, input realtime to);
    int count;
    count = 0;
    for (int n = reg_edge_time.size() - 1; n >= 0 && reg_edge_time[n] > from; n--)
      if (reg_edge_time[n] <= to)
        count++;
    return count;
  endfunction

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

  // Watch the four-phase handshake
  // reg_ack may fall only after reg_req, and reg_rdata is 0 while reg_ack is low.
  bit handshake_watch = 1'b0;

  always @(negedge reg_ack)
    if (handshake_watch)
      check(reg_req === 1'b0, "reg_ack fell while reg_req was high");

  always @(posedge reg_clk) begin
    #0.5;
    if (handshake_watch && reg_ack === 1'b0)
      check(reg_rdata === '0, $sformatf("reg_rdata 0x%08h while reg_ack is low", reg_rdata));
  end

  // Run one four-phase transfer
  // cycles counts clk_reg edges from the one that takes reg_req to the one
  // that raises reg_ack, at ack_time. An access without reg_ack is a hang:
  // the port is then cleared by reg_rst_n so that the run can go on.
  event request_raised;
  realtime take_time;
  int hangs = 0;

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output int cycles, output realtime ack_time,
                        output bit hung);
    @(posedge reg_clk);
    #1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    ->request_raised;

    @(posedge reg_clk);
    take_time = $realtime;
    #1;
    cycles = 0;
    ack_time = 0.0;
    while (reg_ack !== 1'b1 && cycles < ACK_LIMIT) begin
      @(posedge reg_clk);
      ack_time = $realtime;
      #1;
      cycles++;
    end

    hung = reg_ack !== 1'b1;
    if (hung) begin
      hangs++;
      check(1'b0, $sformatf("%s of 0x%03h: no reg_ack within %0d clk_reg cycles, the port hangs",
        write ? "write" : "read", address, ACK_LIMIT));
      read_data = 'x;
      handshake_watch = 1'b0;
      reg_req = 1'b0;
      reg_rst_n = 1'b0;
      repeat (2) @(posedge reg_clk);
      #1;
      reg_rst_n = 1'b1;
      repeat (3) @(posedge reg_clk);
      #1;
      handshake_watch = 1'b1;
      return;
    end
    read_data = reg_rdata;
    reg_req = 1'b0;

    // Wait for the acknowledge to fall
    for (int edges = 0; reg_ack !== 1'b0 && edges < FALL_LIMIT; edges++) begin
      @(posedge reg_clk);
      #1;
    end
    check(reg_ack === 1'b0, $sformatf("reg_ack falls within %0d clk_reg edges of reg_req at 0x%03h",
      FALL_LIMIT, address));
  endtask

  // Access without a reset, and check it as performed
  task automatic performed(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input string what, output logic [31:0] read_data);
    int cycles;
    realtime ack_time;
    bit hung;
    access(write, address, data, read_data, cycles, ack_time, hung);
    check(!hung && cycles >= PERFORMED_CYCLES, $sformatf("%s: acknowledged in %0d clk_reg cycles, not performed",
      what, cycles));
  endtask

  // Read STATUS, returning the edge at which its value was taken
  task automatic read_status(output logic [31:0] status, output realtime ack_time);
    int cycles;
    bit hung;
    access(1'b0, STATUS, '0, status, cycles, ack_time, hung);
  endtask

  task automatic clear_refused();
    logic [31:0] discard;
    int cycles;
    realtime ack_time;
    bit hung;
    access(1'b1, STATUS, 32'h4, discard, cycles, ack_time, hung);
  endtask

  // Poll STATUS until the core is ready. last_not_ready gives the clk_reg
  // edges from since to the last read with bit 1 clear (-1 when none was).
  task automatic wait_ready(input realtime since, input string what, output int last_not_ready,
                            output int first_ready);
    logic [31:0] status;
    realtime ack_time;
    int polls;
    last_not_ready = -1;
    first_ready = -1;
    polls = 0;
    do begin
      read_status(status, ack_time);
      polls++;
      check(status[2] === 1'b0 && status[0] === 1'b1, $sformatf("%s: STATUS 0x%08h while waiting for the core",
        what, status));
      if (status[1] !== 1'b1)
        last_not_ready = edges_between(since, ack_time);
      else
        first_ready = edges_between(since, ack_time);
    end while (status[1] !== 1'b1 && polls < POLL_LIMIT);
    check(status[1] === 1'b1, $sformatf("%s: core not ready after %0d STATUS reads", what, polls));
    check(last_not_ready < READY_LIMIT, $sformatf("%s: STATUS bit 1 still 0 %0d clk_reg edges after the reset",
      what, last_not_ready));
  endtask

  // Figures by access kind
  int trials [KINDS];
  int refused_count [KINDS];
  int normal_count [KINDS];
  int after_count [KINDS];
  int refused_max_edges [KINDS];
  int refused_max_edges_early [KINDS];
  real refused_latest [KINDS];
  real normal_earliest [KINDS];
  int writes_performed = 0;
  int writes_dropped = 0;

  // One access of KIND that a core reset pulse of LENGTH meets OFFSET after reg_req rises
  task automatic run_trial(input int kind, input realtime offset, input realtime length, input int trial);
    logic [11:0] address;
    logic [11:0] neighbour;
    logic [31:0] stored;
    logic [31:0] new_word;
    logic [31:0] neighbour_word;
    logic [31:0] read_data;
    logic [31:0] status;
    logic [31:0] after_data;
    realtime ack_time;
    realtime status_time;
    realtime assert_time;
    realtime release_time;
    realtime access_take_time;
    real before_ack;
    int cycles;
    int edges;
    int last_not_ready;
    int first_ready;
    int table_index;
    bit hung;
    bit refused;
    string what;
    string outcome;

    // Choose the word and store its value before the reset
    table_index = trial % 5;
    address = WINDOW_BASE[table_index] + 12'((trial * 37) % 512);
    neighbour = address ^ 12'h001;
    stored = {8'hC0 | 8'(kind), 8'(table_index), 16'(trial)};
    new_word = {8'h50 | 8'(kind), 8'(table_index), 16'(trial)};
    neighbour_word = {8'hA5, 8'(table_index), 16'(trial)};
    if (kind == CTRL_READ) begin
      address = CTRL;
      stored = 32'(trial % 15 + 1);
      what = $sformatf("trial %0d, CTRL read", trial);
      performed(1'b1, CTRL, stored, {what, ", CTRL write before"}, read_data);
    end else begin
      what = $sformatf("trial %0d, %s of %s word %0d", trial, KIND_NAME[kind], WINDOW_NAME[table_index],
        address[8:0]);
      performed(1'b1, address, stored, {what, ", write before"}, read_data);
      if (kind == TABLE_WRITE)
        performed(1'b1, neighbour, neighbour_word, {what, ", neighbour write before"}, read_data);
    end

    // Run the access and the reset pulse side by side
    fork
      access(kind == TABLE_WRITE, address, new_word, read_data, cycles, ack_time, hung);
      begin
        @(request_raised);
        #(offset);
        core_rst_n = 1'b0;
        assert_time = $realtime;
        #(length);
        core_rst_n = 1'b1;
        release_time = $realtime;
      end
    join
    access_take_time = take_time;
    trials[kind]++;
    if (hung) begin
      $display("%s, reset %.1f ns after reg_req for %.1f ns: hang", what, offset, length);
      wait_ready(release_time, what, last_not_ready, first_ready);
      return;
    end

    // Classify the response
    read_status(status, status_time);
    refused = status[2] === 1'b1;
    before_ack = (ack_time - assert_time) / REG_PERIOD;
    edges = edges_between(assert_time, ack_time);
    if (kind == TABLE_WRITE)
      check(read_data === '0, $sformatf("%s: write returned reg_rdata 0x%08h", what, read_data));

    if (assert_time >= ack_time) begin
      after_count[kind]++;
      outcome = "after reg_ack, performed";
      check(!refused, $sformatf("%s: refused with the reset after reg_ack", what));
      if (kind != TABLE_WRITE)
        check(read_data === stored, $sformatf("%s: read 0x%08h before the reset, stored 0x%08h", what,
          read_data, stored));
    end else if (refused) begin
      refused_count[kind]++;
      outcome = $sformatf("refused, reg_ack %0d edges after the reset", edges);
      if (assert_time < access_take_time) begin
        if (edges > refused_max_edges_early[kind])
          refused_max_edges_early[kind] = edges;
      end else if (edges > refused_max_edges[kind]) begin
        refused_max_edges[kind] = edges;
      end
      if (before_ack < refused_latest[kind])
        refused_latest[kind] = before_ack;
      check(read_data === '0, $sformatf("%s: refused with read data 0x%08h", what, read_data));
      check(before_ack > 1.0, $sformatf("%s: refused with the reset %.3f clk_reg cycles before reg_ack", what,
        before_ack));
      clear_refused();
    end else begin
      normal_count[kind]++;
      outcome = $sformatf("performed, reset %.3f clk_reg cycles before reg_ack", before_ack);
      if (before_ack > normal_earliest[kind])
        normal_earliest[kind] = before_ack;
      check(before_ack <= 1.0, $sformatf("%s: performed with the reset %.3f clk_reg cycles before reg_ack",
        what, before_ack));
      if (kind != TABLE_WRITE)
        check(read_data === stored, $sformatf("%s: performed with read data 0x%08h, stored 0x%08h", what,
          read_data, stored));
    end

    // Wait for the core and check the next access
    wait_ready(release_time, what, last_not_ready, first_ready);
    case (kind)
      CTRL_READ: begin
        performed(1'b0, CTRL, '0, {what, ", CTRL read after"}, after_data);
        check(after_data === '0, $sformatf("%s: CTRL reads 0x%08h after the core reset", what, after_data));
      end
      TABLE_READ: begin
        performed(1'b0, address, '0, {what, ", read after"}, after_data);
        check(after_data === stored, $sformatf("%s: word reads 0x%08h after the reset, stored 0x%08h", what,
          after_data, stored));
      end
      default: begin
        performed(1'b0, address, '0, {what, ", read after"}, after_data);
        if (refused && after_data === stored) begin
          writes_dropped++;
          outcome = {outcome, ", write dropped"};
        end else if (refused && after_data === new_word) begin
          writes_performed++;
          outcome = {outcome, ", write performed"};
        end else begin
          check(after_data === new_word, $sformatf("%s: word reads 0x%08h after the reset, written 0x%08h",
            what, after_data, new_word));
        end
        performed(1'b0, neighbour, '0, {what, ", neighbour read after"}, after_data);
        check(after_data === neighbour_word, $sformatf("%s: neighbour reads 0x%08h, stored 0x%08h", what,
          after_data, neighbour_word));
      end
    endcase
    $display("%s, reset %.1f ns after reg_req for %.1f ns: %s", what, offset, length, outcome);
  endtask

  // Release the core at a chosen phase and read STATUS once, WAIT edges later
  task automatic recovery_read(input realtime phase, input int wait_edges, output int edges, output bit ready);
    logic [31:0] status;
    realtime ack_time;
    realtime release_time;
    int last_not_ready;
    int first_ready;
    @(posedge reg_clk);
    #1;
    core_rst_n = 1'b0;
    #(RECOVERY_PULSE + phase);
    core_rst_n = 1'b1;
    release_time = $realtime;
    repeat (wait_edges) @(posedge reg_clk);
    read_status(status, ack_time);
    edges = edges_between(release_time, ack_time);
    ready = status[1] === 1'b1;
    check(status[0] === 1'b1 && status[2] === 1'b0, $sformatf("recovery read: STATUS 0x%08h", status));
    wait_ready(release_time, "recovery", last_not_ready, first_ready);
  endtask

  // First access after the core reset ends, raised in the first clk_reg cycle after it
  task automatic first_access(input realtime phase);
    logic [31:0] read_data;
    logic [31:0] status;
    realtime ack_time;
    realtime status_time;
    realtime release_time;
    int cycles;
    int last_not_ready;
    int first_ready;
    bit hung;
    @(posedge reg_clk);
    #1;
    core_rst_n = 1'b0;
    #(RECOVERY_PULSE + phase);
    core_rst_n = 1'b1;
    release_time = $realtime;
    access(1'b0, CTRL, '0, read_data, cycles, ack_time, hung);
    read_status(status, status_time);
    check(!hung && cycles == REFUSED_CYCLES && read_data === '0 && status[2] === 1'b1,
      $sformatf("CTRL read in the first cycle after the reset: %0d clk_reg cycles, read 0x%08h, STATUS 0x%08h",
        cycles, read_data, status));
    clear_refused();
    wait_ready(release_time, "first access", last_not_ready, first_ready);
  endtask

  // A PLL lock loss, by a stopped reference, during a table access
  task automatic lock_loss(input int kind, input int trial);
    logic [11:0] address;
    logic [11:0] neighbour;
    logic [31:0] stored;
    logic [31:0] new_word;
    logic [31:0] neighbour_word;
    logic [31:0] read_data;
    logic [31:0] status;
    realtime ack_time;
    realtime status_time;
    realtime stop_time;
    realtime restart_time;
    int cycles;
    int polls;
    int relock_edges;
    bit hung;
    string what;

    address = WINDOW_BASE[trial % 5] + 12'(trial * 11 % 512);
    neighbour = address ^ 12'h001;
    stored = {8'hD0, 8'(kind), 16'(trial)};
    new_word = {8'h60, 8'(kind), 16'(trial)};
    neighbour_word = {8'h5A, 8'(kind), 16'(trial)};
    what = $sformatf("lock loss during a %s of 0x%03h", KIND_NAME[kind], address);
    performed(1'b1, address, stored, {what, ", write before"}, read_data);
    performed(1'b1, neighbour, neighbour_word, {what, ", neighbour write before"}, read_data);

    // Stop the reference three clk_reg cycles into the access
    fork
      access(kind == TABLE_WRITE, address, new_word, read_data, cycles, ack_time, hung);
      begin
        @(request_raised);
        #(3.0 * REG_PERIOD);
        reference_on = 1'b0;
        stop_time = $realtime;
      end
    join
    read_status(status, status_time);
    check(!hung && read_data === '0 && status[2] === 1'b1, $sformatf("%s: %s, read 0x%08h, STATUS 0x%08h", what,
      hung ? "hang" : "acknowledged", read_data, status));
    if (hung)
      $display("%s: reference stopped, hang", what);
    else
      $display("%s: reference stopped, reg_ack %0d clk_reg edges after the stop, STATUS 0x%08h", what,
        edges_between(stop_time, ack_time), status);
    clear_refused();

    // Check an access is refused while unlocked
    read_status(status, status_time);
    check(status[1:0] === 2'b00, $sformatf("%s: STATUS 0x%08h with the reference stopped", what, status));
    access(1'b0, CTRL, '0, read_data, cycles, ack_time, hung);
    read_status(status, status_time);
    check(!hung && cycles == REFUSED_CYCLES && read_data === '0 && status[2] === 1'b1,
      $sformatf("%s: CTRL read while unlocked: %0d clk_reg cycles, read 0x%08h, STATUS 0x%08h", what, cycles,
        read_data, status));
    clear_refused();

    // Restart the reference and wait for lock and core ready
    #(LOCK_STOP);
    reference_on = 1'b1;
    restart_time = $realtime;
    polls = 0;
    do begin
      read_status(status, status_time);
      polls++;
    end while (status[1:0] !== 2'b11 && polls < LOCK_POLL_LIMIT);
    relock_edges = edges_between(restart_time, status_time);
    check(status[1:0] === 2'b11, $sformatf("%s: STATUS 0x%08h after %0d reads from the restart", what, status,
      polls));
    $display("%s: locked and ready %0d clk_reg edges after the reference restarted", what, relock_edges);

    // Check the next accesses
    performed(1'b0, address, '0, {what, ", read after"}, read_data);
    if (kind == TABLE_WRITE)
      check(read_data === stored || read_data === new_word,
        $sformatf("%s: word reads 0x%08h, neither 0x%08h nor 0x%08h", what, read_data, stored, new_word));
    else
      check(read_data === stored, $sformatf("%s: word reads 0x%08h, stored 0x%08h", what, read_data, stored));
    $display("%s: word reads 0x%08h after relock (stored 0x%08h)", what, read_data, stored);
    performed(1'b0, neighbour, '0, {what, ", neighbour read after"}, read_data);
    check(read_data === neighbour_word, $sformatf("%s: neighbour reads 0x%08h, stored 0x%08h", what, read_data,
      neighbour_word));
    performed(1'b0, CTRL, '0, {what, ", CTRL read after"}, read_data);
    check(read_data === '0, $sformatf("%s: CTRL reads 0x%08h after relock", what, read_data));
  endtask

  initial begin
    logic [31:0] status;
    realtime ack_time;
    int polls;
    int trial;
    int steps;
    int edges;
    int last_not_ready;
    int first_ready;
    int ready_first_min;
    int ready_first_max;
    int not_ready_max;
    int phase_first;
    int phase_last_zero;
    bit ready;
    realtime offset;

    foreach (refused_latest[kind]) begin
      refused_latest[kind] = 1.0e9;
      normal_earliest[kind] = -1.0e9;
    end

    // Reset both domains and wait for the lock at the reset divider
    repeat (4) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);
    handshake_watch = 1'b1;
    polls = 0;
    do begin
      read_status(status, ack_time);
      polls++;
    end while (status[0] !== 1'b1 && polls < 200);
    check(status[0] === 1'b1, $sformatf("PLL locked after %0d STATUS reads", polls));

    // Release the core and wait for it to be ready
    core_rst_n = 1'b1;
    wait_ready($realtime, "start", last_not_ready, first_ready);
    $display("core ready");

    // Sweep a core reset across each access kind
    trial = 0;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int kind = 0; kind < KINDS; kind++) begin
        steps = SWEEP_PERIODS[kind] * STEPS_PER_PERIOD;
        $display("pass %0d: %s, %0d reset times", pass, KIND_NAME[kind], steps);
        for (int step = 0; step < steps; step++) begin
          offset = 0.5 + step * REG_PERIOD / STEPS_PER_PERIOD + pass * REG_PERIOD / (STEPS_PER_PERIOD * PASSES);
          run_trial(kind, offset, PULSE[(step + pass) % PULSES], trial);
          trial++;
        end
      end
    end

    // Measure when STATUS bit 1 reads 1 again, at each release phase
    ready_first_min = 1 << 30;
    ready_first_max = -1;
    not_ready_max = -1;
    for (int phase = 0; phase < RELEASE_PHASES; phase++) begin
      phase_first = -1;
      phase_last_zero = -1;
      for (int wait_edges = 0; wait_edges < RELEASE_WAITS; wait_edges++) begin
        recovery_read(phase * REG_PERIOD / RELEASE_PHASES, wait_edges, edges, ready);
        if (ready && (phase_first < 0 || edges < phase_first))
          phase_first = edges;
        if (!ready && edges > phase_last_zero)
          phase_last_zero = edges;
      end
      $display("release phase %0d/%0d: STATUS bit 1 read 0 up to %0d clk_reg edges after core_rst_n rose, 1 from %0d",
        phase, RELEASE_PHASES, phase_last_zero, phase_first);
      check(phase_first > phase_last_zero && phase_first >= 0,
        $sformatf("release phase %0d: STATUS bit 1 read 1 at %0d edges and 0 at %0d", phase, phase_first,
          phase_last_zero));
      if (phase_first < ready_first_min)
        ready_first_min = phase_first;
      if (phase_first > ready_first_max)
        ready_first_max = phase_first;
      if (phase_last_zero > not_ready_max)
        not_ready_max = phase_last_zero;
      first_access(phase * REG_PERIOD / RELEASE_PHASES);
    end

    // Lose the lock during a table read and a table write
    lock_loss(TABLE_READ, trial);
    lock_loss(TABLE_WRITE, trial + 1);

    // Report the figures
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: %0d resets, %0d refused, %0d performed with the reset before reg_ack, %0d after reg_ack",
        KIND_NAME[kind], trials[kind], refused_count[kind], normal_count[kind], after_count[kind]);
      $display("%s: latest reset still refused %s clk_reg cycles before reg_ack, earliest performed %s",
        KIND_NAME[kind], refused_count[kind] > 0 ? $sformatf("%.3f", refused_latest[kind]) : "none",
        normal_count[kind] > 0 ? $sformatf("%.3f", normal_earliest[kind]) : "none");
      $display("%s: refused reg_ack at most %0d clk_reg edges after a reset once the port took reg_req",
        KIND_NAME[kind], refused_max_edges[kind]);
      $display("%s: refused reg_ack at most %0d clk_reg edges after a reset before the port took reg_req",
        KIND_NAME[kind], refused_max_edges_early[kind]);
      check(refused_count[kind] > 0 && normal_count[kind] > 0,
        $sformatf("%s: the sweep reached %0d refused and %0d performed accesses", KIND_NAME[kind],
          refused_count[kind], normal_count[kind]));
    end
    $display("refused table writes: %0d performed, %0d dropped", writes_performed, writes_dropped);
    $display("STATUS bit 1 read 1 from %0d to %0d clk_reg edges after core_rst_n rose, 0 up to %0d", ready_first_min,
      ready_first_max, not_ready_max);
    $display("accesses that hung: %0d", hangs);

    if (errors == 0)
      $display("core-reset: %0d checks, PASS", checks);
    else
      $error("core-reset: %0d checks, %0d failed, %0d accesses hung, FAIL", checks, errors, hangs);
    $finish;
  end

  // Watchdog
  initial begin
    #20_000_000;
    $error("core-reset: time-out after %0d checks, FAIL", checks);
    $finish;
  end

endmodule
