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

  localparam int ANGLE_WIDTH = 15;
  localparam int CORRECTION_WIDTH = TRIG_WIDTH - 3;
  localparam int SUM_WIDTH = TRIG_WIDTH + 2;
  localparam logic [12:0] RADIANS_PER_TURN = 13'd6434;
  localparam logic signed [SUM_WIDTH-1:0] LIMIT = SUM_WIDTH'((1 << (TRIG_WIDTH - 1)) - 1);

  // multiply the revolution phase by the harmonic number
  logic [PHASE_WIDTH-1:0] harmonic_phase;
  logic [7:0]             coarse_index;
  logic [11:0]            residual;

  assign harmonic_phase = phase * PHASE_WIDTH'(harmonic);

  always_ff @(posedge clk) begin
    coarse_index <= harmonic_phase[31:24];
    residual <= harmonic_phase[23:12];
  end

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

  // multiply by the residual angle
  logic signed [TRIG_WIDTH+16:0]       sine_product;
  logic signed [TRIG_WIDTH+16:0]       cosine_product;
  logic signed [TRIG_WIDTH:0]          table_sine_delayed;
  logic signed [TRIG_WIDTH:0]          table_cosine_delayed;
  logic signed [CORRECTION_WIDTH-1:0]  sine_correction;
  logic signed [CORRECTION_WIDTH-1:0]  cosine_correction;

  assign sine_product = table_cosine * $signed({1'b0, angle});
  assign cosine_product = table_sine * $signed({1'b0, angle});

  always_ff @(posedge clk) begin
    table_sine_delayed <= table_sine;
    table_cosine_delayed <= table_cosine;
    sine_correction <= sine_product[TRIG_WIDTH+16:20];
    cosine_correction <= cosine_product[TRIG_WIDTH+16:20];
  end

  // add the first-order correction
  logic signed [SUM_WIDTH-1:0] sine_sum;
  logic signed [SUM_WIDTH-1:0] cosine_sum;

  always_ff @(posedge clk) begin
    sine_sum <= SUM_WIDTH'(table_sine_delayed) + SUM_WIDTH'(sine_correction);
    cosine_sum <= SUM_WIDTH'(table_cosine_delayed) - SUM_WIDTH'(cosine_correction);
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
