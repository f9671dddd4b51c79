// Haapsalu-BLFF shared constants
package blff_pkg;

  // sine, cosine and multiplier operand width (14 to 18)
  localparam int TRIG_WIDTH = 18;

  // number formats
  localparam int SAMPLE_WIDTH = 14;
  localparam int PHASE_WIDTH = 32;
  localparam int FRAC_WIDTH = 16;
  localparam int CONTRIB_WIDTH = 18;
  localparam int DRIVE_WIDTH = 16;
  localparam int HARMONIC_WIDTH = 4;
  localparam int COEF_WIDTH = 16;

  // schedule
  localparam int FRAME_LENGTH = 16;
  localparam int BP_ADDR_WIDTH = 9;
  localparam int SEG_SHIFT_MIN = 4;
  localparam int SEG_SHIFT_MAX = 16;

  // harmonic partitions
  localparam int NUM_HARMONICS = 4;

  // scan chains
  localparam int PART_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = NUM_HARMONICS * PART_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
