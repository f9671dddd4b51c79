Port-0 stations and local reset release
========================================

The routed top's whole sign-off (run ``top_routed``) failed ``electrical``
on these lines:

.. code-block:: none

   fail slew/func/ss_100C_1v60: 76 pins over; worst u_harm0/test_mode 1.266 ns (at most 0.5), rebuffer9/A 1.265 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 158 pins over; worst u_sram_gain1.u_macro/dout0[6] 72.93 fF (at most 27.56), u_sram_gain0.u_macro/dout0[15] 72.8 fF (at most 27.56)

The capacitance misses and the SRAM address slews had one cause in the RTL.
Five parallel port-0 buses, about 400 nets of address, write data, enable,
write enable and read data, ran from ``u_regs`` in the west region along the
rowless edge strips to SRAM pins up to 2 mm away, with no cell near the pins.
Rows in the strips gave repair a place for buffers, but then the core reset's
recovery path from the one synchronizer in the west region to the summer at
the east edge crossed the die through about 25 repeaters and moved by 2 ns
between placements (runs ``top_routed`` and ``top_read_data_bands``). This
justified an RTL change after the freeze at ``44fe4e8``.

Change
------

Each SRAM now has a ``blff_table_station`` in front of it (``u_station_freq``,
``u_station_gain0`` to ``u_station_gain3``), whose registers drive its port-0
pins and land its read data at the pins. The five buses are replaced by one
registered request ring and one result ring that run register port,
``u_station_gain0``, ``u_station_freq``, ``u_station_gain1``,
``u_station_gain3``, ``u_station_gain2`` and back, one register stage a hop.
The rule that keeps a table write off a port-1 read moved into the stations,
which see ``bp_read_next``. Each station and ``u_summer`` release the
asynchronous core reset through their own ``blff_reset_sync``. The
specification's Table access and Core reset distribution sections and the
interface's Access time and Where requests meet give the result.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL (``44fe4e8``)
     - Stations
   * - Nets from the west region to the SRAM port-0 pins
     - about 400
     - 48 to ``u_station_gain0``, 33 back from ``u_station_gain2``, and
       ``bp_read_next``
   * - Top's own cells, registers (synthesis)
     - 3,971, 1,135
     - 4,754, 1,777
   * - Synthesis estimate of the clk_core slack (path in ``u_accum`` in both)
     - +0.05 ns
     - +0.02 ns
   * - Table read, write at the port, simulated
     - about 4 ``clk_reg`` cycles
     - 9, and 8 or 9
   * - Longest wait of a write before port 0, seen with a monitor outside
       the bench in run ``collision``
     - not measured (in the register port)
     - 2 core cycles, at the station
   * - Testbench, twelve runs, Verilator and four-state simulation
     - all pass
     - all pass
   * - Coverage of the top's RTL, lines and branches (sign-off)
     - 99.3%, 99.2%
     - 100%, 99.4%
   * - Mutants caught, all and control (sign-off, bars 85% and 70%)
     - 29 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - ``make check-sram-pins``, ``make check-registers``,
       ``make check-reset-x`` on the new RTL and its synthesis
     - pass
     - pass

The function was judged with ``signoff run signoff/blff_top.toml --only
lock,design,bench,coverage,mutants --out build/rtl2/so_function2`` (all five
passed). Four new mutants survive, each explained in :doc:`../doc/verification`:
the abandoned-access mark, the reset of a station's read pipeline, the
second stage of a station's reset synchronizer, and the hold of a write,
which only the SRAM wrapper's assertion sees. The synthesis ran into
``build/rtl2/top``:

.. code-block:: none

   Note: [FLOW-040] 4754 cells, 1777 of them registers, area 2081238.5; the clock of 13.33 ns is met with 0.02 ns to spare, by an estimate of the layout

``check_sram_pins.py`` now also requires that every port-0 pin comes from a
register of the SRAM's own station and every port-1 pin from ``u_seq``. It
failed, as it should, on a copy of the synthesized top in which
``u_sram_gain1``'s ``addr0`` was taken from ``u_station_gain3``:

.. code-block:: none

   fail: u_sram_gain1.u_macro/addr0[0]: flop u_station_gain3.sram_addr[0]$_DFF_P_ lies outside u_station_gain1
   SRAM pin registers: FAIL (9)

Not yet run
-----------

No layout was built from this RTL, so the ``electrical`` figures, the
routed timing of the rings and of ``bp_read_next`` (one register stage over
up to 2.5 mm to ``u_station_gain1``), and the recovery paths inside each
station and the summer are still to be measured. The flow's placement
regions must put each station into rows in the edge strip in front of its
SRAM, and the region of the register port's table read registers
(``u_regs.g_landing*``) now matches nothing, since those registers moved
into the stations.

One ring
--------

The stations above were placed in rows in the edge strips, about 40 um
(14 rows) in front of each SRAM's port-0 pins, and overflowed the strips
horizontally (run ``top_station_trial``). At the first placement the north
strip's gcells were full from the SRAM edge to the die edge, with about 180
horizontal tracks used at ``u_station_gain0`` and ``u_station_gain1``, and
the global route overflowed by 646 tracks. Most of that came from the flow:
each station's logic followed the ring's next hop out of the strip, and the
register port's region pushed its port buffers into one strip row. Every
station also carried the request ring (48 nets) and the result ring (33 nets)
through its whole length, with the wires from its request registers to the
pin registers and from the ``dout0`` pins to the landing register and on to
the result registers. Once the flow held each station's logic with its
registers and the register port had no region, the two rings still
overflowed by 184 tracks in the middle channel, where the hop from
``u_station_gain1`` to ``u_station_gain3`` ran past the sample and phase
feeds. A trial of one ring, with neither pin nor landing registers, placed
with an overflow of 10 tracks.

Change
~~~~~~

The trial became the design, with its tests. One ring of 48 nets (valid,
write flag, one-hot select, address and data) runs register port,
``u_station_gain0``, ``u_station_freq``, ``u_station_gain1``,
``u_station_gain3``, ``u_station_gain2`` and back to the register port, one
register stage a hop. Each station registers every request that reaches it,
and those registers, without reset, drive its SRAM's address, write data and
write enable pins. The addressed station holds its request, issues it, and
sends it on with its valid raised again: a write once it is at the pins, a
read once ``dout0`` has been loaded into its data register. The register
port takes it back as the result, so the result ring is gone. The enable
register, the hold of a write on ``bp_read_next``, each station's
``blff_reset_sync`` and the register port's protocol, refusals and
``abandoned`` mark are kept. An assertion in the station fails when a
request reaches a station that holds one (:doc:`../doc/design_review`,
ST-10).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Two rings (``25a65ea``)
     - One ring
   * - Nets along each edge strip between stations
     - 81
     - 48
   * - Global route overflow at placement (run ``top_station_trial``)
     - 646 (t1), 184 with the station logic grouped (t3)
     - 10 (t2, trial RTL), 9 after the test inputs were repaired
   * - Placed top, cells with taps and buffers (run ``top_station_trial``)
     - 163,199 um2 (t3)
     - 141,040 um2 (t2, trial RTL)
   * - Top's own cells, registers (synthesis)
     - 4,754, 1,777
     - 4,177, 1,232
   * - Synthesis estimate of the clk_core slack
     - +0.02 ns
     - +0.03 ns
   * - Core edges from the launch registers to the acknowledge, read and
       write
     - 12, 9 plus the hold
     - 10, 8 plus the hold
   * - Table read, write at the port, simulated
     - 9, and 8 or 9 ``clk_reg`` cycles
     - 8 and 8
   * - Writes held one and two cycles at their station in run
       ``collision``, seen with a monitor outside the bench
     - 5 and 2
     - 5 and 2
   * - Testbench, twelve runs, Verilator with assertions and four-state
       simulation
     - all pass
     - all pass
   * - Coverage of the top's RTL, lines and branches (sign-off)
     - 100%, 99.4%
     - 100%, 99.6%
   * - Mutants caught, all and control (sign-off, bars 85% and 70%)
     - 27 of 30, 17 of 20
     - 29 of 30, 17 of 20

The synthesis ran into ``build/rtl3/top``:

.. code-block:: none

   Note: [FLOW-040] 4177 cells, 1232 of them registers, area 2070216.7; the clock of 13.33 ns is met with 0.03 ns to spare, by an estimate of the layout

The function was judged with ``signoff run signoff/blff_top.toml --only
lock,design,bench,coverage,mutants --out build/rtl3/so_function``:

.. code-block:: none

   PASS  bench        17 of 17 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 15 s
   PASS  mutants      2 of 2 items passed, 133 s

Four mutants survived, each explained in :doc:`../doc/verification`: a
fraction bit in the partition that no frame at the top can show, the
restart clear of the partition, the second stage of a station's reset
synchronizer, and ``read_landing`` of ``u_station_gain0`` never reset. The
twelve bench runs also pass in four-state simulation on the synthesized top
with the placed partition netlist. ``make check-sram-pins``,
``make check-registers``, ``make check-reset-x`` and the four-state reset
run on the synthesized top pass, and the committed cases equal the
regenerated ones.

``check_sram_pins.py`` now requires every port-0 pin to come from the
matching register of its own station, bit for bit (``addr0`` from
``request_address``, ``din0`` from ``request_data``, ``web0`` from
``request_write``, ``csb0`` from ``sram_en``). It failed, as it should, on
the synthesized top of the two rings, whose pins come from pin registers,
and on a copy of the new one with two address bits of ``u_sram_gain1``
swapped:

.. code-block:: none

   fail: u_sram_freq.u_macro/din0[31]: flop u_station_freq.sram_wdata[31]$_DFF_P_ is not u_station_freq.request_data[31]
   SRAM pin registers: FAIL (210)
   fail: u_sram_gain1.u_macro/addr0[1]: flop u_station_gain1.request_address[0]$_DFF_P_ is not u_station_gain1.request_address[1]
   fail: u_sram_gain1.u_macro/addr0[0]: flop u_station_gain1.request_address[1]$_DFF_P_ is not u_station_gain1.request_address[0]
   SRAM pin registers: FAIL (2)

Not run
~~~~~~~

When this record was written no layout was built from this RTL; run
``top_stations_routed`` later routed it and passed sign-off's electrical
group. The core reset's release was changed once more after a review of the
stations (:doc:`../doc/design_review`, SR-1): the stations' and the summer's
synchronizers now take the west region's released reset, not the
asynchronous one. The layout figures above come from the
trial RTL, which was never simulated and left the register port's result
input unconnected, so the placement, the routed timing of the ring's hops
and of the half-cycle path from ``dout0`` into each station's data register,
and the ``electrical`` group are still to be measured on this RTL. Sign-off's
gate-level simulation, equivalence and crossing checks were not run on it.
