Surviving mutants of the top's own logic
=========================================

The draws of the top's mutants with seeds 2 to 17 (run
``trigger_edge_mutant_draws``) left 42 survivors in the top's own logic: the
register port, the sequencer, the table stations, the phase accumulator, the
summer, the clock muxes and the reset synchronizers. Seed 15's draw caught 24
of 30 and missed the bar of 26. This run gave each of them a better test or a
written reason, and drew the mutants again.

Draws before and after
----------------------

Each draw ran ``signoff run signoff/blff_top.toml --only
lock,design,bench,mutants --seed N``. The draws before the change ran on the
sources of commit ``37f5540``, seeds 2 to 6 in the working tree
(``build/before_draw_top_seedN``) and seeds 7 to 17 in an archive of that
commit beside a link to the lock. They drew the same mutants as the record of
run ``trigger_edge_mutant_draws``, whose sources were the same, and left the
same survivors, so the draws themselves show each outcome. The draws after the
change ran at commit ``1db6bd3`` (``build/draw_top_seedN``).

.. list-table:: Mutants caught of 30 over all modules and of 20 in control logic, and survivors, by seed
   :header-rows: 1
   :widths: 8 12 10 12 10 26 22

   * - Seed
     - All, before
     - All, after
     - Control, before
     - Control, after
     - Survivors before
     - Survivors after
   * - 2
     - 26
     - 29
     - 18
     - 20
     - #6, #8, #11, #23, #103, #112
     - #8
   * - 3
     - 28
     - 28
     - 20
     - 20
     - #11, #16
     - #11, #16
   * - 4
     - 29
     - 29
     - 17
     - 18
     - #20, #95, #97, #106
     - #20, #95, #106
   * - 5
     - 28
     - 28
     - 18
     - 18
     - #2, #18, #92, #109
     - #2, #18, #92, #109
   * - 6
     - 28
     - 28
     - 18
     - 18
     - #3, #7, #109, #111
     - #3, #7, #109, #111
   * - 7
     - 27
     - 28
     - 20
     - 20
     - #8, #9, #18
     - #9, #18
   * - 8
     - 26
     - 27
     - 17
     - 18
     - #9, #18, #23, #26, #93, #106, #110
     - #9, #23, #26, #106, #110
   * - 9
     - 26
     - 27
     - 20
     - 20
     - #0, #2, #11, #14
     - #0, #2, #11
   * - 10
     - 29
     - 29
     - 19
     - 19
     - #8, #111
     - #8, #111
   * - 11
     - 28
     - 28
     - 19
     - 19
     - #10, #26, #98
     - #10, #26, #98
   * - 12
     - 28
     - 29
     - 19
     - 19
     - #7, #23, #106
     - #7, #106
   * - 13
     - 28
     - 28
     - 19
     - 19
     - #7, #9, #101
     - #7, #9, #101
   * - 14
     - 26
     - 27
     - 18
     - 18
     - #6, #7, #13, #29, #100, #113
     - #6, #7, #29, #100, #113
   * - 15
     - 24 (under the bar)
     - 27
     - 19
     - 19
     - #0, #1, #14, #21, #29, #30, #100
     - #0, #29, #30, #100
   * - 16
     - 29
     - 30
     - 18
     - 20
     - #16, #90, #109
     - none
   * - 17
     - 28
     - 29
     - 17
     - 19
     - #17, #25, #91, #105, #108
     - #25, #108

Every draw now passes both bars, seed 15's included. Of the 42 survivors in
the top's own logic, 21 are now caught by a run of the bench. The other 21
remain survivors of the draws: 16 cannot show at the pins, 3 give a
collision outcome that the bench accepts and only the SRAM wrapper's
assertion catches, and 2 lie beyond a run's length (``CLIP_COUNT`` at its
maximum). The survivors in the partition's logic are outside this run.

Causes and fixes
----------------

Most of the survivors pointed at behaviour that no run drove: a register
value restored by ``reg_rst_n`` after a write of it, a divider bit above 1, a
``SCHEDULE`` write in mid-ramp before the last breakpoint, breakpoints from
256 on, a segment of 65,536 samples, ``SEQ_STATUS`` inside a load frame, the
first sample after a core reset, a core reset meeting a write at its station,
a frequency-table write held at its station, and test mode's clock pins. The
new tests drive each of these, and the testbench's new checks
(``doc/verification.rst``, Testbench) give each the one outcome that the
specification states.

Three catches rest on timing at the ports. The exact acknowledge edge
catches a read of gain table 3 that is sent on early and port-1 reads before
any trigger, but only at 50 MHz: at 75 MHz edge *t* always lies in the last
core cycle of a ``clk_reg`` cycle, and two core cycles more or less never move
``reg_ack`` to another edge. The aimed core reset catches a station that never
resets. The release check catches a west region that leaves reset one edge
early, which also shows a ``test_mode`` select of ``u_core_reset_sync``
inverted (seed 17 #91, named by sign-off after the net
``u_station_freq.u_reset_sync.rst_in_n``).

.. code-block:: none

   s2  #11  read of 0x800: reg_ack rose at 83795.678 ns, expected at 83835.682 ns, the third clk_reg edge after clk_core edge t + 9
   s16 #90  write of 0x200: reg_ack rose at 61393.438 ns, expected at 61953.494 ns, the third clk_reg edge after clk_core edge t + 7
   s17 #17  read of 0x801 gave 91c5801d, expected cb9f25b8 under mask ffffffff
   s9  #14  read of 0xa05 gave 00010000, expected 00000000 under mask ffffffff
   s2  #23  read of 0xa05 taken at sample 406 gave 00030000, expected 00020000
   s15 #21  cycle 122945 sample 69956: expected drive 10b7 valid 1, got 10b9 valid 1

These lines come from the mutant benches of each draw's ``mutated.v``,
rebuilt with the new testbench while the tests were written. The draws after
the change are the record of the catches. In the line of seed 16 #90 the
time given is that of the access before, since this write had not raised
``reg_ack`` by its edge, and the testbench now says so.

The frequency-table writes of run ``collision`` first never waited at
``u_station_freq``: their triggers lay 129 samples apart, a multiple of three,
so every write met the reads at the same ``clk_reg`` phase. With triggers
three, four and five segments apart in turn, a monitor bound into
``blff_table_station`` in a separate build outside the bench counted 14 cycles
of waiting in the run, 5 of them at ``u_station_freq``. The first frequency
step of ``long_ramp`` (0x00A0_0000) had 16 low bits of 0, so the accumulator's
partial products never carried into the increment, and the mutant of
``freq_diff[8]`` survived it. A step of 0x00A0_1234 catches it.

Mutants that the bench cannot show
----------------------------------

``make mutants-top`` applies each patch of ``tests/mutants/top`` to a copy of
``rtl/`` in ``build/mutants/top``, builds the bench in Verilator with the
RTL's assertions and runs every run, or the summer's own hold check, against
the outcome that ``tests/mutants/top/outcomes.txt`` expects. It passed with
23 of 23 as expected, in 759 s on four cores beside a draw:

.. code-block:: none

   mutant summer_clip_count_past_max, drive-status: caught, as expected
   mutant summer_clip_count_max_bit11, drive-status: caught, as expected
   mutant station_gain1_hold_inverted, bench: caught, as expected
   mutant station_gain3_never_held, bench: caught, as expected
   mutant seq_last_frame_bit2_shift1, bench: caught, as expected
   mutant seq_work_gate_open, bench: caught, as expected
   23 passed, 0 failed

In the other 17 lines every run passes: the two clip count patches, and the
15 patches of the 16 mutants listed as not visible in
``doc/verification.rst`` (Mutants of the top's own logic), since seeds 9 and
17 drew the same one. The target's first run matched 21 lines and missed
two: the unheld writes of
``u_station_gain1`` and ``u_station_gain3`` were listed as survivors, but run
``collision`` on the copies stops on the SRAM wrapper's assertion, which
sign-off's draws leave out. The list now expects them caught. ``make
mutants-top-bad``, with ``seq_work_gate_open`` listed as a survivor, fails as
it must (``0 passed, 1 failed``, 15 s).

Bench time
----------

Every run passes in Verilator and in four-state simulation, at both levels'
periods. The runs that changed take at most 0.4 s each in Verilator, except
``restart`` with ``long_ramp``, 3.2 s for 1.65 ms of simulated time (3 s in
four-state simulation, compile included). Its core cycles leave 0.35 ms of
the 2 ms watchdog. The changed runs also pass on the top's synthesized
netlist of the working build, from three random start states and from all
ones, the longest in 2.6 s. That netlist was built from the same RTL by the
working build, and sign-off's own ``gatesim`` has not run on this commit.

Function sign-off
-----------------

At the same commit ``make function-top`` passed in 131 s (folder
``build/signoff/function_top``): 12 runs, lines 905 of 905, branches 498 of
500, mutants 29 of 30 and 18 of 20, whose survivors are the three listed
before this run. ``make function-harmonic`` passed in 59 s: lines 478 of 478,
branches 335 of 337, mutants 30 of 30 and 15 of 20.

.. code-block:: none

   PASS  bench        17 of 17 items passed, 18 s
   PASS  coverage     3 of 3 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 130 s

CI
--

``make function-top-draws`` draws seeds 2 and 15 (``TOP_MUTANT_SEEDS``)
without the bench check. Their draws put eight mutants on the new tests of
``pll_lock``, ``registers`` and ``long_ramp`` and hold seed 15 to the bar.
At commit ``1db6bd3`` the target took 236 s in the working tree, beside no
other run, and gave 29 of 30 and 20 of 20 for seed 2 and 27 of 30 and 19 of
20 for seed 15 (folders ``build/signoff/function_top_seed2`` and
``function_top_seed15``). Seed 17 would add the aimed core reset and the
frequency-table writes of ``collision`` for about 2 minutes more. The ``ci``
line does not run the target yet.

Open
----

- The specification gives the core-side acknowledge edges of an access
  (Table access) but not the ``clk_reg`` stages after them. The testbench
  takes the third ``clk_reg`` edge from the simulated access times of
  Interface, Access time, which admit no other count. It says nothing either
  of the feedback dividers that ``PLL_CTRL`` may hold besides 3. The runs use
  2, 4, 5 (with the PLL off) and 42 (off).
- Whether ``SEQ_STATUS`` bit 16 is clear in the load frame of a trigger in a
  running ramp is taken from the model, which clears it: the specification
  calls bit 16 ramp running and lets the new ramp start at *n_R*.
- Exact acknowledge edges run only in ``pll_lock``'s idle stretch at 50 MHz.
  A read held a cycle at a station, or a write that waits, is not checked to
  the edge anywhere.
- The test enable of ``u_regs.u_hold_gate`` stuck at 1 (seed 10 #8) can show
  only with ``clk_core`` at 25 MHz or slower and a ``reg_rst_n`` a few ns
  after a request crosses. No run has this.
- ``CLIP_COUNT`` at its maximum stays outside the bench: seed 4 #106 and seed
  8 #26 remain survivors of those draws, and only ``make
  check-drive-status`` catches them.
- The exact edges, the aimed read, the aimed core resets and the release
  check hold the design to the edges of simulation, in which no
  synchronizer takes the extra cycle that silicon may give (Interface,
  Access time), as the ``DRIVE_STATUS`` checks already do.
- Equivalence was not proved for any patched copy. The reasons rest on the
  bench runs of ``make mutants-top`` and on the reading in
  ``doc/verification.rst``.

Release 1.6
-----------

The SRAM clock gating of commit ``b6d712e`` changes the top's RTL in the
SRAM wrapper and in the top's ``scan_en`` connections alone. The default
draw (``make function-top``) and the extra draws of seeds 2, 15 and 17
(``make function-top-draws``) ran again on it, each in a folder of its own
under ``build/signoff``, and were compared mutant by mutant with release
1.5's draws of the same seeds, whose RTL is that of commit ``32892e6``.

.. list-table:: Mutants caught of 30 over all modules and of 20 in control logic
   :header-rows: 1

   * - Draw
     - All, release 1.5
     - All, release 1.6
     - Control, release 1.5
     - Control, release 1.6
     - Time, release 1.6
   * - default
     - 29
     - 29
     - 18
     - 18
     - 127 s
   * - seed 2
     - 29
     - 29
     - 20
     - 20
     - 92 s
   * - seed 15
     - 27
     - 27
     - 19
     - 19
     - 154 s
   * - seed 17
     - 30
     - 30
     - 19
     - 18
     - 140 s

Every draw passes both bars. ``make function-top`` also passed the bench
(17 of 17) and coverage (3 of 3). No draw put a mutant on the new gates or
on the wrappers' ``scan_en``, since the gates are kit cells. The same
mutants were drawn in the same places, with three changes:

- The five mutants on the wrapper's macro pins moved 22 lines down and
  kept their verdicts: seed 2 #13 and control #105 and seed 15 #13 set
  aside as changing only a RAM's idle pins or unused reads, default draw
  #16 and seed 17 #16 caught.
- Default draw #16 (``u_station_gain1.request_address[0]`` stuck at 1 at
  ``addr0`` of ``u_sram_gain1``) is now caught by ``test_mode`` rather than
  ``reset_reg``.
- Seed 17 #92, ``u_seq.acc_load`` stuck at 1 (``blff_sequencer.sv`` line
  239), survives. Release 1.5 caught it in ``reset_reg``.

.. code-block:: none

   release 1.5  #92  control  caught    test=reset_reg  rtl/blff_sequencer.sv:239: u_seq.acc_load stuck at 1
   release 1.6  #92  control  survived                  rtl/blff_sequencer.sv:239: u_seq.acc_load stuck at 1

The mutant opens ``u_accum.u_hold_gate`` in every cycle, so the holding
register ``freq_next`` takes ``dout1`` of ``u_sram_freq`` at every edge
rather than in the data cycle of a breakpoint read. The SRAM's model sets
its read data unknown after every clock edge and drives a word only after a
read. With the clock running in every cycle the register took that unknown
word, and ``reset_reg`` failed. With the port's clock gated, ``dout1`` holds
the last word read, which the register already holds. The only word that
the mutant alone takes is that of a prefetch cancelled by a trigger, and the
trigger's read of word 0 then replaces it before the pair advances. The
mutant thus changes no drive word in any run, and sign-off's proof did not
decide it within its time. It is listed as a miss, since the bench is locked
in this release: ``tests/mutants/top/seq_acc_load_stuck_high.patch``,
expected to survive every run in ``tests/mutants/top/outcomes.txt``, and a
row of ``doc/verification.rst`` (Mutants of the top's own logic). Whether a
test at the pins can show it is open. The reading above suggests not, and
no proof of it was run.

``make mutants-top`` passed on the gated RTL with 24 of 24 as expected, in
565 s beside no other run, the new patch among them, and every earlier
patch kept its outcome. ``make mutants-top-bad`` failed its wrong list as it
must (``0 passed, 1 failed``, 23 s).

.. code-block:: none

   mutant seq_acc_load_stuck_high, bench: survives, as expected
   mutant station_gain1_hold_inverted, bench: caught, as expected
   mutant station_gain3_never_held, bench: caught, as expected
   24 passed, 0 failed

Release 1.7
-----------

Release 1.7 changes the partition's RTL in the sine generator, the frame MAC
and the rotator for the 10 ns clock (run ``rtl_10ns``), and the top's own
RTL not at all. The default draw of the top ran in the sign-off of commit
``a751795`` (``build/signoff/blff_top/mutants/mutants.csv``, run
``release_1_7``). A draw follows each expression's text, so the changed
files drew other mutants than before.

.. list-table:: Default draw of the top, mutants caught of 30 over all modules and of 20 in control logic
   :header-rows: 1

   * - Draw
     - All, release 1.6
     - All, release 1.7
     - Control, release 1.6
     - Control, release 1.7
   * - default
     - 29
     - 29
     - 18
     - 19

Fourteen of the mutants fall in the three changed files: 9 caught, 3 proved
equivalent, 1 set aside and 1 survivor. The set-aside one is ``gain_q[7]``
stuck at 1 on the hold input of the ``slot == SLOT_UPDATE`` select, now at
``blff_frame_mac.sv`` line 260, which only ``scan_en`` selects. The control
survivor is #107, the second stage of ``u_station_freq``'s reset
synchronizer never reset, which earlier draws left as well and
``doc/verification.rst`` lists as not visible. ``restart_clear`` in its
slot term, a control survivor of the default draws of releases 1.5 and 1.6
(``blff_frame_mac.sv`` line 85 then), is no longer drawn, which accounts for
the extra control catch.

.. code-block:: none

   release 1.5  #0    all      survived  rtl/blff_frame_mac.sv:136: u_harm1.fraction[2] stuck at 0 in 'gain_multiply ? fraction : coefficient'
   release 1.7  #1    all      survived  rtl/blff_frame_mac.sv:173: u_harm1.fraction[2] stuck at 0 in 'gain_multiply ? fraction : coefficient'
   release 1.7  #107  control  survived  rtl/blff_reset_sync.sv:12: u_station_freq.u_reset_sync.stage2 is never reset

The survivor in changed code, #1, is the same mutant as #0 of the earlier
default draws. The multiplier's select moved from line 136 to line 173 when
``gain_multiply`` became a register decoded from the next slot, and the
select itself did not change. Run ``rtl_10ns`` lists it as a miss of the
locked bench. It is not one: no input at the top's pins can show it while
the sequencer hands over the fraction as below, so no test at the top is
owed in a later functional release either. The sequencer
clears its fraction at a ramp start, in slot 7 of the load frame, adds
2^(16 − ``SEG_SHIFT``) in every cycle and hands it to ``sched_frac`` in
slot 8 of every frame, 16 cycles apart (``blff_sequencer.sv`` lines 96,
161, 163 and 270). Bits 3 to 0 of the fraction that a partition takes are
therefore 0 for every ``SEG_SHIFT`` from 4 to 16, and a bit 2 stuck at 0
changes nothing. A trigger in a running ramp stops the fraction at any
count, but the load frame that follows clears it in slot 7, before its
slot 8 hands it on.

The partition testbench catches the mutant, since it drives
``sched_frac`` at random. A copy of the release 1.7 RTL with bit 2 of
``fraction`` forced to 0 in that select
(``{fraction[15:3], 1'b0, fraction[1:0]}``) was built in Verilator with
``tb/blff_harmonic_tb.sv`` outside the repository, as
``make partition-mutant-copies`` builds its copies, and failed both runs
at 13.333 ns, while the unchanged copy passed both:

.. code-block:: none

   partition_traffic  BENCH FAIL: 417 errors   first: ERROR cycle 208: expected contribution 02694 valid 1, got 02691 valid 1
   partition_edges    BENCH FAIL: 878 errors   first: ERROR cycle 188: expected contribution 16a11 valid 1, got 16a0f valid 1

The copy is not a patch under ``tests/mutants/partition``, so ``make
partition-mutant-copies`` does not repeat it. The top testbench was not run
on the copy. The draw, which runs every run of the bench and the extra
bench at 4:1, is the record that it survives there.

Not run for this section: the extra draws of seeds 2, 15 and 17 (``make
function-top-draws``) on release 1.7's RTL. The draws of those seeds found
in the working build were made on release 1.6's frame MAC.
