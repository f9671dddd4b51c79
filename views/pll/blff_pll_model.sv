// PLL behavioural model
module blff_pll (
  input  logic       ref_clk,
  input  logic       enable,
  input  logic [5:0] fb_div,
  output logic       clk_out,
  output logic       locked
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime OUTPUT_DELAY = 1.2ns;
  localparam int LOCK_CYCLES = 64;
  localparam real STOP_PERIODS = 1.75;

  realtime last_edge;
  realtime ref_period;
  realtime half_period;
  int      half_count;
  int      stable_cycles;
  logic    have_edge;
  logic    running;
  logic    even_edge;
  logic    raw_even;
  logic    raw_odd;
  event    burst_even;
  event    burst_odd;

  initial begin
    last_edge = 0.0;
    ref_period = 0.0;
    half_period = 0.0;
    half_count = 0;
    stable_cycles = 0;
    have_edge = 1'b0;
    running = 1'b0;
    even_edge = 1'b0;
    raw_even = 1'b0;
    raw_odd = 1'b0;
    locked = 1'b0;
  end

  // drop output and lock at once when the enable falls or the divider moves
  initial begin
    forever begin
      @(enable or fb_div);
      have_edge = 1'b0;
      running = 1'b0;
      stable_cycles = 0;
      locked = 1'b0;
    end
  end

  // measure the reference period and start one output burst per period
  always @(posedge ref_clk) begin
    if (enable === 1'b1 && fb_div > 6'd0) begin
      if (have_edge) begin
        ref_period = $realtime - last_edge;
        half_period = ref_period / (2.0 * fb_div);
        half_count = 2 * fb_div;
        running = 1'b1;
        stable_cycles = stable_cycles + 1;
        if (stable_cycles >= LOCK_CYCLES) begin
          locked = 1'b1;
        end
        even_edge = !even_edge;
        if (even_edge) begin
          ->burst_even;
        end else begin
          ->burst_odd;
        end
      end
      have_edge = 1'b1;
      last_edge = $realtime;
    end
  end

  // Emit fb_div output periods 1.2 ns behind each reference edge. Two
  // generators take turns, so a burst may run past the next reference edge.
  initial begin
    forever begin
      @(burst_even);
      #(OUTPUT_DELAY);
      for (int k = 0; k < half_count; k++) begin
        raw_even = (k % 2 == 0);
        #(half_period);
      end
    end
  end

  initial begin
    forever begin
      @(burst_odd);
      #(OUTPUT_DELAY);
      for (int k = 0; k < half_count; k++) begin
        raw_odd = (k % 2 == 0);
        #(half_period);
      end
    end
  end

  // drop output and lock when the reference has stopped for 1.75 periods
  initial begin
    forever begin
      if (!have_edge || ref_period <= 0.0) begin
        @(posedge ref_clk or enable or fb_div);
      end else begin
        #(ref_period / 8.0);
        if ($realtime - last_edge > STOP_PERIODS * ref_period) begin
          have_edge = 1'b0;
          running = 1'b0;
          stable_cycles = 0;
          locked = 1'b0;
        end
      end
    end
  end

  assign clk_out = (raw_even || raw_odd) && running;

endmodule
