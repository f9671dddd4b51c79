// Haapsalu-BLFF harmonic partition
module blff_harmonic
  import blff_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // sample and phase
  input  logic [13:0] smp_data,
  input  logic        smp_valid,
  input  logic [31:0] nco_phase,

  // configuration
  input  logic [3:0]  cfg_harmonic,
  input  logic        cfg_enable,
  input  logic [15:0] cfg_lpf_coef,

  // schedule
  input  logic [31:0] sched_bp_data,
  input  logic        sched_bp_load,
  input  logic        sched_advance,
  input  logic [15:0] sched_frac,
  input  logic        sched_frame,
  input  logic        sched_restart,

  // contribution to the summer
  output logic [17:0] contrib_data,
  output logic        contrib_valid,

  // scan
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);
endmodule
