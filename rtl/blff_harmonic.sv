// Haapsalu-BLFF harmonic partition
module blff_harmonic
  import blff_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sample and phase
  input  logic [13:0] smp_data,
  input  logic        smp_valid,
  input  logic [31:0] nco_phase,

  // configuration
  input  logic [3:0]  cfg_harmonic,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_lpf_coef,

  // schedule
  input  logic [31:0] sched_bp_data,
  input  logic        sched_bp_load,
  input  logic        sched_advance,
  input  logic [15:0] sched_frac,
  input  logic        sched_frame,
  input  logic        sched_restart,

  // contribution to the summer
  output logic [17:0] contrib_data,
  output logic        contrib_valid,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // release the reset
  logic reset_n;

  blff_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  // tie off the scan outputs, stitched after placement
  assign scan_out = '0;

  // register the sample and the phase
  logic signed [SAMPLE_WIDTH-1:0] sample;
  logic                           sample_valid;
  logic [PHASE_WIDTH-1:0]         phase;
  logic [HARMONIC_WIDTH-1:0]      harmonic;
  logic                           enable;

  always_ff @(posedge clk) begin
    sample <= smp_data;
    phase <= nco_phase;
    harmonic <= cfg_harmonic;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      enable <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
      enable <= cfg_enable;
    end
  end

  // register the frame strobes
  logic frame;
  logic restart;
  logic advance;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      frame <= 1'b0;
      restart <= 1'b0;
      advance <= 1'b0;
    end else begin
      frame <= sched_frame;
      restart <= sched_restart;
      advance <= sched_advance;
    end
  end

  // Load the holding register through a clock gate, so that the late SRAM data meet no
  // logic before the flops.
  logic        hold_clk;
  logic [31:0] hold;

  blff_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (sched_bp_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= sched_bp_data;
  end

  // capture fraction and coefficient
  logic                  fraction_clk;
  logic                  coefficient_clk;
  logic [FRAC_WIDTH-1:0] fraction;
  logic [COEF_WIDTH-1:0] coefficient;

  blff_clock_gate u_fraction_gate (
    .clk         (clk),
    .enable      (sched_frame),
    .test_enable (scan_en),
    .gated_clk   (fraction_clk)
  );

  always_ff @(posedge fraction_clk) begin
    fraction <= sched_frac;
  end

  blff_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (sched_restart),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient <= cfg_lpf_coef;
  end

  // advance the breakpoint pair
  logic        pair_clk;
  logic [31:0] pair_a;
  logic [31:0] pair_b;

  blff_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_a <= pair_b;
    pair_b <= hold;
  end

  // generate sine and cosine
  logic signed [TRIG_WIDTH-1:0] sine;
  logic signed [TRIG_WIDTH-1:0] cosine;

  blff_sincos u_sincos (
    .clk      (clk),
    .phase    (phase),
    .harmonic (harmonic),
    .sine     (sine),
    .cosine   (cosine)
  );

  // demodulate
  logic signed [17:0] demod_i;
  logic signed [17:0] demod_q;

  blff_demod u_demod (
    .clk          (clk),
    .sample       (sample),
    .sample_valid (sample_valid),
    .sine         (sine),
    .cosine       (cosine),
    .demod_i      (demod_i),
    .demod_q      (demod_q)
  );

  // decimate
  logic               comb_clk;
  logic               restart_frame;
  logic               restart_first;
  logic               restart_second;
  logic               frame_dump;
  logic               comb_last;
  logic signed [17:0] filtered_i;
  logic signed [17:0] filtered_q;

  blff_cic u_cic_i (
    .clk            (clk),
    .comb_clk       (comb_clk),
    .rst_n          (reset_n),
    .sample         (demod_i),
    .restart_frame  (restart_frame),
    .restart_first  (restart_first),
    .restart_second (restart_second),
    .frame_dump     (frame_dump),
    .comb_last      (comb_last),
    .filtered       (filtered_i)
  );

  blff_cic u_cic_q (
    .clk            (clk),
    .comb_clk       (comb_clk),
    .rst_n          (reset_n),
    .sample         (demod_q),
    .restart_frame  (restart_frame),
    .restart_first  (restart_first),
    .restart_second (restart_second),
    .frame_dump     (frame_dump),
    .comb_last      (comb_last),
    .filtered       (filtered_q)
  );

  // filter and interpolate the gain
  logic               vector_update;
  logic signed [18:0] vector_sum;
  logic signed [17:0] vector_q;
  logic signed [15:0] gain_i;
  logic signed [16:0] gain_sum;
  logic signed [34:0] cross_q;

  blff_frame_mac u_frame_mac (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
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

  // rotate
  logic signed [17:0] rotated_i;
  logic signed [17:0] rotated_q;

  blff_rotator u_rotator (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .vector_update (vector_update),
    .vector_sum    (vector_sum),
    .vector_q      (vector_q),
    .gain_i        (gain_i),
    .gain_sum      (gain_sum),
    .cross_q       (cross_q),
    .rotated_i     (rotated_i),
    .rotated_q     (rotated_q)
  );

  // remodulate
  logic signed [CONTRIB_WIDTH-1:0] contribution;

  blff_remod u_remod (
    .clk          (clk),
    .sine         (sine),
    .cosine       (cosine),
    .rotated_i    (rotated_i),
    .rotated_q    (rotated_q),
    .contribution (contribution)
  );

  // delay enable and valid to the output
  localparam int ENABLE_DELAY = 11;
  localparam int VALID_DELAY = 6;

  logic [ENABLE_DELAY-1:0] enable_delay;
  logic [VALID_DELAY-1:0]  valid_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enable_delay <= '0;
      valid_delay <= '0;
    end else begin
      enable_delay <= {enable_delay[ENABLE_DELAY-2:0], enable};
      valid_delay <= {valid_delay[VALID_DELAY-2:0], sample_valid};
    end
  end

  // drive the outputs
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      contrib_data <= '0;
      contrib_valid <= 1'b0;
    end else begin
      contrib_data <= enable_delay[ENABLE_DELAY-1] ? contribution : '0;
      contrib_valid <= valid_delay[VALID_DELAY-1];
    end
  end

endmodule
