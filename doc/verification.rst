Verification
============

Haapsalu-BLFF is verified at the top level by one self-checking testbench,
``tb/blff_tb.sv``, against the bit-accurate reference model
``model/blff_model.py``. Both are written from :doc:`specification` and
:doc:`interface` alone. The testbench drives the block's ports as the
converter blocks and the host do, and compares every drive word with the
model's, cycle for cycle, at the 12-cycle latency. The partition
``blff_harmonic`` is tested where it stands, as ``dut.u_harm0`` to
``dut.u_harm3`` of the same runs, and at its own pins by
``tb/blff_harmonic_tb.sv``. That testbench drives the pins as the Partition
interface timing of :doc:`specification` allows, with fractions, coefficients
and harmonic numbers that the top never sends, and compares every
contribution with the model's.

Reference model
---------------

The model steps once per sample. It holds the five tables, the core
registers with their clamps, the trigger and load frame, the ramp position
and fraction, the phase accumulator, the sine table and its first-order
correction, and per partition the demodulator, CIC, low-pass sections, gain
interpolation, rotation and remodulator, followed by the summer.
``TRIG_WIDTH`` is a constructor argument from 14 to 18, and 18 matches this
release.

One case is not stated in :doc:`specification`, and the model takes it as
follows. A trigger on the first sample of a ramp starts that ramp's phase and
configuration, but since no frame boundary lies in a load frame, the
partitions keep their filters and vector until the new ramp starts.

For the partition testbench the model also steps one ``blff_harmonic``
once per ``clk`` cycle (class ``Partition``). It takes the pins of each cycle
as the Partition interface timing assigns them to samples, and returns the
contribution and valid due on ``contrib_data`` and ``contrib_valid`` in that
cycle. Two rules that :doc:`specification` implies but does not state for the
partition are taken as follows. The partition leaves reset two ``clk`` edges
after ``rst_n`` rises, as ``blff_reset_sync`` releases the core, so the pins
of the first two cycles after the rise are not taken. The pair *A*, *B* is
undefined after a reset until the two advances of a load frame, and the model
refuses a frame before them.

The model also prints the filter's response figures, which you can compare
with the Response paragraph of :doc:`specification`:

.. code-block:: none

   python3 model/blff_model.py --response [--coef 0x2000]

.. list-table:: Filter response at the reset coefficient 0x2000
   :header-rows: 1

   * - Figure
     - Model
     - Specification
   * - Passband, −3 dB point
     - 43.3 kHz
     - 43 kHz
   * - Rejection at 0.4 MHz
     - 49.2 dB
     - at least 49 dB
   * - Rejection at 1 MHz
     - 79.6 dB
     - 79 dB
   * - Rejection at 2 MHz
     - 101.5 dB
     -
   * - Worst rejection from 0.4 MHz, aliases included
     - 49.2 dB, at 0.4 MHz
     - at least 49 dB
   * - CIC alone at 2 MHz
     - −8.3 dB
     -

The figures combine the CIC response at the input's offset from the harmonic
with the low-pass response at that offset folded into the decimated band.
They leave out the hold of the vector for one frame, which adds attenuation
away from the harmonic.

Test cases
----------

``tests/cases/make_cases.py`` writes one folder per run under ``tests/cases``.
Each folder holds three generated files:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``script.hex``
     - register accesses, resets, clock events and timed actions, five hex
       words a line with a comment
   * - ``stimulus.hex``
     - one word a sample, ``{adc_cycle_start, adc_valid, adc_data}``
   * - ``expect.hex``
     - one word a sample, the model's drive word and valid, the alternate
       word of a collision run, its window, the partitions whose gain
       update takes effect at that output, and whether the summer clipped
       the word and in which direction

The generator also writes one folder per partition run, each with one file,
``pins.hex``. It holds five hex words a cycle: the control pins (``rst_n``,
``smp_valid``, ``cfg_enable``, ``sched_bp_load``, ``sched_advance``,
``sched_frame`` and ``sched_restart`` in bits 6 to 0, ``cfg_harmonic`` in
bits 11 to 8 and ``smp_data`` in bits 29 to 16), ``nco_phase``,
``{cfg_lpf_coef, sched_frac}``, ``sched_bp_data``, and the model's
``{contrib_valid, contrib_data}``. It schedules each ramp as the sequencer
does: a load frame with the loads and advances of breakpoints 0 and 1, the
configuration with the phase of the ramp's first sample, a frame strobe every
16 cycles with the restart on the first, an advance with the frame that starts
a segment and a load in a segment's last frame.

Rebuild them with ``make cases``, which runs the generator and gives the
committed files byte for byte. For a build with another ``TRIG_WIDTH``, pass
``--width``. The generator checks its own plans. It fails when a timed write
would land within 60 samples of a trigger or of a table read of the same
word, when two collision windows overlap, when the saturation run does not
reach every saturation, when the filter run's third ramp misses a rounding
edge or saturates the drive, and when a partition run misses its goal
(below).

Each stream starts in a core-reset period before its first trigger, since
only then is the state of the core independent of how long the register
accesses before it took. A core reset ends a stream.

Testbench
---------

.. list-table:: Clocks and port timing
   :header-rows: 1

   * - Signal
     - Drive
   * - ``pll_ref_clk``
     - 40 ns, or the period given by ``+period_ns``
   * - ``reg_clk``
     - 40.004 ns, starting 7.3 ns after the reference, so its phase against
       ``clk_core`` drifts through every run
   * - ``test_clk``
     - 50 ns in every run, with ``test_mode`` low except in run
       ``test_mode``
   * - ``adc_*``
     - launched 1 ns after each rising edge of ``clk_out_west``
   * - ``dac_*``
     - sampled at each falling edge of ``clk_out_east``
   * - register port
     - four-phase host, requests launched 3 ns after a rising edge of
       ``reg_clk``, responses sampled at the falling edge

The drive checker compares every drive word from the first sample of a
stream to its last. Before the first sample, while the core is in reset and
after it until the next stream, ``dac_data`` and ``dac_valid`` must be 0.
Every comparison uses four-state equality, so an unknown output fails. In
runs where ``adc_valid`` varies, the checker also finds the latency from the
valid pattern alone and fails unless exactly 12 cycles fit.

Whenever no request holds the register bus, the host drives a write of
``HARMONIC`` with the value 0x9999 on it, so that a port which takes the bus
outside a transfer changes a register that every run uses. The register host
fails on a missing acknowledge, on ``reg_rdata`` other than 0 while
``reg_ack`` is low or with the acknowledge of a write, on ``reg_ack`` high
while ``reg_rst_n`` is low, and on an acknowledge that does not fall. It also
times every access. ``STATUS`` and ``PLL_CTRL`` must answer exactly two
``clk_reg`` cycles after the port sees the request, a core register within
six and a table within eight (Interface, Access time), and the first access
after ``reg_rst_n`` rises within two more. On the present RTL core registers
take 5 or 6 cycles and tables 8, and 9 for the table read that follows a
``reg_rst_n`` in run ``reset_reg``. Outside test mode it also fails when
``reg_ack`` or ``reg_rdata`` changes more than 5 ns after a rising edge of
``reg_clk``, or ``dac_data`` or ``dac_valid`` more than 5 ns after a rising
edge of ``clk_out_east``, apart from the clear of a reset. A watchdog ends
a run after 2 ms of simulated time.

The testbench keeps the value that ``DRIVE_STATUS`` must hold from what the
ports show. Each drive word that it compares carries its clip direction from
``expect.hex``, and it counts these words as the summer does. For each
``DRIVE_STATUS`` clear or read of the script it finds the core edge *t* of
the access from the ``reg_clk`` and ``clk_out_west`` edges
(:doc:`specification`, Drive status), applies the clear to the word of edge
*t* + 1 before counting it, and compares a read with the count up to the
word of edge *t* − 1. It fails when a ``reg_clk`` edge and a ``clk_core``
edge fall within 1 ps of each other, since *t* is then undecided, and when
a read follows a word outside a stream that equals a drive limit, since
the count is then unknown. A clear may be aimed: the host then waits for
the first ``reg_clk`` edge from which the clear lands on the last clipped
word of a run that 48 unclipped words follow, and fails if none comes
within 700 edges. A clear can also name the direction of the word it must
meet, and fails if its word is not clipped that way.

A run passes when its last line is ``BENCH PASS``. On any error it prints
the first ten with cycle, sample, expected and received words, then
``BENCH FAIL`` and an ``$error``.

``+cases`` names the folder of the case files (``tests/cases`` by default),
and ``+then`` names a second test that runs after the first in the same
simulation.

With ``+period_of=core`` the period given by ``+period_ns`` is taken as
``clk_core``'s and the reference runs three times slower. The partition's
design description uses this, because its first clock is ``clk``.

Partition testbench
~~~~~~~~~~~~~~~~~~~

``tb/blff_harmonic_tb.sv`` instantiates ``blff_harmonic`` alone and plays
``pins.hex`` of the run named by ``+test``, one line a cycle.

.. list-table:: Partition clock and pin timing
   :header-rows: 1

   * - Signal
     - Drive
   * - ``clk``
     - the period given by ``+period_ns``, 13.333 ns by default
   * - ``rst_n``, ``smp_*``, ``nco_phase``, ``cfg_*``, ``sched_*``
     - 1 ns after each rising edge
   * - ``sched_bp_data``
     - in a cycle with ``sched_bp_load``, the complement of the word until
       0.5 ns after the falling edge and the word from then on, as the gain
       SRAM drives it; a random word in every other cycle
   * - ``sched_frac``
     - a random word in every cycle without ``sched_frame``
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 0
   * - ``contrib_data``, ``contrib_valid``
     - sampled 0.5 ns after each falling edge

The checker compares ``contrib_data`` and ``contrib_valid`` with the
expected words in every cycle, reset included, by four-state equality. It
fails when either output changes more than 2 ns after a rising edge while
``rst_n`` is high, and when a run compares fewer than 100 cycles or sees no
non-zero contribution. A watchdog ends a run after 1 ms of simulated time.
It passes and fails with the same last lines as the top testbench.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it checks
   * - ``workload``
     - One ramp with all four harmonics enabled and a valid sample in every
       cycle. Over 256 whole frames it counts the drive words received and
       the gain updates of each partition, taking an update as seen when the
       drive words after it match, and prints ``drive_words_per_kcycle``,
       ``gain_updates_per_kcycle`` (the least of the four) and ``cycles``.
   * - ``registers``
     - Reset values of every register, stored values and unused bits, the
       clamps of ``SEG_SHIFT`` and ``BP_LAST``, read-only ``SEQ_STATUS``,
       a clear of ``DRIVE_STATUS`` before any drive word, ``STATUS`` bits 1
       and 0, unused ``PLL_CTRL`` bits, seven unmapped addresses, every address bit and data bit of all five tables, and
       ``SEQ_STATUS`` before a trigger, in the last-breakpoint hold and in
       segment 0. A ``HARMONIC`` and a ``SCHEDULE`` write during a ramp read
       back at once and take effect at the next trigger.
   * - ``schedule``
     - Eight triggers with 32-sample segments: the first, one in mid-ramp, one
       in a prefetch frame after its read, one in the load frame that follows,
       which is ignored, one at the start of a prefetch frame, one after the
       last-breakpoint hold that starts a ramp with ``SEG_SHIFT`` = 4, in
       which segment 0 is one frame and breakpoint 2 is prefetched, and two
       16 samples apart, so that the second falls on the first sample of the
       ramp. A chain of seven more puts each trigger 15 to 10 samples after
       the one before, so that every other one falls late in a load frame and
       is ignored, and the others fall 13, 9 and 5 samples into a ramp.
       Register writes during ramps take effect at the next trigger.
   * - ``harmonics``
     - Six ramps that set every harmonic number from 0 to 15, with one and
       then two harmonics disabled. The input carries a constant of 600, so
       that harmonic number 0 (θ = 0) demodulates a vector that is not 0.
   * - ``saturation``
     - A full-scale constant input with the largest gains and a coefficient
       of 0xFFFF saturates the rotation, the contribution and the summer.
       A second ramp saturates the summer alone with four in-range
       contributions.
   * - ``filter``
     - At f_rev = 0.4 MHz, harmonic 2 with only harmonic 3 at the input, then
       harmonic 1 with its own tone. It prints ``neighbour_rejection_db``
       (the residual at the neighbour's frequency against the in-band drive
       4 A) and ``image_rejection_db`` (the error of the in-band drive against
       the ideal 4 A cos(θ), which holds the image because the image of a
       real input returns at the input's own frequency). Each must reach
       49.0 dB. A third ramp holds the phase still at odd multiples of 45
       degrees (harmonics 1, 3, 5 and 7, ``PHASE_START`` 0x2000_0000, a
       frequency table of 0), with gain 0x7FFF and *k* = 0xFFFF. In every
       frame the last two samples are chosen so that ``c3`` of one channel
       lands on a multiple of 4096 or one below it, the channel and side
       changing from frame to frame. A one-count error anywhere in that
       channel's CIC then moves *u*, and the coefficient and gain carry it
       to the drive word.
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-traffic, with a read in flight, with a
       table write in flight before it crosses, and with table accesses on
       the request ring: a write and a read for ``u_station_gain2`` on
       their way to it, a read of gain table 0 at its station, and a read
       and a write of gain table 0 on their way back. It checks the refused
       response, the refused bit, refusals while in reset, a table write in
       the first ``clk_reg`` cycle after the core reset ends, which must be
       refused and leave its word unchanged, the reset values, whole table
       words and kept tables afterwards, and traffic again.
   * - ``reset_reg``
     - ``reg_rst_n`` alone in mid-traffic, during a table write before it
       crosses, during a read, and with a table write on the request ring.
       The drive stream must continue unchanged, the interrupted access must
       end without a response, the table word must be whole, and the access
       in the first ``clk_reg`` cycle after the reset, a table read after
       each table write, must be served.
   * - ``pll_lock``
     - Accesses before the PLL locks (refused for the core, served for
       ``PLL_CTRL``), lock loss by ``PLL_CTRL`` with a table write behind it,
       relock, then a reference stopped for 4 us with a table write in
       flight, then a change of the feedback divider to 2, after which the
       last stream runs at 50 MHz. Tables must be whole and the configuration
       at its reset values after each relock.
   * - ``collision``
     - Thirty-four table writes that meet a port-1 read of their own word:
       prefetches of gain words and the load frame's reads of breakpoints 0
       and 1 of a gain or the frequency table. Eighteen are issued from 3 to
       39 samples ahead of the read. Nine more are issued 15 to 17 samples
       ahead, about the time a write takes to reach its station, so that
       some reach it in the cycle before the read and wait there. Seven
       triggers fall one sample into a prefetch frame, so that the cancelled
       prefetch and the trigger's read of word 0 hold a write for two
       cycles, and their writes to word 0 or 1 reach the station then. The drive stream must
       match the model with the old or with the new word, the same choice
       throughout the collision's window, and every word is read back.
   * - ``restart``
     - Three triggers in mid-frame with a large constant input, so that the
       frames after each ramp start show that the CIC and the low-pass
       sections were cleared. A write issued on each trigger's sample, to
       ``LPF_COEF``, ``HARMONIC`` and ``PHASE_START`` in turn, lands in the
       load frame and must not change the ramp that starts.
   * - ``test_mode``
     - ``test_mode`` high from the start, so that every clock is
       ``test_clk`` at 20 MHz and the lock term is masked. A ramp, a core
       reset that passes straight through the reset synchronizers, and
       traffic again.
   * - ``drive_status``
     - Starts with a core reset of its own, so that it can follow another
       run in the same simulation. Harmonic number 0 in all four partitions
       turns a constant input into a constant drive of about 32 times the
       sample, so the input clips the drive for as long as it lasts:
       sustained clipping above (800 samples) and below (600), in which
       ``CLIP_COUNT`` is cleared alone (with bit 0, and with bit 23 alone)
       and each flag alone, so that every clear meets a clipped word, and a
       write of bits 31:26 alone, which clears nothing. ``reg_rst_n`` alone
       in mid-count, with a ``DRIVE_STATUS`` read as the first access after
       it. Clears of all fields with the drive unclipped. Six two-frame
       bursts each way, 19 frames apart so that their ends fall on every
       phase of ``reg_clk``, with a clear aimed at the last clipped word of
       one burst above and one below, after which the reads must be exactly
       0x0100_0001 and 0x0200_0001. Then ``core_rst_n`` alone in mid-count,
       a ``DRIVE_STATUS`` read in the first ``clk_reg`` cycle after the
       reset ends and a write after it, both refused, a read of 0 once the
       core is ready, and a stream that clips below, whose count the model
       must give exactly once the drive is back at 0. Every
       ``DRIVE_STATUS`` read in a stream is compared with the testbench's
       own count.

.. list-table:: Partition runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``partition_traffic``
     - ``rst_n`` released with a valid sample in every cycle, so that the
       first ``contrib_valid`` shows the two-edge release. Then twenty ramps
       with harmonic numbers 0 to 15, coefficients of every width from 1 to
       16 bits, random 32-bit breakpoint words, a random 16-bit fraction in
       every frame, segments of one to three frames, random phase increments,
       and ramps cut in mid-frame by the next trigger. Two ramps with a
       full-scale constant input and the largest gains saturate the rotation
       and the contribution. ``rst_n`` falls in the cycle after an advance,
       and in the cycle after a vector update, while the rotation's two
       stages are still to be clocked.
   * - ``partition_edges``
     - A still phase at 45 degrees and a constant input of 8000 give a vector
       near (90509, −90510). Four pairs of breakpoints each move one gain
       component across one saturation edge of the rotation (−131072 and
       131071, I and Q), and the fraction of every frame is chosen so that
       the unsaturated output steps one count a frame from 24 counts inside
       the edge to beyond it. A second ramp puts ``c3`` of I and of Q on the
       rounding edges of the shift by 12 in turn, as the ``filter`` run does
       at the top.

The generator fails when ``partition_traffic`` does not saturate both the
rotation and the contribution, when an aimed rotation in
``partition_edges`` misses its target by more than two counts (a gain step
moves it by about 2.8), and when a frame of the second ramp misses its
rounding edge.

Running
-------

``designs/blff_top.json`` and ``designs/blff_harmonic.json`` list the runs,
and sign-off runs them in Verilator:

.. code-block:: none

   signoff run signoff/blff_top.toml --only design,bench

``tb/blff_tb.f`` lists the sources, the kit's SRAM and cell models and the
PLL's behavioural model, so that you can run one case by hand, in Verilator
or in the four-state simulator of ``tools/README.rst``:

.. code-block:: none

   verilator --binary --timing --top-module blff_tb -f tb/blff_tb.f -Mdir build/verif/obj -o blff_tb
   build/verif/obj/blff_tb +test=schedule

``tb/blff_harmonic_tb.f`` does the same for the partition testbench, whose
runs the partition's sign-off configuration lists as an extra bench:

.. code-block:: none

   verilator --binary --timing --top-module blff_harmonic_tb -f tb/blff_harmonic_tb.f -Mdir build/verif/part -o bench
   build/verif/part/bench +test=partition_edges

.. list-table:: Results on the RTL of this release
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - ``drive_words_per_kcycle``
     - 1000.0
     - ``workload``
   * - ``gain_updates_per_kcycle``
     - 62.50
     - ``workload``
   * - ``neighbour_rejection_db``
     - 49.3
     - ``filter``
   * - ``image_rejection_db``
     - 70.4
     - ``filter``
   * - latency from the valid pattern
     - 12 cycles
     - ``schedule``, ``harmonics``, ``reset_reg``
   * - contributions compared, not 0, saturated
     - 3900, 2243, 65
     - ``partition_traffic``
   * - contributions compared, not 0, saturated
     - 3800, 3694, 0
     - ``partition_edges``

Every run of both testbenches passes in Verilator and in four-state
simulation.

Drive status
~~~~~~~~~~~~

``DRIVE_STATUS`` came in release 1.1, and from release 1.2 it is part of
``rtl/``, the model, the case generator and the testbench like every other
register. Sign-off allows twelve runs, so ``drive_status`` runs after
``saturation`` in one simulation (``+test=saturation +then=drive_status`` in
``designs/blff_top.json``).

The top testbench's runs are far too short for 2^24 clipped words, and it
may not deposit a value inside the design. ``make check-drive-status`` runs
the summer alone in four-state simulation until ``CLIP_COUNT`` must hold at
0xFF_FFFF (:doc:`checks`, Drive status hold), and CI runs it on every
landing. The four-state reset run (``tests/reset_x``) reads
``DRIVE_STATUS`` once the core is ready and again after 400 samples, so that
an unknown left in the new counter or flags fails that run.

In release 1.1 the function was an ECO on the routed top of release 1.0.1.
Its RTL, testbench, model and case generator changes were then one patch,
applied by make to a copy of the sources and run with a sign-off
configuration of its own. That mechanism belongs to release 1.1 and is
rebuilt from its commit, ``44e49dd``.

On the RTL of this release, run ``function_top`` (``make function-top``)
gave 100% of lines (893 of 893), 99.6% of branches (491 of 493), and
caught 29 of 30 mutants (97%) and 18 of 20 in control logic
(90%). Five of the drawn mutants fell in the drive status logic, two in the
clip counter's increment and three in the register port's decode of a
``DRIVE_STATUS`` write, and ``test=saturation,then=drive_status`` caught
all five. The three survivors are those of release 1.1's patched design:
the ``fraction`` bit in ``u_harm1``, the second stage of
``u_station_freq``'s reset synchronizer and ``restart_clear`` in
``u_harm2``, each explained below.

Mutants
-------

Sign-off draws mutants of the RTL and runs every bench against each. The
partition's draw runs the top testbench and the partition testbench. The
top's figures come from ``make function-top``, which runs ``signoff run
signoff/blff_top.toml --only lock,design,bench,coverage,mutants``, on the
RTL of this release (run ``function_top``). Before ``DRIVE_STATUS``, the RTL
with one request ring and its cases gave 29 of 30 and 17 of 20 (run
``port0_stations``). The partition's come from ``make function-harmonic``
with the partition testbench listed as an extra bench, on the RTL and cases
of the freeze.

.. list-table:: Mutants caught
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - ``blff_top``
     - 29 of 30 (97%)
     - 18 of 20 (90%)
   * - ``blff_harmonic``
     - 30 of 30 (100%)
     - 15 of 20 (75%)

At the freeze, the top testbench alone caught 29 of 30 and 14 of
20, which is what a release counts. The bars are 85% and 70%.

Surviving mutants
~~~~~~~~~~~~~~~~~

Each mutant that survived a draw is listed here with the test that now
catches it, or with the reason why no input at the pins can show it. Those
reasons were found by reading the RTL line and following the change to the
pins. Where a copy of the RTL carrying the change was run, the table says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Outcome
   * - CIC third integrator, bit 0 of its adder input stuck at 0
       (``blff_cic.sv`` line 50, ``u_harm2``, Q channel)
     - Caught by the third ramp of ``filter``. Each lost count changes
       ``c3`` by a few counts, which the shift by 12 removes unless ``c3``
       lies on a rounding edge. The ramp puts it there in every frame.
   * - Rotation, bit 4 of the constant in ``value < LIMIT_LOW``
       (``blff_rotator.sv`` line 67)
     - Caught by ``partition_edges``. It saturates outputs from −131071 to
       −131057, which only an aimed gain reaches.
   * - ``blff_reset_sync`` first stage stuck at 1, in the partition
     - Caught by both partition runs. The partition leaves reset one edge
       early, so the first ``contrib_valid`` after ``rst_n`` rises comes one
       cycle early.
   * - Gain interpolation, bit 2 of ``fraction`` stuck at 0 in the
       multiplier select (``blff_frame_mac.sv`` line 136, ``u_harm1``)
     - Not visible at the top. Frames start a multiple of 16 samples after
       the ramp start, so a frame's fraction ``p << (16 − SEG_SHIFT)`` has
       bits 3 to 0 clear for every ``SEG_SHIFT`` from 4 to 16. Both
       partition runs catch the same change at the partition's pins (run
       on a copy of the RTL that carries it).
   * - ``gain_q`` bit 7 stuck at 1 on the hold input of the
       ``slot == SLOT_UPDATE`` select (``blff_frame_mac.sv`` line 224,
       ``u_harm2``)
     - Not visible in function. The hold input is selected only when the
       vector clock gate opens with neither ``restart_clear`` nor slot 18,
       which only ``scan_en`` does. Sign-off now sets it aside for that
       reason and draws another.
   * - ``restart_clear``, ``slot == SLOT_FIRST`` stuck at 1
       (``blff_frame_mac.sv`` line 85)
     - Not visible. ``restart_clear`` then stays high through the restart
       frame. The states it holds at 0 are 0 anyway, since the CIC gives 0
       in that frame, and the vector stays 0 as it should. Only the gain of
       the restart frame is not taken, but it multiplies a vector of 0
       until the next frame replaces vector and gain together. Both
       partition runs pass on a copy of the RTL that carries it.
   * - Slot counter, ``slot == SLOT_UPDATE`` stuck at 0
       (``blff_frame_mac.sv`` line 75)
     - Not visible. The counter runs on from 18 to 31 and wraps to 0
       instead of stopping. Slots 19 to 31 decode nothing, and the next
       frame strobe sets slot 4 in the same cycle either way. Only the frame
       pipeline registers are clocked longer, and each is loaded again
       before it is read. Both partition runs pass on a copy of the RTL that
       carries it.
   * - ``comb2_previous`` loaded when ``comb_last`` is low
       (``blff_cic.sv`` line 76, I and Q)
     - Not visible. The comb clock ticks only in slots 7 and 8. Loading
       ``comb2`` in slot 7, before ``comb2`` itself changes, leaves the value
       that slot 8 of the previous frame would have left, so ``comb3`` in
       slot 8 is the same. Only frame strobes less than two cycles apart or
       ``scan_en`` show it.
   * - Rotation clock enable, ``update_delayed1`` stuck at 1
       (``blff_rotator.sv`` line 38)
     - Not visible. It is a power-saving enable. The rotation's registers are
       clocked every cycle, but their inputs change only with a vector
       update, which opens the gate in any case.
   * - ``update_delayed2`` never reset (``blff_rotator.sv`` line 26)
     - Not visible. A reset with it high leaves the rotation clock on for
       one more edge, when vector and gain are already reset to 0, so the
       registers take the 0 that the reset gave them. ``partition_traffic``
       resets in the cycle after a vector update.
   * - ``!abandoned`` stuck at 1 in the acknowledge
       (``blff_reg_port.sv`` line 390, drawn with two rings)
     - Not visible. The mark only matters when a request crosses while an
       abandoned table access is still out, and with the present ring the
       next request reaches the core at least four core cycles after the
       abandoned access is back (:doc:`design_review`, ST-4). Listed under
       Not checked.
   * - ``read_landing`` never reset, in ``u_station_gain0``
       (``blff_table_station.sv`` line 115)
     - Not visible. The flag only loads the data register and sets
       ``request_valid``, which the reset holds at 0. The first clock edge
       in the reset clears the flag from ``read_at_pins``, which the reset
       does clear, and the station leaves reset two edges later. Only a
       reset with no clock edge in it, which ``test_mode`` passes straight
       through, leaves the flag set, and the stray access it sends finds no
       request at the register port, which is still in reset or not yet
       armed, and is dropped. The same change in ``read_pipe`` of the
       two-ring station also survived.
   * - The hold of a write, ``!(request_write && read_next)`` stuck at 1, in
       ``u_station_gain0`` (``blff_table_station.sv`` line 98, drawn with
       two rings)
     - Not visible to the bench. The write then meets the port-1 read in the
       SRAM, whose model writes before it reads on the same falling edge, so
       the read returns the new word, one of the two outcomes that the bench
       accepts in a collision window. The assertion in
       ``blff_sram_512x32`` catches it: run ``collision`` on a copy of the
       RTL that carries the change prints ``BENCH PASS`` and then exits 1 on
       that assertion, in four-state simulation and in Verilator. Sign-off
       draws its mutants without assertions.
   * - ``blff_reset_sync`` second stage never reset, in ``u_station_freq``
     - Not visible. The station's reset then takes effect at the next clock
       edge instead of at once. With the clock running, that edge comes
       before any request could. With the clock stopped by a lock loss, a
       waiting write is issued whole at the first edge after relock, which
       is one of the outcomes that Where requests meet allows, and port 1 is
       idle then because the sequencer is in reset.
   * - ``advance`` never reset (``blff_harmonic.sv`` line 78)
     - Not visible. A reset in the cycle after an advance lets the pair move
       once more inside the reset. After any reset the pair is undefined
       until the two advances of the next load frame, which come before the
       first frame. ``partition_traffic`` resets in the cycle after an
       advance.

Not checked
-----------

- Any input with ``scan_en`` high outside scan shift, and any sequence at the
  partition's pins that the Partition interface timing rules out, such as
  frame strobes closer than 16 cycles or a frame before two advances after a
  reset. The specification gives no outcome for them.
- A trigger in the last six samples of a segment, where the continued
  increments of the old ramp would need the breakpoint of a cancelled
  prefetch. The model takes the word that the prefetch had read, and no run
  has this case.
- Which outcome of a collision the hardware chose in the read slot itself.
  The runs only show that every collision gave exactly the old or the new
  word. That writes wait one cycle (five of them) and two cycles (two) at
  their stations in run ``collision``, and that the core resets of run
  ``reset_core`` find their accesses where its description says, was seen
  with a monitor bound into the RTL outside the bench, which may not look
  inside the design.
- An abandoned table access whose result comes back after the next request
  has crossed (:doc:`design_review`, ST-4). With the present ring the next
  request reaches the core at least four core cycles after the abandoned
  access is back, so no sequence at the ports reaches the ``abandoned``
  flag.
- Scan shift, which the scan shift simulation covers.
- ``SEQ_STATUS`` in the load frame, whose snapshot time against the frame is
  not fixed.
- ``CLIP_COUNT`` at 0xFF_FFFF in the top testbench, which would need 2^24
  clipped cycles per run. Only the summer's own check reaches it.
- A ``DRIVE_STATUS`` access whose synchronizers take the extra cycle that
  silicon may give. The simulation never does, so the testbench holds the
  design to the exact edge *t*.
- The clip direction of the alternate word in a collision window. The
  testbench counts the model's first word there, and no run reads
  ``DRIVE_STATUS`` around a collision.
