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

  // multiply, taking an invalid sample as 0
  logic signed [SAMPLE_WIDTH-1:0]  sample_used;
  logic signed [TRIG_WIDTH:0]      sine_negated;
  logic signed [PRODUCT_WIDTH-1:0] product_i;
  logic signed [PRODUCT_WIDTH-1:0] product_q;
  logic signed [17:0]              scaled_i;
  logic signed [17:0]              scaled_q;

  assign sample_used = sample_valid ? sample : '0;
  assign product_i = sample_used * cosine;
  assign sine_negated = -$signed({sine[TRIG_WIDTH-1], sine});
  assign product_q = sample_used * sine_negated;

  always_ff @(posedge clk) begin
    scaled_i <= product_i[TRIG_WIDTH+12:TRIG_WIDTH-5];
    scaled_q <= product_q[TRIG_WIDTH+12:TRIG_WIDTH-5];
  end

  // hand over to the filter
  always_ff @(posedge clk) begin
    demod_i <= scaled_i;
    demod_q <= scaled_q;
  end

endmodule
