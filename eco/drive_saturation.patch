diff --git a/model/blff_model.py b/model/blff_model.py
index 7314b85..c04a219 100644
--- a/model/blff_model.py
+++ b/model/blff_model.py
@@ -19,6 +19,7 @@ SCHEDULE = 0xA02
 PHASE_START = 0xA03
 LPF_COEF = 0xA04
 SEQ_STATUS = 0xA05
+DRIVE_STATUS = 0xA06
 STATUS = 0xA08
 PLL_CTRL = 0xA09
 
@@ -36,6 +37,16 @@ RESET_VALUES = {
 LOAD_READ = (2, 3)
 PREFETCH_READ = 2
 
+# DRIVE_STATUS fields
+CLIP_COUNT_MAX = 0xFF_FFFF
+CLIP_HIGH = 1 << 24
+CLIP_LOW = 1 << 25
+
+# Direction of a clipped drive word
+CLIP_NONE = 0
+CLIP_ABOVE = 1
+CLIP_BELOW = 2
+
 
 def wrap(value, bits):
     value &= (1 << bits) - 1
@@ -358,6 +369,9 @@ class Model:
         self.ramp = None
         self.load = None
         self.reads = []
+        self.clip_count = 0
+        self.clip_high = False
+        self.clip_low = False
 
     # Register port, as seen by the core
 
@@ -366,6 +380,9 @@ class Model:
         if located is not None:
             self.tables[located[0]][located[1]] = value & 0xFFFF_FFFF
             return
+        if address == DRIVE_STATUS:
+            self.clear_drive_status(value)
+            return
         stored = store_register(address, value)
         if stored is not None:
             self.registers[address] = stored
@@ -378,6 +395,8 @@ class Model:
             return self.registers[address]
         if address == SEQ_STATUS:
             return self.seq_status()
+        if address == DRIVE_STATUS:
+            return self.drive_status()
         return 0
 
     def seq_status(self):
@@ -388,6 +407,31 @@ class Model:
         segment, _ = self.ramp.position(self.n)
         return (1 << 16) | segment
 
+    # A write clears each field whose bits it sets. A clear written before a
+    # sample's step is done before that sample's drive word is counted.
+    def clear_drive_status(self, value):
+        if value & CLIP_COUNT_MAX:
+            self.clip_count = 0
+        if value & CLIP_HIGH:
+            self.clip_high = False
+        if value & CLIP_LOW:
+            self.clip_low = False
+
+    def drive_status(self):
+        return self.clip_count | (CLIP_HIGH if self.clip_high else 0) | (CLIP_LOW if self.clip_low else 0)
+
+    def count_clip(self, total):
+        clip = CLIP_NONE
+        if total > 32767:
+            clip = CLIP_ABOVE
+            self.clip_high = True
+        elif total < -32768:
+            clip = CLIP_BELOW
+            self.clip_low = True
+        if clip != CLIP_NONE:
+            self.clip_count = min(CLIP_COUNT_MAX, self.clip_count + 1)
+        return clip
+
     def fetch(self, ramp, k):
         words = []
         for table in range(5):
@@ -471,15 +515,16 @@ class Model:
             total += contribution
             updates |= int(updated) << j
         drive = saturate(total, 16, "drive")
+        clip = self.count_clip(total)
 
         self.increment = increment
         self.phase = (self.phase + increment) & 0xFFFF_FFFF
         self.n = n + 1
-        return drive, int(bool(valid)), updates
+        return drive, int(bool(valid)), updates, clip
 
 
 def run(stimulus, width=16, writes=(), tables=None):
-    """Run (data, valid, cycle_start) samples and return (drive, valid, updates).
+    """Run (data, valid, cycle_start) samples and return (drive, valid, updates, clip).
 
     writes holds (sample, address, value) register-port writes, applied
     before the step of that sample.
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
diff --git a/tb/blff_tb.sv b/tb/blff_tb.sv
index 355a025..b3f5d74 100644
--- a/tb/blff_tb.sv
+++ b/tb/blff_tb.sv
@@ -14,6 +14,8 @@ module blff_tb;
   localparam logic [7:0] OP_READ_EITHER = 8'h03;
   localparam logic [7:0] OP_ACCESS_START = 8'h06;
   localparam logic [7:0] OP_ACCESS_END = 8'h07;
+  localparam logic [7:0] OP_STATUS_CLEAR = 8'h08;
+  localparam logic [7:0] OP_STATUS_READ = 8'h09;
   localparam logic [7:0] OP_STREAM = 8'h10;
   localparam logic [7:0] OP_WAIT_SAMPLE = 8'h11;
   localparam logic [7:0] OP_WAIT_STREAM = 8'h12;
@@ -32,6 +34,7 @@ module blff_tb;
   localparam logic [7:0] OP_FIGURE = 8'h34;
   localparam logic [7:0] OP_END = 8'hFF;
 
+  localparam logic [11:0] DRIVE_STATUS = 12'hA06;
   localparam logic [11:0] STATUS = 12'hA08;
   localparam logic [11:0] PLL_CTRL = 12'hA09;
 
@@ -147,7 +150,7 @@ module blff_tb;
 
   // Case files
   logic [15:0] stimulus [0:MAX_SAMPLES-1];
-  logic [51:0] expected [0:MAX_SAMPLES-1];
+  logic [55:0] expected [0:MAX_SAMPLES-1];
   logic [31:0] script [0:5*MAX_LINES-1];
 
   // Converter side: launch on clk_out_west, capture on clk_out_east
@@ -159,8 +162,13 @@ module blff_tb;
   int   first_cycle = -1;
   bit   launched_valid [0:63];
 
+  realtime core_rise = 0.0;
+  realtime core_period = 0.0;
+
   always @(posedge clk_out_west) begin
     cycle = cycle + 1;
+    core_period = $realtime - core_rise;
+    core_rise = $realtime;
     #1;
     if (streaming && launched < stream_length) begin
       {adc_cycle_start, adc_valid, adc_data} = stimulus[stream_base + launched];
@@ -204,7 +212,7 @@ module blff_tb;
   endfunction
 
   task automatic check_sample(input int k, input int i);
-    logic [51:0] entry;
+    logic [55:0] entry;
     bit primary;
     bit alternate;
     int window;
@@ -291,8 +299,141 @@ module blff_tb;
         stream_checked = 1'b1;
       end
     end
+    track_status(k);
   end
 
+  // DRIVE_STATUS as the ports show it
+  // In simulation the core side takes a request at the third clk_core edge t
+  // after the clk_reg edge that passes it on, two clk_reg edges after the one
+  // that sees reg_req. A clear then applies at edge t + 1, before that
+  // edge's word is counted, and a read returns the count up to the word of
+  // cycle t - 1.
+  localparam int CLIP_COUNT_MAX = 24'hFF_FFFF;
+  localparam int AIM_QUIET = 48;
+  localparam int AIM_EDGES = 700;
+  localparam realtime REG_PERIOD = 40.004;
+  localparam realtime EDGE_MARGIN = 0.05;
+  localparam realtime EDGE_RESOLUTION = 0.001;
+
+  int          reg_edge = 0;
+  int          reg_ready_edge = 0;
+  int          status_count = 0;
+  bit          status_high = 1'b0;
+  bit          status_low = 1'b0;
+  bit          status_lost = 1'b0;
+  int          clear_cycle = -1;
+  logic [31:0] clear_data;
+  int          clear_meet = 0;
+  int          snapshot_cycle = -1;
+  bit          snapshot_taken = 1'b0;
+  logic [31:0] snapshot;
+
+  always @(posedge reg_clk)
+    reg_edge++;
+
+  // clip flags of the word in cycle k: 1 above, 2 below, -1 unknown
+  function automatic int clip_of(input int k);
+    int i;
+    if (mode == MODE_ZERO)
+      return 0;
+    i = first_cycle < 0 ? -1 : k - first_cycle - LATENCY;
+    if (mode == MODE_COMPARE && (first_cycle < 0 || i < 0))
+      return 0;
+    if (mode == MODE_COMPARE && i < stream_length)
+      return int'(expected[stream_base + i][53:52]);
+    if (dac_data === 16'h7FFF || dac_data === 16'h8000)
+      return -1;
+    return 0;
+  endfunction
+
+  task automatic track_status(input int k);
+    int clip;
+    clip = clip_of(k);
+    if (clear_cycle == k) begin
+      if (clear_data[23:0] != 0)
+        status_count = 0;
+      if (clear_data[24])
+        status_high = 1'b0;
+      if (clear_data[25])
+        status_low = 1'b0;
+      if (clear_meet != 0 && clip != clear_meet)
+        fail($sformatf("cycle %0d: the DRIVE_STATUS clear met a word clipped %0d, planned %0d", k, clip, clear_meet));
+      $display("%t  DRIVE_STATUS clear %h at cycle %0d, word clipped %0d", $realtime, clear_data, k, clip);
+      clear_cycle = -1;
+    end
+    if (clip < 0) begin
+      if (!status_lost)
+        $display("%t  drive %h outside a stream at cycle %0d may be clipped", $realtime, dac_data, k);
+      status_lost = 1'b1;
+    end else if (clip != 0) begin
+      if (status_count != CLIP_COUNT_MAX)
+        status_count++;
+      if (clip == 1)
+        status_high = 1'b1;
+      if (clip == 2)
+        status_low = 1'b1;
+    end
+    if (snapshot_cycle == k) begin
+      snapshot = {6'h0, status_low, status_high, 24'(status_count)};
+      snapshot_taken = 1'b1;
+      snapshot_cycle = -1;
+    end
+  endtask
+
+  // A core reset clears the register at once
+  task automatic reset_status();
+    status_count = 0;
+    status_high = 1'b0;
+    status_low = 1'b0;
+    status_lost = 1'b0;
+    clear_cycle = -1;
+    snapshot_cycle = -1;
+  endtask
+
+  // Find the core edge t of an access whose request the port sees at reg_clk edge seen_edge
+  task automatic time_status_access(input int seen_edge, input bit write, input logic [31:0] data);
+    int pass_edge;
+    realtime pass_time;
+    int passed;
+    pass_edge = seen_edge + 2;
+    wait (reg_edge == pass_edge);
+    pass_time = $realtime;
+    #0.5;
+    passed = cycle;
+    if (core_rise > pass_time + EDGE_RESOLUTION)
+      passed--;
+    else if (core_rise > pass_time - EDGE_RESOLUTION)
+      fail($sformatf("clk_core edge %0.3f ns from the clk_reg edge that passes a DRIVE_STATUS access on", core_rise - pass_time));
+    if (write) begin
+      clear_cycle = passed + 4;
+      clear_data = data;
+    end else begin
+      snapshot_cycle = passed + 2;
+    end
+  endtask
+
+  // Whether a request raised at this clk_reg edge clears on the last word clipped in this direction before AIM_QUIET unclipped ones
+  function automatic bit aim_hits(input int direction, input realtime edge_time);
+    realtime pass_time;
+    real edges;
+    int passed;
+    int i;
+    pass_time = edge_time + 3.0 * REG_PERIOD;
+    edges = (pass_time - core_rise) / core_period;
+    if (edges - $floor(edges) < EDGE_MARGIN / core_period || $ceil(edges) - edges < EDGE_MARGIN / core_period)
+      return 1'b0;
+    passed = cycle + int'($floor(edges));
+    i = passed + 4 - first_cycle - LATENCY;
+    if (first_cycle < 0 || i < 1 || i + AIM_QUIET >= stream_length)
+      return 1'b0;
+    if (int'(expected[stream_base + i][53:52]) != direction)
+      return 1'b0;
+    for (int j = i + 1; j <= i + AIM_QUIET; j++)
+      if (expected[stream_base + j][53:52] != 2'b00)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
   // Register port host, four-phase
   bit          access_done = 1'b1;
   realtime     access_time;
@@ -300,13 +441,37 @@ module blff_tb;
   logic [31:0] access_data;
 
   task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
-                            output bit acked, output logic [31:0] rdata);
+                            output bit acked, output logic [31:0] rdata, input bit timed = 1'b0,
+                            input int aim = 0);
     int waited;
     acked = 1'b0;
     rdata = '0;
     accesses++;
     @(posedge reg_clk);
-    #3;
+    if (aim != 0) begin
+      int tries;
+      tries = 0;
+      #0.5;
+      while (!aim_hits(aim, $realtime - 0.5)) begin
+        tries++;
+        if (tries > AIM_EDGES) begin
+          fail($sformatf("no clk_reg edge within %0d puts a DRIVE_STATUS clear on the last clipped word of a run", AIM_EDGES));
+          break;
+        end
+        @(posedge reg_clk);
+        #0.5;
+      end
+      #2.5;
+    end else begin
+      #3;
+    end
+    if (timed) begin
+      int seen_edge;
+      seen_edge = reg_edge + 1 > reg_ready_edge ? reg_edge + 1 : reg_ready_edge;
+      fork
+        time_status_access(seen_edge, write, data);
+      join_none
+    end
     reg_addr = address;
     reg_we = write;
     reg_wdata = write ? data : ~DECOY_DATA;
@@ -337,7 +502,7 @@ module blff_tb;
     if (acked && !test_mode) begin
       if ((address == STATUS || address == PLL_CTRL) && waited != 3)
         fail($sformatf("0x%03h acknowledged %0d clk_reg cycles after the request was seen, expected 2", address, waited - 1));
-      if (address < 12'hA06) begin
+      if (address < 12'hA07) begin
         int limit;
         limit = address < 12'hA00 ? TABLE_ACCESS_CYCLES : REGISTER_ACCESS_CYCLES;
         if (after_reg_reset)
@@ -470,6 +635,30 @@ module blff_tb;
           if ((data & b) !== c)
             fail($sformatf("read of 0x%03h gave %h, expected %h under mask %h", a[11:0], data, c, b));
         end
+        OP_STATUS_CLEAR: begin
+          bit acked;
+          logic [31:0] rdata;
+          clear_meet = int'(b);
+          reg_access(1'b1, DRIVE_STATUS, a, acked, rdata, 1'b1, int'(c));
+          if (!acked)
+            fail("DRIVE_STATUS clear not acknowledged");
+        end
+        OP_STATUS_READ: begin
+          bit acked;
+          logic [31:0] rdata;
+          snapshot_taken = 1'b0;
+          reg_access(1'b0, DRIVE_STATUS, 32'h0, acked, rdata, 1'b1);
+          if (!acked)
+            fail("DRIVE_STATUS read not acknowledged");
+          else if (status_lost || !snapshot_taken)
+            fail("DRIVE_STATUS read with no expected value: a word outside a stream may have clipped");
+          else if (rdata !== snapshot)
+            fail($sformatf("DRIVE_STATUS read %h, expected %h", rdata, snapshot));
+          else if (a[0] && rdata !== b)
+            fail($sformatf("DRIVE_STATUS read %h, the run plans %h", rdata, b));
+          else
+            $display("%t  DRIVE_STATUS %h", $realtime, rdata);
+        end
         OP_READ_EITHER: begin
           read_register(a[11:0], data);
           if (data !== b && data !== c)
@@ -540,13 +729,16 @@ module blff_tb;
           if (!a[0]) begin
             streaming = 1'b0;
             mode = MODE_ZERO;
+            reset_status();
           end
           $display("%t  core_rst_n %b", $realtime, a[0]);
         end
         OP_REG_RESET: begin
           reg_rst_n = a[0];
-          if (a[0])
+          if (a[0]) begin
             after_reg_reset = 1'b1;
+            reg_ready_edge = reg_edge + 3;
+          end
           $display("%t  reg_rst_n %b", $realtime, a[0]);
         end
         OP_REF_CLOCK: begin
@@ -646,21 +838,34 @@ module blff_tb;
       fail($sformatf("%s %0.1f dB, below 49.0 dB", label, figure));
   endtask
 
-  // Run
-  initial begin
+  // Read the case files of one test
+  task automatic read_case(input string cases, input string name);
     string folder;
-    #0;
-    $timeformat(-9, 1, " ns", 12);
-    folder = {"tests/cases/", test, "/"};
-    $display("test %s, pll_ref_clk period %0.3f ns", test, ref_period);
+    folder = {cases, "/", name, "/"};
+    for (int j = 0; j < 5 * MAX_LINES; j++)
+      script[j] = 'x;
     $readmemh({folder, "stimulus.hex"}, stimulus);
     $readmemh({folder, "expect.hex"}, expected);
     $readmemh({folder, "script.hex"}, script);
     if (^script[0] === 1'bx) begin
-      $display("BENCH FAIL: no script for test %s", test);
+      $display("BENCH FAIL: no script for test %s", name);
       $error("no script");
       $finish;
     end
+  endtask
+
+  // Run
+  // +cases names the folder of the case files, and +then a second test that
+  // runs after the first in the same simulation.
+  initial begin
+    string cases;
+    string then_test;
+    #0;
+    $timeformat(-9, 1, " ns", 12);
+    cases = "tests/cases";
+    void'($value$plusargs("cases=%s", cases));
+    $display("test %s, pll_ref_clk period %0.3f ns", test, ref_period);
+    read_case(cases, test);
 
     // Set test_mode before the resets, since it is static
     if (script[0][7:0] == OP_TEST_MODE) begin
@@ -678,6 +883,11 @@ module blff_tb;
     $display("%t  resets released", $realtime);
 
     run_script();
+    if ($value$plusargs("then=%s", then_test)) begin
+      $display("%t  test %s", $realtime, then_test);
+      read_case(cases, then_test);
+      run_script();
+    end
     $display("%0d register accesses, the longest acknowledged %0d clk_reg cycles after its request was seen for a core register, %0d for a table",
              accesses, longest_register_access, longest_table_access);
     $display("%0d core cycles", cycle);
diff --git a/tests/cases/make_cases.py b/tests/cases/make_cases.py
index a547f48..898c421 100644
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -23,6 +23,8 @@ OP_READ = 0x02
 OP_READ_EITHER = 0x03
 OP_ACCESS_START = 0x06
 OP_ACCESS_END = 0x07
+OP_STATUS_CLEAR = 0x08
+OP_STATUS_READ = 0x09
 OP_STREAM = 0x10
 OP_WAIT_SAMPLE = 0x11
 OP_WAIT_STREAM = 0x12
@@ -178,7 +180,10 @@ class Case:
         """Stream samples, compare every drive word, and run timed actions.
 
         actions: (sample, kind, arguments) with kind 'write', 'read',
-        'core_reset', 'reg_reset', 'window' or 'tone'.
+        'core_reset', 'reg_reset', 'window', 'tone', 'status_clear' or
+        'status_read'. The DRIVE_STATUS accesses are timed by the testbench,
+        which also keeps the register's expected value, so the model takes
+        no part in them.
         races: (sample, address, value, early, late), a table write issued
         at sample that the model applies at early (new word read) or at
         late (old word read).
@@ -236,9 +241,9 @@ class Case:
         for i in range(length):
             data, valid, start = samples[i]
             self.stimulus.append((start << 15) | (valid << 14) | data)
-            drive, dvalid, updates = outputs[i]
-            alt_drive, alt_valid, _ = alternate[i]
-            self.expect.append((updates, window[i], alt_valid, alt_drive & 0xFFFF, dvalid, drive & 0xFFFF))
+            drive, dvalid, updates, clip = outputs[i]
+            alt_drive, alt_valid = alternate[i][:2]
+            self.expect.append((clip, updates, window[i], alt_valid, alt_drive & 0xFFFF, dvalid, drive & 0xFFFF))
 
         self.op(OP_STREAM, length, base, note=note or "stream %d samples" % length)
         timed = sorted(actions, key=lambda a: a[0])
@@ -262,6 +267,12 @@ class Case:
                 self.op(OP_TONE, *arguments[:4], note=arguments[4])
             elif kind == "raw":
                 self.op(*arguments[:5], note=arguments[5])
+            elif kind == "status_clear":
+                value, meet, aim, note = arguments
+                self.op(OP_STATUS_CLEAR, value, meet, aim, note=note)
+            elif kind == "status_read":
+                value, note = arguments
+                self.op(OP_STATUS_READ, int(value is not None), 0 if value is None else value, note=note)
             else:
                 raise ValueError(kind)
         if stop:
@@ -313,9 +324,9 @@ class Case:
                 out.write("%04X\n" % word)
         with open(os.path.join(path, "expect.hex"), "w") as out:
             out.write(header)
-            out.write("// updates, race window, alternate valid and drive, valid and drive, per sample\n")
-            for updates, window, alt_valid, alt_drive, valid, drive in self.expect:
-                out.write("%X%02X%X%04X%X%04X\n" % (updates, window, alt_valid, alt_drive, valid, drive))
+            out.write("// clip, updates, race window, alternate valid and drive, valid and drive, per sample\n")
+            for clip, updates, window, alt_valid, alt_drive, valid, drive in self.expect:
+                out.write("%X%X%02X%X%04X%X%04X\n" % (clip, updates, window, alt_valid, alt_drive, valid, drive))
 
 
 # Tables
@@ -364,6 +375,7 @@ def case_registers():
     for address, value in sorted(model.RESET_VALUES.items()):
         case.read(address, value, note="reset value of 0x%03X" % address)
     case.read(model.SEQ_STATUS, 0, note="reset value of SEQ_STATUS")
+    case.read(model.DRIVE_STATUS, 0, note="reset value of DRIVE_STATUS")
     case.read(model.STATUS, 0x3, note="STATUS locked and ready")
     case.read(model.PLL_CTRL, 0x301, note="reset value of PLL_CTRL")
 
@@ -392,13 +404,15 @@ def case_registers():
     # Read-only and write-one-to-clear registers
     case.write(model.SEQ_STATUS, 0xFFFF_FFFF, "write SEQ_STATUS, ignored")
     case.read(model.SEQ_STATUS, 0)
+    case.write(model.DRIVE_STATUS, 0xFFFF_FFFF, "clear DRIVE_STATUS, no drive word clipped yet")
+    case.read_back(model.DRIVE_STATUS, note="DRIVE_STATUS clear")
     case.write(model.STATUS, 0xFFFF_FFFF, "write STATUS, bits 1:0 read-only")
     case.read(model.STATUS, 0x3)
     case.write(model.PLL_CTRL, 0xFFFF_C301, "write PLL_CTRL, unused bits")
     case.read(model.PLL_CTRL, 0x301)
 
     # Unmapped addresses
-    for address in (0xA06, 0xA07, 0xA0A, 0xA0F, 0xA10, 0xB00, 0xDFF, 0xFFF):
+    for address in (0xA07, 0xA0A, 0xA0F, 0xA10, 0xB00, 0xDFF, 0xFFF):
         case.write(address, 0xFFFF_FFFF, "write unmapped 0x%03X" % address)
         case.read(address, 0, note="unmapped 0x%03X reads 0" % address)
     for address in (model.CTRL, model.HARMONIC, model.SCHEDULE, model.PHASE_START, model.LPF_COEF):
@@ -1012,6 +1026,114 @@ def case_test_mode():
     return case
 
 
+
+class Levels:
+    """Constant input levels from given samples on, with triggers."""
+
+    def __init__(self, plan):
+        self.plan = sorted(plan)
+        self.triggers = set()
+
+    def __call__(self, i, state):
+        value = 0
+        for first, level in self.plan:
+            if i >= first:
+                value = level
+        trigger = i in self.triggers
+        return adc_word(value), 1, int(trigger)
+
+
+def status_clear(sample, value, note, meet=model.CLIP_NONE, aim=model.CLIP_NONE):
+    return (sample, "status_clear", (value, meet, aim, note))
+
+
+def status_read(sample, note, value=None):
+    return (sample, "status_read", (value, note))
+
+
+def case_drive_status():
+    case = Case("drive_status", "DRIVE_STATUS: sustained clipping both ways, clears in mid-traffic and on clipped "
+                "words, each reset alone", False)
+
+    # Start from a core reset, so that the run may follow another one in the same simulation
+    case.op(OP_CORE_RESET, 0, note="core_rst_n low")
+    case.op(OP_WAIT_NS, 100)
+    case.op(OP_CORE_RESET, 1, note="core_rst_n high")
+    case.op(OP_WAIT_READY, note="poll STATUS core ready")
+    case.core_start()
+    case.read(model.DRIVE_STATUS, 0, note="reset value of DRIVE_STATUS")
+
+    # Harmonic 0 passes a constant input to a constant drive of about 32 times
+    # the sample, so 500 stays in range and 3000 clips in either direction.
+    case.load_tables(constant_tables(4, 0.6e6, 0x0000_4000))
+    case.configure(0xF, 0x0000, schedule_word(16, 2), 0, 0xFFFF)
+    # Bursts of two frames, 19 frames apart, end on every residue of the
+    # clk_reg period (three core cycles) in turn, so that the testbench can
+    # time a clear on the last clipped word of one of them.
+    plan = [(0, 500), (300, 3000), (1100, 500), (1300, -3000), (1900, 0)]
+    for m in range(6):
+        plan += [(2300 + 304 * m, 3000), (2332 + 304 * m, 0)]
+        plan += [(4100 + 304 * m, -3000), (4132 + 304 * m, 0)]
+    plan += [(6000, 3000)]
+    signal = Levels(plan)
+    signal.triggers = {20}
+    above, below = model.CLIP_ABOVE, model.CLIP_BELOW
+    actions = [
+        status_read(100, "no clipped word yet", 0),
+        status_read(500, "counting in sustained clipping above"),
+        status_clear(600, 0x0000_0001, "clear CLIP_COUNT on a clipped word", above),
+        status_read(640, "CLIP_COUNT counted again from the clear"),
+        status_clear(700, 0x0100_0000, "clear CLIP_HIGH on a clipped word", above),
+        status_read(740, "CLIP_HIGH set again by the word that met the clear"),
+        raw(800, OP_REG_RESET, 0, note="reg_rst_n low in mid-count"),
+        raw(800, OP_WAIT_REG_CYCLES, 4),
+        raw(800, OP_WAIT_NS, 5),
+        raw(800, OP_REG_RESET, 1, note="reg_rst_n high"),
+        status_read(800, "first access after reg_rst_n, count kept"),
+        status_clear(900, 0xFC00_0000, "write of the unused bits alone, nothing cleared"),
+        status_read(940, "fields kept"),
+        status_clear(1200, 0xFFFF_FFFF, "clear all between clipped stretches"),
+        status_read(1240, "all clear", 0),
+        status_read(1500, "counting in sustained clipping below"),
+        status_clear(1600, 0x0080_0000, "clear CLIP_COUNT with bit 23 alone, on a clipped word", below),
+        status_read(1640, "CLIP_COUNT counted again from the clear"),
+        status_clear(1700, 0x0200_0000, "clear CLIP_LOW on a clipped word", below),
+        status_read(1740, "CLIP_LOW set again by the word that met the clear"),
+        status_clear(2000, 0xFFFF_FFFF, "clear all with the drive at 0"),
+        status_read(2040, "all clear", 0),
+        status_clear(2200, 0xFFFF_FFFF, "clear all on the last clipped word of a burst above", above, above),
+        status_read(2200, "that word alone counted", model.CLIP_HIGH | 1),
+        status_clear(4000, 0xFFFF_FFFF, "clear all on the last clipped word of a burst below", below, below),
+        status_read(4000, "that word alone counted", model.CLIP_LOW | 1),
+        status_read(6200, "counting again above"),
+        (6300, "core_reset", ()),
+    ]
+    _, outputs, _ = case.stream(6400, signal, actions, end=6300, note="clipped stretches and bursts in both directions")
+    clipped = [sum(1 for o in outputs if o[3] == clip) for clip in (above, below)]
+    print("  %d drive words clipped above, %d below" % tuple(clipped))
+    if not all(clipped):
+        raise ValueError("the drive status run does not clip in both directions")
+
+    # Access in the first cycle after the core reset ends, refused
+    case.op(OP_WAIT_NS, 100)
+    case.op(OP_CORE_RESET, 1, note="core_rst_n high")
+    case.op(OP_READ, model.DRIVE_STATUS, MASK_ALL, 0, note="first access after the core reset ends, refused")
+    case.op(OP_WRITE, model.DRIVE_STATUS, MASK_ALL, note="refused while the core is not ready")
+    case.op(OP_WAIT_READY, note="poll STATUS core ready")
+    refused_status(case)
+    case.core_start()
+    case.read(model.DRIVE_STATUS, 0, note="DRIVE_STATUS cleared by the core reset")
+
+    # Counting again after the core reset, ending with the drive at 0
+    case.configure(0xF, 0x0000, schedule_word(16, 2), 0, 0xFFFF)
+    signal = Levels([(0, -3000), (300, 0)])
+    signal.triggers = {20}
+    case.stream(900, signal, [status_read(200, "counting below after the core reset"),
+                              status_read(800, "count held with the drive at 0")],
+                note="clipping below after the core reset")
+    case.read_back(model.DRIVE_STATUS, note="DRIVE_STATUS as the model counts it")
+    return case
+
 # Partition runs, for tb/blff_harmonic_tb.sv
 
 class PartitionCase:
@@ -1416,7 +1538,7 @@ PARTITION_CASES = [partition_traffic, partition_edges]
 
 CASES = [case_workload, case_registers, case_schedule, case_harmonics, case_saturation, case_filter,
          case_reset_core, case_reset_reg, case_pll_lock, case_collision, case_restart,
-         case_test_mode]
+         case_test_mode, case_drive_status]
 
 
 def main():
diff --git a/tests/drive_status/blff_drive_status_tb.sv b/tests/drive_status/blff_drive_status_tb.sv
new file mode 100644
index 0000000..4d6a68c
--- /dev/null
+++ b/tests/drive_status/blff_drive_status_tb.sv
@@ -0,0 +1,94 @@
+// Drive status hold at the maximum
+`timescale 1ns/1ps
+
+module blff_drive_status_tb;
+  import blff_pkg::*;
+
+  localparam int COUNT_MAX = 24'hFF_FFFF;
+
+  logic                                        clk = 1'b0;
+  logic                                        rst_in_n = 1'b0;
+  logic [NUM_HARMONICS-1:0][CONTRIB_WIDTH-1:0] contrib_data = '0;
+  logic                                        contrib_valid = 1'b0;
+  logic [DRIVE_WIDTH-1:0]                      dac_data;
+  logic                                        dac_valid;
+  logic                                        clear_count = 1'b0;
+  logic                                        clear_high = 1'b0;
+  logic                                        clear_low = 1'b0;
+  logic [25:0]                                 drive_status;
+  int                                          errors = 0;
+  int                                          checks = 0;
+
+  blff_drive_summer dut (
+    .clk           (clk),
+    .rst_in_n      (rst_in_n),
+    .test_mode     (1'b0),
+    .contrib_data  (contrib_data),
+    .contrib_valid (contrib_valid),
+    .dac_data      (dac_data),
+    .dac_valid     (dac_valid),
+    .clear_count   (clear_count),
+    .clear_high    (clear_high),
+    .clear_low     (clear_low),
+    .drive_status  (drive_status)
+  );
+
+  always #5 clk = ~clk;
+
+  task automatic expect_status(input logic [25:0] value, input string what);
+    checks++;
+    if (drive_status !== value) begin
+      errors++;
+      $display("ERROR %s: DRIVE_STATUS %h, expected %h", what, drive_status, value);
+    end else begin
+      $display("%s: DRIVE_STATUS %h", what, drive_status);
+    end
+  endtask
+
+  // Every word clips above: four contributions of 16384
+  task automatic clip_above(input int words);
+    for (int j = 0; j < NUM_HARMONICS; j++)
+      contrib_data[j] = CONTRIB_WIDTH'(16384);
+    repeat (words) @(posedge clk);
+    #1;
+  endtask
+
+  initial begin
+    repeat (3) @(posedge clk);
+    #1;
+    rst_in_n = 1'b1;
+    repeat (3) @(posedge clk);
+    #1;
+    expect_status('0, "after reset");
+
+    // Count every word up to the maximum and hold there
+    // The first clipped word lands one edge after the landing register takes it.
+    $display("counting %0d clipped words", COUNT_MAX + 100);
+    clip_above(COUNT_MAX + 101);
+    expect_status({2'b01, 24'(COUNT_MAX)}, "held at the maximum");
+
+    // A clear that meets a clipped word counts that word
+    clear_count = 1'b1;
+    @(posedge clk);
+    #1;
+    clear_count = 1'b0;
+    expect_status({2'b01, 24'd1}, "clear at the maximum with a clipped word");
+    repeat (9) @(posedge clk);
+    #1;
+    expect_status({2'b01, 24'd10}, "counting again");
+
+    if (errors == 0)
+      $display("drive status hold: %0d checks, PASS", checks);
+    else
+      $error("drive status hold: %0d of %0d checks failed, FAIL", errors, checks);
+    $finish;
+  end
+
+  // Watchdog
+  initial begin
+    #200_000_000;
+    $error("drive status hold: time-out, FAIL");
+    $finish;
+  end
+
+endmodule
diff --git a/tests/reset_x/blff_reset_x_tb.sv b/tests/reset_x/blff_reset_x_tb.sv
index 7473a2c..6701387 100644
--- a/tests/reset_x/blff_reset_x_tb.sv
+++ b/tests/reset_x/blff_reset_x_tb.sv
@@ -12,6 +12,7 @@ module blff_reset_x_tb;
 
   localparam logic [11:0] CTRL = 12'hA00;
   localparam logic [11:0] HARMONIC = 12'hA01;
+  localparam logic [11:0] DRIVE_STATUS = 12'hA06;
   localparam logic [11:0] STATUS = 12'hA08;
   localparam logic [11:0] PLL_CTRL = 12'hA09;
 
@@ -224,6 +225,7 @@ module blff_reset_x_tb;
     expect_read(STATUS, 32'h7, 32'h7);
     expect_read(CTRL, 32'hFFFF_FFFF, 32'h0);
     expect_read(HARMONIC, 32'hFFFF_FFFF, 32'h0000_4321);
+    expect_read(DRIVE_STATUS, 32'hFFFF_FFFF, 32'h0);
     access(1'b1, CTRL, 32'hF, data);
     expect_read(CTRL, 32'hFFFF_FFFF, 32'hF);
 
@@ -241,6 +243,9 @@ module blff_reset_x_tb;
       fail($sformatf("forwarded clocks gave %0d and %0d edges", west_edges, east_edges));
     end
 
+    // no drive word clipped
+    expect_read(DRIVE_STATUS, 32'hFFFF_FFFF, 32'h0);
+
     if (errors == 0 && checks > 0) begin
       $display("reset X: %0d checks, %0d core cycles, PASS", checks, core_cycles);
     end else begin
