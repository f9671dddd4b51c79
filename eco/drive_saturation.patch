diff --git a/rtl/blff_drive_summer.sv b/rtl/blff_drive_summer.sv
index 6cd55c6..44aa9b9 100644
--- a/rtl/blff_drive_summer.sv
+++ b/rtl/blff_drive_summer.sv
@@ -12,17 +12,30 @@ module blff_drive_summer
 
   // output register at the east pins
   output logic [DRIVE_WIDTH-1:0]                    dac_data,
-  output logic                                      dac_valid
+  output logic                                      dac_valid,
+
+  // DRIVE_STATUS, cleared by strobes from the register port
+  input  logic                                      clear_count,
+  input  logic                                      clear_high,
+  input  logic                                      clear_low,
+  output logic [25:0]                               drive_status
 );
 
   localparam int SUM_WIDTH = CONTRIB_WIDTH + 2;
   localparam logic signed [SUM_WIDTH-1:0] DRIVE_MAX = (1 <<< (DRIVE_WIDTH - 1)) - 1;
   localparam logic signed [SUM_WIDTH-1:0] DRIVE_MIN = -(1 <<< (DRIVE_WIDTH - 1));
+  localparam logic [23:0] CLIP_COUNT_MAX = 24'hFF_FFFF;
 
   logic [NUM_HARMONICS-1:0][CONTRIB_WIDTH-1:0] landed_data;
   logic                                        landed_valid;
   logic signed [SUM_WIDTH-1:0]                 sum;
   logic [DRIVE_WIDTH-1:0]                      drive;
+  logic                                        above;
+  logic                                        below;
+  logic                                        clipped;
+  logic [23:0]                                 clip_count;
+  logic                                        clip_high;
+  logic                                        clip_low;
   logic                                        rst_n;
 
   // release the core reset in the east region
@@ -53,10 +66,14 @@ module blff_drive_summer
   end
 
   // saturate to the drive word
+  assign above = sum > DRIVE_MAX;
+  assign below = sum < DRIVE_MIN;
+  assign clipped = above || below;
+
   always_comb begin
-    if (sum > DRIVE_MAX) begin
+    if (above) begin
       drive = DRIVE_MAX[DRIVE_WIDTH-1:0];
-    end else if (sum < DRIVE_MIN) begin
+    end else if (below) begin
       drive = DRIVE_MIN[DRIVE_WIDTH-1:0];
     end else begin
       drive = sum[DRIVE_WIDTH-1:0];
@@ -74,4 +91,29 @@ module blff_drive_summer
     end
   end
 
+  // Count the clipped words that the output register takes. A clear that
+  // meets a clipped word clears first and then counts that word.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_count <= '0;
+    end else if (clear_count) begin
+      clip_count <= {23'h0, clipped};
+    end else if (clipped && clip_count != CLIP_COUNT_MAX) begin
+      clip_count <= clip_count + 24'd1;
+    end
+  end
+
+  // sticky flags of each direction
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      clip_high <= 1'b0;
+      clip_low <= 1'b0;
+    end else begin
+      clip_high <= above || (clip_high && !clear_high);
+      clip_low <= below || (clip_low && !clear_low);
+    end
+  end
+
+  assign drive_status = {clip_low, clip_high, clip_count};
+
 endmodule
diff --git a/rtl/blff_reg_port.sv b/rtl/blff_reg_port.sv
index e4af86d..ab6270e 100644
--- a/rtl/blff_reg_port.sv
+++ b/rtl/blff_reg_port.sv
@@ -33,6 +33,10 @@ module blff_reg_port
   input  logic [8:0]       seq_segment,
   input  logic             seq_running,
   input  logic             seq_loading,
+  input  logic [25:0]      drive_status,
+  output logic             clear_count,
+  output logic             clear_high,
+  output logic             clear_low,
 
   // request ring to the table stations, one-hot select with frequency first
   output logic             request_valid,
@@ -59,6 +63,7 @@ module blff_reg_port
   localparam logic [11:0] ADDR_PHASE_START = 12'hA03;
   localparam logic [11:0] ADDR_LPF_COEF = 12'hA04;
   localparam logic [11:0] ADDR_SEQ_STATUS = 12'hA05;
+  localparam logic [11:0] ADDR_DRIVE_STATUS = 12'hA06;
   localparam logic [11:0] ADDR_STATUS = 12'hA08;
   localparam logic [11:0] ADDR_PLL_CTRL = 12'hA09;
 
@@ -95,13 +100,14 @@ module blff_reg_port
   logic [4:0]  seg_shift_written;
   logic [8:0]  bp_last_written;
   logic        register_write;
+  logic        status_write;
   logic        rdata_load;
   logic        register_clk;
   logic        rdata_clk;
   logic        request_clk;
 
-  // Addresses 0x000 to 0xA05 lie behind the crossing, all others are served here
-  assign core_side = hold_addr < 12'hA06;
+  // Addresses 0x000 to 0xA06 lie behind the crossing, all others are served here
+  assign core_side = hold_addr < 12'hA07;
 
   // capture the request at the north pins
   always_ff @(posedge clk_reg or negedge reg_rst_n) begin
@@ -323,6 +329,22 @@ module blff_reg_port
     end
   end
 
+  // Register the DRIVE_STATUS clear strobes here, so that their wires to the
+  // summer in the east region start at a flop.
+  assign status_write = register_write && hold_addr == ADDR_DRIVE_STATUS;
+
+  always_ff @(posedge clk_core or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      clear_count <= 1'b0;
+      clear_high <= 1'b0;
+      clear_low <= 1'b0;
+    end else begin
+      clear_count <= status_write && |hold_wdata[23:0];
+      clear_high <= status_write && hold_wdata[24];
+      clear_low <= status_write && hold_wdata[25];
+    end
+  end
+
   // read values of the core registers and the returned table words
   always_comb begin
     core_read_value = 32'h0;
@@ -336,6 +358,7 @@ module blff_reg_port
         ADDR_PHASE_START: core_read_value = phase_start;
         ADDR_LPF_COEF: core_read_value = {16'h0, lpf_coef};
         ADDR_SEQ_STATUS: core_read_value = {14'h0, seq_loading, seq_running, 7'h0, seq_segment};
+        ADDR_DRIVE_STATUS: core_read_value = {6'h0, drive_status};
         default: core_read_value = 32'h0;
       endcase
     end
diff --git a/rtl/blff_top.sv b/rtl/blff_top.sv
index 7211ce3..2a745a6 100644
--- a/rtl/blff_top.sv
+++ b/rtl/blff_top.sv
@@ -87,6 +87,12 @@ module blff_top
   logic seq_running;
   logic seq_loading;
 
+  // drive status
+  logic [25:0] drive_status;
+  logic clear_count;
+  logic clear_high;
+  logic clear_low;
+
   // SRAMs, port 0 by table with frequency first
   logic [31:0] freq_bp_data;
   logic [3:0][31:0] gain_bp_data;
@@ -206,6 +212,10 @@ module blff_top
     .seq_segment      (seq_segment),
     .seq_running      (seq_running),
     .seq_loading      (seq_loading),
+    .drive_status     (drive_status),
+    .clear_count      (clear_count),
+    .clear_high       (clear_high),
+    .clear_low        (clear_low),
     .request_valid    (ring_request_valid[0]),
     .request_write    (ring_request_write[0]),
     .request_select   (ring_request_select[0]),
@@ -563,7 +573,11 @@ module blff_top
     .contrib_data  (contrib_data),
     .contrib_valid (contrib_valid),
     .dac_data      (dac_data),
-    .dac_valid     (dac_valid)
+    .dac_valid     (dac_valid),
+    .clear_count   (clear_count),
+    .clear_high    (clear_high),
+    .clear_low     (clear_low),
+    .drive_status  (drive_status)
   );
 
   // Tie the top's own scan outputs low. Its chains are stitched after placement.
