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
