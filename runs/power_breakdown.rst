Power breakdown of both levels on the workload
==============================================

Release 1.6's breakdown is recorded in ``runs/power_breakdown_1_6.rst``.

This run breaks the power of the routed partition and of the routed top
down on the workload run of the top testbench (``tb/blff_tb.sv``,
``+test=workload``) at tt_025C_1v80, as the base for the power recovery that
follows release 1.5. The partition is release 1.3's routed partition, which
release 1.5 keeps (``blff_harmonic.def`` SHA-256 ``478a2254bdd2148d...``). The
top is the final top of release 1.5 (``blff_top.def`` SHA-256
``d71dd61ee21f320c...``), routed with the setup repair after the clock tree
aimed at 2.0 ns (commit ``857fb9c``). Sign-off passed it (SIGNOFF PASS) with
a power figure of 88.6525 mW, the value in ``runs/signoff.csv``.

The figures come from ``make power-breakdown`` at commit ``4cc7546``, run in
the working build on the layouts and sign-off reports as the flows left
them. Its folder is ``build/power``. The tables below are condensed from
``build/power/breakdown.rst``, which ``scripts/power_breakdown.py`` writes.

Commands
--------

.. code-block:: none

   make power-breakdown
   make power-breakdown-bad

The target reads ``build/harmonic``, ``build/top`` and
``build/signoff/<level>/report.json`` and writes ``build/power``. To break
down another layout beside it, set ``POWER`` to another folder and
``POWER_HARMONIC_BUILD``, ``POWER_TOP_BUILD``, ``POWER_SIGNOFF_HARMONIC`` and
``POWER_SIGNOFF_TOP`` to its builds and reports. While a top has no sign-off
report, give ``POWER_SIGNOFF_TOP=`` and the comparison says so. The target
runs whole each time and stops where a file is missing. Its runs at commit
``23dc140`` took 5 to 6 min on 4 cores, most of it the netlist run.

How the figures are made
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Made by
     - Tool
   * - Activity of every cell pin
     - Workload run of the routed netlists of both levels (the top's netlist
       with the partition's netlist in all four copies, the kit's cell
       models, the SRAM and PLL models), written as SAIF over the whole run
     - the simulator, compiled run (``tools/power.mk``)
   * - Open cycles of each clock gate, accesses of each SRAM port
     - Workload run of the RTL with ``scripts/power_probe.sv`` bound into
       ``blff_clock_gate`` and ``blff_sram_512x32``, counting at each
       rising clock edge
     - the simulator, four-state run
   * - Parasitics
     - Extraction of each routed DEF with the kit's nominal rules
     - the router
   * - Power of each instance
     - ``report_power`` in ``func`` with the clocks propagated through the
       built tree (``scripts/power_level.tcl``), once per partition copy
       (SAIF scope ``blff_tb/dut/u_harmN``) and once for the top
     - the router's timer
   * - Groups, units, rates, checks
     - ``scripts/power_breakdown.py``
     - Python
   * - Sign-off's figure
     - the ``power`` check of ``signoff run``
     - the sign-off command

The netlist run passed the bench (BENCH PASS, 12,944 ``clk_core`` cycles
over 172,641 ns, 1000 drive words per kcycle). The RTL run counted 12,941
cycles. Every figure is an average over the whole run, as sign-off's is,
so the 117 us of table loading before the 4,168-sample stream count with
the stream.

Of the 56,849 cell pins of each partition copy, 55,760 take their activity
from the SAIF and 961 take their clock's own rate, since the timer gives an
ungated clock pin the rate of its clock ahead of any annotation (the
simulated rate is the same, 1.5e8 transitions per second). The 128 left are
antenna diode pins, which the simulated netlist does not hold and which
draw nothing of their own. At the top 41,321 of 41,384 pins come from the
SAIF, 9 from the clock and 54 are diode pins. Every driven net of both
levels is annotated (99.77% and 99.87% of pins).

``report_power`` counts a flop whole as sequential. To take its clock pin
apart, the script removes the clocks, so that every pin keeps the simulated
rate (the partition's total moves by 0.02%, the top's by less), reports the
flops, sets their clock pins still and reports them again. The difference
is the power that the clock pins draw. The clock network is every cell with
a clock on an output (tree buffers, inverters, clock muxes and clock gates)
and the flops' clock pins. The cells that the timer puts into its clock,
sequential and combinational groups match the script's own within 0.2%,
and the parts of every table sum to the tool's total within 0.1%.

Partition by group
------------------

.. list-table:: u_harm0, the copy that sign-off measures (mW)
   :header-rows: 1

   * - Group
     - Power
     - Share
   * - Clock tree buffers, inverters and muxes
     - 1.949
     - 26.9%
   * - Clock gates (8)
     - 0.019
     - 0.3%
   * - Flop clock pins (1,595 flops)
     - 3.041
     - 42.0%
   * - **Clock network**
     - **5.008**
     - **69.1%**
   * - Registers, clock pins aside
     - 0.405
     - 5.6%
   * - Combinational logic
     - 1.834
     - 25.3%
   * - Total
     - 7.247
     - 100%

The copies differ by their harmonic number: 7.247, 7.308, 7.409 and
7.427 mW for ``u_harm0`` to ``u_harm3``, with the clock network within
0.015 mW of each other and the difference in registers and logic.

Top by group and unit
---------------------

.. list-table:: Top (mW)
   :header-rows: 1

   * - Part
     - Power
     - Source
   * - Clock trunk and tree buffers, inverters and muxes
     - 4.763
     - tool
   * - Clock gates (18)
     - 0.038
     - tool
   * - Flop clock pins
     - 2.503
     - tool
   * - **Clock network of the top's own cells**
     - **7.304**
     - tool
   * - Registers, clock pins aside
     - 0.079
     - tool
   * - Combinational logic
     - 1.506
     - tool
   * - **Top's own cells**
     - **8.890**
     - tool
   * - Nets of the top driven by the partitions
     - 0.089
     - tool
   * - SRAMs by their typical Liberty (5 x 4.159)
     - 20.795
     - estimate
   * - SRAMs at the limits' 5 mW each
     - 25.000
     - estimate
   * - PLL by its Liberty, and at the limits' 5.4 mW
     - 0.002, 5.400
     - estimate
   * - Partitions, each copy on its own activity
     - 29.391
     - tool
   * - **Total**
     - **89.567**
     - estimate

.. list-table:: Top's own cells by unit (mW)
   :header-rows: 1

   * - Unit
     - Power
     - Of which clock gates, tree cells and flop clock pins
   * - Sequencer (``u_seq``)
     - 0.361
     - 0.317
   * - Accumulator (``u_accum``)
     - 1.592
     - 1.028
   * - Summer (``u_summer``)
     - 0.686
     - 0.429
   * - Register port (``u_regs``)
     - 0.175
     - 0.127
   * - Table stations ``u_station_freq``, ``_gain0`` to ``_gain3``
     - 0.044, 0.037, 0.044, 0.049, 0.055
     - 0.031, 0.031, 0.032, 0.031, 0.031
   * - Clock trunk and tree
     - 4.763
     - 4.763
   * - Spare cells (816 in 51 groups)
     - 0.357
     - 0.357
   * - Bus repeaters (``broadcast_buffer*``, ``east_feed_repeater*``)
     - 0.473
     - 0
   * - Rest: input and output stages, reset synchronizers, clock mux, ties
     - 0.255
     - 0.127
   * - Total
     - 8.890
     -

A cell named after a unit (``u_accum.*``) counts with it. A cell that
synthesis or repair named (``_03780_``, ``rebuffer106``, ``hold12``) counts
with the unit that most of its loads belong to, or else most of its drivers.
That places 1.03 mW of the 8.89 mW, so the unit figures are estimates to
that extent. The tree cells of the trunk and taps are one row, and the
clock gates stay with their units.

Clock gates and SRAM ports
--------------------------

The fraction of cycles in which each gate passes its clock is counted on
the RTL and, as gated-clock transitions over clock transitions, on the
netlists. The two agree within 0.02 percentage points for all 50 gates, and
the check stops at a difference of one point. The four partition copies give the same fractions.

.. list-table:: Clock gates open on the workload
   :header-rows: 1

   * - Gate
     - Clock cycles
     - Open
   * - ``u_harmN.u_frame_mac.u_frame_gate``
     - 12,941
     - 31.97%
   * - ``u_harmN.u_frame_mac.u_comb_gate``, ``u_harmN.u_rotator.u_rotation_gate``
     - 12,941
     - 4.00%
   * - ``u_harmN.u_fraction_gate``, ``u_harmN.u_frame_mac.u_vector_gate``
     - 12,941
     - 2.00%
   * - ``u_harmN.u_hold_gate``, ``u_harmN.u_pair_gate``
     - 12,941
     - 0.32%
   * - ``u_harmN.u_coefficient_gate``
     - 12,941
     - 0.01%
   * - ``u_accum.u_pair_gate``
     - 12,941
     - 1.80%
   * - ``u_accum.u_hold_gate``
     - 12,941
     - 0.32%
   * - ``u_regs.u_hold_gate`` (``clk_reg``)
     - 4,315
     - 5.28%
   * - ``u_regs.u_request_gate``, ``u_regs.u_rdata_gate``, and
       ``u_request_gate`` and ``u_data_gate`` of each table station
     - 12,941
     - 1.66%
   * - ``u_regs.u_register_gate``
     - 12,941
     - 1.51%
   * - ``u_seq.u_work_gate``, ``u_seq.u_cfg_gate``
     - 12,941
     - 1.48%

.. list-table:: SRAM accesses per clk_core cycle, each of the five SRAMs
   :header-rows: 1

   * - Port
     - Accesses in 12,941 cycles
     - Per cycle
   * - Port 0 reads
     - 0
     - 0
   * - Port 0 writes
     - 43
     - 0.00332
   * - Port 1 reads
     - 41
     - 0.00317

All five SRAMs see the same counts: the workload writes 43 words into each
through the register port and the sequencer reads 41 breakpoints, one per
segment, from all five at once.

The clock network draws 69% of the partition and 82% of the top's own
cells. No gate is open more than 32% of cycles, so most of that power is
drawn by the tree above the gates and by flops that no gate feeds, which
are clocked every cycle. The SRAMs' typical Liberty draws 4.16 mW each from
its two clock pins whatever the access rate, which is 0.3% of cycles.

Rise from release 1.0.1 to 1.2
------------------------------

Sign-off's figure rose from 6.49 to 7.14 mW at the partition and from 84.36
to 88.93 mW at the top (``runs/release_1_2.rst``), 2.60 mW of it in the four
partitions. The split below is measured on the current layouts: the spare
flops' clock pins as above, and the tree cells whose loads are spare flops
or other such cells alone. The rest is the rise less those two parts.

.. list-table:: Split of the rise (mW)
   :header-rows: 1

   * - Level
     - Rise
     - Spare flop clock pins
     - Tree cells feeding spare flops alone
     - Rest
   * - Partition
     - 0.65
     - 0.113 (32 flops)
     - 0.051 (3 leaves)
     - 0.486
   * - Four partitions
     - 2.60
     - 0.453
     - 0.204
     - 1.943
   * - Top's own cells
     - 1.97
     - 0.357 (102 flops)
     - 0.469 (34 cells)
     - 1.144
   * - Top with partitions
     - 4.57
     - 0.810
     - 0.673
     - 3.087

At the top, 7 of the 34 cells make a whole tap: ``clock_tap_south_strip_middle``
with its root buffer and five leaves feeds spare flops of the south edge
strip alone and draws 0.163 mW. The spare flops' clock pins also load
leaves that they share with functional flops. That load, taken as its pin
capacitance switched at the clock rate, is 0.020 mW in the partition and
0.062 mW at the top, and stands in the rest. The spare gates, tied, draw
under 0.001 mW at each level. The rest also holds the ``DRIVE_STATUS``
logic and whatever the rebuilt layouts changed between the releases, which
this run cannot separate.

Against sign-off
----------------

.. list-table:: Total power (mW)
   :header-rows: 1

   * - Level
     - This breakdown
     - Sign-off
     - Difference
   * - Partition (``u_harm0``)
     - 7.247
     - 7.142
     - +1.46%
   * - Top's own cells
     - 8.890
     - 8.886
     - +0.05%
   * - Top, counted as sign-off counts it
     - 89.073
     - 88.653
     - +0.47%

Sign-off's groups for the partition are clock 1.932, sequential 3.429 and
combinational 1.781 mW, against 1.968 (tree and gates), 3.446 (flops with
their clock pins) and 1.834 mW here. The internal power agrees within 0.2%
and the switching power is 3.7% higher here. The difference lies in the
extraction: with sign-off's own tt_025C_1v80 SPEF read in place of the
router's, the same script gives 7.147 mW (+0.07%), and run in OpenROAD,
whose extraction sign-off uses, it gives 7.147 mW as well. The router's
extraction differs net by net from OpenROAD's with the same rules: the
clock net ``clknet_4_6__f_clk`` of the partition has 0.070 pF in the
router's SPEF and 0.082 pF in sign-off's. These extraction trials were made
on the same partition layout beside the breakdown of the top routed at
23:34, and were not repeated in this run.

For the top's own cells sign-off gives clock 4.821, sequential 2.580 and
combinational 1.485 mW, against 4.801 (tree and gates), 2.582 and 1.506 mW
here.

Sign-off counts the top as its own cells, each SRAM at its Liberty's
4.16 mW plus the limits' 5 mW, the PLL at 5.4 mW and each partition copy at
the partition's own run (4 x 7.142 mW). The row "counted as sign-off counts
it" does the same with this run's partition. It leaves out the 0.089 mW
that the router's timer gives to the top's nets driven by the partitions'
outputs, which neither sign-off nor OpenROAD counts at either level. The
total here takes each copy on its own activity instead (+0.41 mW).

The sum check was seen to fail: ``make power-breakdown-bad`` leaves the
registers out of every breakdown, and the script stops at the top first.
The excerpt below is from commit ``23dc140`` on the top routed at 23:51
(``build/power_2351``). The target was not run again on the final top.

.. code-block:: none

   power breakdown: top breakdown: the parts (tree, gate, clock_pins, logic, macro) sum to
   29.9569 mW, 0.28% from the total 30.0399 mW (tolerance 0.1%)
   power breakdown: FAIL
   power breakdown bad input: PASS

Earlier top
-----------

The top routed at 23:51 (``blff_top.def`` SHA-256 ``63922c5111ce80cf...``)
was built while the setup repair after the clock tree aimed at 0.10 ns,
which left placement's surplus buffers in place. It was broken down in the
same way at commit ``23dc140`` (``build/power_2351``), with the same
partition figures, gate fractions and SRAM rates. The buffers outside the
clock tree are counted from ``top_units.tsv`` of both runs.

.. list-table:: Top routed at 23:51 and final top
   :header-rows: 1

   * - Figure
     - 23:51
     - Final
   * - Buffers outside the clock tree
     - 4,737 (0.837 mW)
     - 4,124 (0.704 mW)
   * - Combinational logic (mW)
     - 1.695
     - 1.506
   * - Top's own cells (mW)
     - 9.154
     - 8.890
   * - Sign-off's figure (mW)
     - 88.934
     - 88.653
   * - Own cells against sign-off
     - -0.14%
     - +0.05%

Not measured
------------

- Glitches. Both simulation runs are zero-delay, so only the final
  transitions of each cycle count, as in sign-off.
- The SRAMs' own power. Their Liberty is typical-only and gives the same
  4.16 mW at any access rate, and the limits' 5 mW per SRAM, set for the
  static IR drop, is added on top of it as sign-off does.
  Whether the 5 mW already holds the Liberty's figure is not known, so the
  SRAMs' 45.8 mW of the top's total is an estimate and may count them twice.
- The PLL, whose Liberty gives 0.002 mW and whose 5.4 mW is the data
  sheet's 3 mA at 1.8 V.
- Any corner but tt_025C_1v80, and the stream alone without the table
  loading before it.
- The unit of 1.03 mW of the top's cells, placed by their loads.
- The part of the rise that the spare groups caused upstream of the cells
  that feed spare flops alone, in tree buffers that they share.
- The sum check's bad input and the extraction trials on the final top,
  which were run on earlier tops only.
