// Decimated-rate low-pass filter and gain interpolation on one multiplier
module blff_frame_mac
  import blff_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // frame strobes, one cycle behind the pins
  input  logic                         frame,
  input  logic                         restart,

  // breakpoint pair, fraction and coefficient
  input  logic [31:0]                  pair_a,
  input  logic [31:0]                  pair_b,
  input  logic [FRAC_WIDTH-1:0]        fraction,
  input  logic [COEF_WIDTH-1:0]        coefficient,

  // CIC control and output
  output logic                         comb_clk,
  output logic                         restart_frame,
  output logic                         restart_first,
  output logic                         restart_second,
  output logic                         frame_dump,
  output logic                         comb_last,
  input  logic signed [17:0]           filtered_i,
  input  logic signed [17:0]           filtered_q,

  // vector and gain for the rotation
  output logic                         vector_update,
  output logic signed [18:0]           vector_sum,
  output logic signed [17:0]           vector_q,
  output logic signed [15:0]           gain_i,
  output logic signed [16:0]           gain_sum,
  output logic signed [34:0]           cross_q
);

  localparam int STATE_WIDTH = 24;
  localparam int ERROR_WIDTH = 25;
  localparam int PRODUCT_WIDTH = ERROR_WIDTH + 16;

  // Slots count cycles from the frame boundary b, so slot 4 is cycle b + 4. An operand
  // loaded at the end of slot t is multiplied in slot t + 1 and accumulated in slot t + 2.
  localparam logic [4:0] SLOT_FIRST = 5'd4;
  localparam logic [4:0] SLOT_GAIN_I = 5'd4;
  localparam logic [4:0] SLOT_GAIN_Q = 5'd5;
  localparam logic [4:0] SLOT_RESTART_FIRST = 5'd5;
  localparam logic [4:0] SLOT_RESTART_SECOND = 5'd6;
  localparam logic [4:0] SLOT_DUMP = 5'd7;
  localparam logic [4:0] SLOT_COMB_LAST = 5'd8;
  localparam logic [4:0] SLOT_ERROR_I = 5'd9;
  localparam logic [4:0] SLOT_ERROR_Q = 5'd10;
  localparam logic [4:0] SLOT_CROSS = 5'd17;
  localparam logic [4:0] SLOT_UPDATE = 5'd18;

  // count the frame slots
  logic       busy;
  logic       frame_clk;
  logic [4:0] slot;
  logic [4:0] slot_next;

  assign busy = (slot != 5'd0);

  blff_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame | busy),
    .test_enable (scan_en),
    .gated_clk   (frame_clk)
  );

  // pick the next slot
  always_comb begin
    if (frame) begin
      slot_next = SLOT_FIRST;
    end else if (slot == SLOT_UPDATE) begin
      slot_next = '0;
    end else if (busy) begin
      slot_next = slot + 5'd1;
    end else begin
      slot_next = slot;
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
      restart_frame <= 1'b0;
    end else begin
      slot <= slot_next;
      if (frame) begin
        restart_frame <= restart;
      end
    end
  end

  // Decode the multiplier's select and the state index a cycle early from the next slot, so
  // that the slot decode and its fanout stay off the multiply and the state read.
  logic       gain_multiply;
  logic       cross_multiply;
  logic [2:0] write_index;

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_multiply <= 1'b0;
      cross_multiply <= 1'b0;
      write_index <= 3'(5'd0 - (SLOT_ERROR_I + 5'd2));
    end else begin
      gain_multiply <= (slot_next == SLOT_GAIN_I + 5'd1) || (slot_next == SLOT_GAIN_Q + 5'd1);
      cross_multiply <= (slot_next == SLOT_CROSS + 5'd1);
      write_index <= 3'(slot_next - (SLOT_ERROR_I + 5'd2));
    end
  end

  // decode the state clear
  logic               restart_clear;
  logic signed [15:0] gain_pending_i;
  logic signed [15:0] gain_pending_q;

  assign restart_clear = restart_frame && (slot == SLOT_FIRST);

  // Register the CIC steps from the next slot, so that the integrators' loads and the comb
  // gate start at a register.
  logic restart_next;

  assign restart_next = frame ? restart : restart_frame;

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_first <= 1'b0;
      restart_second <= 1'b0;
      frame_dump <= 1'b0;
      comb_last <= 1'b0;
    end else begin
      restart_first <= restart_next && (slot_next == SLOT_RESTART_FIRST);
      restart_second <= restart_next && (slot_next == SLOT_RESTART_SECOND);
      frame_dump <= (slot_next == SLOT_DUMP);
      comb_last <= (slot_next == SLOT_COMB_LAST);
    end
  end

  blff_clock_gate u_comb_gate (
    .clk         (clk),
    .enable      (frame_dump | comb_last),
    .test_enable (scan_en),
    .gated_clk   (comb_clk)
  );

  // select the operand
  logic signed [STATE_WIDTH-1:0] state [2][4];
  logic signed [16:0]            gain_step_i;
  logic signed [16:0]            gain_step_q;
  logic signed [ERROR_WIDTH-1:0] first_error_i;
  logic signed [ERROR_WIDTH-1:0] first_error_q;
  logic signed [ERROR_WIDTH-1:0] error_next;
  logic signed [ERROR_WIDTH-1:0] sum;
  logic signed [ERROR_WIDTH-1:0] operand;

  assign gain_step_i = 17'($signed(pair_b[15:0])) - 17'($signed(pair_a[15:0]));
  assign gain_step_q = 17'($signed(pair_b[31:16])) - 17'($signed(pair_a[31:16]));
  assign first_error_i = ERROR_WIDTH'($signed({filtered_i, 6'b0})) - ERROR_WIDTH'(state[0][0]);
  assign first_error_q = ERROR_WIDTH'($signed({filtered_q, 6'b0})) - ERROR_WIDTH'(state[1][0]);

  always_ff @(posedge frame_clk) begin
    case (slot)
      SLOT_GAIN_I: operand <= ERROR_WIDTH'(gain_step_i);
      SLOT_GAIN_Q: operand <= ERROR_WIDTH'(gain_step_q);
      SLOT_ERROR_I: operand <= first_error_i;
      SLOT_ERROR_Q: operand <= first_error_q;
      SLOT_CROSS: operand <= ERROR_WIDTH'($signed(sum[STATE_WIDTH-1:6]));
      default: operand <= error_next;
    endcase
  end

  // multiply and hold the gain's base
  // The breakpoint pair can advance between a gain's multiply and its accumulate, so the
  // base is held. The states are read in the accumulate slot itself.
  logic signed [16:0]              gain_difference;
  logic signed [16:0]              multiplier;
  logic signed [PRODUCT_WIDTH-1:0] product;
  logic signed [ERROR_WIDTH-1:0]   product_scaled;
  logic signed [15:0]              gain_base;

  // Register the gain difference, so that its subtraction stays off the multiply.
  always_ff @(posedge frame_clk) begin
    gain_difference <= 17'(gain_pending_q) - 17'(gain_pending_i);
  end

  always_comb begin
    if (cross_multiply) begin
      multiplier = gain_difference;
    end else if (gain_multiply) begin
      multiplier = {1'b0, fraction};
    end else begin
      multiplier = {1'b0, coefficient};
    end
  end

  assign product = operand * multiplier;

  always_ff @(posedge frame_clk) begin
    product_scaled <= product[PRODUCT_WIDTH-1:16];
  end

  // The base is taken in the gains' multiply slots, which gain_multiply marks.
  logic base_clk;

  blff_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (gain_multiply),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    gain_base <= (slot == SLOT_GAIN_I + 5'd1) ? pair_a[15:0] : pair_a[31:16];
  end

  // accumulate
  logic                          write_channel;
  logic [1:0]                    write_section;
  logic                          gain_accumulate;
  logic signed [STATE_WIDTH-1:0] state_current;
  logic signed [STATE_WIDTH-1:0] state_following;
  logic signed [STATE_WIDTH-1:0] accumulator;
  logic                          state_write;

  assign write_channel = write_index[0];
  assign write_section = write_index[2:1];
  assign gain_accumulate = (slot == SLOT_GAIN_I + 5'd2) || (slot == SLOT_GAIN_Q + 5'd2);

  // Read the section's state and the next one in the accumulate slot, since no write changes
  // them after the multiply: the slots alternate the channels.
  assign state_current = state[write_channel][write_section];
  assign state_following = state[write_channel][write_section + 2'd1];
  assign accumulator = gain_accumulate ? STATE_WIDTH'(gain_base) : state_current;
  assign sum = ERROR_WIDTH'(accumulator) + product_scaled;
  assign error_next = ERROR_WIDTH'(state_current) - ERROR_WIDTH'(state_following) + product_scaled;
  assign state_write = (slot >= SLOT_ERROR_I + 5'd2) && (slot <= SLOT_UPDATE);

  // Clock each state word through its own gate, opened by its write or by the restart's
  // clear, so that the words need no select to hold.
  logic signed [STATE_WIDTH-1:0] state_next;

  assign state_next = restart_clear ? '0 : sum[STATE_WIDTH-1:0];

  for (genvar channel = 0; channel < 2; channel++) begin : g_channel
    for (genvar section = 0; section < 4; section++) begin : g_section
      logic state_clk;

      blff_clock_gate u_state_gate (
        .clk         (clk),
        .enable      (restart_clear || (state_write && write_index == 3'(2 * section + channel))),
        .test_enable (scan_en),
        .gated_clk   (state_clk)
      );

      always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
          state[channel][section] <= '0;
        end else begin
          state[channel][section] <= state_next;
        end
      end
    end
  end

  // hold the new gain until the vector is ready
  logic pending_i_clk;
  logic pending_q_clk;

  blff_clock_gate u_pending_i_gate (
    .clk         (clk),
    .enable      (slot == SLOT_GAIN_I + 5'd2),
    .test_enable (scan_en),
    .gated_clk   (pending_i_clk)
  );

  blff_clock_gate u_pending_q_gate (
    .clk         (clk),
    .enable      (slot == SLOT_GAIN_Q + 5'd2),
    .test_enable (scan_en),
    .gated_clk   (pending_q_clk)
  );

  always_ff @(posedge pending_i_clk) begin
    gain_pending_i <= sum[15:0];
  end

  always_ff @(posedge pending_q_clk) begin
    gain_pending_q <= sum[15:0];
  end

  // update vector, gain and cross term together
  // The rotator's terms are k1 = gI (vI + vQ), k2 = vI (gQ - gI) and k3 = vQ (gI + gQ), so the
  // vector and gain are held as the sums that it multiplies. The update slot multiplies vI,
  // loaded as the operand in the slot before, by gQ - gI, and k2 is held with the vector and
  // cleared with it on a restart.
  logic vector_clk;

  assign vector_update = restart_clear || (slot == SLOT_UPDATE);

  blff_clock_gate u_vector_gate (
    .clk         (clk),
    .enable      (vector_update),
    .test_enable (scan_en),
    .gated_clk   (vector_clk)
  );

  always_ff @(posedge vector_clk or negedge rst_n) begin
    if (!rst_n) begin
      vector_sum <= '0;
      vector_q <= '0;
      gain_i <= '0;
      gain_sum <= '0;
      cross_q <= '0;
    end else if (restart_clear) begin
      vector_sum <= '0;
      vector_q <= '0;
      cross_q <= '0;
    end else if (slot == SLOT_UPDATE) begin
      vector_sum <= 19'($signed(state[0][3][STATE_WIDTH-1:6])) + 19'($signed(sum[STATE_WIDTH-1:6]));
      vector_q <= sum[STATE_WIDTH-1:6];
      gain_i <= gain_pending_i;
      gain_sum <= 17'(gain_pending_i) + 17'(gain_pending_q);
      cross_q <= product[34:0];
    end
  end

endmodule
