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
  output logic                                      dac_valid
);

  localparam int SUM_WIDTH = CONTRIB_WIDTH + 2;
  localparam logic signed [SUM_WIDTH-1:0] DRIVE_MAX = (1 <<< (DRIVE_WIDTH - 1)) - 1;
  localparam logic signed [SUM_WIDTH-1:0] DRIVE_MIN = -(1 <<< (DRIVE_WIDTH - 1));

  logic [NUM_HARMONICS-1:0][CONTRIB_WIDTH-1:0] landed_data;
  logic                                        landed_valid;
  logic signed [SUM_WIDTH-1:0]                 sum;
  logic [DRIVE_WIDTH-1:0]                      drive;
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
  always_comb begin
    if (sum > DRIVE_MAX) begin
      drive = DRIVE_MAX[DRIVE_WIDTH-1:0];
    end else if (sum < DRIVE_MIN) begin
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

endmodule
