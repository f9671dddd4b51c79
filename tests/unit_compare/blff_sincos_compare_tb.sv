// Sine generator against release 1.7, every harmonic phase
`timescale 1ns/1ps

module blff_sincos_compare_tb;

  import blff_pkg::*;

  localparam real PERIOD = 10.0;

  logic                         clk = 1'b0;
  logic [PHASE_WIDTH-1:0]       phase = '0;
  logic [HARMONIC_WIDTH-1:0]    harmonic = 4'd1;
  logic signed [TRIG_WIDTH-1:0] sine;
  logic signed [TRIG_WIDTH-1:0] cosine;
  logic signed [TRIG_WIDTH-1:0] old_sine;
  logic signed [TRIG_WIDTH-1:0] old_cosine;

  always #(PERIOD / 2.0) clk = ~clk;

  blff_sincos u_sincos (
    .clk      (clk),
    .phase    (phase),
    .harmonic (harmonic),
    .sine     (sine),
    .cosine   (cosine)
  );

  r17_blff_sincos u_old_sincos (
    .clk      (clk),
    .phase    (phase),
    .harmonic (harmonic),
    .sine     (old_sine),
    .cosine   (old_cosine)
  );

  int unsigned seed = 1;
  int          errors = 0;
  int          compared = 0;
  int          random_cycles = 100000;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10)
      $display("%t  ERROR %s", $realtime, message);
    if (errors == 10)
      $display("%t  further errors not printed", $realtime);
  endtask

  // The head's sine and cosine come a cycle after release 1.7's.
  logic [2*TRIG_WIDTH-1:0] old_delayed;
  int                      filled = 0;

  always @(posedge clk) begin
    if (filled > 8) begin
      compared++;
      if ({sine, cosine} !== old_delayed)
        fail($sformatf("sine %h cosine %h, release 1.7 a cycle earlier %h %h", sine, cosine,
                       old_delayed[2*TRIG_WIDTH-1:TRIG_WIDTH], old_delayed[TRIG_WIDTH-1:0]));
    end
    old_delayed <= {old_sine, old_cosine};
    filled++;
  end

  // Only the harmonic phase's 20 upper bits reach the outputs, so harmonic 1 and every value of
  // those bits cover every output; random phases and harmonics follow.
  initial begin
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("sine generator against release 1.7, all 2^20 harmonic phases, seed %0d", seed);
    for (int value = 0; value < (1 << 20); value++) begin
      @(posedge clk);
      #1 phase = PHASE_WIDTH'(value) << 12;
      if ((value + 1) % (1 << 18) == 0)
        $display("%t  %0d phases, %0d errors", $realtime, value + 1, errors);
    end
    for (int cycle = 0; cycle < random_cycles; cycle++) begin
      @(posedge clk);
      #1;
      phase = 32'($urandom);
      if ($urandom_range(99) == 0)
        harmonic = 4'($urandom);
    end
    repeat (10) @(posedge clk);

    $display("%0d cycles compared", compared);
    if (compared < (1 << 20))
      fail("the run compared too few cycles");
    if (errors == 0) begin
      $display("sine generator equal to release 1.7, PASS");
    end else begin
      $display("sine generator differs from release 1.7 in %0d checks, FAIL", errors);
      $error("%0d differences", errors);
    end
    $finish;
  end

endmodule
