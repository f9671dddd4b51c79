// Harmonic partition and its units against release 1.7
`timescale 1ns/1ps

module blff_partition_compare_tb;

  localparam real PERIOD = 10.0;
  localparam int WARM_UP = 80;

  // Shared inputs
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [13:0] smp_data = '0;
  logic        smp_valid = 1'b0;
  logic [31:0] nco_phase = '0;
  logic [3:0]  cfg_harmonic = 4'd1;
  logic        cfg_enable = 1'b1;
  logic [15:0] cfg_lpf_coef = '0;
  logic [31:0] sched_bp_data = '0;
  logic        sched_bp_load = 1'b1;
  logic        sched_advance = 1'b1;
  logic [15:0] sched_frac = '0;
  logic        sched_frame = 1'b0;
  logic        sched_restart = 1'b1;

  always #(PERIOD / 2.0) clk = ~clk;

  // Head's partition and release 1.7's
  logic [17:0] contrib_data;
  logic        contrib_valid;
  logic [3:0]  scan_out;
  logic [17:0] old_contrib_data;
  logic        old_contrib_valid;
  logic [3:0]  old_scan_out;

  blff_harmonic dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .nco_phase     (nco_phase),
    .cfg_harmonic  (cfg_harmonic),
    .cfg_enable    (cfg_enable),
    .cfg_lpf_coef  (cfg_lpf_coef),
    .sched_bp_data (sched_bp_data),
    .sched_bp_load (sched_bp_load),
    .sched_advance (sched_advance),
    .sched_frac    (sched_frac),
    .sched_frame   (sched_frame),
    .sched_restart (sched_restart),
    .contrib_data  (contrib_data),
    .contrib_valid (contrib_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out)
  );

  r17_blff_harmonic old (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .nco_phase     (nco_phase),
    .cfg_harmonic  (cfg_harmonic),
    .cfg_enable    (cfg_enable),
    .cfg_lpf_coef  (cfg_lpf_coef),
    .sched_bp_data (sched_bp_data),
    .sched_bp_load (sched_bp_load),
    .sched_advance (sched_advance),
    .sched_frac    (sched_frac),
    .sched_frame   (sched_frame),
    .sched_restart (sched_restart),
    .contrib_data  (old_contrib_data),
    .contrib_valid (old_contrib_valid),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (4'b0),
    .scan_out      (old_scan_out)
  );

  // Settings and counts
  int unsigned seed = 1;
  int          cycles = 300000;
  int          errors = 0;
  int          compared = 0;
  int          frames = 0;
  int          short_frames = 0;
  int          restarts = 0;
  int          resets = 0;
  int          pair_changes = 0;
  int          saturated = 0;
  int          nonzero = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t  ERROR %s", $realtime, message);
    if (errors == 10)
      $display("%t  further errors not printed", $realtime);
  endtask

  // Draw a breakpoint half, full scale at its limits one time in four
  function automatic logic [15:0] gain_word();
    case ($urandom_range(7))
      0: return 16'h7FFF;
      1: return 16'h8000;
      default: return 16'($urandom);
    endcase
  endfunction

  // Compare the pins and each unit's outputs. The head's sine generator delivers a cycle
  // later, since its demodulator registers the sample ahead of the multiply.
  logic [35:0] old_trig_delayed;

  task automatic compare();
    logic signed [18:0] sum_expected;
    logic signed [16:0] gain_expected;
    logic signed [34:0] cross_expected;
    compared++;
    if ({contrib_data, contrib_valid, scan_out} !== {old_contrib_data, old_contrib_valid, old_scan_out})
      fail($sformatf("pins: contribution %h valid %b, release 1.7 %h %b", contrib_data, contrib_valid,
                     old_contrib_data, old_contrib_valid));
    if ({dut.u_sincos.sine, dut.u_sincos.cosine} !== old_trig_delayed)
      fail($sformatf("sine and cosine %h, release 1.7 a cycle earlier %h",
                     {dut.u_sincos.sine, dut.u_sincos.cosine}, old_trig_delayed));
    if ({dut.u_demod.demod_i, dut.u_demod.demod_q} !== {old.u_demod.demod_i, old.u_demod.demod_q})
      fail("demodulator outputs differ");
    if ({dut.filtered_i, dut.filtered_q} !== {old.filtered_i, old.filtered_q})
      fail("filter outputs differ");
    if ({dut.restart_frame, dut.restart_first, dut.restart_second, dut.frame_dump, dut.comb_last, dut.vector_update}
        !== {old.restart_frame, old.restart_first, old.restart_second, old.frame_dump, old.comb_last, old.vector_update})
      fail("frame MAC controls differ");
    sum_expected = 19'(old.vector_i) + 19'(old.vector_q);
    gain_expected = 17'(old.gain_i) + 17'(old.gain_q);
    cross_expected = old.u_rotator.cross_q;
    if (dut.vector_q !== old.vector_q || dut.gain_i !== old.gain_i || dut.vector_sum !== sum_expected
        || dut.gain_sum !== gain_expected || dut.cross_q !== cross_expected)
      fail($sformatf("vector and gain %h %h %h %h %h, release 1.7's %h %h %h %h %h", dut.vector_sum, dut.vector_q,
                     dut.gain_i, dut.gain_sum, dut.cross_q, sum_expected, old.vector_q, old.gain_i, gain_expected,
                     cross_expected));
    if ({dut.rotated_i, dut.rotated_q} !== {old.rotated_i, old.rotated_q})
      fail($sformatf("rotated %h %h, release 1.7 %h %h", dut.rotated_i, dut.rotated_q, old.rotated_i, old.rotated_q));
    if (dut.contribution !== old.contribution)
      fail($sformatf("remodulator output %h, release 1.7 %h", dut.contribution, old.contribution));
    if ($isunknown({contrib_data, contrib_valid, dut.rotated_i, dut.rotated_q, dut.cross_q}))
      fail("unknown value at the partition's pins or the rotator");
  endtask

  // Run
  initial begin
    int gap;
    int reset_left;
    int hold_left;
    int phase_mode;
    logic [31:0] step;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $display("partition against release 1.7, seed %0d, %0d cycles", seed, cycles);

    // Load every register without a reset before the reset ends.
    sched_bp_data = {gain_word(), gain_word()};
    cfg_lpf_coef = 16'($urandom);
    sched_frac = 16'($urandom);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    gap = 1;
    reset_left = 0;
    hold_left = 0;
    phase_mode = 0;
    step = 32'($urandom);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;

      // assert the reset at random in mid-traffic
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0)
          rst_n = 1'b1;
      end else if (cycle > WARM_UP && $urandom_range(19999) == 0) begin
        #2 rst_n = 1'b0;
        reset_left = 1 + $urandom_range(6);
        resets++;
      end

      // Frames come every 16 cycles, but one gap in eight is drawn from 1 to 40 cycles. The
      // frame at cycle 32, once the sine generator and demodulator hold known values, restarts
      // the filter, so that the comparison starts from known states.
      gap--;
      sched_frame = (gap == 0);
      sched_restart = sched_frame ? ($urandom_range(7) == 0 || cycle == 32) : ($urandom_range(63) == 0);
      if (sched_frame) begin
        frames++;
        restarts += sched_restart;
        sched_frac = 16'($urandom);
        if (cycle < WARM_UP) begin
          gap = 16;
        end else if ($urandom_range(7) == 0) begin
          gap = 1 + $urandom_range(39);
          short_frames += (gap < 16);
        end else begin
          gap = 16;
        end
      end

      // Load and advance the breakpoints at random, and in every cycle until the reset
      // synchronizer has let the advance strobe through.
      sched_bp_load = (cycle < 8) || ($urandom_range(15) == 0);
      sched_bp_data = {gain_word(), gain_word()};
      sched_advance = (cycle < 8) || ($urandom_range(23) == 0);
      pair_changes += sched_advance;

      // change the configuration now and then
      if ($urandom_range(4999) == 0)
        cfg_harmonic = 4'($urandom);
      if ($urandom_range(2999) == 0)
        cfg_enable = ($urandom_range(3) != 0);
      if ($urandom_range(99) == 0)
        cfg_lpf_coef = 16'($urandom);

      // The phase steps by a fixed increment, stands still or jumps at random, in spans of
      // 100 to 1,000 cycles; a still phase lets the filter reach full scale.
      if (hold_left > 0) begin
        hold_left--;
      end else begin
        hold_left = 100 + $urandom_range(900);
        phase_mode = $urandom_range(2);
        step = 32'($urandom);
      end
      case (phase_mode)
        0: nco_phase = nco_phase + step;
        1: nco_phase = nco_phase;
        default: nco_phase = 32'($urandom);
      endcase
      smp_valid = ($urandom_range(15) != 0);
      case ($urandom_range(5))
        0: smp_data = 14'h1FFF;
        1: smp_data = 14'h2000;
        default: smp_data = (phase_mode == 1 && hold_left % 2 == 0) ? smp_data : 14'($urandom);
      endcase

      // compare with the clock high, where a gated clock shows its enable
      #(PERIOD / 4.0 - 1.0);
      if (rst_n && cycle >= WARM_UP)
        compare();
      if (contrib_data == 18'h1FFFF || contrib_data == 18'h20000
          || dut.rotated_i == 18'sh1FFFF || dut.rotated_i == -18'sh20000)
        saturated++;
      nonzero += (contrib_data != '0);
      @(negedge clk);
      old_trig_delayed = {old.u_sincos.sine, old.u_sincos.cosine};
      if ((cycle + 1) % 50000 == 0)
        $display("%t  cycle %0d, %0d errors", $realtime, cycle + 1, errors);
    end

    $display("%0d cycles compared: %0d frames (%0d short), %0d restarts, %0d resets, %0d pair advances, %0d non-zero contributions, %0d cycles with a saturated word",
             compared, frames, short_frames, restarts, resets, pair_changes, nonzero, saturated);
    if (restarts == 0 || resets == 0 || short_frames == 0 || saturated == 0 || nonzero < cycles / 10)
      fail("the run missed restarts, resets, short frames, saturated words or non-zero contributions");
    if (errors == 0) begin
      $display("partition equal to release 1.7, PASS");
    end else begin
      $display("partition differs from release 1.7 in %0d checks, FAIL", errors);
      $error("%0d differences", errors);
    end
    $finish;
  end

endmodule
