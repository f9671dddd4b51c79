Interface
=========

This page gives everything that is seen at the ports of ``blff_top``: the
ports and their timing, the register map, the register-port protocol, and
the outcome wherever two requests can meet on one address or resource. The
arithmetic and the schedule are in :doc:`specification`.

Ports
-----

The converter budgets count from the edge of the forwarded clock at its pin
(Converter clocks, below), and the other budgets from the mean clock arrival
at the block's registers. Every input is driven by ``sky130_fd_sc_hd__buf_4``
and every output loads 20 fF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Budget
   * - ``adc_data``, ``adc_valid``, ``adc_cycle_start``
     - in
     - 14, 1, 1
     - west
     - ``clk_out_west``
     - input 6.0 ns
   * - ``clk_out_west``
     - out
     - 1
     - west
     - ``clk_core`` (forwarded)
     -
   * - ``dac_data``, ``dac_valid``
     - out
     - 16, 1
     - east
     - ``clk_out_east``
     - output 5.3 ns
   * - ``clk_out_east``
     - out
     - 1
     - east
     - ``clk_core`` (forwarded)
     -
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - north
     - ``clk_reg``
     - input 20 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - north
     - ``clk_reg``
     - output 20 ns
   * - ``reg_clk``
     - in
     - 1
     - north
     - clock, 25 MHz
     -
   * - ``reg_rst_n``, ``core_rst_n``
     - in
     - 1 each
     - north
     - asynchronous, active low
     -
   * - ``pll_ref_clk``
     - in
     - 1
     - north
     - clock, 25 MHz
     -
   * - ``test_clk``
     - in
     - 1
     - south
     - clock, 20 MHz in ``scan_shift``
     -
   * - ``test_mode``
     - in
     - 1
     - south
     - static
     -
   * - ``scan_en``, ``scan_in``
     - in
     - 1, 20
     - south
     - ``clk_scan``
     - input 20 ns in ``scan_shift``
   * - ``scan_out``
     - out
     - 20
     - south
     - ``clk_scan``
     - output 20 ns in ``scan_shift``

Supplies: ``VDD`` and ``VSS`` (1.8 V core) enter as met5 pins at the west and
east ends of the met5 straps. ``VDD_PLL`` and ``VSS_PLL`` (1.8 V, PLL only,
3 mA) enter as met5 pins on the north edge above the PLL.

Converter clocks
~~~~~~~~~~~~~~~~

``clk_out_west`` and ``clk_out_east`` carry ``clk_core`` (``test_clk`` in test
mode). Each is tapped from the clock tree beside the port registers of its
edge. The ADC launches ``adc_data``, ``adc_valid`` and ``adc_cycle_start`` on
the rising edge of ``clk_out_west``, and the DAC captures ``dac_data`` and
``dac_valid`` on the rising edge of ``clk_out_east``. The 6.0 ns input and
5.3 ns output budgets count from these edges at the pins. The constraints
make each forwarded clock a generated clock on its port, so every timed path
of the two interfaces starts or ends at the pin's edge, and the tree's delay
to the pin is timed at each corner. Neither port is valid while the PLL is
unlocked, since ``clk_core`` then stops. In the 100 MHz grade the forwarded
clocks run at 10.0 ns and the budgets stay at 6.0 ns in and 5.3 ns out,
timed in the mode ``func_fast``.

Sign-off times both interfaces in this way, one corner at a time. The table
gives the worst slack over the ports of each interface at 75 MHz on the
routed top of run ``top_routed`` (run ``top_forwarded_clocks``).

.. list-table::
   :header-rows: 1

   * - Interface
     - Check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``adc_*`` into their port registers
     - setup
     - +3.772 ns
     - +5.314 ns
     - +5.892 ns
   * - ``adc_*`` into their port registers
     - hold
     - +1.410 ns
     - +0.725 ns
     - +0.448 ns
   * - ``dac_*`` from their port registers
     - setup
     - +6.160 ns
     - +6.890 ns
     - +7.155 ns
   * - ``dac_*`` from their port registers
     - hold
     - +0.638 ns
     - +0.280 ns
     - +0.154 ns

Converter interface
~~~~~~~~~~~~~~~~~~~

One sample is taken every cycle. ``adc_valid`` low makes the sample count as
0, and ``adc_cycle_start`` counts only together with ``adc_valid``. A trigger
starts the load frame and the ramp 16 samples later (:doc:`specification`,
Schedule). ``dac_data`` carries *y_n* in cycle *n* + 12 and ``dac_valid`` the
``adc_valid`` of sample *n*. Every input is taken in the first register behind
its pin and every output leaves a register.

A trigger is a valid sample with ``adc_cycle_start`` high, unless the last
valid sample before it, since the core reset, also had ``adc_cycle_start``
high. The converter interface block may therefore hold ``adc_cycle_start``
high for several samples, and the first valid sample with it high after a
core reset is a trigger. Samples with ``adc_valid`` low neither end nor start
a level, so two pulses separated only by such samples are one held level and
the second pulse is no trigger. Every valid sample after the first of a held
level sets ``SEQ_STATUS`` bit 18 (:doc:`specification`, Held cycle start).

Register port
-------------

The register port is a four-phase request/acknowledge port on ``clk_reg``.

1. The host raises ``reg_req`` with ``reg_addr``, ``reg_we`` and, for a write,
   ``reg_wdata`` stable. They must stay stable until ``reg_ack`` rises.
2. The block raises ``reg_ack`` when the access is done. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the second rising edge of ``reg_clk`` at
   which ``reg_req`` is low. The next request may start in the cycle after.

``reg_rdata`` is 0 when ``reg_ack`` is low and after every write. Addresses are
word addresses.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - 0x000 + k
     - frequency table
     - SRAM
     - read, write
     - kept
     - ``F[k]``, unsigned 32-bit increment per cycle
   * - 0x200 (j + 1) + k
     - gain table *j* (j = 0 to 3)
     - SRAM
     - read, write
     - kept
     - ``G_j[k]`` = ``{Q[15:0], I[15:0]}``
   * - 0xA00
     - ``CTRL``
     - core
     - read, write
     - 0
     - bits 3:0 enable of harmonics 3 to 0
   * - 0xA01
     - ``HARMONIC``
     - core
     - read, write
     - 0x4321
     - bits 4j+3:4j harmonic number of ``u_harmj``
   * - 0xA02
     - ``SCHEDULE``
     - core
     - read, write
     - 0x01FF_0010 (0x00FF_0010 in ``blff_top_256``)
     - bits 4:0 ``SEG_SHIFT``, bits 24:16 ``BP_LAST``
   * - 0xA03
     - ``PHASE_START``
     - core
     - read, write
     - 0
     - phase at the ramp start
   * - 0xA04
     - ``LPF_COEF``
     - core
     - read, write
     - 0x2000
     - bits 15:0 low-pass coefficient *k*
   * - 0xA05
     - ``SEQ_STATUS``
     - core
     - read
     - 0
     - bits 8:0 current segment (bit 8 reads 0 in ``blff_top_256``), bit 16 ramp running (also in the hold after the last breakpoint), bit 17 load frame.
       Bit 18 ``START_HELD``, set by a valid sample that continues a held
       ``adc_cycle_start`` and cleared by the next trigger that starts a
       load frame. In a load frame bit 16 and the segment read 0. Bits 31:19
       read as 0.
   * - 0xA06
     - ``DRIVE_STATUS``
     - core
     - read, write 1 to clear
     - 0
     - bits 23:0 ``CLIP_COUNT``, the ``clk_core`` cycles in which the
       summer's output register took a clipped drive word (sum above 32767
       or below −32768), ``dac_valid`` high or low, held at 0xFF_FFFF; bit 24
       ``CLIP_HIGH``, sticky, set by a cycle clipped at +32767; bit 25
       ``CLIP_LOW``, sticky, set by a cycle clipped at −32768. A write clears
       ``CLIP_COUNT`` when any of bits 23:0 is 1, ``CLIP_HIGH`` when bit 24 is
       1 and ``CLIP_LOW`` when bit 25 is 1, and keeps the other fields.
       From release 1.1.
   * - 0xA08
     - ``STATUS``
     - reg
     - read, write 1 to clear bit 2
     - 0
     - bit 0 PLL locked, bit 1 core ready, bit 2 refused (sticky)
   * - 0xA09
     - ``PLL_CTRL``
     - reg
     - read, write
     - 0x0000_0301
     - bit 0 PLL enable, bits 13:8 feedback divider, 3 for 75 MHz and 4 for
       the 100 MHz grade (PLL control, below). Dividers other than 3 and 4
       are not supported.

Unused bits read as 0 and ignore writes. ``SEG_SHIFT`` is stored clamped to 4
to 16 and ``BP_LAST`` to 1 to *D* − 1 (Schedule depth, below). Address 0xA07
and addresses from 0xA0A to 0xFFF read as 0, ignore writes and are
acknowledged normally. Release 1.1
adds ``DRIVE_STATUS`` at 0xA06, and release 1.0.1 and earlier read 0xA06 as 0
in the same way. ``SEQ_STATUS`` and ``DRIVE_STATUS`` are snapshots taken when
the read reaches the core. A ``SEQ_STATUS`` read whose core side takes it at
edge *t* (:doc:`specification`, Drive status) shows the state after sample
*t* − 2. Which drive words a ``DRIVE_STATUS`` clear or read
takes in, counted in ``clk_core`` edges from the ports, is given in
:doc:`specification`, Drive status.

``SEQ_STATUS`` bit 18 is taken in the same snapshot as bits 17:16.

Schedule depth
~~~~~~~~~~~~~~

Each table has a window of 0x200 words at the same base in both levels, and
*k* runs from 0 to *D* − 1, where *D* is the level's schedule depth
(:doc:`specification`, Schedule depth). In ``blff_top_256`` words 256 to 511
of every window are unmapped. They read as 0, ignore writes and are
acknowledged as an unmapped address is, in two ``clk_reg`` cycles and never
refused. A write there leaves word *k* − 256 unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - ``blff_top``
     - ``blff_top_256``
   * - table words *k* in each window
     - 0 to 511
     - 0 to 255, with 256 to 511 unmapped
   * - ``BP_LAST`` (``SCHEDULE`` bits 24:16) written 0
     - stores 1
     - stores 1
   * - ``BP_LAST`` written 256 to 511
     - stores the value
     - stores 255
   * - ``BP_LAST`` reset value
     - 511
     - 255
   * - ``SCHEDULE`` bit 24 on a read
     - bit 8 of ``BP_LAST``
     - 0
   * - ``SEQ_STATUS`` segment
     - bits 8:0
     - bits 7:0, bit 8 reads 0

Access time
~~~~~~~~~~~

Access times count ``clk_reg`` cycles from the edge at which the port takes
``reg_req`` in to the edge at which ``reg_ack`` rises. An access to a ``reg``
register, and every refused access, takes two. Accesses to the tables and
to ``core`` registers cross into ``clk_core`` through two-flop synchronizers
on the request and back on the acknowledge, with address and data held
stable while they cross. A table access then travels the request ring
through its station and on back to the register port (:doc:`specification`,
Table access).

.. list-table::
   :header-rows: 1

   * - Access
     - Core cycles from the core side taking the request to its acknowledge
     - ``clk_reg`` cycles
   * - ``STATUS``, ``PLL_CTRL``, unmapped addresses and table words past
       the depth, refused accesses
     - none
     - 2
   * - ``CTRL`` to ``DRIVE_STATUS``
     - 1
     - 5 or 6
   * - table write
     - 8, plus up to 2 while it waits at its station
     - 7 to 9
   * - table read
     - 10
     - 8 or 9

The spread comes from the phase of ``clk_reg`` against ``clk_core``, and from
the small difference between ``reg_clk`` and a third (a quarter in the
100 MHz grade) of ``clk_core``. A
synchronizer whose input changes at its clock edge may take one more cycle
in silicon, so allow up to two ``clk_reg`` cycles more than the table gives.
A request raised before the third ``clk_reg`` edge after ``reg_rst_n`` rises
is taken at that edge, which adds up to two cycles to the first access after
the reset. The table's ``clk_reg`` cycles are those of the 75 MHz grade. In
the 100 MHz grade the core-side part of an access is shorter and the rest is
unchanged, so no access takes more ``clk_reg`` cycles.

Refused accesses
~~~~~~~~~~~~~~~~

No access reaches logic that is in reset. While the core is in reset (which
includes the whole time the PLL is unlocked or disabled), an access to the
tables or to a ``core`` register is refused: it is acknowledged at once
without being performed, a read returns 0, and ``STATUS`` bit 2 is set. The
host can read ``STATUS`` bit 1 to learn whether the core is ready.

PLL control
~~~~~~~~~~~

``PLL_CTRL`` drives the PLL's enable and feedback divider, which must stay
static while the PLL runs. From the 25 MHz reference the block runs at
75 MHz with the reset value, divider 3, and at 100 MHz with divider 4. A
core clock faster than 100 MHz is not supported. Disabling the PLL or
changing its divider drops the lock, and the core is in reset until the
lock rises again. Change the divider only while the PLL is disabled. The
host enters the 100 MHz grade in these steps, each a register access or a
port level.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Step
     - Host
     - Block
   * - 1
     - ``core_rst_n`` low
     - The core is reset. ``STATUS`` bit 1 clears, and core-side accesses
       are refused.
   * - 2
     - ``PLL_CTRL`` write 0x0000_0300
     - The PLL stops and ``STATUS`` bit 0 clears.
   * - 3
     - ``PLL_CTRL`` write 0x0000_0400
     - The divider is 4, with the PLL still stopped.
   * - 4
     - ``PLL_CTRL`` write 0x0000_0401
     - The PLL starts at divider 4.
   * - 5
     - ``STATUS`` reads until bit 0 is set
     - The PLL is locked at 100 MHz. The core stays in reset, because
       ``core_rst_n`` is low.
   * - 6
     - ``core_rst_n`` high
     - The core leaves reset at 100 MHz.
   * - 7
     - ``STATUS`` reads until bit 1 is set
     - The core is ready. Write the tables and the configuration.

One write from 0x0000_0301 to 0x0000_0401 would change three divider bits
under the running PLL, which is not allowed. To return to 75 MHz, take the
same steps with 0x0000_0400, 0x0000_0300 and 0x0000_0301.

``reg_rst_n`` returns ``PLL_CTRL`` to 0x0000_0301. At the reset value it
changes nothing at the PLL. In the 100 MHz grade it moves the divider from
4 to 3 under the running PLL, so the lock falls and the core is reset while
the PLL locks again at 75 MHz. The core then leaves reset at 75 MHz by
itself, and you must take the steps above again to return to the grade
(Where requests meet). A grade that survives ``reg_rst_n`` is not part of
this release.

Where requests meet
-------------------

Port 0 of each SRAM is driven by its station, and port 1 by the sequencer.
Each port's clock runs only in the cycles in which that port is accessed,
which changes nothing that is seen at the ports (:doc:`specification`, SRAM
clocks). A table write reaches the SRAM pins only in a cycle in which port 1
of that SRAM does not read: the station holds a write in every cycle in which
``bp_read_next`` is high and issues it in the first cycle in which it is low.
Reads of both ports may meet, on one address or two, and each returns the
stored word.

Table accesses never meet each other. The register port launches one only
after the one before has come back along the ring, so a station receives a
request only while it holds none, and its pins keep one access's address,
data and write flag from the cycle the access arrives until the next access
passes. This includes an access abandoned by ``reg_rst_n`` (below), which
the next one waits for.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Table write against a port-1 read of the same SRAM (a prefetch, or a
       load-frame read of word 0 or 1), on the same address or another
     - A read never meets a write. A port-1 read in the cycle after the
       write reached its station, or in a cycle after that in which the write
       still waits, returns the old word. A later read returns the new word.
       The write waits at most two core cycles.
   * - Trigger one sample after a prefetch request
     - The prefetch is cancelled, but the request and the trigger's read of
       word 0 hold a waiting write for two cycles, the most it can wait.
   * - Table write acknowledged before a port-1 read of its word
     - The read returns the new word. A write is issued to the pins before
       its station sends it on towards the register port.
   * - Table write in flight during a port-1 read of its word
     - The read returns exactly the old or the new word, as the first row
       gives. Which one depends on the phase of ``clk_reg``.
   * - Trigger during a prefetch, or a prefetch read already issued
     - The prefetch is cancelled. Its word never enters the pair. The load
       frame reads breakpoints 0 and 1 as usual.
   * - Trigger during a load frame
     - Ignored. The ramp starts 16 samples after the first trigger. The
       ignored trigger leaves ``SEQ_STATUS`` bit 18 as it is.
   * - Trigger during a running ramp, its first sample included
     - A new load frame starts at the new trigger, as in Schedule, and the
       trigger clears ``SEQ_STATUS`` bit 18.
   * - ``adc_cycle_start`` held high over several valid samples
     - Only the first valid sample of the level is a trigger, and each
       later one sets ``SEQ_STATUS`` bit 18.
   * - Set and clear of ``SEQ_STATUS`` bit 18 by one sample
     - Never happen together. A sample that sets the bit follows a valid
       sample with ``adc_cycle_start`` high, and a trigger follows one with
       it low, or no valid sample since the core reset.
   * - Register write to ``CTRL`` to ``LPF_COEF`` during a ramp or a load frame
     - Stored at once, read back at once, used from the next trigger on.
   * - ``DRIVE_STATUS`` write whose clear takes effect at the edge at which
       the summer takes a clipped word
     - The clear is done first and the word is then counted, so the
       cleared field reads 1 and the word's flag is set. The word is the
       one taken at edge *t* + 1 (:doc:`specification`, Drive status).
   * - ``DRIVE_STATUS`` read while words clip
     - The count up to the word taken at edge *t* − 1. Later words count
       towards the next read.
   * - Access while the core is in reset
     - Refused, as above. A refused table access never reaches the request
       ring.
   * - Core reset (``core_rst_n`` or lock loss) during a core-side access
     - The access ends with the refused response (read data 0, ``STATUS`` bit
       2 set), whether or not the core performed it first. ``reg_ack`` rises
       at the second rising edge of ``reg_clk`` after the reset asserts, or
       at the third if the reset asserts before the port has taken
       ``reg_req`` in. A reset that asserts within the last ``clk_reg`` cycle
       before the edge at which ``reg_ack`` rises comes too late to refuse
       the access, which ends normally, and a read returns the word that the
       core read before the reset. Read data from a core that reset earlier
       in the access is never returned. In silicon the flop that takes core
       ready into ``clk_reg`` may take one more cycle when the reset asserts
       at its clock edge, which moves each of these edges one cycle later.
   * - Core reset with a table access on its way to its station, held
       there, or on its way back to the register port
     - The ring's valid flags and the held access are cleared at once. An
       access that its station had issued is taken by the SRAM at the next
       clock edge, whole, with its own address and data, and a read word is
       not sent on. A write not yet issued is dropped. The SRAM keeps every
       other word. The access is refused as above.
   * - Core reset, or ``reg_rst_n`` alone, while ``DRIVE_STATUS`` counts
     - A core reset clears it at once. ``reg_rst_n`` alone at the default
       PLL setting leaves it unchanged, and it goes on counting. In the
       100 MHz grade ``reg_rst_n`` alone resets the core, which clears it.
   * - ``reg_rst_n`` during an access
     - ``reg_ack`` falls at once and the access ends without a response. A
       table or core write that had crossed is performed whole or not at all,
       never with other address or data. A table access already on the
       request ring is completed, and its result is dropped, so it never
       answers the next request. The next table access starts after it. The
       host starts again after the reset. In the 100 MHz grade the core is
       reset as well, as the next row gives.
   * - ``reg_rst_n`` alone in the 100 MHz grade, in mid-traffic or during an
       access
     - ``PLL_CTRL`` returns to 0x0000_0301, the divider changes under the
       running PLL and the lock falls. The core is reset at once, as for a
       lock loss. An access in flight ends without a response, as in the
       row above, and a table write in flight is performed whole or not at
       all. ``STATUS`` bits 0 and 1 read 0, and core-side accesses are
       refused, until the PLL has locked again at 75 MHz and the core is
       ready. The core then runs at 75 MHz with its configuration at its
       reset values and the tables kept, until the host enters the grade
       again (PLL control).
   * - ``SEQ_STATUS`` read while a table read abandoned by ``reg_rst_n`` is
       still on the request ring
     - The core side takes the read only after the abandoned read has come
       back, and the returned word is dropped, as in the row above. The
       read returns the ``SEQ_STATUS`` snapshot, bit 18 included.
   * - First access after ``reg_rst_n`` rises
     - The port takes requests from the third ``clk_reg`` edge after the rise.
       A request raised earlier is held by the host (four-phase) and is served
       then.
   * - First access after the core reset ends
     - Core ready reaches ``STATUS`` about five ``clk_reg`` cycles after the
       core leaves reset. A core-side access that starts before it is
       refused, and a refused table write leaves the table unchanged. Poll
       ``STATUS`` bit 1. By the time core ready is set, every station has
       left reset.
   * - Lock loss and relock with a table write pending
     - The write is refused or performed whole, as for a core reset. After
       relock the core starts from reset: configuration is at its reset
       values and the next trigger starts a ramp.
   * - ``PLL_CTRL`` write
     - Performed in the ``clk_reg`` domain. Disabling the PLL or changing its
       divider drops lock, which resets the core. The divider is changed
       only while the PLL is disabled (PLL control).
   * - Scan shift (``scan_en`` high) with the tables loaded
     - The SRAM clocks run in every shift cycle, and the chains drive the
       SRAMs' select, write, address and data pins, so any word of any
       table may be overwritten. After a scan test, load all five tables
       through the register port before the next trigger.
   * - Table access or ramp with ``test_mode`` high and ``scan_en`` low
     - Performed as in ``func``, on ``test_clk``. Each SRAM port's clock
       runs in the cycles of its own accesses, whatever ``test_mode`` is.
       Both resets are released at once, so the port takes a request from
       the first ``test_clk`` edge after ``reg_rst_n`` rises, and the first
       sample is taken at the first edge after ``core_rst_n`` rises.
