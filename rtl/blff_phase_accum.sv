// Revolution-phase accumulator
module blff_phase_accum
  import blff_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frequency breakpoints from SRAM port 1
  input  logic [31:0] freq_data,
  input  logic        freq_load,
  input  logic        freq_advance,

  // control from the sequencer
  input  logic [15:0] frac,
  input  logic        inc_hold,
  input  logic        phase_restart,
  input  logic [31:0] phase_start,

  // distribution register to the partitions
  output logic [31:0] nco_phase
);

  logic               hold_clk;
  logic               pair_clk;
  logic [31:0]        freq_next;
  logic [31:0]        freq_a;
  logic [31:0]        freq_b;
  logic signed [32:0] freq_diff;
  logic [31:0]        base;
  logic [15:0]        frac_q;
  logic signed [40:0] product_low;
  logic signed [40:0] product_high;
  logic [31:0]        base_q;
  logic signed [47:0] product_sum;
  logic [31:0]        increment;
  logic [31:0]        phase;

  // Take the SRAM word, which arrives after the falling edge, straight into
  // the holding register. It has no logic in front, so the wire from the
  // SRAM gets the rest of the cycle.
  blff_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (freq_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    freq_next <= freq_data;
  end

  // breakpoint pair
  blff_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (freq_advance || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_a <= 32'h0;
      freq_b <= 32'h0;
    end else begin
      freq_a <= freq_b;
      freq_b <= freq_next;
    end
  end

  // stage 1: signed difference of the pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_diff <= 33'sd0;
      base <= 32'h0;
      frac_q <= 16'h0;
    end else begin
      freq_diff <= $signed({1'b0, freq_b}) - $signed({1'b0, freq_a});
      base <= freq_a;
      frac_q <= frac;
    end
  end

  // stage 2: partial products on the two fraction bytes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_low <= 41'sd0;
      product_high <= 41'sd0;
      base_q <= 32'h0;
    end else begin
      product_low <= freq_diff * $signed({1'b0, frac_q[7:0]});
      product_high <= freq_diff * $signed({1'b0, frac_q[15:8]});
      base_q <= base;
    end
  end

  // stage 3: increment, held through the load frame
  assign product_sum = 48'(product_low) + (48'(product_high) <<< 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      increment <= 32'h0;
    end else if (!inc_hold) begin
      increment <= base_q + 32'(product_sum >>> 16);
    end
  end

  // phase, set to PHASE_START for the ramp start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 32'h0;
    end else if (phase_restart) begin
      phase <= phase_start;
    end else begin
      phase <= phase + increment;
    end
  end

  // distribution register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nco_phase <= 32'h0;
    end else begin
      nco_phase <= phase;
    end
  end

endmodule
