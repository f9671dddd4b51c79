// Complex gain rotation
module blff_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               vector_update,
  input  logic signed [17:0] vector_i,
  input  logic signed [17:0] vector_q,
  input  logic signed [15:0] gain_i,
  input  logic signed [15:0] gain_q,
  output logic signed [17:0] rotated_i,
  output logic signed [17:0] rotated_q
);

  localparam int PRODUCT_WIDTH = 35;
  localparam int SCALED_WIDTH = PRODUCT_WIDTH - 15;
  localparam logic signed [SCALED_WIDTH-1:0] LIMIT_HIGH = SCALED_WIDTH'(131071);
  localparam logic signed [SCALED_WIDTH-1:0] LIMIT_LOW = SCALED_WIDTH'(-131072);

  // Clock the two stages only in the two cycles after the vector and gain change, since
  // their inputs hold still for the rest of the frame.
  logic update_delayed1;
  logic update_delayed2;
  logic rotation_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_delayed1 <= 1'b0;
      update_delayed2 <= 1'b0;
    end else begin
      update_delayed1 <= vector_update;
      update_delayed2 <= update_delayed1;
    end
  end

  blff_clock_gate u_rotation_gate (
    .clk         (clk),
    .enable      (update_delayed1 | update_delayed2),
    .test_enable (scan_en),
    .gated_clk   (rotation_clk)
  );

  // multiply and add
  logic signed [PRODUCT_WIDTH-1:0] product_i;
  logic signed [PRODUCT_WIDTH-1:0] product_q;
  logic signed [SCALED_WIDTH-1:0]  scaled_i;
  logic signed [SCALED_WIDTH-1:0]  scaled_q;

  assign product_i = vector_i * gain_i - vector_q * gain_q;
  assign product_q = vector_i * gain_q + vector_q * gain_i;

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= product_i[PRODUCT_WIDTH-1:15];
      scaled_q <= product_q[PRODUCT_WIDTH-1:15];
    end
  end

  // saturate to 18 bits
  function automatic logic signed [17:0] saturate(input logic signed [SCALED_WIDTH-1:0] value);
    if (value > LIMIT_HIGH) begin
      return 18'sd131071;
    end
    if (value < LIMIT_LOW) begin
      return -18'sd131072;
    end
    return value[17:0];
  endfunction

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      rotated_i <= '0;
      rotated_q <= '0;
    end else begin
      rotated_i <= saturate(scaled_i);
      rotated_q <= saturate(scaled_q);
    end
  end

endmodule
