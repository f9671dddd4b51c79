// Haapsalu-BLFF top
`include "blff_schedule.svh"

module blff_top
  import blff_pkg::*;
#(
  localparam int ADDRESS_BITS = $clog2(`BLFF_SCHEDULE_WORDS)
) (
  // PLL reference and resets, north
  input  logic        pll_ref_clk,
  input  logic        core_rst_n,

  // register port, north
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // converter interface, west
  input  logic [13:0] adc_data,
  input  logic        adc_valid,
  input  logic        adc_cycle_start,
  output logic        clk_out_west,

  // DAC interface, east
  output logic [15:0] dac_data,
  output logic        dac_valid,
  output logic        clk_out_east,

  // test, south
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // clocks
  logic pll_clk;
  logic pll_locked;
  logic pll_enable;
  logic [5:0] pll_fb_div;
  logic clk_core;
  logic clk_reg;

  // resets
  logic core_rst_async_n;
  logic core_rst_sync_n;
  logic reg_rst_sync_n;

  // converter input and distribution registers
  logic [13:0] adc_data_q;
  logic adc_valid_q;
  logic adc_cycle_start_q;
  logic cs_last;
  logic trigger;
  logic trigger_held;
  logic [13:0] smp_data;
  logic smp_valid;

  // configuration registers
  logic [3:0] ctrl_enable;
  logic [15:0] harmonic;
  logic [4:0] seg_shift;
  logic [ADDRESS_BITS-1:0] bp_last;
  logic [31:0] phase_start;
  logic [15:0] lpf_coef;

  // schedule
  logic bp_read_en;
  logic [ADDRESS_BITS-1:0] bp_read_addr;
  logic bp_read_next;
  logic [15:0] acc_frac;
  logic acc_load;
  logic acc_advance;
  logic acc_hold;
  logic acc_restart;
  logic [31:0] acc_phase_start;
  logic [31:0] nco_phase;
  logic sched_frame;
  logic sched_restart;
  logic [15:0] sched_frac;
  logic sched_bp_load;
  logic sched_advance;
  logic [3:0] cfg_enable;
  logic [15:0] cfg_harmonic;
  logic [15:0] cfg_lpf_coef;
  logic [ADDRESS_BITS-1:0] seq_segment;
  logic seq_running;
  logic seq_loading;
  logic seq_start_held;

  // drive status
  logic [25:0] drive_status;
  logic clear_count;
  logic clear_high;
  logic clear_low;

  // SRAMs, port 0 by table with frequency first
  logic [31:0] freq_bp_data;
  logic [3:0][31:0] gain_bp_data;
  logic [4:0] table_en;
  logic [4:0] table_we;
  logic [4:0][ADDRESS_BITS-1:0] table_addr;
  logic [4:0][31:0] table_wdata;
  logic [4:0][31:0] table_rdata;

  // Request ring, by hop: the register port, then the stations
  // u_station_gain0, u_station_freq, u_station_gain1, u_station_gain3 and
  // u_station_gain2 in their order along the die edge, and back to the port
  logic [5:0] ring_request_valid;
  logic [4:0] ring_request_write;
  logic [4:0][4:0] ring_request_select;
  logic [4:0][ADDRESS_BITS-1:0] ring_request_address;
  logic [5:0][31:0] ring_request_data;

  // contributions
  logic [3:0][17:0] contrib_data;
  logic contrib_valid;

  // PLL and clock selection
  blff_pll u_pll (
    .ref_clk (pll_ref_clk),
    .enable  (pll_enable),
    .fb_div  (pll_fb_div),
    .clk_out (pll_clk),
    .locked  (pll_locked)
  );

  blff_clock_mux u_core_clock_mux (
    .func_clk  (pll_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (clk_core)
  );

  blff_clock_mux u_reg_clock_mux (
    .func_clk  (reg_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk       (clk_reg)
  );

  // forward the core clock to the converter blocks
  assign clk_out_west = clk_core;
  assign clk_out_east = clk_core;

  // Assert the core reset without a clock, because an unlocked PLL gives no
  // edges. The lock term is masked while shifting.
  assign core_rst_async_n = core_rst_n && (pll_locked || test_mode);

  blff_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (core_rst_async_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_sync_n)
  );

  blff_reset_sync u_reg_reset_sync (
    .clk       (clk_reg),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

  // input registers at the west pins
  always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      adc_data_q <= 14'h0;
      adc_valid_q <= 1'b0;
      adc_cycle_start_q <= 1'b0;
    end else begin
      adc_data_q <= adc_data;
      adc_valid_q <= adc_valid;
      adc_cycle_start_q <= adc_cycle_start;
    end
  end

  // Keep the cycle start of the previous valid sample. Invalid samples leave
  // it alone, so two pulses with only invalid samples between them are one level.
  always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      cs_last <= 1'b0;
    end else if (adc_valid_q) begin
      cs_last <= adc_cycle_start_q;
    end
  end

  assign trigger = adc_valid_q && adc_cycle_start_q && !cs_last;
  assign trigger_held = adc_valid_q && adc_cycle_start_q && cs_last;

  // sample distribution register
  always_ff @(posedge clk_core or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      smp_data <= 14'h0;
      smp_valid <= 1'b0;
    end else begin
      smp_data <= adc_data_q;
      smp_valid <= adc_valid_q;
    end
  end

  // register port
  blff_reg_port u_regs (
    .clk_reg          (clk_reg),
    .reg_rst_n        (reg_rst_sync_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .pll_locked       (pll_locked),
    .pll_enable       (pll_enable),
    .pll_fb_div       (pll_fb_div),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_sync_n),
    .core_rst_async_n (core_rst_async_n),
    .scan_en          (scan_en),
    .ctrl_enable      (ctrl_enable),
    .harmonic         (harmonic),
    .seg_shift        (seg_shift),
    .bp_last          (bp_last),
    .phase_start      (phase_start),
    .lpf_coef         (lpf_coef),
    .seq_segment      (seq_segment),
    .seq_running      (seq_running),
    .seq_loading      (seq_loading),
    .seq_start_held   (seq_start_held),
    .drive_status     (drive_status),
    .clear_count      (clear_count),
    .clear_high       (clear_high),
    .clear_low        (clear_low),
    .request_valid    (ring_request_valid[0]),
    .request_write    (ring_request_write[0]),
    .request_select   (ring_request_select[0]),
    .request_address  (ring_request_address[0]),
    .request_data     (ring_request_data[0]),
    .return_valid     (ring_request_valid[5]),
    .return_data      (ring_request_data[5])
  );

  // schedule sequencer
  blff_sequencer u_seq (
    .clk             (clk_core),
    .rst_n           (core_rst_sync_n),
    .scan_en         (scan_en),
    .trigger         (trigger),
    .trigger_held    (trigger_held),
    .reg_enable      (ctrl_enable),
    .reg_harmonic    (harmonic),
    .reg_seg_shift   (seg_shift),
    .reg_bp_last     (bp_last),
    .reg_phase_start (phase_start),
    .reg_lpf_coef    (lpf_coef),
    .bp_read_en      (bp_read_en),
    .bp_read_addr    (bp_read_addr),
    .bp_read_next    (bp_read_next),
    .acc_frac        (acc_frac),
    .acc_load        (acc_load),
    .acc_advance     (acc_advance),
    .acc_hold        (acc_hold),
    .acc_restart     (acc_restart),
    .acc_phase_start (acc_phase_start),
    .sched_frame     (sched_frame),
    .sched_restart   (sched_restart),
    .sched_frac      (sched_frac),
    .sched_bp_load   (sched_bp_load),
    .sched_advance   (sched_advance),
    .cfg_enable      (cfg_enable),
    .cfg_harmonic    (cfg_harmonic),
    .cfg_lpf_coef    (cfg_lpf_coef),
    .status_segment  (seq_segment),
    .status_running  (seq_running),
    .status_loading  (seq_loading),
    .status_held     (seq_start_held)
  );

  // revolution-phase accumulator
  blff_phase_accum u_accum (
    .clk           (clk_core),
    .rst_n         (core_rst_sync_n),
    .scan_en       (scan_en),
    .freq_data     (freq_bp_data),
    .freq_load     (acc_load),
    .freq_advance  (acc_advance),
    .frac          (acc_frac),
    .inc_hold      (acc_hold),
    .phase_restart (acc_restart),
    .phase_start   (acc_phase_start),
    .nco_phase     (nco_phase)
  );

  // frequency and gain tables
  `BLFF_SCHEDULE_SRAM u_sram_freq (
    .clk      (clk_core),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .p0_en    (table_en[0]),
    .p0_we    (table_we[0]),
    .p0_addr  (table_addr[0]),
    .p0_wdata (table_wdata[0]),
    .p0_rdata (table_rdata[0]),
    .p1_en    (bp_read_en),
    .p1_addr  (bp_read_addr),
    .p1_rdata (freq_bp_data)
  );

  `BLFF_SCHEDULE_SRAM u_sram_gain0 (
    .clk      (clk_core),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .p0_en    (table_en[1]),
    .p0_we    (table_we[1]),
    .p0_addr  (table_addr[1]),
    .p0_wdata (table_wdata[1]),
    .p0_rdata (table_rdata[1]),
    .p1_en    (bp_read_en),
    .p1_addr  (bp_read_addr),
    .p1_rdata (gain_bp_data[0])
  );

  `BLFF_SCHEDULE_SRAM u_sram_gain1 (
    .clk      (clk_core),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .p0_en    (table_en[2]),
    .p0_we    (table_we[2]),
    .p0_addr  (table_addr[2]),
    .p0_wdata (table_wdata[2]),
    .p0_rdata (table_rdata[2]),
    .p1_en    (bp_read_en),
    .p1_addr  (bp_read_addr),
    .p1_rdata (gain_bp_data[1])
  );

  `BLFF_SCHEDULE_SRAM u_sram_gain2 (
    .clk      (clk_core),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .p0_en    (table_en[3]),
    .p0_we    (table_we[3]),
    .p0_addr  (table_addr[3]),
    .p0_wdata (table_wdata[3]),
    .p0_rdata (table_rdata[3]),
    .p1_en    (bp_read_en),
    .p1_addr  (bp_read_addr),
    .p1_rdata (gain_bp_data[2])
  );

  `BLFF_SCHEDULE_SRAM u_sram_gain3 (
    .clk      (clk_core),
    .rst_n    (core_rst_sync_n),
    .scan_en  (scan_en),
    .p0_en    (table_en[4]),
    .p0_we    (table_we[4]),
    .p0_addr  (table_addr[4]),
    .p0_wdata (table_wdata[4]),
    .p0_rdata (table_rdata[4]),
    .p1_en    (bp_read_en),
    .p1_addr  (bp_read_addr),
    .p1_rdata (gain_bp_data[3])
  );

  // Port-0 stations, one in front of each SRAM in the edge strip. The
  // request ring enters u_station_gain0 from the register port and leaves
  // u_station_gain2 back to it.
  // Each station and the summer take the core reset from u_core_reset_sync's
  // output, not the asynchronous net, so a short pulse resets all of them or
  // none. They release it two edges later through their own synchronizer.

  blff_table_station #(
    .TABLE (1)
  ) u_station_gain0 (
    .clk                (clk_core),
    .rst_in_n           (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .request_valid_in   (ring_request_valid[0]),
    .request_write_in   (ring_request_write[0]),
    .request_select_in  (ring_request_select[0]),
    .request_address_in (ring_request_address[0]),
    .request_data_in    (ring_request_data[0]),
    .request_valid      (ring_request_valid[1]),
    .request_write      (ring_request_write[1]),
    .request_select     (ring_request_select[1]),
    .request_address    (ring_request_address[1]),
    .request_data       (ring_request_data[1]),
    .read_next          (bp_read_next),
    .sram_en            (table_en[1]),
    .sram_we            (table_we[1]),
    .sram_addr          (table_addr[1]),
    .sram_wdata         (table_wdata[1]),
    .sram_rdata         (table_rdata[1])
  );

  blff_table_station #(
    .TABLE (0)
  ) u_station_freq (
    .clk                (clk_core),
    .rst_in_n           (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .request_valid_in   (ring_request_valid[1]),
    .request_write_in   (ring_request_write[1]),
    .request_select_in  (ring_request_select[1]),
    .request_address_in (ring_request_address[1]),
    .request_data_in    (ring_request_data[1]),
    .request_valid      (ring_request_valid[2]),
    .request_write      (ring_request_write[2]),
    .request_select     (ring_request_select[2]),
    .request_address    (ring_request_address[2]),
    .request_data       (ring_request_data[2]),
    .read_next          (bp_read_next),
    .sram_en            (table_en[0]),
    .sram_we            (table_we[0]),
    .sram_addr          (table_addr[0]),
    .sram_wdata         (table_wdata[0]),
    .sram_rdata         (table_rdata[0])
  );

  blff_table_station #(
    .TABLE (2)
  ) u_station_gain1 (
    .clk                (clk_core),
    .rst_in_n           (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .request_valid_in   (ring_request_valid[2]),
    .request_write_in   (ring_request_write[2]),
    .request_select_in  (ring_request_select[2]),
    .request_address_in (ring_request_address[2]),
    .request_data_in    (ring_request_data[2]),
    .request_valid      (ring_request_valid[3]),
    .request_write      (ring_request_write[3]),
    .request_select     (ring_request_select[3]),
    .request_address    (ring_request_address[3]),
    .request_data       (ring_request_data[3]),
    .read_next          (bp_read_next),
    .sram_en            (table_en[2]),
    .sram_we            (table_we[2]),
    .sram_addr          (table_addr[2]),
    .sram_wdata         (table_wdata[2]),
    .sram_rdata         (table_rdata[2])
  );

  blff_table_station #(
    .TABLE (4)
  ) u_station_gain3 (
    .clk                (clk_core),
    .rst_in_n           (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .request_valid_in   (ring_request_valid[3]),
    .request_write_in   (ring_request_write[3]),
    .request_select_in  (ring_request_select[3]),
    .request_address_in (ring_request_address[3]),
    .request_data_in    (ring_request_data[3]),
    .request_valid      (ring_request_valid[4]),
    .request_write      (ring_request_write[4]),
    .request_select     (ring_request_select[4]),
    .request_address    (ring_request_address[4]),
    .request_data       (ring_request_data[4]),
    .read_next          (bp_read_next),
    .sram_en            (table_en[4]),
    .sram_we            (table_we[4]),
    .sram_addr          (table_addr[4]),
    .sram_wdata         (table_wdata[4]),
    .sram_rdata         (table_rdata[4])
  );

  blff_table_station #(
    .TABLE (3)
  ) u_station_gain2 (
    .clk                (clk_core),
    .rst_in_n           (core_rst_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .request_valid_in   (ring_request_valid[4]),
    .request_write_in   (ring_request_write[4]),
    .request_select_in  (ring_request_select[4]),
    .request_address_in (ring_request_address[4]),
    .request_data_in    (ring_request_data[4]),
    .request_valid      (ring_request_valid[5]),
    .request_write      (),
    .request_select     (),
    .request_address    (),
    .request_data       (ring_request_data[5]),
    .read_next          (bp_read_next),
    .sram_en            (table_en[3]),
    .sram_we            (table_we[3]),
    .sram_addr          (table_addr[3]),
    .sram_wdata         (table_wdata[3]),
    .sram_rdata         (table_rdata[3])
  );

  // harmonic partitions
  blff_harmonic u_harm0 (
    .clk           (clk_core),
    .rst_n         (core_rst_async_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .nco_phase     (nco_phase),
    .cfg_harmonic  (cfg_harmonic[3:0]),
    .cfg_enable    (cfg_enable[0]),
    .cfg_lpf_coef  (cfg_lpf_coef),
    .sched_bp_data (gain_bp_data[0]),
    .sched_bp_load (sched_bp_load),
    .sched_advance (sched_advance),
    .sched_frac    (sched_frac),
    .sched_frame   (sched_frame),
    .sched_restart (sched_restart),
    .contrib_data  (contrib_data[0]),
    .contrib_valid (contrib_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  blff_harmonic u_harm1 (
    .clk           (clk_core),
    .rst_n         (core_rst_async_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .nco_phase     (nco_phase),
    .cfg_harmonic  (cfg_harmonic[7:4]),
    .cfg_enable    (cfg_enable[1]),
    .cfg_lpf_coef  (cfg_lpf_coef),
    .sched_bp_data (gain_bp_data[1]),
    .sched_bp_load (sched_bp_load),
    .sched_advance (sched_advance),
    .sched_frac    (sched_frac),
    .sched_frame   (sched_frame),
    .sched_restart (sched_restart),
    .contrib_data  (contrib_data[1]),
    .contrib_valid (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  blff_harmonic u_harm2 (
    .clk           (clk_core),
    .rst_n         (core_rst_async_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .nco_phase     (nco_phase),
    .cfg_harmonic  (cfg_harmonic[11:8]),
    .cfg_enable    (cfg_enable[2]),
    .cfg_lpf_coef  (cfg_lpf_coef),
    .sched_bp_data (gain_bp_data[2]),
    .sched_bp_load (sched_bp_load),
    .sched_advance (sched_advance),
    .sched_frac    (sched_frac),
    .sched_frame   (sched_frame),
    .sched_restart (sched_restart),
    .contrib_data  (contrib_data[2]),
    .contrib_valid (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  blff_harmonic u_harm3 (
    .clk           (clk_core),
    .rst_n         (core_rst_async_n),
    .smp_data      (smp_data),
    .smp_valid     (smp_valid),
    .nco_phase     (nco_phase),
    .cfg_harmonic  (cfg_harmonic[15:12]),
    .cfg_enable    (cfg_enable[3]),
    .cfg_lpf_coef  (cfg_lpf_coef),
    .sched_bp_data (gain_bp_data[3]),
    .sched_bp_load (sched_bp_load),
    .sched_advance (sched_advance),
    .sched_frac    (sched_frac),
    .sched_frame   (sched_frame),
    .sched_restart (sched_restart),
    .contrib_data  (contrib_data[3]),
    .contrib_valid (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // drive summer
  blff_drive_summer u_summer (
    .clk           (clk_core),
    .rst_in_n      (core_rst_sync_n),
    .test_mode     (test_mode),
    .contrib_data  (contrib_data),
    .contrib_valid (contrib_valid),
    .dac_data      (dac_data),
    .dac_valid     (dac_valid),
    .clear_count   (clear_count),
    .clear_high    (clear_high),
    .clear_low     (clear_low),
    .drive_status  (drive_status)
  );

  // Tie the top's own scan outputs low. Its chains are stitched after placement.
  assign scan_out[19:16] = 4'h0;

endmodule
