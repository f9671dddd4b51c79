--- a/model/blff_model.py
+++ b/model/blff_model.py
@@ -369,6 +369,8 @@
         self.ramp = None
         self.load = None
         self.reads = []
+        self.cycle_start_last = False
+        self.start_held = False
         self.clip_count = 0
         self.clip_high = False
         self.clip_low = False
@@ -400,12 +402,13 @@
         return 0
 
     def seq_status(self):
+        held = (1 << 18) if self.start_held else 0
         if self.load is not None:
-            return 1 << 17
+            return held | (1 << 17)
         if self.ramp is None or not self.ramp.frames:
-            return 0
+            return held
         segment, _ = self.ramp.position(self.n)
-        return (1 << 16) | segment
+        return held | (1 << 16) | segment
 
     # A write clears each field whose bits it sets. A clear written before a
     # sample's step is done before that sample's drive word is counted.
@@ -448,11 +451,22 @@
         n = self.n
         sample = wrap(data, 14) if valid else 0
 
+        # Trigger on the rising edge of the cycle start, over valid samples only
+        trigger = bool(valid and cycle_start and not self.cycle_start_last)
+        held = bool(valid and cycle_start and self.cycle_start_last)
+        if valid:
+            self.cycle_start_last = bool(cycle_start)
+
         # Ignore a trigger inside the load frame
-        trigger = bool(valid and cycle_start)
         if self.load is not None and n < self.load.start:
             trigger = False
 
+        # START_HELD, cleared by a trigger that starts a load frame
+        if trigger:
+            self.start_held = False
+        elif held:
+            self.start_held = True
+
         # Start the ramp
         # A trigger on the ramp's first sample leaves no frame boundary there,
         # so the phase and configuration start but the partitions keep their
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
--- a/tb/blff_tb.sv
+++ b/tb/blff_tb.sv
@@ -20,6 +20,7 @@
   localparam logic [7:0] OP_WAIT_SAMPLE = 8'h11;
   localparam logic [7:0] OP_WAIT_STREAM = 8'h12;
   localparam logic [7:0] OP_STREAM_STOP = 8'h13;
+  localparam logic [7:0] OP_INPUT_LEVEL = 8'h14;
   localparam logic [7:0] OP_CORE_RESET = 8'h20;
   localparam logic [7:0] OP_REG_RESET = 8'h21;
   localparam logic [7:0] OP_REF_CLOCK = 8'h22;
@@ -161,6 +162,7 @@
   int   launched = 0;
   int   first_cycle = -1;
   bit   launched_valid [0:63];
+  logic [15:0] input_level = '0;
 
   realtime core_rise = 0.0;
   realtime core_period = 0.0;
@@ -176,9 +178,7 @@
         first_cycle = cycle;
       launched = launched + 1;
     end else begin
-      adc_cycle_start = 1'b0;
-      adc_valid = 1'b0;
-      adc_data = '0;
+      {adc_cycle_start, adc_valid, adc_data} = input_level;
     end
     launched_valid[cycle % 64] = adc_valid;
   end
@@ -724,6 +724,13 @@
           mode = MODE_NONE;
           $display("%t  stream stopped after %0d samples, %0d words compared", $realtime, launched, compared);
         end
+        // Valid samples outside a stream have no expected drive words, so the checker stops.
+        OP_INPUT_LEVEL: begin
+          input_level = a[15:0];
+          if (a[14])
+            mode = MODE_NONE;
+          $display("%t  converter inputs outside streams: cycle start %b, valid %b", $realtime, a[15], a[14]);
+        end
         OP_CORE_RESET: begin
           core_rst_n = a[0];
           if (!a[0]) begin
--- a/tests/cases/make_cases.py
+++ b/tests/cases/make_cases.py
@@ -29,6 +29,7 @@
 OP_WAIT_SAMPLE = 0x11
 OP_WAIT_STREAM = 0x12
 OP_STREAM_STOP = 0x13
+OP_INPUT_LEVEL = 0x14
 OP_CORE_RESET = 0x20
 OP_REG_RESET = 0x21
 OP_REF_CLOCK = 0x22
@@ -57,6 +58,10 @@
 # model applies it there, after the trigger has taken the working copies.
 LOAD_APPLY = 8
 
+# A SEQ_STATUS read that the model answers must find one value from its
+# sample over this many samples, which cover the read and a reg_rst_n before it.
+STATUS_WINDOW = 80
+
 MASK_ALL = 0xFFFF_FFFF
 
 
@@ -88,6 +93,7 @@
         self.constant = constant
         self.valid_rate = valid_rate
         self.triggers = set()
+        self.pins = {}
         self.draws = []
 
     def draw(self, i):
@@ -105,6 +111,8 @@
         value += self.noise * noise
         trigger = i in self.triggers
         valid = trigger or chance < self.valid_rate
+        if i in self.pins:
+            valid, trigger = self.pins[i]
         return adc_word(value), int(valid), int(trigger)
 
 
@@ -183,7 +191,8 @@
         'core_reset', 'reg_reset', 'window', 'tone', 'status_clear' or
         'status_read'. The DRIVE_STATUS accesses are timed by the testbench,
         which also keeps the register's expected value, so the model takes
-        no part in them.
+        no part in them. A SEQ_STATUS read with the value None expects the
+        model's value, which must hold for STATUS_WINDOW samples.
         races: (sample, address, value, early, late), a table write issued
         at sample that the model applies at early (new word read) or at
         late (old word read).
@@ -207,7 +216,7 @@
         def simulate(race_writes, replay=None):
             state = copy.deepcopy(start_state)
             schedule = sorted(writes + race_writes, key=lambda w: w[0])
-            samples, outputs = [], []
+            samples, outputs, statuses = [], [], []
             for i in range(length):
                 while schedule and schedule[0][0] <= i:
                     _, address, value = schedule.pop(0)
@@ -215,18 +224,20 @@
                 sample = signal(i, state) if replay is None else replay[i]
                 samples.append(sample)
                 outputs.append(state.step(*sample))
+                statuses.append(state.seq_status())
             while schedule:
                 _, address, value = schedule.pop(0)
                 state.write(address, value)
-            return samples, outputs, state
+            return samples, outputs, state, statuses
 
-        samples, outputs, final = simulate([(r[3], r[1], r[2]) for r in races])
+        samples, outputs, final, statuses = simulate([(r[3], r[1], r[2]) for r in races])
+        actions = [self.status_expected(action, statuses) for action in actions]
         self.check_writes(start_state.n, final, actions, samples)
         alternate = list(outputs)
         window = [0] * length
         for r in races:
             others = [(q[3], q[1], q[2]) for q in races if q is not r]
-            _, late_outputs, _ = simulate(others + [(r[4], r[1], r[2])], samples)
+            _, late_outputs, _, _ = simulate(others + [(r[4], r[1], r[2])], samples)
             self.windows += 1
             changed = [i for i in range(length) if late_outputs[i][:2] != outputs[i][:2]]
             if not changed:
@@ -284,6 +295,19 @@
         self.state = final if end is None and not stop else None
         return samples, outputs, final
 
+    def status_expected(self, action, statuses):
+        """Give a SEQ_STATUS read without a value the model's, held over its window."""
+        sample, kind, arguments = action
+        if kind != "read" or arguments[1] is not None:
+            return action
+        address, _, mask = arguments
+        if address != model.SEQ_STATUS:
+            raise ValueError("only SEQ_STATUS reads take their value from the model")
+        window = set(statuses[sample:sample + STATUS_WINDOW])
+        if len(window) != 1 or sample + STATUS_WINDOW > len(statuses):
+            raise ValueError("SEQ_STATUS changes within the read at sample %d" % sample)
+        return (sample, kind, (address, window.pop(), mask))
+
     def check_writes(self, origin, final, actions, samples):
         """Keep timed register and table writes clear of triggers and table reads."""
         triggers = [i for i, s in enumerate(samples) if s[1] and s[2]]
@@ -1134,6 +1158,143 @@
     case.read_back(model.DRIVE_STATUS, note="DRIVE_STATUS as the model counts it")
     return case
 
+
+def hold_level(signal, first, count, invalid=()):
+    """Hold the cycle start high over count valid samples from first on, and return the sample after it.
+
+    The samples at the offsets in invalid are invalid, with the cycle start
+    low on even offsets and high on odd ones. The level is framed by valid
+    samples with the cycle start low.
+    """
+    signal.pins[first - 1] = (1, 0)
+    sample, valid = first, 0
+    while valid < count:
+        if sample - first in invalid:
+            signal.pins[sample] = (0, (sample - first) % 2)
+        else:
+            signal.pins[sample] = (1, 1)
+            valid += 1
+        sample += 1
+    signal.pins[sample] = (1, 0)
+    return sample + 1
+
+
+def input_level(cycle_start, valid):
+    return (cycle_start << 15) | (valid << 14)
+
+
+def abandoned_read(sample, address, note):
+    """Issue a table read, end it with reg_rst_n while it is on the request ring, and read SEQ_STATUS next."""
+    return [raw(sample, OP_ACCESS_START, 0, address, 0, note=note),
+            raw(sample, OP_WAIT_NS, 200),
+            raw(sample, OP_REG_RESET, 0, note="reg_rst_n low with the read on the request ring"),
+            raw(sample, OP_ACCESS_END, ABORTED, 0, note="no response"),
+            raw(sample, OP_WAIT_NS, 5),
+            raw(sample, OP_REG_RESET, 1, note="reg_rst_n high"),
+            (sample, "read", (model.SEQ_STATUS, None, MASK_ALL))]
+
+
+def case_trigger_edge():
+    case = Case("trigger_edge", "cycle start held over valid samples, through invalid samples and through a core "
+                "reset, START_HELD set, cleared and read after an abandoned table read", False)
+
+    # Start from a core reset, so that the run may follow another one in the same simulation
+    case.op(OP_CORE_RESET, 0, note="core_rst_n low")
+    case.op(OP_WAIT_NS, 100)
+    case.op(OP_CORE_RESET, 1, note="core_rst_n high")
+    case.op(OP_WAIT_READY, note="poll STATUS core ready")
+    case.core_start()
+    case.read(model.SEQ_STATUS, 0, note="reset value of SEQ_STATUS")
+
+    # Segments of 16 samples reach the last breakpoint 64 samples after a trigger,
+    # so SEQ_STATUS is still from there on, and every restart moves the phase.
+    case.load_tables(ramp_tables(161, 4, 0.6e6, 1.3e6))
+    held_clear = 0x5A3B_1C2D
+    held_set = 0x6C47_9E01
+    case.write(0x600 + 200, held_clear, "bit 18 low, bits 17:16 high")
+    case.write(0x600 + 201, held_set, "bit 18 high")
+    case.configure(0xF, 0x4321, schedule_word(4, 3), 0x0600_0000)
+    signal = Signal(162, tones=[(h, 1200, 40 * h) for h in range(1, 5)], noise=200.0, valid_rate=0.9)
+    actions = []
+
+    def status(sample):
+        actions.append((sample, "read", (model.SEQ_STATUS, None, MASK_ALL)))
+
+    # A single pulse, as in release 1.3
+    hold_level(signal, 20, 1)
+    status(150)
+
+    # Levels held 2 and 17 valid samples, each one trigger that START_HELD follows
+    hold_level(signal, 300, 2)
+    status(400)
+    hold_level(signal, 500, 17)
+    status(600)
+
+    # A single pulse clears START_HELD, and an invalid sample with the cycle start high after it sets nothing
+    hold_level(signal, 700, 1)
+    signal.pins[701] = (0, 1)
+    signal.pins[702] = (1, 0)
+    status(800)
+
+    # Two pulses separated only by 20 invalid samples are one held level
+    hold_level(signal, 900, 2, invalid=set(range(1, 21)))
+    status(1000)
+
+    # A rising edge in the load frame is ignored and leaves START_HELD set
+    hold_level(signal, 1100, 2)
+    hold_level(signal, 1106, 1)
+    status(1200)
+
+    # The cycle start high on an invalid sample alone is no trigger
+    signal.pins[1250] = (0, 1)
+
+    # SEQ_STATUS read while an abandoned table read is still on the request ring,
+    # with START_HELD set, then cleared by a trigger and left clear by a rising
+    # edge in its load frame
+    actions += abandoned_read(1300, 0x600 + 200, "read G2[200] in flight, bit 18 low")
+    actions.append((1400, "read", (0x600 + 200, held_clear, MASK_ALL)))
+    hold_level(signal, 1450, 1)
+    hold_level(signal, 1456, 1)
+    actions += abandoned_read(1550, 0x600 + 201, "read G2[201] in flight, bit 18 high")
+    actions.append((1650, "read", (0x600 + 201, held_set, MASK_ALL)))
+
+    # A level held 40 valid samples with five invalid ones inside
+    hold_level(signal, 1700, 40, invalid={3, 9, 10, 22, 35})
+    status(1800)
+
+    # A level held into the core reset
+    hold_level(signal, 1900, 30)
+    actions.append((1920, "core_reset", ()))
+    case.stream(1950, signal, actions, end=1920, note="held levels, pulses and START_HELD")
+
+    # A level valid through the release of the core reset: the first valid
+    # sample is a trigger and every later one sets START_HELD.
+    case.op(OP_INPUT_LEVEL, input_level(1, 1), note="cycle start and valid high outside streams")
+    case.op(OP_WAIT_NS, 100)
+    case.op(OP_CORE_RESET, 1, note="core_rst_n high")
+    case.op(OP_WAIT_READY, note="poll STATUS core ready")
+    case.read(model.SEQ_STATUS, 0x0005_0000, note="ramp running from the first valid sample, START_HELD set")
+
+    # The cycle start high through a core reset with no valid sample, then held
+    # for 17 valid samples from the first of a stream
+    case.op(OP_INPUT_LEVEL, input_level(1, 0), note="cycle start high, valid low outside streams")
+    case.op(OP_CORE_RESET, 0, note="core_rst_n low")
+    case.op(OP_WAIT_NS, 100)
+    case.op(OP_CORE_RESET, 1, note="core_rst_n high")
+    case.op(OP_WAIT_READY, note="poll STATUS core ready")
+    case.read(model.SEQ_STATUS, 0, note="START_HELD cleared by the core reset")
+    case.core_start()
+    case.configure(0xF, 0x4321, schedule_word(4, 3), 0x0600_0000)
+    signal = Signal(163, tones=[(h, 1200, 40 * h) for h in range(1, 5)], noise=200.0, valid_rate=0.9)
+    for i in range(17):
+        signal.pins[i] = (1, 1)
+    signal.pins[17] = (1, 0)
+    actions = [raw(2, OP_INPUT_LEVEL, 0, note="inputs low outside streams")]
+    status(150)
+    case.stream(300, signal, actions, note="a level held 17 valid samples from the first after the core reset")
+    return case
+
+
 # Partition runs, for tb/blff_harmonic_tb.sv
 
 class PartitionCase:
@@ -1538,7 +1699,7 @@
 
 CASES = [case_workload, case_registers, case_schedule, case_harmonics, case_saturation, case_filter,
          case_reset_core, case_reset_reg, case_pll_lock, case_collision, case_restart,
-         case_test_mode, case_drive_status]
+         case_test_mode, case_drive_status, case_trigger_edge]
 
 
 def main():
