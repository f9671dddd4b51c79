// Complex gain rotation
module blff_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               vector_update,
  input  logic signed [18:0] vector_sum,
  input  logic signed [17:0] vector_q,
  input  logic signed [15:0] gain_i,
  input  logic signed [16:0] gain_sum,
  input  logic signed [34:0] cross_q,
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

  // multiply, by three products in place of four
  // With k1 = gI (vI + vQ), k2 = vI (gQ - gI) and k3 = vQ (gI + gQ), the rotation is
  // rI = k1 - k3 and rQ = k1 + k2. The frame MAC holds vI + vQ and gI + gQ and forms k2
  // (cross_q) on its own multiplier. The first stage holds each product above bit 15 and the
  // carries of the parts below, and the second adds them.
  logic signed [PRODUCT_WIDTH-1:0] common;
  logic signed [PRODUCT_WIDTH-1:0] cross_i;
  logic [15:0]                     low_sum_q;
  logic                            borrow_i;
  logic                            carry_q;
  logic [2*SCALED_WIDTH:0]         scaled_i;
  logic [SCALED_WIDTH:0]           scaled_q;

  assign common = vector_sum * gain_i;
  assign cross_i = vector_q * gain_sum;
  assign low_sum_q = {1'b0, common[14:0]} + {1'b0, cross_q[14:0]};
  assign borrow_i = common[14:0] < cross_i[14:0];
  assign carry_q = low_sum_q[15];

  always_ff @(posedge rotation_clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_i <= '0;
      scaled_q <= '0;
    end else begin
      scaled_i <= {common[PRODUCT_WIDTH-1:15], cross_i[PRODUCT_WIDTH-1:15], borrow_i};
      scaled_q <= {cross_q[PRODUCT_WIDTH-1:15], carry_q};
    end
  end

  // add the parts
  logic signed [SCALED_WIDTH-1:0] common_high;
  logic signed [SCALED_WIDTH-1:0] cross_i_high;
  logic signed [SCALED_WIDTH-1:0] cross_q_high;
  logic signed [SCALED_WIDTH-1:0] sum_i;
  logic signed [SCALED_WIDTH-1:0] sum_q;

  assign common_high = scaled_i[2*SCALED_WIDTH:SCALED_WIDTH+1];
  assign cross_i_high = scaled_i[SCALED_WIDTH:1];
  assign cross_q_high = scaled_q[SCALED_WIDTH:1];
  assign sum_i = common_high - cross_i_high - SCALED_WIDTH'(scaled_i[0]);
  assign sum_q = common_high + cross_q_high + SCALED_WIDTH'(scaled_q[0]);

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
      rotated_i <= saturate(sum_i);
      rotated_q <= saturate(sum_q);
    end
  end

endmodule
