// Frame MAC and rotator against release 1.7
`timescale 1ns/1ps

module blff_pair_compare_tb;

  localparam real PERIOD = 10.0;

  // Shared inputs
  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               frame = 1'b0;
  logic               restart = 1'b0;
  logic [31:0]        pair_a = '0;
  logic [31:0]        pair_b = '0;
  logic [15:0]        fraction = '0;
  logic [15:0]        coefficient = '0;
  logic signed [17:0] filtered_i = '0;
  logic signed [17:0] filtered_q = '0;

  always #(PERIOD / 2.0) clk = ~clk;

  // Head's pair
  logic               comb_clk;
  logic               restart_frame;
  logic               restart_first;
  logic               restart_second;
  logic               frame_dump;
  logic               comb_last;
  logic               vector_update;
  logic signed [18:0] vector_sum;
  logic signed [17:0] vector_q;
  logic signed [15:0] gain_i;
  logic signed [16:0] gain_sum;
  logic signed [34:0] cross_q;
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  blff_frame_mac u_frame_mac (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame          (frame),
    .restart        (restart),
    .pair_a         (pair_a),
    .pair_b         (pair_b),
    .fraction       (fraction),
    .coefficient    (coefficient),
    .comb_clk       (comb_clk),
    .restart_frame  (restart_frame),
    .restart_first  (restart_first),
    .restart_second (restart_second),
    .frame_dump     (frame_dump),
    .comb_last      (comb_last),
    .filtered_i     (filtered_i),
    .filtered_q     (filtered_q),
    .vector_update  (vector_update),
    .vector_sum     (vector_sum),
    .vector_q       (vector_q),
    .gain_i         (gain_i),
    .gain_sum       (gain_sum),
    .cross_q        (cross_q)
  );

  blff_rotator u_rotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .vector_update (vector_update),
    .vector_sum    (vector_sum),
    .vector_q      (vector_q),
    .gain_i        (gain_i),
    .gain_sum      (gain_sum),
    .cross_q       (cross_q),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q)
  );

  // Release 1.7's pair
  logic               old_comb_clk;
  logic               old_restart_frame;
  logic               old_restart_first;
  logic               old_restart_second;
  logic               old_frame_dump;
  logic               old_comb_last;
  logic               old_vector_update;
  logic signed [17:0] old_vector_i;
  logic signed [17:0] old_vector_q;
  logic signed [15:0] old_gain_i;
  logic signed [15:0] old_gain_q;
  logic signed [17:0] old_rotated_i;
  logic signed [17:0] old_rotated_q;

  r17_blff_frame_mac u_old_frame_mac (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .frame          (frame),
    .restart        (restart),
    .pair_a         (pair_a),
    .pair_b         (pair_b),
    .fraction       (fraction),
    .coefficient    (coefficient),
    .comb_clk       (old_comb_clk),
    .restart_frame  (old_restart_frame),
    .restart_first  (old_restart_first),
    .restart_second (old_restart_second),
    .frame_dump     (old_frame_dump),
    .comb_last      (old_comb_last),
    .filtered_i     (filtered_i),
    .filtered_q     (filtered_q),
    .vector_update  (old_vector_update),
    .vector_i       (old_vector_i),
    .vector_q       (old_vector_q),
    .gain_i         (old_gain_i),
    .gain_q         (old_gain_q)
  );

  r17_blff_rotator u_old_rotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .vector_update (old_vector_update),
    .vector_i      (old_vector_i),
    .vector_q      (old_vector_q),
    .gain_i        (old_gain_i),
    .gain_q        (old_gain_q),
    .rotated_i     (old_rotated_i),
    .rotated_q     (old_rotated_q)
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
  int          updates = 0;
  int          saturated = 0;
  int          held_words = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t  ERROR %s", $realtime, message);
    if (errors == 10)
      $display("%t  further errors not printed", $realtime);
  endtask

  // Draw a gain or vector word, full scale at its limits one time in four
  function automatic logic [15:0] gain_word();
    case ($urandom_range(7))
      0: return 16'h7FFF;
      1: return 16'h8000;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic signed [17:0] filter_word(input logic signed [17:0] held, input bit hold);
    if (hold)
      return held;
    case ($urandom_range(7))
      0: return 18'sh1FFFF;
      1: return -18'sh20000;
      default: return 18'($urandom);
    endcase
  endfunction

  // Compare every output of the pair, with the sums and the cross term that the head holds
  // formed from release 1.7's vector and gain
  task automatic compare();
    logic signed [18:0] sum_expected;
    logic signed [16:0] gain_expected;
    logic signed [34:0] cross_expected;
    sum_expected = 19'(old_vector_i) + 19'(old_vector_q);
    gain_expected = 17'(old_gain_i) + 17'(old_gain_q);
    cross_expected = old_vector_i * (17'(old_gain_q) - 17'(old_gain_i));
    compared++;
    if ({comb_clk, restart_frame, restart_first, restart_second, frame_dump, comb_last, vector_update}
        !== {old_comb_clk, old_restart_frame, old_restart_first, old_restart_second, old_frame_dump,
             old_comb_last, old_vector_update})
      fail($sformatf("controls %b, release 1.7 %b",
                     {comb_clk, restart_frame, restart_first, restart_second, frame_dump, comb_last, vector_update},
                     {old_comb_clk, old_restart_frame, old_restart_first, old_restart_second, old_frame_dump,
                      old_comb_last, old_vector_update}));
    if (vector_q !== old_vector_q || gain_i !== old_gain_i)
      fail($sformatf("vector_q %h gain_i %h, release 1.7 %h %h", vector_q, gain_i, old_vector_q, old_gain_i));
    if (vector_sum !== sum_expected || gain_sum !== gain_expected)
      fail($sformatf("vector_sum %h gain_sum %h, release 1.7's sums %h %h", vector_sum, gain_sum,
                     sum_expected, gain_expected));
    if (cross_q !== cross_expected)
      fail($sformatf("cross_q %h, release 1.7's vI (gQ - gI) %h", cross_q, cross_expected));
    if (rotated_i !== old_rotated_i || rotated_q !== old_rotated_q)
      fail($sformatf("rotated %h %h, release 1.7 %h %h", rotated_i, rotated_q, old_rotated_i, old_rotated_q));
    if ($isunknown({rotated_i, rotated_q, vector_sum, gain_sum, cross_q}))
      fail("unknown value at the pair's outputs");
  endtask

  // Run
  initial begin
    int gap;
    int hold_left;
    int reset_left;
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($urandom(seed));
    $display("frame MAC and rotator against release 1.7, seed %0d, %0d cycles", seed, cycles);

    pair_a = {gain_word(), gain_word()};
    pair_b = {gain_word(), gain_word()};
    fraction = 16'($urandom);
    coefficient = 16'($urandom);
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    gap = 1;
    hold_left = 0;
    reset_left = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;

      // assert the reset at random in mid-traffic
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0)
          rst_n = 1'b1;
      end else if ($urandom_range(19999) == 0) begin
        #2 rst_n = 1'b0;
        reset_left = 1 + $urandom_range(4);
        resets++;
      end

      // Frames come every 16 cycles, but one gap in eight is drawn from 1 to 40 cycles.
      gap--;
      frame = (gap == 0);
      restart = frame ? ($urandom_range(7) == 0) : 1'($urandom);
      if (frame) begin
        frames++;
        restarts += restart;
        if ($urandom_range(7) == 0) begin
          gap = 1 + $urandom_range(39);
          short_frames += (gap < 16);
        end else begin
          gap = 16;
        end
      end

      // change the breakpoint pair, fraction and coefficient at random
      if ($urandom_range(23) == 0) begin
        pair_a = pair_b;
        pair_b = {gain_word(), gain_word()};
        pair_changes++;
      end
      if ($urandom_range(11) == 0)
        fraction = 16'($urandom);
      if ($urandom_range(199) == 0)
        coefficient = 16'($urandom);

      // Hold the filter's words for a while at times, so that the states reach full scale.
      if (hold_left > 0) begin
        hold_left--;
      end else if ($urandom_range(99) == 0) begin
        hold_left = 100 + $urandom_range(900);
        held_words++;
      end
      filtered_i = filter_word(filtered_i, hold_left > 0);
      filtered_q = filter_word(filtered_q, hold_left > 0);

      // compare with the clock high, where a gated clock shows its enable
      #(PERIOD / 4.0 - 1.0);
      updates += vector_update;
      if (rst_n)
        compare();
      if (rotated_i == 18'sh1FFFF || rotated_i == -18'sh20000 || rotated_q == 18'sh1FFFF || rotated_q == -18'sh20000)
        saturated++;
      if ((cycle + 1) % 50000 == 0)
        $display("%t  cycle %0d, %0d errors", $realtime, cycle + 1, errors);
    end

    $display("%0d cycles compared: %0d frames (%0d short), %0d restarts, %0d resets, %0d pair changes, %0d updates, %0d held stretches, %0d cycles with a saturated word",
             compared, frames, short_frames, restarts, resets, pair_changes, updates, held_words, saturated);
    if (restarts == 0 || resets == 0 || short_frames == 0 || saturated == 0 || updates < 100)
      fail("the run missed restarts, resets, short frames, saturated words or updates");
    if (errors == 0) begin
      $display("frame MAC and rotator equal to release 1.7, PASS");
    end else begin
      $display("frame MAC and rotator differ from release 1.7 in %0d checks, FAIL", errors);
      $error("%0d differences", errors);
    end
    $finish;
  end

endmodule
