Verification
============

Haapsalu-BLFF is verified at the top level by one self-checking testbench,
``tb/blff_tb.sv``, against the bit-accurate reference model
``model/blff_model.py``. Both are written from :doc:`specification` and
:doc:`interface` alone. The testbench drives the block's ports as the
converter blocks and the host do, and compares every drive word with the
model's, cycle for cycle, at the 12-cycle latency. The partition
``blff_harmonic`` is tested where it stands, as ``dut.u_harm0`` to
``dut.u_harm3`` of the same runs.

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
       word of a collision run, its window, and the partitions whose gain
       update takes effect at that output

Rebuild them with ``make cases``, which runs the generator and gives the
committed files byte for byte. For a build with another ``TRIG_WIDTH``, pass
``--width``. The generator checks its own plans. It fails when a timed write
would land within 60 samples of a trigger or of a table read of the same
word, when two collision windows overlap, and when the saturation run does
not reach every saturation.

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
``clk_reg`` cycles after the port sees the request, and a core-side access
within nine, which allows for a request raised just after ``reg_rst_n``
rises. The longest core-side access of the present RTL takes 7 cycles, in
run ``reset_reg``. Outside test mode it also fails when ``reg_ack`` or ``reg_rdata``
changes more than 5 ns after a rising edge of ``reg_clk``, or ``dac_data`` or
``dac_valid`` more than 5 ns after a rising edge of ``clk_out_east``, apart
from the clear of a reset. A watchdog ends a run after 2 ms of simulated
time.

A run passes when its last line is ``BENCH PASS``. On any error it prints
the first ten with cycle, sample, expected and received words, then
``BENCH FAIL`` and an ``$error``.

With ``+period_of=core`` the period given by ``+period_ns`` is taken as
``clk_core``'s and the reference runs three times slower. The partition's
design description uses this, because its first clock is ``clk``.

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
       ``STATUS`` bits 1 and 0, unused ``PLL_CTRL`` bits, eight unmapped
       addresses, every address bit and data bit of all five tables, and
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
     - Five ramps that set every harmonic number from 1 to 15, with one and
       then two harmonics disabled.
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
       49.0 dB.
   * - ``reset_core``
     - ``core_rst_n`` alone in mid-traffic, with a read in flight and then
       with a table write in flight. It checks the refused response, the
       refused bit, refusals while in reset and in the first ``clk_reg``
       cycle after the core reset ends, the reset values and kept tables
       afterwards, and traffic again.
   * - ``reset_reg``
     - ``reg_rst_n`` alone in mid-traffic, during a table write and during a
       read. The drive stream must continue unchanged, the interrupted access
       must end without a response, the table word must be whole, and the
       access in the first ``clk_reg`` cycle after the reset must be served.
   * - ``pll_lock``
     - Accesses before the PLL locks (refused for the core, served for
       ``PLL_CTRL``), lock loss by ``PLL_CTRL`` with a table write behind it,
       relock, then a reference stopped for 4 us with a table write in
       flight, then a change of the feedback divider to 2, after which the
       last stream runs at 50 MHz. Tables must be whole and the configuration
       at its reset values after each relock.
   * - ``collision``
     - Eighteen table writes that meet a port-1 read of their own word:
       prefetches of gain words and the load frame's read of breakpoint 1 of
       a gain or the frequency table. Each write is issued from 3 to 39
       samples ahead of the read, so that some meet the read slot. The drive
       stream must match the model with the old or with the new word, the
       same choice throughout the collision's window.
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

Every run passes in Verilator and in four-state simulation.

Not checked
-----------

- Harmonic number 0, which ``HARMONIC`` can store but the specification does
  not define.
- A trigger in the last six samples of a segment, where the continued
  increments of the old ramp would need the breakpoint of a cancelled
  prefetch. The model takes the word that the prefetch had read, and no run
  has this case.
- Which outcome of a collision the hardware chose in the read slot itself.
  The runs only show that every collision gave exactly the old or the new
  word.
- Scan shift, which the scan shift simulation covers.
- ``SEQ_STATUS`` in the load frame, whose snapshot time against the frame is
  not fixed.
