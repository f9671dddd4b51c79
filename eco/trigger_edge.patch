--- a/rtl/blff_reg_port.sv
+++ b/rtl/blff_reg_port.sv
@@ -33,6 +33,7 @@
   input  logic [8:0]       seq_segment,
   input  logic             seq_running,
   input  logic             seq_loading,
+  input  logic             seq_start_held,
   input  logic [25:0]      drive_status,
   output logic             clear_count,
   output logic             clear_high,
@@ -357,7 +358,7 @@
         ADDR_SCHEDULE: core_read_value = {7'h0, bp_last, 11'h0, seg_shift};
         ADDR_PHASE_START: core_read_value = phase_start;
         ADDR_LPF_COEF: core_read_value = {16'h0, lpf_coef};
-        ADDR_SEQ_STATUS: core_read_value = {14'h0, seq_loading, seq_running, 7'h0, seq_segment};
+        ADDR_SEQ_STATUS: core_read_value = {13'h0, seq_start_held, seq_loading, seq_running, 7'h0, seq_segment};
         ADDR_DRIVE_STATUS: core_read_value = {6'h0, drive_status};
         default: core_read_value = 32'h0;
       endcase
--- a/rtl/blff_sequencer.sv
+++ b/rtl/blff_sequencer.sv
@@ -6,8 +6,9 @@
   input  logic        rst_n,
   input  logic        scan_en,
 
-  // trigger sample in the input register
+  // trigger sample in the input register, and a valid sample that holds the cycle start
   input  logic        trigger,
+  input  logic        trigger_held,
 
   // configuration registers
   input  logic [3:0]  reg_enable,
@@ -43,7 +44,8 @@
   // SEQ_STATUS fields
   output logic [8:0]  status_segment,
   output logic        status_running,
-  output logic        status_loading
+  output logic        status_loading,
+  output logic        status_held
 );
 
   // Frame positions count the sample in the input register, 0 at a frame's
@@ -63,6 +65,7 @@
   logic        read_request;
   logic [8:0]  read_address;
   logic        phase_restarted;
+  logic        start_held;
   logic        work_clk;
   logic        cfg_clk;
 
@@ -311,7 +314,19 @@
     end
   end
 
+  // START_HELD, cleared by a trigger that starts a load frame
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_held <= 1'b0;
+    end else if (start) begin
+      start_held <= 1'b0;
+    end else if (trigger_held) begin
+      start_held <= 1'b1;
+    end
+  end
+
   assign status_running = frames_on;
   assign status_loading = loading;
+  assign status_held = start_held;
 
 endmodule
--- a/rtl/blff_top.sv
+++ b/rtl/blff_top.sv
@@ -52,7 +52,9 @@
   logic [13:0] adc_data_q;
   logic adc_valid_q;
   logic adc_cycle_start_q;
+  logic cs_last;
   logic trigger;
+  logic trigger_held;
   logic [13:0] smp_data;
   logic smp_valid;
 
@@ -86,6 +88,7 @@
   logic [8:0] seq_segment;
   logic seq_running;
   logic seq_loading;
+  logic seq_start_held;
 
   // drive status
   logic [25:0] drive_status;
@@ -173,7 +176,18 @@
     end
   end
 
-  assign trigger = adc_valid_q && adc_cycle_start_q;
+  // Keep the cycle start of the previous valid sample. Invalid samples leave
+  // it alone, so two pulses with only invalid samples between them are one level.
+  always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
+    if (!core_rst_sync_n) begin
+      cs_last <= 1'b0;
+    end else if (adc_valid_q) begin
+      cs_last <= adc_cycle_start_q;
+    end
+  end
+
+  assign trigger = adc_valid_q && adc_cycle_start_q && !cs_last;
+  assign trigger_held = adc_valid_q && adc_cycle_start_q && cs_last;
 
   // sample distribution register
   always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
@@ -212,6 +226,7 @@
     .seq_segment      (seq_segment),
     .seq_running      (seq_running),
     .seq_loading      (seq_loading),
+    .seq_start_held   (seq_start_held),
     .drive_status     (drive_status),
     .clear_count      (clear_count),
     .clear_high       (clear_high),
@@ -231,6 +246,7 @@
     .rst_n           (core_rst_sync_n),
     .scan_en         (scan_en),
     .trigger         (trigger),
+    .trigger_held    (trigger_held),
     .reg_enable      (ctrl_enable),
     .reg_harmonic    (harmonic),
     .reg_seg_shift   (seg_shift),
@@ -256,7 +272,8 @@
     .cfg_lpf_coef    (cfg_lpf_coef),
     .status_segment  (seq_segment),
     .status_running  (seq_running),
-    .status_loading  (seq_loading)
+    .status_loading  (seq_loading),
+    .status_held     (seq_start_held)
   );
 
   // revolution-phase accumulator
