Haapsalu-BLFF specification
============================

Haapsalu-BLFF is the multiharmonic beam-loading feedforward block of one
LLRF cavity controller. Every cycle of the core clock it takes one
14-bit wall-current sample, demodulates it at four programmable harmonics of
the revolution frequency, filters and decimates each harmonic by 16, applies a
scheduled complex gain, remodulates, and sums the four contributions into one
16-bit drive word. Every harmonic phase is a multiple of one revolution phase,
so the harmonics stay coherent through the frequency sweep. The core clock
is 75 MHz by default, and 100 MHz in a second speed grade for a faster ring
(Clocks, 100 MHz grade).

This document is the specification from which the RTL, the reference model
(``model/blff_model.py``) and the testbench are written. The ports, registers
and access rules are in :doc:`interface`. The floorplan and clock tree are in
:doc:`floorplan`.

Structure
---------

The top level ``blff_top`` holds four units, five SRAMs, the PLL and four
copies of the hardened partition ``blff_harmonic``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Job
   * - ``u_accum``
     - ``blff_phase_accum``
     - 32-bit revolution-phase accumulator, increment interpolated every cycle
       between two frequency breakpoints
   * - ``u_seq``
     - ``blff_sequencer``
     - schedule sequencer: frame strobe, segment count, fraction, SRAM port-1
       reads and breakpoint loads
   * - ``u_summer``
     - ``blff_drive_summer``
     - sum of the four contributions, saturated to 16 bits, and the count
       of clipped drive words (``DRIVE_STATUS``)
   * - ``u_regs``
     - ``blff_reg_port``
     - register port on ``clk_reg``, crossing into ``clk_core``, control and
       status registers, table accesses on the request ring
   * - ``u_station_freq``, ``u_station_gain0`` to ``u_station_gain3``
     - ``blff_table_station``
     - port 0 of one SRAM each, driven from the station's request
       registers, writes held off port-1 reads, the read word sent on along
       the ring
   * - ``u_harm0`` to ``u_harm3``
     - ``blff_harmonic``
     - one harmonic each
   * - ``u_sram_freq``, ``u_sram_gain0`` to ``u_sram_gain3``
     - ``blff_sram_512x32``, or ``blff_sram_256x32`` in ``blff_top_256``
     - frequency schedule and one gain schedule per harmonic, each port's
       clock gated by its enable
   * - ``u_pll``
     - ``blff_pll``
     - 25 MHz reference times the feedback divider, 3 by default and 4 in
       the 100 MHz grade

The block is built at two schedule depths (Schedule depth, below). The
sign-off level ``blff_top`` holds 512 breakpoints per schedule and
``blff_top_256`` holds 256. Both have the top module ``blff_top`` with the
same instances. Everything but the depth, the SRAM macro and the outline
(Outline, below) is the same at both.

The size parameter ``TRIG_WIDTH`` (written *W* below) is the width of the sine
and cosine values and of the multiplier operands that take them. It is a
constant of ``blff_pkg``, 18 in this release, and may be set from 14 to 18
without changing throughput or latency.

Number formats
--------------

All values are two's complement unless marked unsigned. ``a >>> k`` is an
arithmetic shift right (rounding towards minus infinity). ``sat_N(v)`` clamps
*v* to the signed *N*-bit range. Sums and differences are exact unless a width
is given, in which case they wrap modulo 2^width.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - sample *x*
     - signed 14 bits
   * - revolution phase *φ*, harmonic phase *θ*
     - unsigned 32 bits, one turn = 2^32
   * - frequency breakpoint *F*
     - unsigned 32 bits, the phase increment per cycle
   * - gain breakpoint
     - ``{Q[15:0], I[15:0]}``, each signed 16 bits, 1.0 = 0x4000
   * - fraction
     - unsigned 16 bits, 1.0 = 2^16
   * - harmonic number *h*
     - unsigned 4 bits, 1 to 15 (0 is stored and gives θ = 0)
   * - low-pass coefficient *k*
     - unsigned 16 bits, 1.0 = 2^16
   * - contribution
     - signed 18 bits
   * - drive word
     - signed 16 bits

With gain 1.0 a sinusoid of amplitude *A* sample units at the harmonic's
frequency comes out as a drive sinusoid of amplitude 4 *A* drive units, so a
full-scale sample maps to a full-scale drive word.

Sample timing and latency
-------------------------

Sample *n* is the word on ``adc_data`` at the rising edge of ``clk_core`` that
ends cycle *n*. The drive word *y_n* computed from sample *n* appears on
``dac_data`` in cycle *n* + 12, so it is the value the DAC interface block
captures at the edge that ends that cycle. ``dac_valid`` in cycle *n* + 12
equals ``adc_valid`` of sample *n*. While the core is in reset and for the
first 12 cycles after, ``dac_data`` and ``dac_valid`` are 0.

The 12 registers from the ADC pins to the DAC pins, outside the filter and
decimator, are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Where
     - Registers
   * - input register at the west pins
     - top
     - 1
   * - distribution register, one for all four partitions
     - top
     - 1
   * - partition input register
     - partition
     - 1
   * - demodulator multiply
     - partition
     - 2
   * - filter and decimator
     - partition
     - not counted
   * - gain rotation
     - partition
     - 2
   * - remodulator multiply and I/Q sum
     - partition
     - 2
   * - partition output register
     - partition
     - 1
   * - summer landing register
     - top
     - 1
   * - summer add and saturation, into the output register at the east pins
     - top
     - 1

The demodulated value *d_n* of sample *n* enters the filter in cycle *n* + 5.
The rotation reads the vector and gain in cycle *n* + 5, so the vector and gain
"used for *y_n*" below are the ones held in that cycle. The latency is fixed,
because the gain tables are calibrated against it. The four unused stages of
the 16-cycle limit are kept in reserve and are never spent on wiring.

Harmonic phase and sine generator
---------------------------------

The harmonic phase of sample *n* in a partition with harmonic number *h* is

.. math:: θ_n = (h · φ_n) \bmod 2^{32}

The coarse table holds 256 entries at 18 bits,
``T18[i] = round(131071 · sin(2π i / 256))`` (halves away from zero), and the
table used at width *W* is ``T[i] = (T18[i] + 2^(17−W)) >>> (18 − W)`` for
*W* < 18 and ``T18[i]`` for *W* = 18. ``rtl/blff_sine_table.sv`` is generated
from this formula by ``model/make_sine_table.py``.

With ``i = θ[31:24]`` and ``m = θ[23:12]`` (12 bits, unsigned),

.. code-block:: none

   e   = (m · 6434) >>> 10                 (6434 = round(2π · 1024))
   S   = T[i]
   C   = T[(i + 64) mod 256]
   sin = clamp_W(S + ((C · e) >>> 20))
   cos = clamp_W(C − ((S · e) >>> 20))

where ``clamp_W`` limits to ±(2^(W−1) − 1). This is the first-order correction
of the coarse value by the residual angle ``e / 2^20`` radians. The same
sine and cosine of θ_n serve the demodulator for sample *n* and the
remodulator for output *y_n*.

Demodulator
-----------

The sample is taken as 0 when ``adc_valid`` is low. Then

.. code-block:: none

   dI_n = (x_n · cos_n) >>> (W − 5)
   dQ_n = (x_n · (−sin_n)) >>> (W − 5)

each fits in 18 bits.

Filter and decimator
--------------------

Each channel (I and Q) has a third-order CIC decimator by 16 followed by four
first-order low-pass sections at the decimated rate (4.6875 MHz, or 6.25 MHz
in the 100 MHz grade).

CIC
  Integrators, 30 bits wide and wrapping, run on every sample:
  ``i1_k = i1_(k−1) + d_k``, ``i2_k = i2_(k−1) + i1_k``,
  ``i3_k = i3_(k−1) + i2_k``. At each frame boundary the value of ``i3``
  after the last sample of the frame is taken as ``D``, and three combs of
  delay 1 (in frames), also 30 bits and wrapping, give
  ``c1 = D − D_prev``, ``c2 = c1 − c1_prev``, ``c3 = c2 − c2_prev``. The
  low-pass input is ``u = c3 >>> 12`` (18 bits). Its gain at 0 Hz is exactly 1.

Low-pass
  Four sections in series, each with a 24-bit state *y* that carries six bits
  below the input's least significant bit. For each decimated sample, section 1
  takes ``in = u << 6`` and section *j* takes the new state of section *j* − 1:

  .. code-block:: none

     e = in − y                     (25 bits)
     y = y + ((e · k) >>> 16)

  The output vector is ``v = y4 >>> 6`` (18 bits per channel). The sections
  share one multiplier with the gain interpolation, time-shared over the
  16-cycle frame.

Response
  With the reset coefficient *k* = 0x2000 the combined response is −3 dB at
  43 kHz, and every input at 0.4 MHz or more from the harmonic is rejected by
  at least 49 dB, aliases included (−79 dB at 1 MHz). The revolution frequency
  range is 0.4 to 2.0 MHz, so every harmonic lies below 30 MHz, and the
  nearest neighbouring harmonic and the demodulation image (at 2 *h* f_rev)
  are both 0.4 MHz or more away. A smaller *k* narrows the passband and
  increases rejection. The figures are computed by
  ``model/blff_model.py --response`` at 75 MHz. In the 100 MHz grade they
  scale with the sample rate (Clocks, 100 MHz grade).

Gain and rotation
-----------------

A gain breakpoint pair *A* (earlier) and *B* (later) is interpolated once per
frame with that frame's fraction *f*:

.. code-block:: none

   gI = AI + (((BI − AI) · f) >>> 16)
   gQ = AQ + (((BQ − AQ) · f) >>> 16)

The rotated vector is

.. code-block:: none

   rI = sat_18((vI · gI − vQ · gQ) >>> 15)
   rQ = sat_18((vI · gQ + vQ · gI) >>> 15)

Remodulator and summer
----------------------

.. code-block:: none

   contribution_n = sat_18((rI · cos_n − rQ · sin_n) >>> (W − 1))   if enabled, else 0
   y_n            = sat_16(c0_n + c1_n + c2_n + c3_n)

where *r* is the rotated vector used for *y_n* and ``cos_n``, ``sin_n`` are
the harmonic's values for sample *n*.

Drive status
------------

From release 1.1 the summer counts the drive words that it clips, so that
you can see from the register port how often the drive saturates. The count
and two sticky flags stand in the core register ``DRIVE_STATUS`` at 0xA06.
Release 1.0.1 and earlier have no such register and read 0xA06 as 0.

.. list-table:: ``DRIVE_STATUS``, 0xA06, core, read, write 1 to clear, reset value 0
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``CLIP_COUNT``
     - the number of ``clk_core`` cycles in which the summer's output
       register took a clipped drive word (a sum above 32767 or below
       −32768), whether or not ``dac_valid`` is high; it holds at 0xFF_FFFF
       instead of wrapping
   * - 24
     - ``CLIP_HIGH``
     - sticky, set by a cycle clipped at +32767
   * - 25
     - ``CLIP_LOW``
     - sticky, set by a cycle clipped at −32768
   * - 31:26
     -
     - read as 0

The compare that saturates the sum also gives the count. A sum of exactly
32767 or −32768 is not clipped, although its word equals a limit. The output
register takes a word in every cycle, so the words of a load frame, of
cycles with ``adc_valid`` low and of the cycles between ramps count as well.

A write clears ``CLIP_COUNT`` when any of bits 23:0 is 1, ``CLIP_HIGH`` when
bit 24 is 1 and ``CLIP_LOW`` when bit 25 is 1, and keeps the other fields.
0xFFFF_FFFF clears all three, and a write of bits 31:26 alone changes
nothing.

Timing of an access
  Let *t* be the ``clk_core`` edge at which the core side takes the access,
  the same edge at which a write to ``CTRL`` stores its value. A write
  clears at edge *t* + 1. The word that the output register takes at that
  edge, which ``dac_data`` shows until the next edge, is the first one
  counted after the clear. It is counted after the clear is done, so if it
  is clipped the cleared field reads 1 and the flag of its direction is
  set. A read returns the register as it stands just before edge *t*, so it
  counts the words taken up to edge *t* − 1.

Finding *t* at the ports
  The port sees a request at the first rising edge of ``reg_clk`` with
  ``reg_req`` high, or at the third rising edge after ``reg_rst_n`` rises if
  that comes later. It passes the request on two ``reg_clk`` edges after it
  sees it, and *t* is the third rising edge of ``clk_core`` after that edge.
  ``clk_out_east`` shows the ``clk_core`` edges at the DAC pins, so a
  testbench can tell exactly which ``dac_data`` word is the first counted
  after a clear. In silicon each of the two synchronizers on the way may
  take one more cycle when its input changes at its clock edge, as
  :doc:`interface`, Access time, allows, and *t* then comes one or two
  ``clk_core`` cycles later.

Resets
  A core reset (``core_rst_n``, or the PLL's lock falling) clears
  ``DRIVE_STATUS`` at once with the summer's other registers. ``reg_rst_n``
  alone leaves it unchanged at the default PLL setting. In the 100 MHz
  grade ``reg_rst_n`` alone resets the core and so clears it (Resets).
  While the core is in reset an access to it is refused, as for every core
  register. The summer leaves reset two edges
  after the west region and six before the register port arms, so the first
  access that the port serves after a core reset finds the count running.

The counter and flags are registers of ``u_summer`` in the east region. The
register port decodes a write into three clear strobes (count, high, low)
and registers them in ``clk_core``, and the status returns through the core
read mux into the port's read data register. Both wires cross the die, about
2.5 mm, and each starts at a flop and has a whole cycle.

Frames, vector and gain updates
-------------------------------

While a schedule runs, frames are blocks of 16 samples that start at the ramp
start (below). A frame boundary at sample *b* (the first sample of a frame)
does three things in every partition:

1. it takes the CIC output of the 16 samples before *b* and starts the
   low-pass computation on it;
2. it computes the gain from the breakpoint pair and the fraction of the frame
   that starts at *b*, after any advance of the pair at *b*;
3. the new vector *v* and the new gain take effect together for outputs
   *y_n* with *n* ≥ *b* + 14, and stay until the next update.

Before the first ramp after a core reset there are no frame boundaries, and
vector and gain are 0, so every drive word is 0.

Schedule
--------

The frequency SRAM holds frequency breakpoints ``F[0..D−1]`` and gain SRAM *j*
holds gain breakpoints ``G_j[0..D−1]``, where *D* is the level's schedule
depth. Each segment lasts ``2^SEG_SHIFT`` samples (``SEG_SHIFT`` from 4 to
16), and the last breakpoint used is ``BP_LAST`` (1 to *D* − 1).

Trigger and ramp start
  A trigger is a sample *n_T* with ``adc_valid`` and ``adc_cycle_start``
  both high, unless the last valid sample before it since the core reset
  also had ``adc_cycle_start`` high (Held cycle start, below). The ramp
  starts at sample ``n_R = n_T + 16``. The 16 samples ``n_T`` to ``n_R − 1``
  form the load frame, in which the sequencer reads
  breakpoints 0 and 1 of all five SRAMs. A trigger in the load frame
  (``n_T < n < n_R``) is ignored, because the ramp-start phase leaves for the
  partitions before the load frame ends. A trigger in a running ramp, from
  ``n_R`` on, starts a new load frame in the same way. A trigger on the first
  sample of a ramp (``n = n_R``) lets that ramp's phase and configuration
  start, but no frame boundary lies at ``n_R`` then, so the partitions keep
  their filters and vector until the new ramp starts.

Configuration
  The values of ``CTRL``, ``HARMONIC``, ``SCHEDULE``, ``PHASE_START`` and
  ``LPF_COEF`` at the trigger are the working copies for the ramp that it
  starts. They take effect at ``n_R``: the harmonic number and enable apply to
  samples *n* ≥ *n_R*, the low-pass coefficient to every low-pass computation
  after the restart, and ``SEG_SHIFT`` and ``BP_LAST`` to the new ramp. A
  register write during a ramp changes nothing until the next trigger. A
  write is in the working copies when its edge *t* (Drive status) is no
  later than the edge that takes sample *n_T*, and otherwise waits for the
  next trigger.

Restart at ``n_R``
  In every partition the CIC integrators and combs, the low-pass states and
  the vector *v* are cleared, so that sample *n_R* is the first input of the
  filter. *v* = 0 is used for outputs from *n_R* until the first update.

Position
  For *n* ≥ *n_R*, with ``j = n − n_R``: the segment is
  ``s = j >> SEG_SHIFT``, the position ``p = j mod 2^SEG_SHIFT`` and the
  fraction ``frac_n = p << (16 − SEG_SHIFT)``. From ``s = BP_LAST`` on, the
  segment stays ``BP_LAST`` and the fraction is 0. A frame's fraction is
  ``frac`` of its first sample.

Breakpoint pair
  During segment *s* the pair is ``A = bp[s]``, ``B = bp[s + 1]``; from
  segment ``BP_LAST`` on it is ``A = bp[BP_LAST]`` with a fraction of 0, so
  the schedule holds its last value until the next trigger.

Frequency
  ``inc_n = F[s] + (((F[s+1] − F[s]) · frac_n) >>> 16)`` for *s* < ``BP_LAST``
  (the difference is signed 33 bits), and ``F[BP_LAST]`` after. The phase is
  ``φ_(n_R) = PHASE_START`` and ``φ_(n+1) = (φ_n + inc_n) mod 2^32``.

Phase in the load frame
  The increments of the previous ramp continue up to and including
  ``inc_(n_T+5)``. The increment then holds that value until ``n_R``. With no
  previous ramp since reset, the increment and phase are 0.

Vector and gain in the load frame
  No frame boundary lies in ``n_T ≤ b < n_R``. An update started by a boundary
  before *n_T* still takes effect at *b* + 14, so vector and gain are otherwise
  held through the load frame.

Prefetch
  The sequencer reads ``bp[s + 2]`` once in the last frame of segment *s*
  (when ``s + 2 ≤ BP_LAST``) into a holding register, and moves it into the
  pair at the next segment boundary. With ``SEG_SHIFT = 4`` segment 0 is one
  frame, and its prefetch of breakpoint 2 follows the load frame's reads of
  breakpoints 0 and 1. A trigger cancels a prefetch of the old ramp. None of
  this is visible at the ports, except through the rule on table writes in
  :doc:`interface`.

Schedule depth
~~~~~~~~~~~~~~

The depth *D* is one constant for each level, set by the include folder
that the level's design description names (``rtl/schedule_512`` or
``rtl/schedule_256``). The table addresses, the ``BP_LAST`` clamp, the
segment counter and the decode of the table windows all follow from it.

.. list-table::
   :header-rows: 1

   * - Item
     - ``blff_top``
     - ``blff_top_256``
   * - schedule words *D*, address bits
     - 512, 9
     - 256, 8
   * - SRAM macro
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``BP_LAST`` stored, reset value
     - 1 to 511, 511
     - 1 to 255, 255
   * - segment *s* and ``SEQ_STATUS`` segment field
     - 0 to 511, 9 bits
     - 0 to 255, 8 bits

``BP_LAST`` is written in ``SCHEDULE`` bits 24:16 at both depths. A written
value of 0 is stored as 1, and a value from *D* to 511 is stored as *D* − 1,
so a schedule written for 512 words runs on ``blff_top_256`` as far as its
tables reach instead of wrapping to a short ramp. The table windows and
their reads past the depth are in :doc:`interface`, Register map.

Held cycle start
~~~~~~~~~~~~~~~~

The converter interface block may hold ``adc_cycle_start`` high for more
than one sample, and only the rising edge of the level over valid samples is
a trigger. The register ``cs_last`` holds the cycle start of the last valid
sample. At every ``clk_core`` edge with ``adc_valid_q`` high it takes
``adc_cycle_start_q`` from the input register, and at every other edge it
holds.

.. code-block:: none

   trigger = adc_valid_q & adc_cycle_start_q & !cs_last

A level held high is therefore one trigger, at its first valid sample,
however long it lasts.

.. list-table:: Triggers by sequence of samples
   :header-rows: 1
   :widths: 50 50

   * - Samples at ``adc_valid`` and ``adc_cycle_start``
     - Outcome
   * - first valid sample with ``adc_cycle_start`` high after a core reset
     - trigger, because the core reset clears ``cs_last``
   * - valid sample with ``adc_cycle_start`` high after a valid sample with
       it low
     - trigger
   * - each later valid sample of a level held high
     - no trigger, sets ``START_HELD``
   * - ``adc_cycle_start`` high with ``adc_valid`` low
     - ignored, and ``cs_last`` holds
   * - two pulses separated only by samples with ``adc_valid`` low
     - one held level, whose second pulse is no trigger and sets
       ``START_HELD``

``START_HELD`` tells you that a valid sample has continued a held level since
the last load frame started, or since the core reset if no load frame has
started since. A valid sample with ``adc_cycle_start_q`` and ``cs_last`` both
high sets it. A trigger that starts a load frame clears it, at the edge at
which ``SEQ_STATUS`` bit 17 rises. A trigger ignored in a load frame leaves it
as it is. The set and the clear never come in the same cycle, because a sample
that sets ``START_HELD`` has ``cs_last`` high and is therefore no trigger.
``START_HELD`` is read as ``SEQ_STATUS`` bit 18 (:doc:`interface`, Register
map).

A core reset clears ``cs_last`` and ``START_HELD``, and both leave reset with
the input registers (``u_core_reset_sync``). ``reg_rst_n`` alone leaves them
unchanged at the default PLL setting, and clears them in the 100 MHz grade,
where it resets the core (Resets).

Table access
------------

The register port reaches port 0 of the five SRAMs through one registered
request ring, which passes a station in front of each SRAM and returns to
the register port. Each hop is one register stage. The order along the die
is the register port in the west region, then ``u_station_gain0``
(north-west), ``u_station_freq`` (north middle), ``u_station_gain1``
(north-east), ``u_station_gain3`` (south-east) and ``u_station_gain2``
(south-west), and from ``u_station_gain2`` back to the register port.

.. list-table:: Request ring, 48 nets a hop (47 in ``blff_top_256``)
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``request_valid``
     - an access is at this hop, for one cycle
   * - ``request_write``
     - the access is a write
   * - ``request_select[4:0]``
     - one-hot table select, bit 0 the frequency table and bit *j* + 1 gain
       table *j*
   * - ``request_address[8:0]``
     - word address (``[7:0]`` in ``blff_top_256``)
   * - ``request_data[31:0]``
     - the word to write, or the word read once a read is done

The register port launches a table access once, from registers, in the cycle
after its core side takes the request. A word past the schedule depth never
reaches the core side, so it never enters the ring. Every station loads each request that
reaches it into its request registers, which have no reset and drive its
SRAM's address, write data and write enable pins directly. A station passes a
request for another table on in the next cycle. The addressed station holds
its request and keeps it pending. In every pending cycle it issues the
access, unless the access is a write and ``bp_read_next`` is high. An issued
access sets the station's enable register, which also has no reset, so the
SRAM takes the access at the end of the next cycle.

The addressed station then sends the access on with ``request_valid`` raised
again. A write is sent on at the end of the cycle in which it is issued, as
the enable register is set. A read is sent on two cycles later. ``dout0``,
valid after the falling edge of the cycle after the pin cycle, is loaded
into the station's data register at the end of that cycle and goes on in
``request_data``. The stations after it pass the access on, and the register
port takes it as the result.

Only one table access is outstanding at a time. The next request reaches a
station only after the present one has come back to the register port, so
the request registers of every station hold their address, data and write
flag for the whole access.

``bp_read_next`` is a register output of ``u_seq`` that is high in the cycle
before every port-1 read of the five SRAMs, and also before a prefetch that a
trigger cancels. It is high in at most two consecutive cycles (a prefetch
request and the read of word 0 of a trigger one sample later), so a write
waits at most two cycles at its station.

The register port acknowledges a table access when it comes back along the
ring. Counted from the cycle in which its core side takes the request (the
launch registers load at the end of that cycle), the acknowledge rises 10
``clk_core`` edges later for a read, whichever the table, and 8 for a write
plus the cycles it waited. :doc:`interface` gives the access time at the
port.

Partition interface timing
--------------------------

The partitions are hardened macros, so the timing at their pins is fixed here.
The value at a partition's pins in cycle *n* + 2 belongs to sample *n*, except
``nco_phase``, which carries φ_n in cycle *n* − 3 (five cycles ahead), and
``sched_bp_data``.

.. list-table::
   :header-rows: 1

   * - Pin
     - Meaning
   * - ``smp_data``, ``smp_valid``
     - sample *n* and ``adc_valid`` in cycle *n* + 2
   * - ``nco_phase``
     - φ_n in cycle *n* − 3
   * - ``cfg_harmonic``, ``cfg_enable``
     - working copies, changing only in the cycle in which φ_(n_R) is on
       ``nco_phase``; the partition pipelines them with the phase
   * - ``cfg_lpf_coef``
     - working copy, stable from the cycle in which φ_(n_R) is on
       ``nco_phase``; the partition takes it at ``sched_restart``
   * - ``sched_frame``
     - high in cycle *b* + 2 for every frame boundary *b*
   * - ``sched_restart``
     - high with ``sched_frame`` at *b* = *n_R*
   * - ``sched_frac``
     - the frame's fraction, valid with ``sched_frame``
   * - ``sched_bp_load``
     - ``sched_bp_data`` holds a breakpoint in this cycle; it is loaded into
       the holding register *H*
   * - ``sched_advance``
     - the pair moves: ``A ← B``, ``B ← H``
   * - ``sched_bp_data``
     - straight from port 1 of the partition's gain SRAM; valid after the
       falling edge in a cycle with ``sched_bp_load`` high
   * - ``contrib_data``, ``contrib_valid``
     - contribution of sample *n* and its ``smp_valid`` in cycle *n* + 10

The sequencer never raises ``sched_bp_load`` and ``sched_advance`` in the same
cycle. An advance at a segment boundary comes with that boundary's
``sched_frame``. Any other advance (there are two in each load frame, after the
loads of breakpoints 0 and 1) comes at least four cycles after the last
``sched_frame``, so a partition may read *A*, *B* and the fraction in the
cycle of ``sched_frame`` and the three after.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Mode
   * - ``clk_core``
     - PLL output pin (``u_pll/clk_out``) at the top, port ``clk`` in a
       partition
     - 75 MHz (13.333 ns), or 100 MHz (10.0 ns) in the 100 MHz grade
     - ``func``, or ``func_fast`` in the 100 MHz grade
   * - ``clk_reg``
     - port ``reg_clk``
     - 25 MHz
     - ``func``, ``func_fast``
   * - ``clk_ref``
     - port ``pll_ref_clk``
     - 25 MHz
     - ``func``, ``func_fast``
   * - ``clk_scan``
     - port ``test_clk`` (port ``clk`` in a partition)
     - 20 MHz
     - ``scan_shift``, ``scan_capture``

The PLL multiplies ``pll_ref_clk`` by its feedback divider (reset value 3), so
``clk_core`` is 75 MHz by default and 100 MHz at divider 4. Its output
passes one ``blff_clock_mux`` at the PLL's east pins, which selects
``test_clk`` when ``test_mode`` is high. A second mux does the same for
``reg_clk``. ``clk_reg`` and ``clk_core`` are asynchronous.
``clk_core`` leaves the block again on ``clk_out_west`` and ``clk_out_east``,
tapped from the tree at the insertion delay of the port registers, so the
converter blocks launch and capture against the same phase as the budgets of
:doc:`interface` (see there for the figures).

The PLL's enable and divider come from ``PLL_CTRL`` in the ``clk_reg`` domain,
so the core never clocks its own PLL control. They are static while the PLL
runs, so the divider is changed only with the PLL disabled (100 MHz grade,
below). The lock output is asynchronous and is synchronized into ``clk_reg``
for ``STATUS``.

100 MHz grade
~~~~~~~~~~~~~

The block is built once and runs in either of two speed grades, which
differ only in the PLL's feedback divider. Both take the same 25 MHz
reference.

.. list-table::
   :header-rows: 1

   * - Grade
     - Divider
     - ``clk_core``
     - Timing mode
     - Revolution frequency
     - Highest harmonic frequency
   * - 75 MHz, the default
     - 3
     - 13.333 ns
     - ``func``
     - 0.4 to 2.0 MHz
     - below 30 MHz
   * - 100 MHz
     - 4
     - 10.0 ns
     - ``func_fast``
     - 0.533 to 2.667 MHz
     - below 40 MHz

The 100 MHz grade serves a faster ring, whose revolution frequency scales
with the sample rate. Every figure of this specification that counts in
cycles, or in fractions of the sample rate, therefore holds in the grade as
at 75 MHz. At the reset coefficient the filter's response is −3 dB at
about 58 kHz, and every input 0.533 MHz or more from the harmonic is
rejected by at least 49 dB, so the neighbouring harmonics and the image,
one revolution frequency or more away, are rejected as at 75 MHz. These are
the figures of ``model/blff_model.py --response`` scaled by 4/3. The pins
show the same values in both grades, ``clk_core`` cycle for cycle.

Because the divider and the enable must not change while the PLL runs, you
enter the grade with the PLL stopped and the core held in reset:

#. Hold ``core_rst_n`` low.
#. Write ``PLL_CTRL`` 0x0000_0300 (PLL disabled, divider 3).
#. Write ``PLL_CTRL`` 0x0000_0400 (divider 4, still disabled).
#. Write ``PLL_CTRL`` 0x0000_0401 (PLL enabled).
#. Poll ``STATUS`` until bit 0 (PLL locked) is set.
#. Release ``core_rst_n``.
#. Poll ``STATUS`` until bit 1 (core ready) is set, then write the tables
   and the configuration.

A single write from 0x0000_0301 to 0x0000_0401 is not allowed. It changes
three divider bits under a running PLL, which can see intermediate dividers
up to 7 while its lock is still high and clock the core faster than
100 MHz. Holding ``core_rst_n`` low keeps the core in reset after the lock
rises, so that it leaves reset only once you have seen the lock at divider
4. To return to 75 MHz, run the same sequence with 0x0000_0400, 0x0000_0300
and 0x0000_0301.

``reg_rst_n`` returns ``PLL_CTRL`` to its reset value, 0x0000_0301. A
``reg_rst_n`` alone in the 100 MHz grade therefore changes the divider from
4 to 3 under the running PLL. The lock falls and the core is reset while the
PLL is unlocked, the PLL locks again at 75 MHz, and the core then leaves
reset by itself at 75 MHz with every register at its reset value and the
tables kept. The converter clocks come back at 13.333 ns. To return to the
grade you must run the sequence above again. A grade that survives
``reg_rst_n`` is a change of function, left to a later release. This
outcome rests on the PLL dropping its lock at once when its divider
changes, which is an assumed figure of the PLL views (:doc:`pll`).

SRAM clocks
~~~~~~~~~~~

Each SRAM macro draws power on every edge of its clock pins, whether the
port is selected or not, while the workload accesses each port in about
0.3% of cycles (run ``power_breakdown``). ``blff_sram_512x32`` therefore
feeds each of the macro's two clock pins through a ``blff_clock_gate`` of
its own, opened by that port's enable.

.. list-table::
   :header-rows: 1

   * - Gate
     - Macro pin
     - Enable
     - Test enable
   * - ``u_port0_gate``
     - ``clk0``
     - ``p0_en``, the station's ``sram_en`` register
     - ``scan_en``
   * - ``u_port1_gate``
     - ``clk1``
     - ``p1_en``, the sequencer's ``bp_read_en`` register
     - ``scan_en``

Both enables are registers, and the macro's selects ``csb0`` and ``csb1``
are the same registers inverted, so the gate's enable has the same
one-cycle path as the select. The gate passes the whole clock pulse of
every cycle in which the port is enabled and no edge in any other cycle. A
read's word still appears after the falling edge of its pin cycle and is
taken at the end of the next cycle, as in Table access. While a port's
clock is stopped its outputs do not change.

The test enable is on ``scan_en``, as for every other clock gate. The
enables are not masked by ``test_mode``, because the block also carries
functional traffic on ``test_clk`` with ``test_mode`` high and ``scan_en``
low, and the SRAMs must then take their accesses as in ``func``. Test
describes what scan shift does to the tables.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``clk_core`` reaches every flop and SRAM clock pin at most 5.4 ns after the
PLL output pin, and the latest of these arrivals comes at most 0.8 ns after
the earliest, across both levels. An SRAM clock pin is counted at the
macro, behind its gate. Both are read at ss_100C_1v60 from
propagated arrivals on extracted wires, without derate, which stays in the
slack. The limits are shared as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - Insertion
     - Skew
   * - top, PLL output pin to a partition's clock pin
     - 3.0 ns
     -
   * - partition, clock pin to any of its flops
     - 2.0 ns
     - 0.25 ns
   * - top's own flops and SRAM clock pins
     -
     - 0.40 ns
   * - reserve
     - 0.4 ns
     - 0.275 ns

The top's tree pads each partition's clock pin so that the middle of the
partition's clock tree path, as its timing view gives it, arrives with the
middle of every other branch of the top. A partition's flops therefore lie
within the top's own window, or beyond its edge by at most half their own
skew, and the skew across both levels is at most 0.40 + 0.25 / 2 =
0.525 ns.

The top's share was 0.25 ns at first, with 0.15 ns for the offset between
the two levels and 0.15 ns in reserve. The top's branches are balanced on its
global routes, and after detailed routing they moved against each other by
up to about 0.15 ns, so the top's own skew came out at 0.259 to 0.287 ns on
three placements, while the partitions' flops lay inside it (run
``top_clock_trunk``). With the trunk's segments cut to about 1.1 mm for the
slew limit, three placements gave 0.258, 0.290 and 0.360 ns. The top's share
is therefore 0.40 ns and the offset has no share of its own.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Behaviour
   * - ``core_rst_n``
     - ``clk_core``
     - ``core_rst_n`` low or PLL lock low asserts the core reset at once,
       without a clock, because a stopped PLL gives no edges. The west region
       and the partitions are released two ``clk_core`` edges after both are
       high, the port-0 stations and the summer two edges after the west
       region (Core reset distribution, below).
   * - ``reg_rst_n``
     - ``clk_reg``
     - The register-port handshake, ``STATUS`` and ``PLL_CTRL``. Release is two
       ``clk_reg`` edges after it rises. ``PLL_CTRL`` returns to 0x0000_0301,
       the default setting, so this reset alone leaves the PLL running and
       the core undisturbed only while ``PLL_CTRL`` holds that value. In the
       100 MHz grade it changes the divider, and the core is reset while the
       PLL locks again at 75 MHz (Clocks, 100 MHz grade).

A core reset clears the core registers (``CTRL`` to ``DRIVE_STATUS``), the
schedule's counters, the phase, all filters, vector and gain, the valid
flags of the request ring, every table access held at a station, and the
output. The SRAM contents are kept. The breakpoint pairs and holding
registers have no reset, because every load frame loads both words of the
pair before the ramp uses them. Registers that drive SRAM address, data and
control pins have no reset, and every SRAM enable is cleared upstream of
them, so an asynchronous reset never changes an SRAM pin inside its setup
and hold window. The held address and data of the register port and the
ring's other registers have no reset either, since ``request_valid``, which
has one, qualifies them.

Core reset distribution
~~~~~~~~~~~~~~~~~~~~~~~

The core reset is formed once, in the west region, as ``core_rst_async_n``
(``core_rst_n`` and lock, the lock term masked in ``test_mode``).
``u_core_reset_sync`` releases it for the west region, and its output
``core_rst_sync_n`` is the reset input of the synchronizers in the five
port-0 stations and in the summer. The partitions take ``core_rst_async_n``
itself, each through a synchronizer of its own, and so does the register
port's core-ready flag.

.. list-table::
   :header-rows: 1

   * - Registers
     - Released by
     - Reset input
     - Release after the input rises
   * - input registers, distribution registers, ``u_seq``, ``u_accum``, the
       core side of ``u_regs`` (west region)
     - ``u_core_reset_sync``
     - ``core_rst_async_n``
     - 2 edges
   * - each of ``u_station_freq``, ``u_station_gain0`` to ``u_station_gain3``
     - its own ``u_reset_sync``
     - ``core_rst_sync_n``
     - 2 edges, so 2 edges after the west region
   * - ``u_summer``
     - its own ``u_reset_sync``
     - ``core_rst_sync_n``
     - 2 edges, so 2 edges after the west region
   * - each of ``u_harm0`` to ``u_harm3``
     - its own synchronizer, inside the partition
     - ``core_rst_async_n``
     - 2 edges, the same edge as the west region or one cycle apart

Every synchronizer clears both its flops as soon as its input falls, so the
reset still asserts at once and without a clock through two synchronizers in
a row. A pulse on ``core_rst_async_n`` that is too short to clear every flop
it reaches is decided by the flops of ``u_core_reset_sync`` alone. Either
they clear, and every station and the summer then stay in reset for at least
two cycles after the west region, or none of the top's own registers is
reset. A station can therefore never lose a table access to a reset that the
register port did not see, which would leave the port waiting for that
access until the next core reset. A pulse that clears only the core-ready
flag ends the access in flight with the refused response and resets nothing,
and the register port drops the access's result as it does after
``reg_rst_n``.

The units leave reset in a fixed order, and nothing depends on them leaving
together:

* The core side of the register port counts seven cycles after its release
  and arms at the eighth edge at the earliest, which is six edges after every
  station has left reset. The first table access reaches the ring one cycle
  after that, so no request ever reaches a station in reset. Each station
  asserts this in simulation.
* A station that is in reset holds no pending access, so ``bp_read_next``
  from the sequencer, which leaves reset two cycles earlier, changes nothing.
* The first sample taken after the release reaches the partitions' input
  registers two cycles after the input register leaves reset, when every
  partition is out of reset, and its contribution reaches the summer's
  landing register ten cycles after the input register leaves reset, eight
  after the summer. Until then the partitions and the summer hold or receive
  zeros.
* A unit that leaves reset early sees only the zeros and idle flags that the
  units still in reset give.

Recovery and removal
~~~~~~~~~~~~~~~~~~~~

Every path from a synchronizer's output to the reset pins that it drives is
timed as a ``clk_core`` recovery and removal path of one cycle (13.333 ns in
``func``, 10.0 ns in ``func_fast``).
They are these.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Extent
   * - ``u_core_reset_sync``
     - the west region's registers
     - local to the west region
   * - ``u_core_reset_sync``
     - the two flops of each station's and the summer's synchronizer
     - across the die, the longest to the summer in the east region and to
       ``u_station_gain1`` and ``u_station_gain3`` at the east end of the SRAM
       rows
   * - each station's synchronizer
     - that station's registers
     - local to the station, in the edge strip in front of its SRAM
   * - the summer's synchronizer
     - the output register and the landing registers of ``u_harm1`` and
       ``u_harm3``
     - local to the east region
   * - the summer's synchronizer
     - the landing registers of ``u_harm0`` and ``u_harm2``
     - to the north and south SRAM channels at the middle channel, about
       1.6 mm from the east region
   * - each partition's synchronizer
     - the partition's registers
     - inside the partition, timed by its own sign-off

The paths that cross the die have a whole cycle with nothing but buffers
after the synchronizer's output. Those from ``u_core_reset_sync`` end at two
flops in each unit. The summer's path to the far landing registers had
+7.65 ns of recovery slack at ss_100C_1v60 (run ``top_stations_routed``).

``core_rst_async_n`` itself is no recovery path. It reaches
``u_core_reset_sync``, the partitions' ``rst_n`` and the register port's
core-ready synchronizer, and only its delay is bounded. Its timing moves
nothing but the release edge of the west region and of each partition, by
one cycle at most. The delay of ``core_rst_n`` and of the PLL's lock is
bounded at 10 ns in ``func``. That bound equals the period at 100 MHz, so in
``func_fast`` the constraints bound both at 7.5 ns, and the west region and
every partition still leave reset on the same edge or one cycle apart.

Test
----

Full scan uses mux-D scan flops, stitched by location after placement. Each
partition has four chains, and the top has four of its own (one of them holds
only ``clk_reg`` flops), so the top has 20 chains:
``scan_in[4j+3:4j]`` and ``scan_out[4j+3:4j]`` serve ``u_harmj`` and bits 16
to 19 serve the top. In ``test_mode`` every clock is ``test_clk`` through the
two clock muxes, every ``blff_reset_sync`` passes its reset input straight
through and the lock term is masked, so shifting never drives a reset. The
tester holds ``core_rst_n`` and ``reg_rst_n`` high. Clock gates are
``sky130_fd_sc_hd__sdlclkp`` cells behind ``blff_clock_gate``, with
``scan_en`` on the test enable. In the RTL the scan outputs are tied low.

In shift the SRAM clocks run on every ``test_clk`` pulse, as every other
gated clock does. The macros' select, write, address and data pins are
driven by scan flops, so shifting can read and write the SRAMs at whatever
addresses the chains hold. The five tables are therefore undefined after a
scan test, and must be loaded through the register port before the next
trigger.

A capture cycle is one ``test_clk`` pulse with ``scan_en`` low, which clocks
the ``clk_core`` and the ``clk_reg`` flops alike. Every path between the two
domains is therefore timed for setup and hold in the ``scan_capture`` mode,
with the ports at the scan ports' 20 ns budgets (:doc:`integration`, Test).

Throughput
----------

One drive word leaves per cycle (1,000 per 1,000 cycles) and each harmonic's
gain is updated once per 16-cycle frame (62.5 per 1,000 cycles), with no
stall in any case.

Outline
-------

Each level is one rectangular macro, long west to east. Its starting
utilization is counted at the floorplan: in the partition as its synthesized
cells and taps over the core, and at the top as the top's own cells, taps,
SRAMs and PLL over the core less the four partitions (:doc:`floorplan`). The
partition starts at 50% and the top at 46%.

``blff_top`` has an outline of about 1.6:1. Its height is fixed by its rows,
south to north an edge strip, an SRAM row, an SRAM channel, two partitions
with the center channel between them, an SRAM channel, an SRAM row and an
edge strip, and its width by the north SRAM row and the regions beside it.

The outline of ``blff_top_256`` is a target of its own, derived from its
rows and the 46% target, because in its floorplan 46% and 1.6:1 can't both
hold. Its rows are those of ``blff_top`` with SRAM rows 397.50 um tall, which
fix a height of about 1,646 um. At 1.6:1 that height needs a die about
2,633 um wide (4.33 mm2), which fills only 33.7% and gives up most of the
area that the smaller SRAMs save, and at 1.5:1 a die 2,468 um wide fills
36.8%. A die of 1.6:1 at 46% (2,359 x 1,474 um) is shorter than the rows.
At 46% the SRAMs (953,563 um2), the PLL (25,200 um2) and about 85,000 um2 of
own cells and taps need about 2.31 mm2 of core less the partitions. With the
core margins this gives a die of about 2,116 x 1,646 um (3.48 mm2), about
1.29:1.

.. list-table::
   :header-rows: 1

   * - Limit
     - ``blff_top``
     - ``blff_top_256``
   * - outline
     - about 1.6:1
     - from the rows and 46%, about 1.29:1
   * - aspect, width over height
     - 1.5 to 1.7
     - 1.2 to 1.4
   * - die area
     - at most 4,556,000 um2
     - at most 3,530,000 um2
   * - starting utilization, and the layout check's band (unrounded)
     - 46%, 44.0% to 48.0%
     - 46%, 45.0% to 46.0%

The die-area limits are the die at 46% with 1% (``blff_top``) and 1.5%
(``blff_top_256``) for the power grid and the rounding of rows and columns
to their grids. At 3,530,000 um2 the derivative's rows fall to 45.0%, which
is the lower end of its utilization band. The die that the floorplan derives
for each level, and its measured utilization, are in :doc:`floorplan`.
