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
release. The schedule depth is a second one, 512 words by default and 256 for
``blff_top_256``. It sets the ``BP_LAST`` clamp and reset value and the words
of each table window that are mapped, while the windows keep their 0x200
spacing (:doc:`interface`, Schedule depth). ``use_depth`` sets the depth that
a caller gets when it gives none, which is how the derivative's case
generator runs the base's case functions at 256 words.

The model keeps the cycle start of the last valid sample, as ``cs_last``
does, and ``START_HELD``. A valid sample with the cycle start high is a
trigger when the kept value is low and sets ``START_HELD`` when it is high.
An invalid sample leaves the kept value alone. Only a trigger that starts a
load frame clears the flag, because the model drops a trigger in the load
frame before it updates ``START_HELD``.

One case is not stated in :doc:`specification`, and the model takes it as
follows. A trigger on the first sample of a ramp starts that ramp's phase and
configuration, but since no frame boundary lies in a load frame, the
partitions keep their filters and vector until the new ramp starts.

For the partition testbench the model also steps one ``blff_harmonic``
once per ``clk`` cycle (class ``Partition``). It takes the pins of each cycle
as the Partition interface timing assigns them to samples, and returns the
contribution and valid due on ``contrib_data`` and ``contrib_valid`` in that
cycle. Three rules that :doc:`specification` implies but does not state for the
partition are taken as follows. The partition leaves reset two ``clk`` edges
after ``rst_n`` rises, as ``blff_reset_sync`` releases the core, so the pins
of the first two cycles after the rise are not taken. The model ignores a
frame, restart or advance strobe there and refuses a load. The pair *A*, *B*
is undefined after a reset until two advances, and the model refuses a frame
before them. A reset clears the filters, vector and gain, which
:doc:`specification` lists, and not the coefficient, which it does not, so a
frame without a restart after a reset uses the coefficient of the last
restart.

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

The case ``speed_grade`` of release 1.7 comes from a generator of its own in
``tests/speed_grade/``, because ``make_cases.py`` is locked. It writes its
folder into ``tests/cases`` beside the others, since the testbench reads both
tests of a run from one ``+cases`` folder.

Rebuild them with ``make cases``, which runs the generator and gives the
committed files byte for byte. For a build with another ``TRIG_WIDTH``, pass
``--width``. The generator checks its own plans. It fails when a timed write
would land within 60 samples of a trigger or of a table read of the same
word, when two collision windows overlap, when the saturation run does not
reach every saturation, when the filter run's third ramp misses a rounding
edge or saturates the drive, when the limits run misses a saturation of
the rotation or the contribution or saturates the drive, when the model's
``SEQ_STATUS`` changes within three samples of an aimed read's window or the
read is issued less than 24 samples before it, and when a partition run
misses its goal (below).

Each stream starts in a core-reset period before its first trigger, since
only then is the state of the core independent of how long the register
accesses before it took. A core reset ends a stream.

The generator can set the valid flag and the cycle start of chosen samples of
a stream, which places levels, pulses and invalid samples exactly. A
``SEQ_STATUS`` read written without a value takes the model's value at the
read's sample. That value must hold for the 80 samples from there on, which
cover the read and a ``reg_rst_n`` before it, or the generator fails. Script
operation 0x14 sets the converter inputs that the testbench drives outside
streams, with the cycle start in bit 15 and the valid flag in bit 14. Every
run but ``trigger_edge`` leaves them low.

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
While script operation 0x14 holds the valid flag high outside a stream, the
checker stops, because those samples have no expected drive words.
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

The same edge *t* serves four more checks, each of which a script turns on
where it needs it.

- Exact access edges. While they are on, every core-side access must raise
  ``reg_ack`` at the third ``reg_clk`` edge after ``clk_core`` edge *t* for a
  core register, *t* + 7 for a table write and *t* + 9 for a table read. The
  core-side counts are those of :doc:`specification`, Table access (1, 8 and
  10 edges, counted from the start of the cycle that ends at *t*). The third
  ``reg_clk`` edge follows from the simulated access times of
  :doc:`interface`, Access time, since 5 or 6 cycles for a core register and
  8 for a table leave room for the two synchronizer stages and the port's
  own register and nothing more. A write that waits at its station arrives
  later, so a run turns the check on only where no port-1 read can run, after
  a core reset and before the first trigger. The usual bounds in ``clk_reg``
  cycles do not apply then, because the check also runs at core clocks other
  than 75 MHz.
- Aimed reads. The host waits for the ``reg_clk`` edge from which a read
  reaches the core at a *t* within a given window of samples of the stream,
  fails if none comes, and checks *t* afterwards.
- Aimed core resets. The host writes a table word and lowers ``core_rst_n``
  0.3 of a core period after edge *t* + *k*, so that the reset meets the
  write at a chosen hop of the request ring.
- Release edges. The host raises ``core_rst_n`` 0.3 of a core period after a
  ``clk_core`` edge and sets the converter inputs of the samples launched
  after the next edges one by one.

It also measures the period of ``clk_out_west`` over 64 cycles where a script
asks, and fails unless it is the reference period over the feedback divider
within 10 ps. In test mode ``clk_out_west`` and ``clk_out_east`` must follow
``test_clk`` 1 ns after each of its edges, and ``reg_ack`` and ``reg_rdata``
may change only within 5 ns after a rising edge of ``test_clk``, since
``test_clk`` then clocks both domains (:doc:`specification`, Test).

A run passes when its last line is ``BENCH PASS``. On any error it prints
the first ten with cycle, sample, expected and received words, then
``BENCH FAIL`` and an ``$error``.

``+cases`` names the folder of the case files (``tests/cases`` by default),
and ``+then`` names a second test that runs after the first in the same
simulation.

With ``+period_of=core`` the period given by ``+period_ns`` is taken as
``clk_core``'s and the reference runs three times slower. The partition's
design description uses this, because its first clock is ``clk``. An extra
bench of the top's sign-off configuration runs the cases at the 4:1 ratio
of ``clk_core`` to ``reg_clk`` (``+period_of=core +period_ns=10.0``). Its
reference then runs at 30 ns with divider 3, so it shows the register port
at the grade's ratio but not the PLL at divider 4, which ``speed_grade``
takes. Sign-off counts an extra bench for coverage and mutants, and a
release does not judge it. Two locked runs fail at 4:1, because their aimed
accesses are planned for 3:1: ``registers``, and ``saturation`` followed by
``drive_status`` (``drive_status`` alone passes and is in the extra bench).
They are listed as misses in ``tests/speed_grade/misses.rst`` and run by
``make bench-ratio-misses``, which passes only while each fails with its
listed message.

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
       ``SEQ_STATUS`` before a trigger, in the last-breakpoint hold, in
       segment 0, and aimed into the load frame of a trigger in the hold,
       where bit 16 is clear. A ``HARMONIC`` and a ``SCHEDULE`` write during a
       ramp read back at once and take effect at the next trigger, and a
       ``SCHEDULE`` write in mid-ramp, with another ``SEG_SHIFT`` and
       ``BP_LAST``, leaves the running ramp as it is.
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
   * - ``limits``
     - Runs after ``harmonics`` and starts with a core reset of its own.
       Twelve core periods each hold one ramp with a constant input of 8191,
       harmonic number 1 in every partition and *k* = 0xFFFF. Partitions 1
       and 3 take the negated gains of partitions 0 and 2, so the drive
       stays within a few counts of 0 and shows an error of one count in any
       one partition, saturated or not. Two periods turn the phase at
       f_rev = 0.4 MHz with the largest gains, which saturate both rotated
       components and drive every contribution past both of its limits. Four
       hold the phase still where the cosine or the sine sums to 131070 or
       −131070, one count inside the clamp, and move the rotated component
       that the drive shows across both saturation edges (``SEG_SHIFT`` 10,
       about one count a frame from 48 counts inside the edge to 16 beyond
       it). Six hold the phase where the cosine or the sine sums to 131072,
       −131072 or −131073, beyond the clamp, with a rotation of about
       100,000. A last period turns the phase with four tones and puts one
       trigger late in a frame and the next on the first sample of its ramp,
       so that every enabled partition sees no frame strobe for 47 cycles.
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
       words and kept tables afterwards, and traffic again. Then four core
       resets aimed at a table write: in the cycle in which it waits at
       ``u_station_gain3`` (the fourth hop, edge *t* + 4) or
       ``u_station_gain0`` (the first), not yet issued, which must leave the
       word unchanged, and one edge later, after it was issued, which must
       write it. Last, two releases of the core reset with the cycle start
       on the sample launched after the first ``clk_core`` edge, which the
       west region must not take (``SEQ_STATUS`` 0), and on the one after
       the second edge, which it must take as a trigger (0x0001_0000).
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
       flight, then a change of the feedback divider to 2, after which a
       stream runs at 50 MHz. Tables must be whole and the configuration
       at its reset values after each relock. Before that stream, with no
       trigger yet, 40 table writes, 20 table reads and the configuration
       writes must raise ``reg_ack`` at their exact edges. After it,
       ``PLL_CTRL`` is written with the PLL off and divider 42 and read back,
       written with divider 5, and reset by ``reg_rst_n`` alone, after which
       it must read 0x301 and the PLL lock again. The period of
       ``clk_out_west`` is checked at dividers 2, 3, 4 and 3 again.
   * - ``collision``
     - Forty-eight table writes that meet a port-1 read of their own word:
       prefetches of gain words and the load frame's reads of breakpoints 0
       and 1 of a gain or the frequency table. Eighteen are issued from 3 to
       39 samples ahead of the read. Nine more are issued 15 to 17 samples
       ahead, about the time a write takes to reach its station, so that
       some reach it in the cycle before the read and wait there. Seven
       triggers fall one sample into a prefetch frame, so that the cancelled
       prefetch and the trigger's read of word 0 hold a write for two
       cycles, and their writes to word 0 or 1 reach the station then.
       Fourteen more triggers, three, four or five segments apart in turn,
       each have a frequency-table write to word 0 or 1 issued 12 to 18
       samples ahead, so that some wait at ``u_station_freq``. The drive
       stream must match the model with the old or with the new word, the
       same choice throughout the collision's window, and every word is read
       back.
   * - ``restart``
     - Three triggers in mid-frame with a large constant input, so that the
       frames after each ramp start show that the CIC and the low-pass
       sections were cleared. A write issued on each trigger's sample, to
       ``LPF_COEF``, ``HARMONIC`` and ``PHASE_START`` in turn, lands in the
       load frame and must not change the ramp that starts.
   * - ``long_ramp``
     - Runs after ``restart``, from a core reset of its own. All five tables
       hold 258 words. A ramp with ``SEG_SHIFT`` = 4 and ``BP_LAST`` = 257
       prefetches breakpoints 256 and 257, and a second ramp with
       ``SEG_SHIFT`` = 16 and ``BP_LAST`` = 2 runs its first segment of 65,536
       samples and 600 samples of the next, whose pair comes from the prefetch
       of breakpoint 2 in the last frame of the first. Harmonics 15, 11, 7 and
       3 and a frequency step of 0x00A0_1234 a segment make a phase error of
       a fraction of a count per sample show in the drive.
   * - ``test_mode``
     - ``test_mode`` high from the start, so that every clock is
       ``test_clk`` at 20 MHz and the lock term is masked. A ramp, a core
       reset that passes straight through the reset synchronizers, and
       traffic again. The converter clock pins and the register port's
       outputs must follow ``test_clk`` throughout.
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
   * - ``trigger_edge``
     - Starts with a core reset of its own. Levels of ``adc_cycle_start``
       over 2, 17, 30 and 40 valid samples, pulses separated by invalid
       samples, a rising edge in a load frame, a level held through the
       release of a core reset, and ``SEQ_STATUS`` reads after table reads
       abandoned by ``reg_rst_n`` (Run trigger_edge, below).
   * - ``speed_grade``
     - The 100 MHz grade as the chip runs it, at the 40 ns reference. It
       enters the grade by the sequence of :doc:`interface`, PLL control,
       with ``core_rst_n`` held low, then loads the tables and carries
       triggers, collisions and ``DRIVE_STATUS`` reads and clears at
       divider 4. ``core_rst_n`` alone and ``reg_rst_n`` alone fall in
       mid-traffic, each followed by an access in the first cycle after
       it, and after ``reg_rst_n`` the PLL must lock again at 75 MHz with
       the core reset. The lock is lost and regained at divider 4. It runs
       after another run in one simulation (``+then=speed_grade``), since
       sign-off allows twelve runs.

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
       at the top. Two more ramps, with ``cfg_enable`` high, are each cut
       by ``rst_n`` in mid-frame and followed by 160 cycles of input with
       ``cfg_enable`` still high. After the first reset ``sched_frame`` is
       high in the two cycles after ``rst_n`` rises, which the partition
       must not take. After the second, two loads and two advances fill the
       pair without a load frame, and ten frames follow with no
       ``sched_restart``, so the filters start from their reset values
       alone.

The generator fails when ``partition_traffic`` does not saturate both the
rotation and the contribution, when an aimed rotation in
``partition_edges`` misses its target by more than two counts (a gain step
moves it by about 2.8), and when a frame of the second ramp misses its
rounding edge.

Run trigger_edge
~~~~~~~~~~~~~~~~

Sign-off allows twelve runs, so ``trigger_edge`` runs after ``schedule`` in
one simulation (``+test=schedule +then=trigger_edge`` in
``designs/blff_top.json``). It starts with a core reset of its
own and reads ``SEQ_STATUS`` at its reset value, 0. Its ramps have segments
of 16 samples and ``BP_LAST`` = 3, and all four harmonics are enabled. The
input carries a tone at each harmonic with noise, and about nine samples in
ten are valid. A ramp reaches its last breakpoint 64 samples after its
trigger, and ``SEQ_STATUS`` then stays still until the next trigger, which is
where the reads are placed. Every restart moves the phase, so a trigger that
the design takes and the model does not, or the reverse, changes the drive
words, which are compared in both streams of the run. Each level and pulse
is framed by valid samples with the cycle start low.

.. list-table:: Cases of run ``trigger_edge``
   :header-rows: 1
   :widths: 14 46 40

   * - Sample
     - Input or access
     - ``SEQ_STATUS`` read and what it shows
   * - 20
     - A single pulse
     - 0x0001_0003 at sample 150. One trigger, and ``START_HELD`` clear.
   * - 300
     - A level held for 2 valid samples
     - 0x0005_0003 at sample 400. One trigger, and the second sample sets
       ``START_HELD``.
   * - 500
     - A level held for 17 valid samples, whose last falls on the ramp's
       first sample
     - 0x0005_0003 at sample 600. No load frame starts on the ramp's first
       sample.
   * - 700
     - A single pulse, then an invalid sample with the cycle start high
     - 0x0001_0003 at sample 800. The pulse clears ``START_HELD``, and the
       invalid sample sets nothing.
   * - 900
     - Two pulses separated only by 20 invalid samples, with the cycle start
       low and high in turn on them
     - 0x0005_0003 at sample 1000. One held level, whose second pulse is no
       trigger and sets ``START_HELD``.
   * - 1100, 1106
     - A level held for 2 valid samples, then a rising edge in its load frame
     - 0x0005_0003 at sample 1200. The ignored trigger leaves ``START_HELD``
       set.
   * - 1250
     - The cycle start high on one invalid sample
     - None. The drive words show that no trigger was taken.
   * - 1300
     - A read of gain table 2, word 200 (0x5A3B_1C2D, bit 18 low), ended by
       ``reg_rst_n`` while it is on the request ring, with a ``SEQ_STATUS``
       read as the first access after the reset
     - 0x0005_0003, ``START_HELD`` set. The word reads back whole at sample
       1400.
   * - 1450, 1456
     - A single pulse, then another in its load frame
     - None. The first clears ``START_HELD`` and the ignored second leaves it
       clear.
   * - 1550
     - The same abandoned read of word 201 (0x6C47_9E01, bit 18 high)
     - 0x0001_0003, ``START_HELD`` clear. The word reads back whole at
       sample 1650.
   * - 1700
     - A level held for 40 valid samples, with five invalid samples inside it
     - 0x0005_0003 at sample 1800
   * - 1900
     - A level held for 30 valid samples, still high when ``core_rst_n`` falls
       at sample 1920 and ends the stream
     - None
   * - Outside streams
     - Both inputs high through the release of the core reset
     - 0x0005_0000 once the core is ready. The first valid sample after the
       reset is a trigger, because the reset clears ``cs_last``, and the later
       ones set ``START_HELD``. With the configuration at its reset values
       the ramp is in segment 0.
   * - Outside streams
     - The cycle start high and the valid flag low through another core reset
     - 0 once the core is ready. The reset clears ``START_HELD``, and the
       invalid samples give no trigger.
   * - 0 of the second stream
     - A level held for 17 valid samples from the first sample
     - 0x0005_0003 at sample 150. The first sample is a trigger, because the
       invalid samples before it left ``cs_last`` clear.

Running
-------

``designs/blff_top.json`` and ``designs/blff_harmonic.json`` list the runs,
and sign-off runs them in Verilator:

.. code-block:: none

   signoff run signoff/blff_top.toml --only design,bench

``designs/blff_top.f`` lists the sources with the 512-word include folder,
the kit's SRAM and cell models and the PLL's behavioural model, so that you
can run one case by hand, in Verilator or in the four-state simulator of
``tools/README.rst``. ``designs/blff_top_256.f`` does the same for
``blff_top_256``. The locked ``tb/blff_tb.f`` names no include folder, so the
top no longer builds from it alone.

.. code-block:: none

   verilator --binary --timing --top-module blff_tb -f designs/blff_top.f -Mdir build/verif/obj -o blff_tb
   build/verif/obj/blff_tb +test=schedule

``tb/blff_harmonic_tb.f`` does the same for the partition testbench, whose
runs the partition's sign-off configuration lists as an extra bench:

.. code-block:: none

   verilator --binary --timing --top-module blff_harmonic_tb -f tb/blff_harmonic_tb.f -Mdir build/verif/part -o bench
   build/verif/part/bench +test=partition_edges

.. list-table:: Results on the RTL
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
     - ``schedule``, ``harmonics``, ``reset_reg``, last stream of
       ``trigger_edge``
   * - contributions compared, not 0, saturated
     - 3900, 2243, 65
     - ``partition_traffic``
   * - contributions compared, not 0, saturated
     - 4800, 4248, 0
     - ``partition_edges``

The top's figures come from the whole sign-off of release 1.4's sources at
commit 5eaf457 (run ``release_1_4``), which ran ``trigger_edge`` after
``schedule`` as above and gave the figures of release 1.3. This release's
sources hold the same change. Every run of both testbenches passed in
Verilator there. On the sources of commit 37f5540, which hold the change,
every run of both testbenches as the design descriptions list them
(``+test=schedule +then=trigger_edge`` among them) also passes in the
four-state simulator of ``tools/README.rst``, with ``BENCH PASS`` and exit 0,
and the partition runs give the figures above.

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

On the RTL of releases 1.2 and 1.3, run ``function_top`` (``make
function-top``) gave 100% of lines (893 of 893), 99.6% of branches (491 of 493), and
caught 29 of 30 mutants (97%) and 18 of 20 in control logic
(90%). Five of the drawn mutants fell in the drive status logic, two in the
clip counter's increment and three in the register port's decode of a
``DRIVE_STATUS`` write, and ``test=saturation,then=drive_status`` caught
all five. The three survivors are those of release 1.1's patched design:
the ``fraction`` bit in ``u_harm1``, the second stage of
``u_station_freq``'s reset synchronizer and ``restart_clear`` in
``u_harm2``, each explained below.

SEQ_STATUS and core resets at every edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked cases read ``SEQ_STATUS`` only where it holds one value over the
read, and they meet a core reset with an access at a few phases only. Two
directed testbenches of the project's own, run in CI with their bad inputs,
check these at every edge (:doc:`checks`).

``make check-seq-status`` reads ``SEQ_STATUS`` back to back over 240
triggers, so that the core-side edge *t* takes every value from *n_T* − 30 to
*n_T* + 40, and compares each read whole with the state after sample *t* − 2
(:doc:`interface`, Register map): 3,112 checks in run ``seq_status_bench``.
Release 1.9's sequencer fails it, with the load frame in 15 reads and the ramp
running from *n_T* + 17.

``make check-core-reset`` meets 1,302 core-side accesses with a core reset
of 1.5 ns to 1 us, at assertion times that step through each access in
1/42 of a ``clk_reg`` period, and stops the reference twice during an access
(run ``core_reset_bench``, 95,086 checks). Every access ends: refused with
``reg_ack`` at most two ``clk_reg`` edges after the reset once the port has
taken ``reg_req`` (three before that), or normally when the reset asserted
in the last ``clk_reg`` cycle before ``reg_ack`` rose, where the boundary
was found at one cycle to within 0.95 ns. A port without the refusal in
``PORT_CROSS`` hangs and fails it. A zero-delay simulation settles the
flops that read core ready alike, so the hang that release 1.9's port could
show in silicon is found by sign-off's crossings check instead (run
``core_ready_crossing``).

Equivalence with release 1.4
----------------------------

Release 1.4 built its change by applying ``eco/trigger_edge.patch`` to a
copy of release 1.3's sources, and the head's ``rtl/`` now holds that change.
``make equiv-release-1-4`` proves the head's top RTL, the files of
``designs/blff_top.json``, equal to release 1.4's sources. It takes ``rtl/``
and the patch from the signed-off commit ``5eaf457`` with ``git archive``,
applies the patch as release 1.4 did (forward, with no offset, fuzz or
rejected hunk) and synthesizes the patched top with the project's synthesis
call. The equivalence checker then proves that netlist equal to the head's
RTL. It cannot take a second RTL as the candidate, so the proof is of
release 1.4's synthesized sources against the head's RTL, not of one RTL
against the other.

The partition, the five SRAMs and the PLL are compared at their pins, every
clock port of the design description is listed, and ``scan_en`` and
``test_mode`` are held at 0. Because the proof sees the partition only at its
pins, the target also compares the partition's sources with the commit's
byte for byte, all but ``blff_sincos.sv``, ``blff_frame_mac.sv`` and
``blff_rotator.sv``, which release 1.7 changed for the 10 ns clock, and
``blff_demod.sv``, ``blff_remod.sv`` and ``blff_harmonic.sv``, which release
1.8 changed for area (``FOLD_PARTITION_CHANGED`` in the Makefile). Those six
rest on the testbench, on sign-off's netlist proofs and on the comparison
with release 1.7, as under Equivalence with release 1.6. A checkout without the commit fails the target.

``make equiv-release-1-4-bad`` runs the same proof on release 1.3's sources
(commit ``c6946f9``), whose trigger is the level of ``adc_cycle_start``. It
passes only when the proof fails and every difference that the checker
reports lies at a partition's frame strobe (``u_harm[0-3].sched_frame``,
``FOLD_TRIGGER_DIFFERENCE``), which the level trigger restarts where the
head's edge trigger does not. Up to release 1.9 it passed only where the
checker's diagnosis named the trigger among its suspects; that diagnosis
runs for a share of wall time and named no trigger in CI under load, so the
suspects are now printed and not judged (run ``fold_equivalence``, Bad input
under load). Both targets take seconds. Run ``fold_equivalence``
(``runs/fold_equivalence.rst``) gives the results and what the proof leaves
out.

Release 1.6 gates the SRAM macros' clock pins inside ``blff_sram_512x32``
and connects ``scan_en`` to each wrapper, which no earlier release did. Both
targets apply that change, ``tests/fold/sram_clock_gating.patch``, to the
release's sources before synthesis, so that the proof of the top covers
everything outside the wrapper. ``make equiv-release-1-4`` then proves the
head's wrapper equal to release 1.4's at every macro pin and output with
``scan_en`` held at 1, where the gates pass every edge. The macro's clock
pins with ``scan_en`` low are the one part that no proof compares.

Equivalence with release 1.6
----------------------------

``make equiv-release-1-6`` proves each unit of the head's RTL equal to its
version in release 1.6 (commit ``534a57f``), with the registers paired one to
one by name, so that it stays useful while release 1.7 changes the RTL for
the 10 ns clock. It takes ``rtl/`` and ``designs/`` of the commit with ``git
archive``, so you need a clone with the whole history. For each proof the
commit's unit is synthesized, and the equivalence checker proves that
netlist equal to the head's unit as synthesis reads it. No input is held.
The other units inside a unit are black boxes compared at their pins, and
the SRAM and PLL macros are compared at their pins too. Two whole proofs
cover each level flattened: the partition, and the top level with the
partition as a black box.

The proofs are listed in ``tests/fold/release_1_6_units.txt``, one a line,
with the module, its clock ports, whether a clock or reset passes a
test-mode multiplexer (``muxed``, for which pulses on clocks and resets are
not checked) and any parameters. The target prints one line for each proof
as it runs, then the units proved and those left out with their reasons,
and fails when a listed proof fails or ends without an answer. When a
change moves a unit's registers, for instance by moving logic across a
register or by duplicating one for fanout, you take that unit off by ending
its line with ``off:`` and the reason, and leave the line in place. A unit
taken off is then covered only by the testbench and by sign-off's netlist
proofs against the head's RTL, and the whole proofs take it as a black box.
A unit whose arithmetic is recoded can also end without an answer (a radix-4
Booth form of the demodulator's product did, where carry-save sums in the
summer proved at once), and it is taken off in the same way, with that
reason.

Release 1.7 moved registers in three units for the 10 ns clock (run
``rtl_10ns``), so the list takes off ``blff_sincos``, ``blff_frame_mac``,
``blff_rotator`` and the whole partition, which flattens them, each with its
reason. The other 16 proofs had to pass until release 1.8 took off three
more (see Equivalence with release 1.7). The pins of those three units show
release 1.6's values cycle for cycle, which the locked testbench checks on
the RTL and both netlists. Each was also compared with its release 1.6
source in the simulator on random inputs (run ``rtl_10ns``), and sign-off's
``equiv`` proves each level's netlist equal to its RTL. No proof compares
the three units with release 1.6. The partition's proof takes them as black
boxes, and the top's proof takes the partition as one.

``make equiv-release-1-6-bad`` runs the summer's proof on the commit's
sources with ``tests/fold/clip_low_gate.patch``, which turns one OR of the
low clip flag into an AND. It passes only when the proof fails and every
point that differs is ``clip_low``. Both targets run in ``make ci`` and take
about a minute together. Run ``fold_release_1_6``
(``runs/fold_release_1_6.rst``) gives the figures of each proof and what
the proofs leave out.

Equivalence with release 1.7
----------------------------

``make equiv-release-1-7`` runs the same proofs against release 1.7 (commit
``a751795``), with the units listed in ``tests/fold/release_1_7_units.txt``.
The list has the same lines as release 1.6's and holds every unit of both
levels. Release 1.7's units are synthesized at the 10.0 ns clock that the
release is built at, where release 1.6's are synthesized at 13.333 ns. The
period shapes the candidate netlist and not what is proved. While the head's
RTL equals release 1.7's, every one of the 20 proofs must pass, so the sine
generator, the frame MAC, the rotator and the whole partition, which the
release 1.6 list takes off, are proved here. When a change moves a unit's
registers, you take the unit off this list with ``off:`` and the reason, as
above, and the list is the only file to edit.

Release 1.8 changed the sine generator, demodulator, frame MAC, rotator and
remodulator for area (run ``rtl_area``), so both lists take them off with
their reasons, together with the partition's own proof, whose frame MAC and
rotator changed their ports, and the whole partition. The other 13 proofs
of each list must pass, and they do in about 40 s each. These units rest on
the comparison with release 1.7 below.

``make equiv-release-1-7-bad`` runs the summer's proof on release 1.7's
sources with ``tests/fold/clip_low_gate.patch``. The summer is the same in
both releases, so the patch applies unchanged, and the target passes only
when the proof fails at ``clip_low`` alone. Both targets run in ``make ci``
beside the release 1.6 pair and take about 70 s together. Run
``fold_release_1_7`` (``runs/fold_release_1_7.rst``) gives the figures.

Mend of the register port and sequencer
---------------------------------------

The head's register port takes core ready into its handshake and
``STATUS`` through a ``clk_reg`` flop of its own (``core_ready``, behind
``u_ready_sync``), and its sequencer shows the load frame in ``SEQ_STATUS``
until ``first_frame`` has fallen. Both change their unit's function on
purpose, so no release's sources can equal the head's. Every proof against a
release therefore applies ``tests/fold/ready_status_mend.patch`` to the
release's sources before synthesis, after the release's own patch or a bad
patch, and stops on an offset, fuzz or rejected hunk. The patch holds the
same change for releases 1.4 to 1.8, whose two files are equal once release
1.4's patch is applied. Release 1.3's sequencer has no ``START_HELD``, so the
bad input of the proof against release 1.4 takes
``tests/fold/ready_status_mend_1_3.patch``. Each proof is thus of the head
against a release with the mend, and the mend itself rests on the testbench.
To see a proof without it, you give ``FOLD_MEND_PATCH=`` to make.

``make equiv-release-1-8-unmended-bad`` proves the two units on release
1.8's sources without the mend. The sequencer's proof must fail with every
difference at ``status_loading`` or ``status_running``. The register port's
must fail where core ready is read (``state``, ``reg_ack``, ``refused``,
``xfer_req``, ``ready_at_start`` and ``reg_rdata``), and ``core_ready`` must
be the one register without a partner. The checker reports only the first
difference of the register port, so the other points that differ there are
not judged. The target runs in ``make ci`` and takes about 5 s. Run
``fold_equivalence`` (section Mend of the register port and sequencer) gives
the figures.

Comparison with release 1.7
---------------------------

Release 1.8 changed five partition units for area (run ``rtl_area``). The
frame MAC forms the rotator's product k2 = vI (gQ − gI) on its own
multiplier and holds the vector and gain as the sums vI + vQ and gI + gQ,
its state words and pending gains are loaded through clock gates, and the
delays of the sine generator, demodulator and remodulator sit where the
paths are narrowest. Their registers no longer pair by name with release
1.7's, so no register-name proof covers them. ``make compare-release-1-7``
compares them with release 1.7 in the simulator instead. It takes release
1.7's partition sources from commit ``a751795`` with ``git archive`` (a clone
with the whole history is needed), renames their modules with the prefix
``r17_`` and runs three benches in ``tests/unit_compare`` side by side with
the head's sources:

- ``blff_sincos_compare_tb`` gives both sine generators every value of the
  harmonic phase's 20 upper bits, the only bits that reach their outputs,
  then 100,000 random phases and harmonics, and compares the head's sine
  and cosine with release 1.7's of a cycle earlier. Over the harmonic
  phase this comparison is exhaustive.
- ``blff_pair_compare_tb`` drives the frame MAC and rotator of both releases
  with the same random inputs and compares every output of the frame MAC,
  the sums and cross term that the head holds against those formed from
  release 1.7's vector and gain, and the rotated vector, every cycle.
- ``blff_partition_compare_tb`` drives both partitions at their pins and
  compares the pins and every unit's outputs every cycle: the sine and
  cosine (the head's a cycle later), the demodulator, the filter, the frame
  MAC, the rotator and the remodulator.

The last two run at seeds 1 to 3 for 300,000 cycles each. Frames come every
16 cycles with one gap in eight drawn from 1 to 40 cycles, restarts come
with frames and between them, the reset is asserted in mid-traffic, the
breakpoint pair changes at random, gains and filter words go to full scale,
and every run must see saturated words. The runs take about 9 s in all.
``make compare-release-1-7-bad`` applies
``tests/unit_compare/cross_clear_dropped.patch``, which leaves the cross
term uncleared on a restart, and ``residual_bit_inverted.patch``, which
inverts the lowest bit of the sine generator's residual, and passes only
when the benches fail on each.

The comparison is a simulation and not a proof. Apart from the sine
generator's harmonic phase, it shows equal outputs on the inputs that it
draws and leaves unproved every input sequence it does not reach, among them
frame gaps longer than 40 cycles, the reset asserted on other cycles of a
frame than those drawn, and the states whose words the random filter inputs
and breakpoints do not reach. The sweep does not cover the harmonic
multiply, which both releases write alike. It runs with ``scan_en`` and
``test_mode`` low, so the clock gates' test enable is not compared. Each
level's netlist is proved equal to its own RTL by sign-off's ``equiv``.

Mutants
-------

Sign-off draws mutants of the RTL and runs every bench against each. The
partition's draw runs the top testbench and the partition testbench. The
top's figures come from ``make function-top``, which runs ``signoff run
signoff/blff_top.toml --only lock,design,bench,coverage,mutants``, on the
RTL and cases of release 1.5 (commit 32892e6). Before ``DRIVE_STATUS``, the
RTL with one request ring and its cases gave 29 of 30 and 17 of 20 (run
``port0_stations``). The partition's come from ``make function-harmonic``
with the partition testbench listed as an extra bench, on the same commit.
The default draws of both levels are unchanged by release 1.5's tests, and
the top's by release 1.6's SRAM clock gating, which moved one catch from
``reset_reg`` to ``test_mode``. The
extra draws that reach those tests, and the survivors of every draw, follow
under Surviving mutants.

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

Release 1.7 changed the sine generator, the frame MAC and the rotator for the
10 ns clock, which moved the draws in those files. In the sign-off of commit
a751795 (run ``release_1_7``) the top's default draw caught 29 of 30 (97%)
and 19 of 20 in control logic (95%), and the partition's 30 of 30 (100%)
and 16 of 20 (80%), 15 of 20 (75%) by the top testbench alone. The top's
draw put 14 mutants into the three changed files: 9 caught, 3 proved
equivalent, 1 set aside and 1 survivor, the ``fraction`` bit of
``u_harm1`` that release 1.5's draw had left too, now at line 173 (below).
Its other survivor, in control logic, is the second stage of
``u_station_freq``'s reset synchronizer. Every survivor of the partition's
draw lies in lines that release 1.7 left as they were: ``comb2_previous``
loaded when ``comb_last`` is low (I and Q), the rotation clock enable
(``blff_rotator.sv`` line 38) and ``advance`` never reset.

Release 1.8 changed the sine generator, demodulator, frame MAC, rotator and
remodulator for area. On its RTL, with sign-off's function checks alone
(run ``rtl_area``), the partition's default draw caught 30 of 30 and 16 of
20 in control logic (15 of 20 by the top testbench alone, as in release
1.7), and the top's 30 of 30 and 19 of 20. The extra draws caught 96.7%,
100% and 93.3% of all mutants and 90%, 95% and 100% of control mutants at
partition seeds 3, 5 and 6, and 96.7%, 93.3% and 96.7% with 100%, 90% and
90% at top seeds 2, 15 and 17. No survivor lies in a line that release 1.8
changed. The survivors in the changed units lie in lines that it left as
they were and are listed below, with one that is new, bit 2 of
``sine_product``. In the release's whole sign-off the partition's draw
caught 100% of all mutants and 80% of control mutants, and the top's 100%
and 95% (run ``release_1_8``).

Surviving mutants
~~~~~~~~~~~~~~~~~

Each mutant that survived a draw is listed here with the test that now
catches it, or with the reason why no input at the pins can show it. Those
reasons were found by reading the RTL line and following the change to the
pins. Where a copy of the RTL carrying the change was run, the table says so.
Line numbers are those of the current sources. In ``blff_sincos.sv``,
``blff_frame_mac.sv`` and ``blff_rotator.sv`` they differ from those of the
draws made before release 1.8, whose ``mutants.csv`` gives the earlier line
(line 136 in release 1.5 and 173 in release 1.7 for the ``fraction`` bit
below, for instance).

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
       (``blff_rotator.sv`` line 91)
     - Caught by ``partition_edges``. It saturates outputs from −131071 to
       −131057, which only an aimed gain reaches.
   * - ``blff_reset_sync`` first stage stuck at 1, in the partition
     - Caught by both partition runs. The partition leaves reset one edge
       early, so the first ``contrib_valid`` after ``rst_n`` rises comes one
       cycle early.
   * - Gain interpolation, bit 2 of ``fraction`` stuck at 0 in the
       multiplier select (``blff_frame_mac.sv`` line 192, ``u_harm1``),
       drawn by the top's default draw in releases 1.5 and 1.7
     - Not visible at the top. Frames start a multiple of 16 samples after
       the ramp start, so a frame's fraction ``p << (16 − SEG_SHIFT)`` has
       bits 3 to 0 clear for every ``SEG_SHIFT`` from 4 to 16. Both
       partition runs catch the same change at the partition's pins (run
       on a copy of the RTL that carries it, on release 1.5's frame MAC and
       again on release 1.7's).
   * - ``gain_q`` bit 7 stuck at 1 on the hold input of the
       ``slot == SLOT_UPDATE`` select (``blff_frame_mac.sv`` line 320,
       ``u_harm2``), drawn on release 1.7's ``gain_q``, whose hold input
       now feeds ``gain_sum``
     - Not visible in function. The hold input is selected only when the
       vector clock gate opens with neither ``restart_clear`` nor slot 18,
       which only ``scan_en`` does. Sign-off now sets it aside for that
       reason and draws another.
   * - ``restart_clear``, ``slot == SLOT_FIRST`` stuck at 1
       (``blff_frame_mac.sv`` line 119)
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
       (``blff_rotator.sv`` line 39)
     - Not visible. It is a power-saving enable. The rotation's registers are
       clocked every cycle, but their inputs change only with a vector
       update, which opens the gate in any case.
   * - ``update_delayed2`` never reset (``blff_rotator.sv`` line 27)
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

Partition logic in the extra draws
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The extra draws of release 1.5 (seeds 2 to 17 of ``blff_top``, seeds 2 to 9
of ``blff_harmonic``) left survivors in the partition's logic, listed below
with seed and number. A top draw runs the top testbench alone, so its
survivors must be caught there. A partition draw runs both testbenches.
``make partition-mutant-copies`` applies each patch under
``tests/mutants/partition`` to a copy of ``rtl/`` in ``build/mutants``,
builds the testbench named in ``tests/mutants/partition/mutants.txt`` and
fails unless every copy is caught or passes every run as listed there. A
patch changes the module, so at the top it reaches all four partitions. Run
``partition_mutant_survivors`` (``runs/partition_mutant_survivors.rst``)
holds the draws before and after.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Mutant
     - Outcome
     - Shown by
   * - Rotation limits: bit 12 (top seed 3 #11, ``u_harm0``, Q) and bit 7
       (seed 8 #9, ``u_harm3``, I) of ``LIMIT_LOW``, bit 15 of
       ``LIMIT_HIGH`` (seed 17 #25, ``u_harm1``, I)
       (``blff_rotator.sv`` lines 88 and 91)
     - Caught by ``limits``, whose still-phase ramps move each rotated
       component of every partition across both edges a count at a time.
     - Top draws 3, 8 and 17 after the change; copies
       ``rotator_limit_low_bit12``, ``rotator_limit_low_bit7``,
       ``rotator_limit_high_bit15``
   * - Contribution limits: bit 16 of ``LIMIT_HIGH`` (seed 7 #9,
       ``u_harm3``) and bit 13 of the saturated value 131071 (seed 12 #7,
       ``u_harm2``) (``blff_remod.sv`` lines 44 and 45)
     - Caught by ``limits``. Unsaturated contributions reach ±131043, and
       the turning ramps saturate each contribution both ways while the
       partner partition's opposite one keeps the drive in range.
     - Top draws 7 and 12; copies ``remod_limit_high_bit16``,
       ``remod_saturated_high_bit13``
   * - Cosine clamp, bit 1 of ``-LIMIT`` (seed 9 #0, ``u_harm2``,
       ``blff_sincos.sv`` line 94)
     - Caught by ``limits``. A still phase gives a cosine sum of −131070,
       which the mutant clamps to −131071, and a rotated I component near
       131071 carries the count to the drive.
     - Top draw 9; copy ``sincos_negative_limit_bit1``
   * - ``comb1_previous`` output inverted in bit 16 (top seed 11 #10,
       ``u_harm3``, Q) and in bit 19 (partition seed 5 #2, I)
       (``blff_cic.sv`` line 62)
     - At the top not visible. The register holds on the comb clock's
       second edge, which writes the inverted bit back, so the next frame
       reads the correct value. Only the value that a reset leaves is read
       inverted, and at the top the first frame after a reset is a restart
       frame, which does not read it. Caught by ``partition_edges``, whose
       frames after a reset have no restart.
     - Top draw 11, partition draw 5; copies
       ``cic_comb1_previous_bit16`` (top, partition) and
       ``cic_comb1_previous_bit19``
   * - Bit 7 of ``gain_pending_i`` inverted after its select (seed 15 #0,
       ``u_harm1``, drawn on release 1.7's frame MAC)
     - Not visible in release 1.7. The register then inverted the bit at
       every edge of the frame clock, including the edges on which it held.
       It was loaded in slot 6 and read by the vector update in slot 18,
       twelve edges later, so the gain always took the correct word. From
       release 1.8 the register has a clock gate of its own and no hold
       select, so the copy inverts the bit as it is loaded
       (``blff_frame_mac.sv`` line 286). ``workload`` at the top and
       ``partition_traffic`` catch it.
     - Top draw 15; copy ``frame_mac_gain_pending_i_bit7`` (top,
       partition)
   * - ``state_write`` with ``slot <= 19`` (seed 15 #29, ``u_harm2``,
       ``blff_frame_mac.sv`` line 238)
     - Not visible. The slot counter returns from 18 to 0 or is set to 4,
       so it never holds 19.
     - Top draw 15; copy ``frame_mac_state_write_slot19`` (top,
       partition)
   * - ``scaled_q`` never reset (seed 15 #30, ``u_harm1``,
       ``blff_rotator.sv`` line 63)
     - Not visible at the top. The rotation clock stays off through a
       reset until the restart frame of the next ramp. The stale value then
       reaches ``rotated_q`` for one cycle, in the contribution of the sample
       before the ramp's first one, and after a core reset ``cfg_enable`` is
       still 0 there. ``partition_edges`` catches it, since its
       ``cfg_enable`` stays high from a reset to the next ramp.
     - Top draw 15; copy ``rotator_scaled_q_no_reset`` (top, partition)
   * - ``enable`` never reset (seed 2 #8, ``u_harm2``, ``blff_harmonic.sv``
       line 63) and ``enable_delay`` never reset (seed 9 #11, ``u_harm0``,
       line 281)
     - Not visible. They gate the contribution, which is 0 from two cycles
       after the reset until the first vector update of a ramp. That update
       comes long after the 11 cycles in which the two registers can differ.
     - Top draws 2 and 9; copies ``harmonic_enable_no_reset``,
       ``harmonic_enable_delay_no_reset`` (top, partition)
   * - ``frame`` never reset (top seeds 6 #109, ``u_harm1``, and 11 #98,
       ``u_harm0``, partition seeds 2 #106, 3 #97 and 6 #15,
       ``blff_harmonic.sv`` line 78)
     - Not visible. At the top, ``sched_frame`` comes from a distribution
       register that leaves reset at the partition's edge, so it is 0 when
       the partition leaves reset. At the partition's pins, a strobe in the
       cycle before the release starts a frame in the mutant, as in
       ``partition_edges``. Its CIC dump comes before the first sample after
       the reset reaches the CIC, so the vector stays 0, and the gain it
       loads is replaced with the vector at the next frame's update.
     - Top draws 6 and 11, partition draws 2, 3 and 6; copy
       ``harmonic_frame_no_reset`` (top, partition)
   * - Fraction clock gate enable inverted (top seed 3 #16, ``u_harm0``,
       ``blff_clock_gate.sv`` line 9)
     - At the top not visible. The sequencer changes ``sched_frac`` eight
       cycles after ``sched_frame``, so the fraction loaded in the cycles
       after the strobe is the same word. Both partition runs catch it,
       since they drive a random ``sched_frac`` outside frame strobes.
     - Top draw 3; copy ``harmonic_fraction_gate_inverted`` (top,
       partition)
   * - Reset synchronizer, ``stage1`` stuck at 1 (top seed 14 #100,
       ``u_harm3``, ``blff_reset_sync.sv`` line 12)
     - At the top not visible. The partition leaves reset one edge before
       the west region, whose registers hold its pins at their reset values
       in that cycle. The partition runs catch it (see above).
     - Top draw 14; copy ``harmonic_reset_sync_one_stage`` (top,
       partition)
   * - Rotation clock always on: ``update_delayed1`` stuck at 1 in the
       enable (top seeds 4 #95 and 14 #113), the enable stuck at 1 (top
       seed 6 #7, partition seed 4 #92), ``update_delayed1`` inverted (top
       seed 14 #6), ``update_delayed2`` stuck at 1 (partition seed 8 #94),
       and ``vector_update`` always high (top seed 5 #92, partition seeds
       6 #18 and 7 #98) (``blff_rotator.sv`` line 39,
       ``blff_frame_mac.sv`` line 300)
     - Not visible, as for ``update_delayed1`` stuck at 1 above. The vector
       registers keep their word when clocked without a load.
     - Top draws 4, 5, 6 and 14, partition draws 4, 6, 7 and 8; copies
       ``rotator_gate_always_on``, ``rotator_update_delayed1_inverted``,
       ``frame_mac_vector_update_always`` (top, partition)
   * - ``update_delayed1`` or ``update_delayed2`` never reset (top seeds
       5 #2 and 12 #106, partition seeds 4 #107, 4 #110 and 8 #29,
       ``blff_rotator.sv`` line 27)
     - Not visible, as for ``update_delayed2`` above.
     - Top draws 5 and 12, partition draws 4 and 8; copies
       ``rotator_update_delayed1_no_reset``,
       ``rotator_update_delayed2_no_reset`` (top, partition)
   * - ``busy`` with ``slot[0]`` stuck at 1 (top seed 4 #20, ``u_harm0``,
       ``blff_frame_mac.sv`` line 62)
     - Caught by ``limits``. The slot counter then runs on between frames
       and starts an extra frame 17 cycles after the last strobe, which
       reaches its vector update only when no strobe comes for 35 cycles.
       The last period of ``limits`` puts a trigger on the first sample of
       a ramp with every partition enabled, which leaves 47 cycles without
       a strobe. ``schedule`` has the same case, but with ``u_harm0``
       disabled.
     - Top draw 4; copy ``frame_mac_busy_always``
   * - ``comb2_previous`` never reset (partition seed 3 #27,
       ``blff_cic.sv`` line 72)
     - Caught by ``partition_edges``, whose frames after a reset have no
       restart.
     - Partition draw 3; copy ``cic_comb2_previous_no_reset``
   * - ``rotated_i`` never reset (partition seed 6 #24, ``blff_rotator.sv``
       line 103)
     - Caught by ``partition_edges``, whose ``cfg_enable`` stays high
       through a reset and for 160 cycles after it.
     - Partition draw 6; copy ``rotator_rotated_i_no_reset``
   * - Inputs of the saturation compares: ``scaled[6]`` inverted in
       ``scaled < LIMIT_LOW`` (partition seed 4 #1, ``blff_remod.sv`` line
       46), ``scaled_i[9]`` and ``scaled_i[4]`` (``sum_i`` from release
       1.7) stuck at 0 in ``value < LIMIT_LOW`` (seeds 4 #15 and 9 #21),
       ``scaled_i[9]`` stuck at 1 in ``value > LIMIT_HIGH`` (seed 8 #20,
       ``blff_rotator.sv`` lines 88 and 91), ``cosine_sum[12]`` stuck at 0
       in ``value > LIMIT`` (seed 9 #10, ``blff_sincos.sv`` line 91)
     - Not visible. ``LIMIT_LOW`` has its 17 low bits at 0 and the positive
       limits at 1, so changing one low bit of the compared value never moves
       it across the limit. Clearing bit 4 or 9 of a value at or above
       −131072 leaves it there, and a value below stays below, likewise for
       the other cases. A sine or cosine sum above the limit lies between
       131072 and 131111, whose bit 12 is 0.
     - Partition draws 4, 8 and 9; copies ``remod_low_compare_bit6``,
       ``rotator_low_compare_bit9_low``,
       ``rotator_low_compare_bit4_low``,
       ``rotator_high_compare_bit9_high``,
       ``sincos_high_compare_bit12_low``
   * - ``comb2_previous`` loaded at both comb edges (partition seeds 3 #106
       and 7 #94) or at the first alone (seed 5 #112, ``blff_cic.sv`` line
       76)
     - Not visible, as for ``comb2_previous`` loaded when ``comb_last`` is
       low above.
     - Partition draws 3, 5 and 7; copies
       ``cic_comb2_previous_every_comb_edge``,
       ``cic_comb2_previous_comb_last_inverted``
   * - Slot counter wrapping at 26 (partition seed 4 #10) or never (seed
       5 #98, ``blff_frame_mac.sv`` line 75)
     - Not visible, as for ``slot == SLOT_UPDATE`` stuck at 0 above.
     - Partition draws 4 and 5; copies ``frame_mac_slot_wrap_26``,
       ``frame_mac_slot_never_wraps``
   * - Clock inverted at the fraction gate (partition seed 6 #9) and at the
       coefficient gate (seed 7 #7, ``blff_clock_gate.sv`` line 9)
     - Not visible. The register then loads at the falling edge in the
       middle of the strobe cycle, and the pin holds the same word from the
       rising edge before to the one after.
     - Partition draws 6 and 7; copies
       ``harmonic_fraction_gate_clock_inverted``,
       ``harmonic_coefficient_gate_clock_inverted``
   * - ``restart_clear`` stuck at 1 in its slot term (partition seed 7 #18)
       and ``advance`` never reset (seed 7 #90)
     - Not visible, as in the rows above.
     - Partition draw 7; copies ``frame_mac_restart_clear_every_slot``,
       ``harmonic_advance_no_reset``
   * - Bit 2 of ``sine_product`` inverted in the sine sum (partition seed 3
       on release 1.8's RTL, ``blff_sincos.sv`` line 80)
     - Not visible. The table word is added at bit 20, so the sum's bits
       below 20 are the product's own and no bit of the product below bit
       20 can carry into the upper bits that the sum keeps.
     - Partition draw 3 (run ``rtl_area``); the sine generator's comparison
       with release 1.7, on a copy that carries it, finds no difference
       over every harmonic phase

Mutants of the top's own logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Draws of the top's mutants with seeds 2 to 17 left 42 survivors in the top's
own logic: the register port, the sequencer, the table stations, the phase
accumulator, the summer, the clock muxes and the reset synchronizers (run
``top_mutant_survivors``, ``runs/top_mutant_survivors.rst``). Each row gives
one survivor by seed and number, with either the run that now catches it,
shown by the draw of the same seed after the change, or the reason why no
input at the pins or in a run's length can show it. Each of those was shown
on a copy of the RTL that carries the mutant as a patch under
``tests/mutants/top``, run in Verilator with the RTL's assertions on (``make
mutants-top``): every run passes on it, except where the row names the
assertion or the check that catches it. Mutant numbers are those of
``mutants/mutants.csv`` in each draw's folder.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Mutant
     - Outcome
     - Shown by
   * - Seed 2 #6: ``PLL_CTRL`` enable loaded in every port state but the
       decode (``blff_reg_port.sv`` line 196)
     - Caught by ``pll_lock``. The port then loads the held access into
       ``PLL_CTRL`` again whenever it is idle, so a write of
       ``PLL_CTRL`` followed by ``reg_rst_n`` alone leaves the PLL off
       instead of at 0x301.
     - Draw of seed 2 after the change
   * - Seed 2 #11: ``request_write`` stuck at 1 in the send-on term of
       ``u_station_gain3`` (``blff_table_station.sv`` line 127)
     - Caught by ``pll_lock``. A read of gain table 3 is then sent on
       when it is issued, so its acknowledge comes two core cycles early
       and ``reg_ack`` one edge early at 50 MHz. Its word follows and
       replaces the read data before ``clk_reg`` takes it, so at 75 MHz
       nothing else shows.
     - Draw of seed 2 after the change
   * - Seed 2 #23: ``frames_on`` set by a trigger (``blff_sequencer.sv``
       line 140)
     - Caught by ``registers``. ``SEQ_STATUS`` bit 16 then stays high in
       the load frame, where the aimed read must find it clear.
     - Draw of seed 2 after the change
   * - Seed 2 #103: ``PLL_CTRL`` divider loaded in every port state but
       the decode (``blff_reg_port.sv`` line 196)
     - Caught by ``pll_lock``, as seed 2 #6: the written divider 5 stays
       after ``reg_rst_n``.
     - Draw of seed 2 after the change
   * - Seed 2 #112: ``!rst_n`` inverted in the enable of
       ``u_seq.u_work_gate`` (``blff_sequencer.sv`` line 111)
     - Caught by ``registers``. The working copies then follow the
       registers in every cycle, and the ``SCHEDULE`` write in mid-ramp
       must leave the running ramp as it is.
     - Draw of seed 2 after the change
   * - Seed 4 #97: ``rst_n`` stuck at 0 in ``!rst_n`` of the enable of
       ``u_seq.u_work_gate`` (line 111)
     - Caught by ``registers``, as seed 2 #112.
     - Draw of seed 4 after the change
   * - Seed 4 #106: ``clip_count != CLIP_COUNT_MAX`` stuck at 1
       (``blff_drive_summer.sv`` line 101)
     - Not reached by the bench: the count must first reach 0xFF_FFFF,
       2^24 clipped words. ``make check-drive-status`` catches it on the
       patched copy.
     - ``make mutants-top``, patch ``summer_clip_count_past_max``
   * - Seed 5 #18: ``base`` of ``u_accum`` never reset
       (``blff_phase_accum.sv`` line 72)
     - Not visible. Its input is held at 0 by the reset, so the first
       clock edge in it clears the register, and the west region stays
       in reset for two edges after the clock runs again.
     - ``make mutants-top``, patch ``accum_base_no_reset``
   * - Seed 5 #109: ``request_write`` inverted in the hold of
       ``u_station_gain1`` (``blff_table_station.sv`` line 98)
     - Not visible to the bench, as the hold in ``u_station_gain0``
       above. A write then meets the port-1 read in the SRAM, whose
       model returns the new word, which the bench accepts in a
       collision window, and a read held for a cycle is acknowledged
       within its bound. The assertion in ``blff_sram_512x32`` catches
       it: run ``collision`` on the patched copy stops on it, since the
       copies keep the RTL's assertions, which sign-off's draws leave
       out.
     - ``make mutants-top``, patch ``station_gain1_hold_inverted``
   * - Seed 6 #3: ``request_write`` inverted in the hold of
       ``u_station_gain1`` (line 98)
     - As seed 5 #109, the same mutant.
     - ``make mutants-top``, patch ``station_gain1_hold_inverted``
   * - Seed 6 #111: ``request_write && read_next`` stuck at 0 in the
       hold of ``u_station_gain3`` (line 98)
     - Not visible to the bench, as seed 5 #109: every write is issued
       at once, and the assertion in ``blff_sram_512x32`` catches it in
       run ``collision``.
     - ``make mutants-top``, patch ``station_gain3_never_held``
   * - Seed 7 #8: ``freq_diff[8]`` stuck at 1 in the low partial product
       (``blff_phase_accum.sv`` line 91)
     - Caught by ``long_ramp``. Its frequency step has bit 8 clear and
       low bits set, and over 65,536 samples with ``SEG_SHIFT`` = 16 the
       error of the increment moves the phase enough to change the
       drive.
     - Draw of seed 7 after the change
   * - Seed 7 #18: First stage of ``u_summer.u_reset_sync`` never reset
       (``blff_reset_sync.sv`` line 12)
     - Not visible. The summer then leaves reset one edge earlier, while
       every contribution is still 0 (the first reaches its landing
       register eight cycles after the summer's usual release) and
       before the register port can reach ``DRIVE_STATUS``.
     - ``make mutants-top``, patch ``summer_sync_stage1_no_reset``
   * - Seed 8 #18: ``test_clk`` inverted at A1 of ``u_core_clock_mux``
       (``blff_clock_mux.sv`` line 9)
     - Caught by ``test_mode``, whose converter clock pins must follow
       ``test_clk``.
     - Draw of seed 8 after the change
   * - Seed 8 #23: ``work_seg_shift[0]`` stuck at 0 in the sum of bit 9
       of the last frame's fraction (``blff_sequencer.sv`` line 157)
     - Not visible. 9 + *s* ≥ 19 holds exactly when *s* ≥ 10, and 10 is
       even, so clearing bit 0 of *s* never changes the bit.
     - ``make mutants-top``, patch ``seq_last_frame_bit9_shift0``
   * - Seed 8 #26: Bit 11 of ``CLIP_COUNT_MAX`` inverted in
       ``clip_count != CLIP_COUNT_MAX`` (``blff_drive_summer.sv`` line
       101)
     - Not reached by the bench: the count must first reach 0xFF_F7FF.
       ``make check-drive-status`` catches it on the patched copy.
     - ``make mutants-top``, patch ``summer_clip_count_max_bit11``
   * - Seed 8 #93: ``start`` stuck at 1 in the enable of
       ``u_seq.u_work_gate`` (``blff_sequencer.sv`` line 111)
     - Caught by ``registers``, as seed 2 #112.
     - Draw of seed 8 after the change
   * - Seed 8 #106: ``ramp_on`` never reset (line 166)
     - Not visible. After a core reset in a ramp the flag moves the
       fraction and, 65,536 samples later, the accumulator's pair, but
       ``frames_on`` is reset, so no frame strobe, prefetch or
       ``SEQ_STATUS`` change follows. The drive is 0 until the first
       ramp, and its trigger clears the flag.
     - ``make mutants-top``, patch ``seq_ramp_on_no_reset``
   * - Seed 8 #110: ``request_write`` stuck at 0 in the read mark of
       ``u_station_freq`` (``blff_table_station.sv`` line 120)
     - Not visible. A write is then acknowledged as before, and two
       cycles later the station sends a second, stale word, which
       reloads the read data of a write (``reg_rdata`` is 0 for a write)
       and is back at least two core cycles before the next request can
       cross.
     - ``make mutants-top``, patch ``station_freq_write_at_pins``
   * - Seed 9 #2: ``landed_valid`` never reset (``blff_drive_summer.sv``
       line 50)
     - Not visible. Its input, ``contrib_valid``, is 0 while ``u_harm0``
       is in reset, so the first clock edge in the reset clears it, and
       the summer stays in reset two edges after the west region.
     - ``make mutants-top``, patch ``summer_landed_valid_no_reset``
   * - Seed 9 #14: First stage of ``u_core_reset_sync`` stuck at 1
       (``blff_reset_sync.sv`` line 12)
     - Caught by ``reset_core``. The west region then takes the sample
       launched after the first edge after the release, whose cycle
       start the release check puts there.
     - Draw of seed 9 after the change
   * - Seed 10 #8: Test enable of ``u_regs.u_hold_gate`` stuck at 1
       (``blff_clock_gate.sv`` line 9)
     - Not visible at the specified clocks. The held address and data
       then follow the bus in every ``clk_reg`` cycle, but the host
       holds them until ``reg_ack`` rises, and the core side takes an
       access only within a few core cycles of its crossing. Only a
       ``reg_rst_n`` just after a request crosses, with ``clk_core`` at
       25 MHz or slower (feedback divider 1), could let the core side
       take the host's next bus value.
     - ``make mutants-top``, patch ``regs_hold_gate_test_enable``
   * - Seed 10 #111: ``request_valid`` never reset in ``u_station_freq``
       (``blff_table_station.sv`` line 129)
     - Not visible, as ``read_landing`` in ``u_station_gain0`` above.
       Its input is held at 0 by the reset, so the first clock edge in
       it clears the flag, before the station leaves reset two edges
       later.
     - ``make mutants-top``, patch
       ``station_freq_request_valid_no_reset``
   * - Seed 11 #26: ``hold_addr[10]`` stuck at 0 in the
       ``ADDR_HARMONIC`` match of the register write
       (``blff_reg_port.sv`` line 321)
     - Not visible. The match then also takes 0xE01, which never crosses
       to the core side, and the held address does not change while the
       core side may take an access (:doc:`interface`, Where requests
       meet).
     - ``make mutants-top``, patch ``regs_harmonic_decode_bit10``
   * - Seed 12 #23: ``read_address_next[8]`` stuck at 0
       (``blff_sequencer.sv`` line 209)
     - Caught by ``long_ramp``, which prefetches breakpoints 256 and
       257.
     - Draw of seed 12 after the change
   * - Seed 13 #7: ``base_q`` of ``u_accum`` never reset
       (``blff_phase_accum.sv`` line 85)
     - Not visible, as seed 5 #18.
     - ``make mutants-top``, patch ``accum_base_q_no_reset``
   * - Seed 13 #9: ``request_write`` stuck at 0 in the read mark of
       ``u_station_gain3`` (``blff_table_station.sv`` line 120)
     - Not visible, as seed 8 #110.
     - ``make mutants-top``, patch ``station_gain3_write_at_pins``
   * - Seed 13 #101: ``request_valid`` never reset in
       ``u_station_gain2`` (line 129)
     - Not visible, as seed 10 #111. Its flag is the register port's
       ``return_valid``, and the port's core side is in reset as long.
     - ``make mutants-top``, patch
       ``station_gain2_request_valid_no_reset``
   * - Seed 14 #7: ``phase`` of ``u_accum`` never reset
       (``blff_phase_accum.sv`` line 109)
     - Not visible. The increment is 0 from the reset to the first load
       frame, so the phase keeps its old value, but the drive is 0 until
       the first ramp, whose start loads ``PHASE_START``.
     - ``make mutants-top``, patch ``accum_phase_no_reset``
   * - Seed 14 #13: First stage of ``u_core_reset_sync`` stuck at 1
       (``blff_reset_sync.sv`` line 12)
     - Caught by ``reset_core``, as seed 9 #14, the same mutant.
     - Draw of seed 14 after the change
   * - Seed 14 #29: ``launch`` stuck at 1 in the logic of ``abandoned``
       (``blff_reg_port.sv`` line 398)
     - Not visible. The flag then never sets, as with ``!abandoned``
       stuck at 1 above (:doc:`design_review`, ST-4).
     - ``make mutants-top``, patch ``regs_abandoned_never_set``
   * - Seed 15 #1: Bit 5 of the written divider stuck at 0
       (``blff_reg_port.sv`` line 203)
     - Caught by ``pll_lock``, which writes divider 42 with the PLL off
       and reads it back.
     - Draw of seed 15 after the change
   * - Seed 15 #14: Bit 2 of ``pll_fb_div`` stuck at 0 at the PLL's pin
       (``blff_top.sv`` line 122)
     - Caught by ``pll_lock``. At divider 4 the PLL then sees 0 and
       never locks, and the period check of ``clk_out_west`` would show
       any other bit.
     - Draw of seed 15 after the change
   * - Seed 15 #21: ``work_seg_shift[1]`` stuck at 1 in the sum of bit 2
       of the last frame's fraction (``blff_sequencer.sv`` line 157)
     - Caught by ``long_ramp``. With ``SEG_SHIFT`` = 16 the prefetch of
       breakpoint 2 never comes, so the second segment runs towards the
       wrong breakpoint.
     - Draw of seed 15 after the change
   * - Seed 15 #100: ``read_landing`` never reset in ``u_station_gain2``
       (``blff_table_station.sv`` line 115)
     - Not visible, as ``read_landing`` in ``u_station_gain0`` above.
     - ``make mutants-top``, patch
       ``station_gain2_read_landing_no_reset``
   * - Seed 16 #16: ``test_clk`` inverted at A1 of ``u_reg_clock_mux``
       (``blff_clock_mux.sv`` line 9)
     - Caught by ``test_mode``: ``reg_ack`` then changes after the
       falling edge of ``test_clk``.
     - Draw of seed 16 after the change
   * - Seed 16 #90: ``prefetch_due`` stuck at 1 (``blff_sequencer.sv``
       line 203)
     - Caught by ``pll_lock``. The sequencer then reads port 1 at the
       start of every frame, also before any trigger, so some table
       writes of the idle stretch wait a cycle at their station and
       raise ``reg_ack`` one ``clk_reg`` edge late at 50 MHz.
     - Draw of seed 16 after the change
   * - Seed 16 #109: ``!rst_n`` stuck at 1 in the enable of
       ``u_seq.u_work_gate`` (line 111)
     - Caught by ``registers``, as seed 2 #112.
     - Draw of seed 16 after the change
   * - Seed 17 #17: Second stage of ``u_station_gain3.u_reset_sync``
       stuck at 1 in its output select (``blff_reset_sync.sv`` line 23)
     - Caught by ``reset_core``. The station then never resets, and
       issues the write that the aimed core reset must drop.
     - Draw of seed 17 after the change
   * - Seed 17 #91: ``test_mode`` inverted in the output select of
       ``u_core_reset_sync``, named after its output net
       ``u_station_freq.u_reset_sync.rst_in_n`` (line 23)
     - Caught by ``reset_core``. The west region then leaves reset with
       ``core_rst_n`` itself, and takes the sample that the release
       check puts after the first edge.
     - Draw of seed 17 after the change
   * - Seed 17 #105: ``pending`` stuck at 0 in the hold term of
       ``u_station_freq`` (``blff_table_station.sv`` line 104)
     - Caught by ``collision``. A frequency-table write that waits at
       the station is then dropped and never acknowledged.
     - Draw of seed 17 after the change
   * - Seed 17 #108: ``landed_valid`` never reset
       (``blff_drive_summer.sv`` line 50)
     - Not visible, as seed 9 #2, the same mutant.
     - ``make mutants-top``, patch ``summer_landed_valid_no_reset``
   * - Seed 17 #92, from release 1.6: ``u_seq.acc_load`` stuck at 1
       (``blff_sequencer.sv`` line 239)
     - Survives every run since the SRAM clocks are gated, listed as a
       miss. The accumulator's holding register then takes port 1 of
       ``u_sram_freq`` in every cycle. That port now holds its last word
       while its clock is stopped, where the macro's model gave an unknown
       word after every idle edge before, which ``reset_reg`` caught. By
       reading of the sequencer, the only word that reaches the register
       in the mutant alone is a prefetch that a trigger cancels, and the
       trigger's read of word 0 replaces it before the pair advances, so
       no test at the pins may show it. No proof of that was run. The
       bench is locked in this release.
     - ``make mutants-top``, patch ``seq_acc_load_stuck_high``

The SRAM clock gating of release 1.6 left every other outcome of the draws
of seeds 2, 15 and 17 and of the default draw as release 1.5's (run
``top_mutant_survivors``, section Release 1.6).

Not checked
-----------

- What scan shift leaves in the SRAM tables. The specification calls them
  undefined after a scan test, and no run shifts with the tables loaded.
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
  word. That writes wait 14 cycles in all at their stations in run
  ``collision``, five of them at ``u_station_freq``, was seen with a monitor
  bound into the RTL outside the bench, which may not look inside the design
  (run ``top_mutant_survivors``). The core resets of run ``reset_core`` were
  seen to find their accesses where its description says in the same way,
  and its four aimed core resets are checked at the ports, through the word
  that each leaves.
- An abandoned table access whose result comes back after the next request
  has crossed (:doc:`design_review`, ST-4). With the present ring the next
  request reaches the core at least four core cycles after the abandoned
  access is back, so no sequence at the ports reaches the ``abandoned``
  flag.
- Scan shift, which the scan shift simulation covers.
- ``SEQ_STATUS`` in the first and last few samples of a load frame, whose
  snapshot time against the frame is not fixed. Run ``registers`` reads it
  once, aimed 6 to 12 samples into a load frame.
- ``CLIP_COUNT`` at 0xFF_FFFF in the top testbench, which would need 2^24
  clipped cycles per run. Only the summer's own check reaches it, and two
  mutants of the hold survive the bench for this reason (Surviving
  mutants).
- Exact access edges outside the idle stretch of run ``pll_lock`` at 50 MHz.
  Elsewhere accesses are held to their bounds in ``clk_reg`` cycles, and no
  run checks the edge of a write that waits at its station.
- A ``DRIVE_STATUS`` access whose synchronizers take the extra cycle that
  silicon may give. The simulation never does, so the testbench holds the
  design to the exact edge *t*.
- The clip direction of the alternate word in a collision window. The
  testbench counts the model's first word there, and no run reads
  ``DRIVE_STATUS`` around a collision.
- ``dac_data`` and ``dac_valid`` while the valid flag is high outside a
  stream. The level that run ``trigger_edge`` holds through the release of
  the core reset shows only in the ``SEQ_STATUS`` read that follows, which
  does not show the sample at which the ramp started.
- Four-state runs of the testbench in CI. No make target runs the
  testbench in the four-state simulator, so the pass of every run there
  (Running, above) is not repeated on a later commit, and the four-state
  reset run reads no ``SEQ_STATUS``.
- Survivors of the extra draws that were drawn on the text of earlier
  releases. Their rows above give the earlier text, and the module-wide
  copies of ``make partition-mutant-copies`` carry each of them on the
  current text. The extra draws on release 1.8's RTL are given under
  Mutants (run ``rtl_area``).
- A proof of the sine generator, demodulator, frame MAC, rotator and
  remodulator against their release 1.6 or 1.7 versions. The comparison
  with release 1.7 is a simulation (Comparison with release 1.7).

Derivative with 256-word schedules
----------------------------------

``blff_top_256`` runs the same locked testbench and the same model as
``blff_top``. Its design description points every run at
``tests/cases_256`` with ``+cases``, and ``designs/blff_top_256.f`` lists its
sources for a run by hand, with the 256-word include folder and the 32x256
SRAM model:

.. code-block:: none

   verilator --binary --timing --top-module blff_tb -f designs/blff_top_256.f -Mdir build/verif/obj_256 -o blff_tb
   build/verif/obj_256/blff_tb +test=window_edges +cases=tests/cases_256

Cases
~~~~~

``tests/cases_256/make_cases_256.py`` writes the derivative's cases. It
imports ``tests/cases/make_cases.py`` and
``tests/speed_grade/make_speed_grade.py`` without changing them, sets the
model's depth to 256 and writes one folder per run into ``tests/cases_256``,
with the same three files as the base's. ``make cases-256`` rebuilds them,
and ``make cases-256-check``, which CI runs, writes them again into
``build/cases_256`` and fails on any difference. It was seen failing once,
on a committed ``bp_last`` script with one expected value changed. The base's
cases still regenerate byte for byte from the changed model
(``make cases-check``).

.. list-table:: Base runs carried to 256 words
   :header-rows: 1
   :widths: 30 70

   * - Run
     - At 256 words
   * - ``workload``, ``schedule``, ``harmonics``, ``saturation``,
       ``filter``, ``reset_core``, ``reset_reg``, ``pll_lock``,
       ``collision``, ``restart``, ``test_mode``, ``drive_status``,
       ``trigger_edge``, ``limits``, ``speed_grade``
     - The base's own functions. They use no word above 201 and a
       ``BP_LAST`` of at most 40, so only the reads of the ``SCHEDULE``
       reset value change, to 0x00FF_0010.
   * - ``registers``
     - ``SCHEDULE`` written 0xFFFF_FFFF reads 0x00FF_0010 and 0x0155_0009
       reads 0x00FF_0009. The table walk covers words 0, 255 and 2^b for
       b from 0 to 7.
   * - ``long_ramp``
     - 256 breakpoints with ``BP_LAST`` 255, so the first ramp prefetches
       breakpoints 254 and 255 and holds at 255. The second ramp keeps its
       segment of 65,536 samples.
   * - ``partition_traffic``, ``partition_edges``
     - Not carried. They drive the partition's pins, and the partition is
       the same at both levels.

Three runs check the derivative's edges.

.. list-table:: Runs at the derivative's edges
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``bp_last``
     - The ``SCHEDULE`` reset value 0x00FF_0010. ``BP_LAST`` written 0, 1,
       2, 127, 128, 254, 255, 256, 257, 300, 383, 384 and 511 reads back 1,
       1, 2, 127, 128, 254, 255, 255, 255, 255, 255, 255 and 255, with
       ``SEG_SHIFT`` changed at every write and bits 31:25 set in two of
       them. A ramp from ``BP_LAST`` written 0 runs one segment and holds
       breakpoint 1, with ``SEQ_STATUS`` 0x0001_0001 in the hold, and never
       reads breakpoint 2.
   * - ``ramp_end``
     - All 256 words of the five tables are written and ``BP_LAST`` is
       written 256, which reads 255. The ramp runs 255 segments of 32
       samples, with an aimed ``SEQ_STATUS`` read in segment 200
       (0x0001_00C8). It then holds breakpoint 255 for 900 samples,
       compared word for word, with ``SEQ_STATUS`` 0x0001_00FF read twice
       and ``SCHEDULE`` written for the next ramp. The next trigger starts a
       ramp of three segments from breakpoint 0.
   * - ``window_edges``
     - Words 0, 1, 127, 128 and 255 of every window are written, then words
       256, 257, 383, 384 and 511. The high words read 0, and the low words
       keep their values, so no write aliases. During a ramp of 11
       breakpoints, word 256 + *k* is written in one table after another
       at least 90 samples before the ramp reads word *k*, and the drive is
       compared throughout. In a core reset a read of G2[300] returns 0 and
       a write of F[511] is acknowledged without setting the refused bit,
       while a read of G2[44] is refused. Both high words still read 0
       afterwards.

The bench has twelve runs at most, so the three runs follow other runs as
their second test. A case that can follow another starts with a core reset,
as the base's do.

.. list-table:: Runs of the derivative's testbench
   :header-rows: 1

   * - Bench
     - Runs that differ from the base's
   * - design description (``bench``)
     - ``+test=workload +then=ramp_end``, ``+test=registers +then=bp_last``,
       ``+test=filter +then=window_edges``, every run with
       ``+cases=tests/cases_256``
   * - extra bench at 4:1 (``signoff/blff_top_256.toml``)
     - ``+test=workload +then=ramp_end``, ``+test=saturation +then=bp_last``,
       ``+test=filter +then=window_edges``. ``registers`` is left out as in
       the base, so ``bp_last`` follows ``saturation`` there.

Results
~~~~~~~

``make function-top-256`` runs ``signoff run signoff/blff_top_256.toml --only
lock,design,bench,coverage,mutants``. On the sources of commit ad4c731 every
check passed (run ``function_top_256``). The figures come from that run.

.. list-table:: Function sign-off of ``blff_top_256``
   :header-rows: 1

   * - Check
     - Result
   * - ``lock``, ``design``
     - 3 of 3, 14 of 14
   * - ``bench``
     - 17 of 17: the twelve runs, the instance, the three clocks and the
       reset. The extra bench's twelve runs at 4:1 also pass, in the
       mutants check's runs without a mutant.
   * - ``coverage``
     - 100.0% of lines and 99.8% of branches by the design's own bench
   * - ``mutants``
     - 30 of 30 of all modules and 19 of 20 in control logic (3 proved
       equivalent)
   * - figures
     - ``drive_words_per_kcycle`` 1000.0, ``gain_updates_per_kcycle``
       62.50, ``neighbour_rejection_db`` 49.3, ``image_rejection_db`` 70.4,
       ``cycles`` 72,608 (``workload`` with ``ramp_end``)

One mutant of the window decode was drawn, ``!window_gap`` stuck at 1 in the
register port's ``core_side`` (``blff_reg_port.sv`` line 120), and
``window_edges`` caught it. The only survivor is the one of the base's draw,
``u_station_freq.u_reset_sync.stage2`` never reset (``blff_reset_sync.sv``
line 12). It is not visible, for the reason given under Surviving mutants
(``blff_reset_sync`` second stage never reset, in ``u_station_freq``), which
holds at both depths because the station is the same. ``make
mutants-top-256`` puts it on a patched copy of ``rtl/``
(``tests/mutants/top/station_freq_sync_stage2_no_reset.patch``), where all
twelve runs of the derivative pass, and puts a mutant that ``registers``
catches on another copy, so that the list is seen failing a run.
``make mutants-top-256-bad`` runs a list with a wrong expectation and passes
only while the script fails on it. Both ran on the sources of commit 5b80741.

The base's extra seeds 2, 15 and 17 were drawn on the derivative too, by
``make function-top-256-draws``, which is not in CI for its length (runs
``function_top_256_seed2``, ``function_top_256_seed15`` and
``function_top_256_seed17`` on the sources of commit ad4c731). Every mutant
drawn in the lines that the derivative changed was caught, among them a
second one of the window decode, ``window_gap`` inverted (seed 15 #102).
Every survivor lies in logic that both levels share. The draw of seed 15 on
``blff_top`` with the same sources (run ``function_top_seed15``) leaves the
same five. It catches 85% of its control mutants there, against the 90%
that run ``rtl_area`` gave on release 1.8's sources, since a draw follows
the text of the lines that the depth change touched.

.. list-table:: Extra draws of ``blff_top_256``
   :header-rows: 1

   * - Seed
     - All modules
     - Control logic
   * - 2
     - 96.7%
     - 100%
   * - 15
     - 93.3%
     - 85%
   * - 17
     - 96.7%
     - 90%

.. list-table:: Survivors of the extra draws
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Outcome
   * - ``enable`` never reset, ``u_harm2`` (seed 2 #7)
     - Not visible, as under Partition logic in the extra draws, copy
       ``harmonic_enable_no_reset``.
   * - ``restart_first`` never reset, ``u_harm3`` (seed 15 #26,
       ``blff_frame_mac.sv`` line 127), and ``restart_frame`` never reset,
       ``u_harm1`` (seed 15 #106, line 84)
     - Not visible. The slot counter leaves reset at 0 with the frame clock
       stopped, and the next frame strobe loads both flags before any slot
       reads them. A flag left high by the reset only makes the first
       integrator load samples until then, and the top's first frame after
       a reset is a restart frame, which loads the integrators again. Every
       run of both levels passes on copies that carry them, module-wide
       (``make mutants-top-256`` and ``make mutants-top``, patches
       ``frame_mac_restart_first_no_reset`` and
       ``frame_mac_restart_frame_no_reset``).
   * - ``slot <= SLOT_UPDATE`` with bit 0 of the constant inverted in
       ``state_write``, ``u_harm2`` (seed 15 #32)
     - Not visible, as ``state_write`` with ``slot <= 19`` under Partition
       logic in the extra draws.
   * - ``slot == SLOT_UPDATE`` stuck at 0 in the slot counter, ``u_harm1``
       (seed 15 #109)
     - Not visible, as under Surviving mutants (Slot counter).
   * - ``read_landing`` never reset, ``u_station_gain2`` (seed 15 #98)
     - Not visible, as seed 15 #100 of the base, copy
       ``station_gain2_read_landing_no_reset``.
   * - ``update_delayed1`` never reset, ``u_harm0`` (seed 17 #30)
     - Not visible, as under Partition logic in the extra draws, copy
       ``rotator_update_delayed1_no_reset``.
   * - ``acc_load`` stuck at 1 (seed 17 #92)
     - Listed miss, as seed 17 #92 of the base, copy
       ``seq_acc_load_stuck_high``.
   * - ``landed_valid`` never reset (seed 17 #108)
     - Not visible, as seed 17 #108 of the base, copy
       ``summer_landed_valid_no_reset``.

Listed misses at 4:1
~~~~~~~~~~~~~~~~~~~~

The derivative's cases fail at the 4:1 ratio exactly where the base's do,
since the carried runs keep the base's aimed accesses. ``make
bench-ratio-misses-256``, which CI runs, runs each on the derivative's RTL
and cases and passes only while it fails with its listed message. It was
seen failing on a list in which ``drive_status`` alone, which passes at 4:1,
stood in place of the second miss.

.. list-table::
   :header-rows: 1

   * - Run
     - Outcome at 4:1
   * - ``+test=registers``
     - ``ERROR no clk_reg edge puts a read of 0xa05 between samples 406 and
       412``
   * - ``+test=saturation +then=drive_status``
     - ``ERROR no clk_reg edge within 700 puts a DRIVE_STATUS clear on the
       last clipped word of a run``, then three errors that follow from it

The derivative's own runs pass at 4:1, the aimed read of ``ramp_end``
included.

Unmapped window words
~~~~~~~~~~~~~~~~~~~~~

The locked testbench holds words 256 to 511 of the derivative's windows only
to the bound of a table access, so their two-cycle answer (:doc:`interface`,
Schedule depth and Access time) is checked by a directed testbench of its
own, ``tests/window_256/blff_window_256_tb.sv``. It instantiates
``blff_top`` from ``tests/window_256/blff_window_256_tb.f``, which lists the
derivative's sources as ``designs/blff_top_256.f`` does, and runs in the
simulator in about a second. The testbench resets the register port, waits
for the lock, releases ``core_rst_n`` and polls ``STATUS`` bit 1. It then
does the following, with a word of its own in every access.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Step
     - Checks
   * - table read in the core reset
     - refused in two ``clk_reg`` cycles with read data 0 and ``STATUS`` bit 2
       set, so that a refusal is seen to show in ``STATUS``
   * - reads and writes of the unmapped 0xA07 and 0xA0A
     - two ``clk_reg`` cycles each, read data 0, not refused
   * - in each of the five windows (0x000, 0x200, 0x400, 0x600, 0x800),
       writes of words 0, 44 and 255, then of 256, 300 and 511
     - the high words in two cycles, the same as 0xA07, and not refused
   * - reads of words 256, 300 and 511
     - read data 0, two cycles, not refused
   * - reads of words 0, 44 and 255
     - the data written there before the high words, so no write aliases
       onto word *k* − 256

Cycles are counted from the ``clk_reg`` edge that takes ``reg_req`` to the
edge at which ``reg_ack`` is seen high. Every access is followed by a
``STATUS`` read, and a set bit 2 fails that access. ``reg_clk`` runs 150 ppm
slow against the reference, so the accesses meet ``clk_core`` at different
phases. The testbench prints every check as it runs and ends with
``window-256: N checks, PASS``. It fails when a check fails, when it runs
another number of checks than the 165 it plans, or at a time-out, and make
fails as well on a run without the PASS line or with an ``ERROR`` line.

``make check-window-256`` runs it. ``make check-window-256-bad`` runs the
same testbench on the base's sources, with ``rtl/schedule_512`` and the
32x512 SRAM model in a copy of the file list, where the words are mapped.
The target passes only when the run fails with a read of word 256 that
returns the value written there and with a longer acknowledge of word 256.

.. list-table:: Runs in the working build at commit 3759753
   :header-rows: 1

   * - Run
     - Result
   * - ``check-window-256``, derivative's sources
     - ``window-256: 165 checks, PASS``. 0xA07 and 0xA0A took 2 cycles,
       every access to words 256 to 511 took 2 (30 of them), and the
       words 0, 44 and 255 took 8, the table access's figure
   * - ``check-window-256-bad``, base's sources
     - ``window-256: 165 checks, 45 failed, FAIL``, as it must: the 30
       accesses to words 256 to 511 took 8 cycles, and their 15 reads
       returned the value written there

Four changed copies of the register port were also run by hand, each
failing the testbench: the window decode stuck at 0 (60 checks failed),
word 256 left mapped by a decode of ``> SCHEDULE_WORDS`` (20, word 0 read
the data of word 256), word 300 alone left mapped (20, word 44 read the
data of word 300), and the high words answered with the refused bit set
(30). These copies are not kept as a target.

Not checked at 256 words
~~~~~~~~~~~~~~~~~~~~~~~~

- The access time of words 256 to 511 in the locked testbench. It holds
  every address below 0xA00 to the bound of a table access (eight
  ``clk_reg`` cycles), and its exact-edge check expects a table's edge.
  ``make check-window-256`` holds words 256, 300 and 511 of every window to
  two cycles (Unmapped window words), and the other high words are held
  only to the table bound.
- Aliasing by words above 255 other than those written. ``window_edges``
  writes words 256, 257, 383, 384 and 511 of every window and words 258 to
  266 of one table each, and ``registers`` reads back every table's words
  0, 255 and 2^b.
- The sequencer's use of a clamped ``BP_LAST`` other than 255 (written 256)
  and 1 (written 0). The other written values are only read back.
- The partition's own runs on the derivative, since the partition is built
  once for both tops and is the same there.
- The derivative's netlists. ``gatesim`` and the other checks on the
  synthesized and routed derivative belong to its whole sign-off, which
  this section does not cover.
- The restart flags' reasons above, and the frequency station's, rest on
  reading the RTL and on the patched copies passing. No proof was run.

Release 1.4 (commit 5eaf457)
----------------------------

Release 1.4 made the trigger an edge of ``adc_cycle_start`` by a metal-only
change of release 1.3's routed top. Its changes to the RTL, the model, the
case generator and the testbench were then one patch,
``eco/trigger_edge.patch``, which ``make te-src`` applied to a copy of the
sources in ``build/trigger_edge/src``, and the patched design had a sign-off
level of its own, ``blff_top_trigger_edge``, whose design description named
the copy's RTL, model, testbench and cases. ``make te-cases-check`` wrote the
patched cases again and found every run of release 1.3 unchanged. This
release holds the patch in ``rtl/``, ``model/``, ``tb/`` and ``tests/``, so
the model, the cases and run ``trigger_edge`` described above are those of
the patch, and the top's RTL is proved equal to the patched sources
(Equivalence with release 1.4, above). The make targets, folders and sign-off level named below are
those of commit 5eaf457, at which release 1.4 was signed off.

Results at commit 5eaf457
~~~~~~~~~~~~~~~~~~~~~~~~~

CI ran ``make te-cases-check function-trigger-edge
function-trigger-edge-draws`` on every landing. The last target drew the
mutants again with seeds 3, 4, 12 and 16, whose draws reach ``cs_last``,
the trigger and ``START_HELD``, and the second ran ``signoff run
signoff/blff_top_trigger_edge.toml --only lock,design,bench,coverage,mutants``
on the patched copy. Coverage and
mutants were therefore measured on the patched RTL with all twelve runs,
``trigger_edge`` among them. The figures below come from the whole sign-off of
``blff_top_trigger_edge`` at commit 5eaf457, its report
``build/signoff/blff_top_trigger_edge/report.json`` and the bench's log of
``schedule`` and ``trigger_edge``.

.. list-table:: Results on the patched RTL and the changed top
   :header-rows: 1

   * - Figure
     - Value
     - Check or run
   * - runs passing on the patched RTL, in Verilator
     - 12 of 12
     - ``bench``
   * - runs passing on the synthesized patched top and on the changed top's
       routed netlist
     - 12 of 12 on each, from three random start states and from all ones
     - ``gatesim``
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
     - ``schedule``, last stream of ``trigger_edge``
   * - longest access, core register and table, over 145 accesses
     - 6 and 8 ``clk_reg`` cycles
     - ``schedule`` and ``trigger_edge``
   * - lines
     - 905 of 905 (100%)
     - ``coverage``
   * - branches
     - 498 of 500 (99.6%)
     - ``coverage``
   * - mutants caught, all modules
     - 29 of 30 (97%)
     - ``mutants``
   * - mutants caught, control logic
     - 18 of 20 (90%)
     - ``mutants``

Coverage counts 12 lines and 7 branches more than release 1.3, and every
line and branch that the patch adds is taken. The two branches not taken are
the ``else`` of ``else if (busy)`` (``blff_frame_mac.sv`` line 77) and of
``else if (slot == SLOT_UPDATE)`` (line 224), in logic that the patch leaves
alone.

Besides the 50 mutants counted, four were proved equivalent, and two were
set aside by sign-off's rule and drawn again (the hold input of ``gain_q`` in
``u_harm2`` and ``u_seq.read_address`` never reset). The three survivors are
those of release 1.3, listed under Surviving mutants: bit 2 of ``fraction``
in ``u_harm1``, the second stage of ``u_station_freq``'s reset synchronizer
never reset, and ``restart_clear`` in ``u_harm2``.

Not checked in release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The priority case of :doc:`design_review`, RE-1, is not reached at the
  ports. It arises when a table word returns while the held address is
  ``SEQ_STATUS`` (0xA05) and ``START_HELD`` is set, where a mapping without
  ``return_valid`` would set bit 18 of the word that ``core_rdata`` takes. Run
  ``trigger_edge`` reads ``SEQ_STATUS`` after two abandoned table reads, once
  with ``START_HELD`` set and the word's bit 18 low and once the other way
  round. In both, the abandoned word comes back while the held address is
  still the table's, before the port takes the ``SEQ_STATUS`` request. A
  monitor bound into the patched RTL outside the bench showed this, with the
  run alone and after ``schedule``. Where the case does arise, the core side
  loads ``core_rdata`` again when it takes the ``SEQ_STATUS`` read, at the
  edge at which it raises the acknowledge, and ``clk_reg`` takes
  ``core_rdata`` only after that acknowledge is synchronized. The value taken
  in the return cycle never reaches ``reg_rdata``, so no test at the ports can
  show a wrong mapping there.
- That case rests on proofs alone. The exhaustive check of the mapping finds
  ``core_rdata[18]`` equal to the patched next state in all 262,144 cases of
  the 18 nets at its boundary, and fails without ``return_valid`` in 8
  cases, the first of them this one (run ``trigger_edge_study``, Proof before
  routing). Sign-off's ``equiv`` proves the changed top's routed netlist
  equal to the synthesized patched top in all 1,263 registers and 52
  outputs, with ``scan_en`` at 0. Its ``rtl`` check proves that synthesis
  against the patched RTL, with 67 compare points, all in the phase
  accumulator's multiplier, left to random runs.
- No mutant of the default draw falls in the logic that the patch adds
  (``cs_last``, ``START_HELD`` and the bit 18 term of the read value). The
  draws of seeds 3, 4, 12 and 16 put five on ``cs_last``, the trigger and
  ``START_HELD``, all caught, but how well run ``trigger_edge`` catches a
  fault in bit 18 of the read value is not measured by any draw.
- Mutants drawn on the patched RTL with seeds 2 to 17 left 66 survivors, all
  in logic of release 1.3, and the draw of seed 15 catches 24 of 30, under
  the bar of 26. None of the survivors had a better test in release 1.4. Run
  ``trigger_edge_mutant_draws`` (``runs/trigger_edge_mutant_draws.rst``)
  lists them, and runs ``top_mutant_survivors`` and
  ``partition_mutant_survivors`` give what release 1.5 does with each. The
  draws put 16 mutants on the new logic, all caught, and CI ran seeds 3, 4,
  12 and 16 (``make function-trigger-edge-draws``), which hold five of them.
  No draw puts a mutant on bit 18.
- The two items on the valid flag outside a stream and on four-state
  simulation under Not checked, above, held for the patched copy as well.
