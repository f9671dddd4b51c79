// Scan shift testbench
`timescale 1ns/1ps

module blff_scan_tb;

`ifdef LEVEL_TOP
  localparam int CHAINS = 20;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 50ns;
  localparam int EXTRA_SHIFTS = 128;

  logic              clk;
  logic              test_mode;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

`ifdef LEVEL_TOP
  blff_top dut (
    .pll_ref_clk     (1'b0),
    .core_rst_n      (1'b1),
    .reg_clk         (1'b0),
    .reg_rst_n       (1'b1),
    .reg_req         (1'b0),
    .reg_we          (1'b0),
    .reg_addr        (12'h0),
    .reg_wdata       (32'h0),
    .reg_ack         (),
    .reg_rdata       (),
    .adc_data        (14'h0),
    .adc_valid       (1'b0),
    .adc_cycle_start (1'b0),
    .clk_out_west    (),
    .dac_data        (),
    .dac_valid       (),
    .clk_out_east    (),
    .test_clk        (clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );
`else
  blff_harmonic dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .smp_data      (14'h0),
    .smp_valid     (1'b0),
    .nco_phase     (32'h0),
    .cfg_harmonic  (4'h0),
    .cfg_enable    (1'b0),
    .cfg_lpf_coef  (16'h0),
    .sched_bp_data (32'h0),
    .sched_bp_load (1'b0),
    .sched_advance (1'b0),
    .sched_frac    (16'h0),
    .sched_frame   (1'b0),
    .sched_restart (1'b0),
    .contrib_data  (),
    .contrib_valid (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );
`endif

  // test clock, 20 MHz
  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  // Each word is {inverted, length} of one chain, as the chain tracer found it.
  logic [31:0] chain_words [CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  bit          pattern [CHAINS][$];
  int          longest;
  int          errors;
  int          checked;
  string       chain_file;

  initial begin
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $fatal(1, "no +chains=FILE given");
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_words[chain] = 'x;
    end
    $readmemh(chain_file, chain_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_words[chain])) begin
        $fatal(1, "chain %0d missing from %s", chain, chain_file);
      end
      length[chain] = chain_words[chain][23:0];
      inverted[chain] = chain_words[chain][24];
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shifts", CHAINS, longest, longest + EXTRA_SHIFTS);
  end

  // Shift: drive scan_in and read scan_out at the falling edge, away from the rising edge.
  initial begin
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    errors = 0;
    checked = 0;
    #1;
    for (int shift = 0; shift <= longest + EXTRA_SHIFTS; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          check_bit(chain, shift);
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain].push_back($urandom());
        scan_in[chain] = pattern[chain][shift];
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d, %0d flops%s, %0d bits compared", chain, length[chain],
               inverted[chain] ? " (inverting)" : "", longest + EXTRA_SHIFTS - length[chain] + 1);
    end
    if (errors == 0 && checked > 0) begin
      $display("scan shift: %0d bits compared, PASS", checked);
    end else begin
      $error("scan shift: %0d of %0d bits wrong, FAIL", errors, checked);
    end
    $finish;
  end

  // compare one bit with the one shifted in a chain length earlier
  task automatic check_bit(int chain, int shift);
    logic expected;
    expected = pattern[chain][shift - length[chain]] ^ inverted[chain];
    checked++;
    if (scan_out[chain] !== expected) begin
      errors++;
      if (errors <= 10) begin
        $display("scan shift: chain %0d after %0d shifts: scan_out %b, expected %b", chain, shift,
                 scan_out[chain], expected);
      end
    end
  endtask

endmodule
