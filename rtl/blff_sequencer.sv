// Schedule sequencer
`include "blff_schedule.svh"

module blff_sequencer
  import blff_pkg::*;
#(
  localparam int SCHEDULE_WORDS = `BLFF_SCHEDULE_WORDS,
  localparam int ADDRESS_BITS = $clog2(SCHEDULE_WORDS)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // trigger sample in the input register, and a valid sample that holds the cycle start
  input  logic        trigger,
  input  logic        trigger_held,

  // configuration registers
  input  logic [3:0]  reg_enable,
  input  logic [15:0] reg_harmonic,
  input  logic [4:0]  reg_seg_shift,
  input  logic [ADDRESS_BITS-1:0] reg_bp_last,
  input  logic [31:0] reg_phase_start,
  input  logic [15:0] reg_lpf_coef,

  // SRAM port 1, shared by all five SRAMs
  output logic        bp_read_en,
  output logic [ADDRESS_BITS-1:0] bp_read_addr,
  output logic        bp_read_next,

  // phase accumulator control
  output logic [15:0] acc_frac,
  output logic        acc_load,
  output logic        acc_advance,
  output logic        acc_hold,
  output logic        acc_restart,
  output logic [31:0] acc_phase_start,

  // partition schedule and configuration
  output logic        sched_frame,
  output logic        sched_restart,
  output logic [15:0] sched_frac,
  output logic        sched_bp_load,
  output logic        sched_advance,
  output logic [3:0]  cfg_enable,
  output logic [15:0] cfg_harmonic,
  output logic [15:0] cfg_lpf_coef,

  // SEQ_STATUS fields
  output logic [ADDRESS_BITS-1:0] status_segment,
  output logic        status_running,
  output logic        status_loading,
  output logic        status_held
);

  // Frame positions count the sample in the input register, 0 at a frame's
  // first sample. The fraction and segment run eight samples ahead, in step
  // with the first stage of the accumulator's increment pipeline.

  logic [3:0]  frame_pos;
  logic [3:0]  slot;
  logic        loading;
  logic        frames_on;
  logic        first_frame;
  logic        advance_pending;
  logic        ramp_on;
  logic        last_bp;
  logic [15:0] frac;
  logic [ADDRESS_BITS-1:0] segment;
  logic        read_request;
  logic [ADDRESS_BITS-1:0] read_address;
  logic        phase_restarted;
  logic        start_held;
  logic        work_clk;
  logic        cfg_clk;

  logic [3:0]  work_enable;
  logic [15:0] work_harmonic;
  logic [4:0]  work_seg_shift;
  logic [ADDRESS_BITS-1:0] work_bp_last;
  logic [31:0] work_phase_start;
  logic [15:0] work_lpf_coef;

  logic [15:0] frac_step;
  logic [15:0] last_frame_frac;
  logic [16:0] frac_sum;
  logic        seg_end;
  logic        last_frame;
  logic        prefetch_due;
  logic        frame_strobe;
  logic        start;
  logic        ramp_start;
  logic        read_request_next;
  logic [ADDRESS_BITS-1:0] read_address_next;

  // Ignore a trigger inside the load frame. The ramp-start phase may already
  // be on its way to the partitions, so the load frame cannot begin again.
  assign start = trigger && !loading;

  // frame position, restarted by a trigger
  assign slot = start ? 4'd0 : frame_pos;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_pos <= 4'd0;
    end else begin
      frame_pos <= slot + 4'd1;
    end
  end

  // Working copies taken at the trigger. Every gate in front of registers
  // with a reset also opens during the reset, so that the reset values load
  // in a simulation whose reset is low from its start.
  blff_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  always_ff @(posedge work_clk or negedge rst_n) begin
    if (!rst_n) begin
      work_enable <= 4'h0;
      work_harmonic <= 16'h4321;
      work_seg_shift <= 5'd16;
      work_bp_last <= ADDRESS_BITS'(SCHEDULE_WORDS - 1);
      work_phase_start <= 32'h0;
      work_lpf_coef <= 16'h2000;
    end else begin
      work_enable <= reg_enable;
      work_harmonic <= reg_harmonic;
      work_seg_shift <= reg_seg_shift;
      work_bp_last <= reg_bp_last;
      work_phase_start <= reg_phase_start;
      work_lpf_coef <= reg_lpf_coef;
    end
  end

  // load frame and running frames
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      frames_on <= 1'b0;
      first_frame <= 1'b0;
    end else if (start) begin
      loading <= 1'b1;
      frames_on <= 1'b0;
      first_frame <= 1'b0;
    end else if (loading && frame_pos == 4'd15) begin
      loading <= 1'b0;
      frames_on <= 1'b1;
      first_frame <= 1'b1;
    end else if (frame_pos == 4'd0) begin
      first_frame <= 1'b0;
    end
  end

  // fraction step and the fraction eight samples before the last frame ends
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      frac_step[i] = (i + int'(work_seg_shift)) == 16;
      last_frame_frac[i] = (i + int'(work_seg_shift)) >= 19;
    end
  end

  assign frac_sum = {1'b0, frac} + {1'b0, frac_step};
  assign seg_end = ramp_on && !last_bp && frac_sum[16];
  assign ramp_start = loading && frame_pos == 4'd7;

  // fraction and segment, eight samples ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_on <= 1'b0;
      last_bp <= 1'b0;
      frac <= 16'h0;
      segment <= '0;
    end else if (start) begin
      ramp_on <= 1'b0;
    end else if (ramp_start) begin
      ramp_on <= 1'b1;
      last_bp <= 1'b0;
      frac <= 16'h0;
      segment <= '0;
    end else if (ramp_on && !last_bp) begin
      frac <= frac_sum[15:0];
      if (seg_end) begin
        segment <= segment + ADDRESS_BITS'(1);
        last_bp <= (segment + ADDRESS_BITS'(1)) == work_bp_last;
      end
    end
  end

  // pair advance of the partitions, one frame boundary after the accumulator's
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance_pending <= 1'b0;
    end else if (start) begin
      advance_pending <= 1'b0;
    end else if (seg_end) begin
      advance_pending <= 1'b1;
    end else if (frame_strobe) begin
      advance_pending <= 1'b0;
    end
  end

  // port-1 reads: breakpoints 0 and 1 in the load frame, one prefetch per segment
  assign last_frame = frac == last_frame_frac;
  assign prefetch_due = frames_on && ramp_on && !last_bp && last_frame
                        && ({1'b0, segment} + (ADDRESS_BITS + 1)'(2)) <= {1'b0, work_bp_last};

  always_comb begin
    read_request_next = 1'b0;
    read_address_next = segment + ADDRESS_BITS'(2);
    if (start) begin
      read_request_next = 1'b1;
      read_address_next = '0;
    end else if (loading) begin
      read_request_next = frame_pos == 4'd2;
      read_address_next = ADDRESS_BITS'(1);
    end else if (frame_pos == 4'd0) begin
      read_request_next = prefetch_due;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_address <= '0;
    end else begin
      read_request <= read_request_next;
      read_address <= read_address_next;
    end
  end

  assign bp_read_next = read_request;

  // drive the SRAM pins from registers without reset
  always_ff @(posedge clk) begin
    bp_read_en <= read_request && !start;
    bp_read_addr <= read_address;
  end

  // breakpoint load of the accumulator, in the data cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_load <= 1'b0;
    end else begin
      acc_load <= bp_read_en && !start;
    end
  end

  // accumulator control
  assign acc_frac = frac;
  assign acc_advance = !start && (seg_end || (loading && (frame_pos == 4'd5 || frame_pos == 4'd7)));
  assign acc_hold = start || (loading && frame_pos <= 4'd9);
  assign acc_restart = loading && frame_pos == 4'd10;
  assign acc_phase_start = work_phase_start;

  // partition schedule, distribution registers
  assign frame_strobe = frames_on && !start && frame_pos == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sched_frame <= 1'b0;
      sched_restart <= 1'b0;
      sched_advance <= 1'b0;
      sched_bp_load <= 1'b0;
      sched_frac <= 16'h0;
    end else begin
      sched_frame <= frame_strobe;
      sched_restart <= frame_strobe && first_frame;
      sched_advance <= (frame_strobe && advance_pending)
                       || (loading && (frame_pos == 4'd3 || frame_pos == 4'd5));
      sched_bp_load <= bp_read_en && !start;
      if (slot == 4'd8) begin
        sched_frac <= frac;
      end
    end
  end

  // Change the partition configuration with the ramp-start phase on
  // nco_phase. Once the phase has restarted, a start one cycle later no
  // longer holds the configuration back, so the two always go together.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_restarted <= 1'b0;
    end else begin
      phase_restarted <= acc_restart;
    end
  end

  blff_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (phase_restarted || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 4'h0;
      cfg_harmonic <= 16'h4321;
      cfg_lpf_coef <= 16'h2000;
    end else begin
      cfg_enable <= work_enable;
      cfg_harmonic <= work_harmonic;
      cfg_lpf_coef <= work_lpf_coef;
    end
  end

  // segment of the sample in the input register, for SEQ_STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_segment <= '0;
    end else if (start) begin
      status_segment <= '0;
    end else if (frame_strobe && advance_pending) begin
      status_segment <= status_segment + ADDRESS_BITS'(1);
    end
  end

  // START_HELD, cleared by a trigger that starts a load frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_held <= 1'b0;
    end else if (start) begin
      start_held <= 1'b0;
    end else if (trigger_held) begin
      start_held <= 1'b1;
    end
  end

  // loading falls and frames_on rises at the edge that takes sample n_R into
  // the input register, one edge after the other fields show sample n_R - 1:
  // first_frame holds both back by that edge, so one read shows one sample.
  assign status_running = frames_on && !first_frame;
  assign status_loading = loading || first_frame;
  assign status_held = start_held;

endmodule
