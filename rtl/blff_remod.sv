// Remodulator
module blff_remod
  import blff_pkg::*;
(
  input  logic                          clk,
  input  logic signed [TRIG_WIDTH-1:0]  sine,
  input  logic signed [TRIG_WIDTH-1:0]  cosine,
  input  logic signed [17:0]            rotated_i,
  input  logic signed [17:0]            rotated_q,
  output logic signed [CONTRIB_WIDTH-1:0] contribution
);

  localparam int TRIG_DELAY = 3;
  localparam int PRODUCT_WIDTH = TRIG_WIDTH + 19;
  localparam int SCALED_WIDTH = PRODUCT_WIDTH - (TRIG_WIDTH - 1);
  localparam logic signed [SCALED_WIDTH-1:0] LIMIT_HIGH = SCALED_WIDTH'(131071);
  localparam logic signed [SCALED_WIDTH-1:0] LIMIT_LOW = SCALED_WIDTH'(-131072);

  // delay sine and cosine to the rotated vector of the same sample
  logic signed [TRIG_WIDTH-1:0] sine_delay [TRIG_DELAY];
  logic signed [TRIG_WIDTH-1:0] cosine_delay [TRIG_DELAY];

  always_ff @(posedge clk) begin
    sine_delay[0] <= sine;
    cosine_delay[0] <= cosine;
    for (int stage = 1; stage < TRIG_DELAY; stage++) begin
      sine_delay[stage] <= sine_delay[stage-1];
      cosine_delay[stage] <= cosine_delay[stage-1];
    end
  end

  // multiply and add
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [SCALED_WIDTH-1:0]  scaled;

  assign product = rotated_i * cosine_delay[TRIG_DELAY-1] - rotated_q * sine_delay[TRIG_DELAY-1];

  always_ff @(posedge clk) begin
    scaled <= product[PRODUCT_WIDTH-1:TRIG_WIDTH-1];
  end

  // saturate to 18 bits
  always_ff @(posedge clk) begin
    if (scaled > LIMIT_HIGH) begin
      contribution <= 18'sd131071;
    end else if (scaled < LIMIT_LOW) begin
      contribution <= -18'sd131072;
    end else begin
      contribution <= scaled[CONTRIB_WIDTH-1:0];
    end
  end

endmodule
