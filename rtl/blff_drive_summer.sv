// Drive summer with saturation
module blff_drive_summer
  import blff_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_in_n,
  input  logic                                      test_mode,

  // contributions from the partitions
  input  logic [NUM_HARMONICS-1:0][CONTRIB_WIDTH-1:0] contrib_data,
  input  logic                                      contrib_valid,

  // output register at the east pins
  output logic [DRIVE_WIDTH-1:0]                    dac_data,
  output logic                                      dac_valid,

  // DRIVE_STATUS, cleared by strobes from the register port
  input  logic                                      clear_count,
  input  logic                                      clear_high,
  input  logic                                      clear_low,
  output logic [25:0]                               drive_status
);

  localparam int SUM_WIDTH = CONTRIB_WIDTH + 2;
  localparam logic signed [SUM_WIDTH-1:0] DRIVE_MAX = (1 <<< (DRIVE_WIDTH - 1)) - 1;
  localparam logic signed [SUM_WIDTH-1:0] DRIVE_MIN = -(1 <<< (DRIVE_WIDTH - 1));
  localparam logic [23:0] CLIP_COUNT_MAX = 24'hFF_FFFF;

  logic [NUM_HARMONICS-1:0][CONTRIB_WIDTH-1:0] landed_data;
  logic                                        landed_valid;
  logic signed [SUM_WIDTH-1:0]                 sum;
  logic [DRIVE_WIDTH-1:0]                      drive;
  logic                                        above;
  logic                                        below;
  logic                                        clipped;
  logic [23:0]                                 clip_count;
  logic                                        clip_high;
  logic                                        clip_low;
  logic                                        rst_n;

  // release the core reset in the east region
  blff_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // land the contributions, a whole cycle of wire from the partitions
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      landed_data <= '0;
      landed_valid <= 1'b0;
    end else begin
      landed_data <= contrib_data;
      landed_valid <= contrib_valid;
    end
  end

  // add the four contributions
  always_comb begin
    sum = '0;
    for (int j = 0; j < NUM_HARMONICS; j++) begin
      sum = sum + SUM_WIDTH'($signed(landed_data[j]));
    end
  end

  // saturate to the drive word
  assign above = sum > DRIVE_MAX;
  assign below = sum < DRIVE_MIN;
  assign clipped = above || below;

  always_comb begin
    if (above) begin
      drive = DRIVE_MAX[DRIVE_WIDTH-1:0];
    end else if (below) begin
      drive = DRIVE_MIN[DRIVE_WIDTH-1:0];
    end else begin
      drive = sum[DRIVE_WIDTH-1:0];
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_data <= '0;
      dac_valid <= 1'b0;
    end else begin
      dac_data <= drive;
      dac_valid <= landed_valid;
    end
  end

  // Count the clipped words that the output register takes. A clear that
  // meets a clipped word clears first and then counts that word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_count <= '0;
    end else if (clear_count) begin
      clip_count <= {23'h0, clipped};
    end else if (clipped && clip_count != CLIP_COUNT_MAX) begin
      clip_count <= clip_count + 24'd1;
    end
  end

  // sticky flags of each direction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_high <= 1'b0;
      clip_low <= 1'b0;
    end else begin
      clip_high <= above || (clip_high && !clear_high);
      clip_low <= below || (clip_low && !clear_low);
    end
  end

  assign drive_status = {clip_low, clip_high, clip_count};

endmodule
