// I/Q demodulator
module blff_demod
  import blff_pkg::*;
(
  input  logic                           clk,
  input  logic signed [SAMPLE_WIDTH-1:0] sample,
  input  logic                           sample_valid,
  input  logic signed [TRIG_WIDTH-1:0]   sine,
  input  logic signed [TRIG_WIDTH-1:0]   cosine,
  output logic signed [17:0]             demod_i,
  output logic signed [17:0]             demod_q
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + TRIG_WIDTH;

  // Take an invalid sample as 0 and register it ahead of the multiply, where the path is
  // 14 bits wide and not 36.
  logic signed [SAMPLE_WIDTH-1:0] sample_used;

  always_ff @(posedge clk) begin
    sample_used <= sample_valid ? sample : '0;
  end

  // multiply
  logic signed [TRIG_WIDTH:0]      sine_negated;
  logic signed [PRODUCT_WIDTH-1:0] product_i;
  logic signed [PRODUCT_WIDTH-1:0] product_q;

  assign product_i = sample_used * cosine;
  assign sine_negated = -$signed({sine[TRIG_WIDTH-1], sine});
  assign product_q = sample_used * sine_negated;

  always_ff @(posedge clk) begin
    demod_i <= product_i[TRIG_WIDTH+12:TRIG_WIDTH-5];
    demod_q <= product_q[TRIG_WIDTH+12:TRIG_WIDTH-5];
  end

endmodule
