Mutant draws of the patched top
===============================

The default mutant draw of ``blff_top_trigger_edge`` puts no mutant on the
logic that release 1.4 adds (``cs_last``, the trigger and held-level terms,
``START_HELD`` and bit 18 of ``SEQ_STATUS``). This run drew the mutants of
the patched sources with seeds 2 to 17 in the working tree, seeds 2 to 9
with ``signoff run signoff/blff_top_trigger_edge.toml --only
lock,design,bench,coverage,mutants --seed N`` at commit ``1a7115c`` and
seeds 10 to 17 with ``--only lock,design,mutants`` at commit ``62374b9``
(folders ``build/signoff/te_mut_seedN``; the sources were the same). Every
draw but one passes both bars (26 of 30 and 14 of 20). Seed 15 catches 24
of 30 and misses the first bar.

.. list-table:: Draws of the patched top by seed
   :header-rows: 1

   * - Seed
     - All caught
     - Control caught
     - Mutants on the new logic
     - Survivors
   * - 2
     - 26 of 30
     - 18 of 20
     - 15 caught
     - 6
   * - 3
     - 28 of 30
     - 20 of 20
     - 9 caught
     - 2
   * - 4
     - 29 of 30
     - 17 of 20
     - 105 caught, 109 caught
     - 4
   * - 5
     - 28 of 30
     - 18 of 20
     - 93 caught
     - 4
   * - 6
     - 28 of 30
     - 18 of 20
     - none
     - 4
   * - 7
     - 27 of 30
     - 20 of 20
     - 12 caught
     - 3
   * - 8
     - 26 of 30
     - 17 of 20
     - 12 caught
     - 7
   * - 9
     - 26 of 30
     - 20 of 20
     - none
     - 4
   * - 10
     - 29 of 30
     - 19 of 20
     - 1 caught, 105 caught
     - 2
   * - 11
     - 28 of 30
     - 19 of 20
     - 19 caught, 90 caught
     - 3
   * - 12
     - 28 of 30
     - 19 of 20
     - 22 caught
     - 3
   * - 13
     - 28 of 30
     - 19 of 20
     - 11 caught
     - 3
   * - 14
     - 26 of 30
     - 18 of 20
     - 107 caught
     - 6
   * - 15
     - 24 of 30 (under the bar)
     - 19 of 20
     - none
     - 7
   * - 16
     - 29 of 30
     - 18 of 20
     - 27 caught
     - 3
   * - 17
     - 28 of 30
     - 17 of 20
     - 9 caught
     - 5

Every mutant on the new logic was caught, 16 in all: on the trigger AND
and its ``!cs_last`` term, on the ``cs_last`` register, its enable and its
reset, on the held-level term, and two on ``START_HELD`` (seed 12, stuck at
0; seed 16, never reset). No draw puts a mutant on bit 18 of the read value,
which rests on the testbench's ``SEQ_STATUS`` reads in run ``trigger_edge``
(doc/verification.rst, Trigger edge change).

CI runs four of these draws beside the default one (``make
function-trigger-edge-draws``): seed 3 (mutant 9 on the ``cs_last``
register), seed 4 (mutants 105 and 109 on the trigger AND), seed 12
(mutant 22 on ``START_HELD``) and seed 16 (mutant 27, ``START_HELD`` never
reset).

Survivors
---------

The 16 draws leave 66 survivors, 34 of them in seeds 2 to 9. Every one
lies in logic of release 1.3, and none has a better test yet, so each is a
known weakness of the testbench, and seed 15's draw is a miss of the bar. They are lost resets
(``is never reset``), constants of the saturation limits, the register
port's ``core_side`` decode of the PLL controls, clock-gate enables, the
table stations' request terms, the PLL's feedback divider and the frame
MAC's update slot. Their causes were not analysed one by one in this run.
Release 1.5 gives each one a test that catches it or a reason why no input
at the pins can show it (runs ``top_mutant_survivors`` and
``partition_mutant_survivors``).

.. code-block:: none

   seed 2 #6 (all): blff_reg_port.sv:196: the case match for 'if (!core_side) begin' stuck at 1, in the logic of u_regs.pll_enable
   seed 2 #8 (all): blff_harmonic.sv:63: u_harm2.enable is never reset
   seed 2 #11 (all): blff_table_station.sv:127: u_station_gain3.request_write stuck at 1 in 'issue && request_write', in the logic of u_station_gain3.done
   seed 2 #23 (all): blff_sequencer.sv:140: bit 0 of a constant inverted in 'end else if (start) begin', in the logic of u_seq.frames_on
   seed 2 #103 (control): blff_reg_port.sv:196: the case match for 'if (!core_side) begin' inverted as the condition of 'if (!core_side) begin', in the logic of u_regs.pll_fb_div
   seed 2 #112 (control): blff_sequencer.sv:111: '!rst_n' inverted, in the logic of u_seq.u_work_gate.enable
   seed 3 #11 (all): blff_rotator.sv:67: bit 12 of a constant inverted in 'value < LIMIT_LOW', in the logic of u_harm0.u_rotator.rotated_q
   seed 3 #16 (all): blff_clock_gate.sv:9: u_seq.sched_frame inverted at pin GATE of u_harm0.u_fraction_gate.u_cell
   seed 4 #20 (all): blff_frame_mac.sv:59: u_harm0.u_frame_mac.slot[0] stuck at 1 in 'slot != 5'd0', in the logic of u_harm0.u_frame_mac.busy
   seed 4 #95 (control): blff_rotator.sv:38: u_harm1.u_rotator.update_delayed1 stuck at 1 in 'update_delayed1 | update_delayed2', in the logic of u_harm1.u_rotator.u_rotation_gate.enable
   seed 4 #97 (control): blff_sequencer.sv:111: u_regs.u_req_sync.rst_n stuck at 0 in '!rst_n', in the logic of u_seq.u_work_gate.enable
   seed 4 #106 (control): blff_drive_summer.sv:101: 'clip_count != CLIP_COUNT_MAX' stuck at 1 in 'clipped && clip_count != CLIP_COUNT_MAX', in the logic of u_summer.clip_count
   seed 5 #2 (all): blff_rotator.sv:26: u_harm1.u_rotator.update_delayed1 is never reset
   seed 5 #18 (all): blff_phase_accum.sv:72: u_accum.base is never reset
   seed 5 #92 (control): blff_frame_mac.sv:206: 'slot == SLOT_UPDATE' stuck at 1, in the logic of u_harm0.u_frame_mac.vector_update
   seed 5 #109 (control): blff_table_station.sv:98: u_station_gain1.request_write inverted in 'request_write && read_next', in the logic of u_station_gain1.issue
   seed 6 #3 (all): blff_table_station.sv:98: u_station_gain1.request_write inverted in 'request_write && read_next', in the logic of u_station_gain1.issue
   seed 6 #7 (all): blff_rotator.sv:38: u_harm1.u_rotator.u_rotation_gate.enable stuck at 1
   seed 6 #109 (control): blff_harmonic.sv:78: u_harm1.frame is never reset
   seed 6 #111 (control): blff_table_station.sv:98: 'request_write && read_next' stuck at 0, in the logic of u_station_gain3.issue
   seed 7 #8 (all): blff_phase_accum.sv:91: u_accum.freq_diff[8] stuck at 1 in 'freq_diff * $signed({1'b0, frac_q[7:0]})', in the logic of u_accum.product_low
   seed 7 #9 (all): blff_remod.sv:44: bit 16 of a constant inverted in 'scaled > LIMIT_HIGH', in the logic of u_harm3.u_remod.contribution
   seed 7 #18 (all): blff_reset_sync.sv:12: u_summer.u_reset_sync.stage1 is never reset
   seed 8 #9 (all): blff_rotator.sv:67: bit 7 of a constant inverted in 'value < LIMIT_LOW', in the logic of u_harm3.u_rotator.rotated_i
   seed 8 #18 (all): blff_clock_mux.sv:9: u_core_clock_mux.test_clk inverted at pin A1 of u_core_clock_mux.u_cell
   seed 8 #23 (all): blff_sequencer.sv:157: u_seq.work_seg_shift[0] stuck at 0 in 'i + int'(work_seg_shift)', in the logic of u_seq.last_frame_frac
   seed 8 #26 (all): blff_drive_summer.sv:101: bit 11 of a constant inverted in 'clip_count != CLIP_COUNT_MAX', in the logic of u_summer.clip_count
   seed 8 #93 (control): blff_sequencer.sv:111: u_seq.start stuck at 1 in 'start || !rst_n', in the logic of u_seq.u_work_gate.enable
   seed 8 #106 (control): blff_sequencer.sv:166: u_seq.ramp_on is never reset
   seed 8 #110 (control): blff_table_station.sv:120: u_station_freq.request_write stuck at 0 in '!request_write', in the logic of u_station_freq.read_at_pins
   seed 9 #0 (all): blff_sincos.sv:88: bit 1 of a constant inverted in 'value < -LIMIT', in the logic of u_harm2.u_sincos.cosine
   seed 9 #2 (all): blff_drive_summer.sv:50: u_summer.landed_valid is never reset
   seed 9 #11 (all): blff_harmonic.sv:281: u_harm0.enable_delay is never reset
   seed 9 #14 (all): blff_reset_sync.sv:12: u_core_reset_sync.stage1 stuck at 1
   seed 10 #8 (all): blff_clock_gate.sv:9: u_harm0.u_frame_mac.u_comb_gate.test_enable stuck at 1 at pin SCE of u_regs.u_hold_gate.u_cell
   seed 10 #111 (control): blff_table_station.sv:129: u_station_freq.request_valid is never reset
   seed 11 #10 (all): blff_cic.sv:62: u_harm3.u_cic_q.comb1_previous[16] inverted
   seed 11 #26 (all): blff_reg_port.sv:321: u_regs.hold_addr[10] stuck at 0 in 'ADDR_HARMONIC: harmonic <= hold_wdata[15:0];', in the logic of u_regs.harmonic
   seed 11 #98 (control): blff_harmonic.sv:78: u_harm0.frame is never reset
   seed 12 #7 (all): blff_remod.sv:45: bit 13 of a constant inverted in 'contribution <= 18'sd131071;', in the logic of u_harm2.u_remod.contribution
   seed 12 #23 (all): blff_sequencer.sv:209: u_seq.read_address_next[8] stuck at 0
   seed 12 #106 (control): blff_rotator.sv:26: u_harm0.u_rotator.update_delayed2 is never reset
   seed 13 #7 (all): blff_phase_accum.sv:85: u_accum.base_q is never reset
   seed 13 #9 (all): blff_table_station.sv:120: u_station_gain3.request_write stuck at 0 in '!request_write', in the logic of u_station_gain3.read_at_pins
   seed 13 #101 (control): blff_table_station.sv:129: u_station_gain2.request_valid is never reset
   seed 14 #6 (all): blff_rotator.sv:26: u_harm0.u_rotator.update_delayed1 inverted
   seed 14 #7 (all): blff_phase_accum.sv:109: u_accum.phase is never reset
   seed 14 #13 (all): blff_reset_sync.sv:12: u_core_reset_sync.stage1 stuck at 1
   seed 14 #29 (all): blff_reg_port.sv:398: u_regs.launch stuck at 1 as the condition of 'end else if (launch) begin', in the logic of u_regs.abandoned
   seed 14 #100 (control): blff_reset_sync.sv:12: u_harm3.u_reset_sync.stage1 stuck at 1
   seed 14 #113 (control): blff_rotator.sv:38: u_harm2.u_rotator.update_delayed1 stuck at 1 in 'update_delayed1 | update_delayed2', in the logic of u_harm2.u_rotator.u_rotation_gate.enable
   seed 15 #0 (all): blff_frame_mac.sv:196: bit 7 of the value after 'gain_pending_i <= sum[15:0];' inverted, in the logic of u_harm1.u_frame_mac.gain_pending_i
   seed 15 #1 (all): blff_reg_port.sv:203: bit 5 of the value after 'if (hold_we && hold_addr == ADDR_PLL_CTRL) begin' stuck at 0, in the logic of u_regs.pll_fb_div
   seed 15 #14 (all): blff_top.sv:122: u_regs.pll_fb_div[2] stuck at 0 at pin fb_div of u_pll
   seed 15 #21 (all): blff_sequencer.sv:157: u_seq.work_seg_shift[1] stuck at 1 in 'i + int'(work_seg_shift)', in the logic of u_seq.last_frame_frac
   seed 15 #29 (all): blff_frame_mac.sv:170: bit 0 of a constant inverted in 'slot <= SLOT_UPDATE', in the logic of u_harm2.u_frame_mac.state_write
   seed 15 #30 (all): blff_rotator.sv:52: u_harm1.u_rotator.scaled_q is never reset
   seed 15 #100 (control): blff_table_station.sv:115: u_station_gain2.read_landing is never reset
   seed 16 #16 (all): blff_clock_mux.sv:9: u_core_clock_mux.test_clk inverted at pin A1 of u_reg_clock_mux.u_cell
   seed 16 #90 (control): blff_sequencer.sv:203: u_seq.prefetch_due stuck at 1
   seed 16 #109 (control): blff_sequencer.sv:111: '!rst_n' stuck at 1, in the logic of u_seq.u_work_gate.enable
   seed 17 #17 (all): blff_reset_sync.sv:23: u_station_gain3.u_reset_sync.stage2 stuck at 1 in 'test_mode ? rst_in_n : stage2', in the logic of u_station_gain3.u_reset_sync.rst_out_n
   seed 17 #25 (all): blff_rotator.sv:64: bit 15 of a constant inverted in 'value > LIMIT_HIGH', in the logic of u_harm1.u_rotator.rotated_i
   seed 17 #91 (control): blff_reset_sync.sv:23: u_harm0.u_reset_sync.test_mode inverted as the condition of 'test_mode ? rst_in_n : stage2', in the logic of u_station_freq.u_reset_sync.rst_in_n
   seed 17 #105 (control): blff_table_station.sv:104: u_station_freq.pending stuck at 0 in 'pending && !issue', in the logic of u_station_freq.pending
   seed 17 #108 (control): blff_drive_summer.sv:50: u_summer.landed_valid is never reset
