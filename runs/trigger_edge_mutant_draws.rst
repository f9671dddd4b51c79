Mutant draws of the patched top
===============================

The default mutant draw of ``blff_top_trigger_edge`` puts no mutant on the
logic that release 1.4 adds (``cs_last``, the trigger and held-level terms,
``START_HELD`` and bit 18 of ``SEQ_STATUS``). This run drew the mutants of
the patched sources with seeds 2 to 9, each with ``signoff run
signoff/blff_top_trigger_edge.toml --only lock,design,bench,coverage,mutants
--seed N`` at commit ``1a7115c`` in the working tree (folders
``build/signoff/te_mut_seedN``). Every draw passes both bars (26 of 30 and
14 of 20).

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

Every mutant on the new logic was caught, seven in all: three on the
trigger AND's inputs, two on its ``!cs_last`` term, one on the ``cs_last``
register and one on the held-level term. No
draw puts a mutant on ``START_HELD`` or on bit 18 of the read value. Those
rest on the testbench's ``SEQ_STATUS`` reads in run ``trigger_edge``
(set, cleared and read, see doc/verification.rst, Trigger edge change).

Seeds 3 and 4 reach the new logic with the fewest survivors, so CI runs them
beside the default draw (``make function-trigger-edge-draws``, 2 min 58 s
here): seed 3's mutant 9 and seed 4's mutants 105 and 109 are on the new
logic.

Survivors
---------

Every survivor lies in logic of release 1.3, and none has a better test
yet, so each is a known weakness of the testbench. They are lost resets
(``is never reset``), constants of the saturation limits, the register
port's ``core_side`` decode of the PLL controls, clock-gate enables and the
table stations' request terms. Their causes were not analysed one by one.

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
