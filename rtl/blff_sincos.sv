// Harmonic sine and cosine generator
module blff_sincos
  import blff_pkg::*;
(
  input  logic                         clk,
  input  logic [PHASE_WIDTH-1:0]       phase,
  input  logic [HARMONIC_WIDTH-1:0]    harmonic,
  output logic signed [TRIG_WIDTH-1:0] sine,
  output logic signed [TRIG_WIDTH-1:0] cosine
);

  localparam int PHASE_DELAY = 3;
  localparam int ANGLE_WIDTH = 15;
  localparam int SUM_WIDTH = TRIG_WIDTH + 1;
  localparam int CORRECTION_SHIFT = 20;
  localparam int TOTAL_WIDTH = SUM_WIDTH + CORRECTION_SHIFT;
  localparam logic [12:0] RADIANS_PER_TURN = 13'd6434;
  localparam logic signed [SUM_WIDTH-1:0] LIMIT = SUM_WIDTH'((1 << (TRIG_WIDTH - 1)) - 1);
  localparam logic signed [TOTAL_WIDTH-1:0] FLOOR_BIAS = TOTAL_WIDTH'((1 << CORRECTION_SHIFT) - 1);

  // multiply the revolution phase by the harmonic number
  logic [PHASE_WIDTH-1:0] harmonic_phase;
  logic [19:0]            phase_delay [PHASE_DELAY];
  logic [7:0]             coarse_index;
  logic [11:0]            residual;

  assign harmonic_phase = phase * PHASE_WIDTH'(harmonic);

  // Delay the phase where it is narrowest, in its 20 upper bits, so that the sine and cosine
  // reach the demodulator's multiply with the sample of their phase.
  always_ff @(posedge clk) begin
    phase_delay[0] <= harmonic_phase[31:12];
    for (int stage = 1; stage < PHASE_DELAY; stage++) begin
      phase_delay[stage] <= phase_delay[stage-1];
    end
  end

  assign coarse_index = phase_delay[PHASE_DELAY-1][19:12];
  assign residual = phase_delay[PHASE_DELAY-1][11:0];

  // look up the coarse values and scale the residual to radians
  logic signed [TRIG_WIDTH:0] coarse_sine;
  logic signed [TRIG_WIDTH:0] coarse_cosine;
  logic [24:0]                residual_product;
  logic signed [TRIG_WIDTH:0] table_sine;
  logic signed [TRIG_WIDTH:0] table_cosine;
  logic [ANGLE_WIDTH-1:0]     angle;

  blff_sine_table u_sine_table (
    .index (coarse_index),
    .value (coarse_sine)
  );

  blff_sine_table u_cosine_table (
    .index (coarse_index + 8'd64),
    .value (coarse_cosine)
  );

  assign residual_product = 25'(residual) * 25'(RADIANS_PER_TURN);

  always_ff @(posedge clk) begin
    table_sine <= coarse_sine;
    table_cosine <= coarse_cosine;
    angle <= residual_product[24:10];
  end

  // multiply by the residual angle and add the first-order correction
  // The coarse value joins the product ahead of the shift, since floor(x / 2^20) + y equals
  // floor((x + y * 2^20) / 2^20) and y - floor(x / 2^20) equals
  // floor((y * 2^20 - x + 2^20 - 1) / 2^20), so one stage holds the multiply and the add.
  logic signed [TRIG_WIDTH+16:0]    sine_product;
  logic signed [TRIG_WIDTH+16:0]    cosine_product;
  logic signed [TOTAL_WIDTH-1:0]    sine_total;
  logic signed [TOTAL_WIDTH-1:0]    cosine_total;
  logic signed [SUM_WIDTH-1:0]      sine_sum;
  logic signed [SUM_WIDTH-1:0]      cosine_sum;

  assign sine_product = table_cosine * $signed({1'b0, angle});
  assign cosine_product = table_sine * $signed({1'b0, angle});
  assign sine_total = TOTAL_WIDTH'(sine_product) + (TOTAL_WIDTH'(table_sine) <<< CORRECTION_SHIFT);
  assign cosine_total = (TOTAL_WIDTH'(table_cosine) <<< CORRECTION_SHIFT) - TOTAL_WIDTH'(cosine_product)
                        + FLOOR_BIAS;

  always_ff @(posedge clk) begin
    sine_sum <= sine_total[TOTAL_WIDTH-1:CORRECTION_SHIFT];
    cosine_sum <= cosine_total[TOTAL_WIDTH-1:CORRECTION_SHIFT];
  end

  // clamp to the symmetric range
  function automatic logic signed [TRIG_WIDTH-1:0] clamp(input logic signed [SUM_WIDTH-1:0] value);
    if (value > LIMIT) begin
      return TRIG_WIDTH'(LIMIT);
    end
    if (value < -LIMIT) begin
      return TRIG_WIDTH'(-LIMIT);
    end
    return value[TRIG_WIDTH-1:0];
  endfunction

  always_ff @(posedge clk) begin
    sine <= clamp(sine_sum);
    cosine <= clamp(cosine_sum);
  end

endmodule
