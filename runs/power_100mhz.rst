Power, IR drop and SRAM read times at 100 MHz
=============================================

This run reports the 100 MHz grade of release 1.7 on one pair of routed
layouts: the workload power of both levels by group and unit beside the
75 MHz breakdown of the same layouts, the static drop at both powers, and the
SRAM read time at which each read path still holds (design review row RS-5).
Sign-off judges power and drop at 75 MHz alone, so none of these figures is
judged against a goal. It is a draft. The layouts will change with the RTL
work of this release, and the targets are meant to be run again on the final
ones.

The layouts were built from commit ``648c31c`` in the flow's mode
``func_fast``: partition ``blff_harmonic.def`` SHA-256 ``55045d6ee19a...``
and top ``blff_top.def`` SHA-256 ``5f25921201a4...``. The flows report
``func_fast`` setup of +0.262 ns in the partition and +0.231 ns at the top
at ss_100C_1v60. The partition's layout check fails on this commit with a
floorplan utilization of 53.2% against its 50% target, so ``make harmonic``
stops there, and the levels were built with ``make -k``. Every figure below
comes from one run of the commands at commit ``7b38431``, in about 11 min on
4 threads.

Commands
--------

.. code-block:: none

   make -k -j4 harmonic harmonic-views top
   make power-breakdown-fast ir-drop ir-drop-fast sram-read-times \
     power-breakdown-bad power-breakdown-fast-bad ir-drop-bad sram-read-times-bad \
     POWER_SIGNOFF_HARMONIC= POWER_SIGNOFF_TOP=

No sign-off run was made on these layouts, so both breakdowns were given no
sign-off report.

The workload at 10 ns
---------------------

The workload case never writes ``PLL_CTRL``, so the locked testbench cannot
run it at divider 4 from the 25 MHz reference. The closest run it can make is
``+period_of=core +period_ns=10.0``: the testbench multiplies the period by 3
for ``pll_ref_clk``, so the reference runs at 30 ns and the PLL at its reset
divider of 3 gives ``clk_core`` at 10.0 ns. ``reg_clk`` has a fixed period of
40.004 ns in the testbench, so the ratio of ``clk_core`` to ``reg_clk`` is the
grade's 4:1. The workload passes there on the RTL and on both routed
netlists.

.. code-block:: none

   test workload, pll_ref_clk period 30.000 ns
   FIGURE drive_words_per_kcycle 1000.0
   FIGURE gain_updates_per_kcycle 62.50
   FIGURE cycles 14935
   BENCH PASS
   check workload clock: clk_core at 10.000 ns in the run, 10.000 ns in func_fast

The run differs from the chip in the reference and the divider alone. The
reference input buffer takes the rate of ``clk_ref`` in the constraints
(40 ns) in both breakdowns, 0.0027 mW each time. The PLL counts at the fixed
5.4 mW, and its divider pins are static. The core side therefore runs as in
the grade.

The table loads are paced by ``reg_clk`` and take the same time at both
grades, so the stream of 4,168 samples is a smaller share of the run at
100 MHz: 41.8 us of 149.4 us (14,935 cycles), against 55.7 us of 172.6 us at
75 MHz (12,944 cycles). The free-running clock network draws 30% to 33% more,
close to 4/3, while registers and logic, whose activity comes from the
stream, draw 15.5% more, the ratio of the two run lengths (172.6 / 149.4).
Both figures are averages over the whole run, as sign-off takes them. A core
that streams without pause at 100 MHz draws more than this, and that figure
was not measured.

Power by group and unit
-----------------------

Figures from ``build/power/breakdown.rst`` and ``build/power_fast/breakdown.rst``
at tt_025C_1v80. The SRAMs' Liberty part rests on the typical-only view, and
the whole top adds the limits' fixed figures, so the totals of the top are
estimates.

.. list-table:: Partition ``u_harm0`` (mW)
   :header-rows: 1

   * - Group
     - 75 MHz
     - 100 MHz
     - Change
   * - Clock buffers, inverters and muxes (94)
     - 1.531
     - 2.009
     - +31.2%
   * - Clock gates (8)
     - 0.019
     - 0.025
     - +30.6%
   * - Flop clock pins (1,563)
     - 2.924
     - 3.797
     - +29.8%
   * - Spare clock network (32 spare flops)
     - 0.002
     - 0.003
     - 
   * - Registers, clock pins aside
     - 0.378
     - 0.436
     - +15.5%
   * - Combinational logic and physical cells
     - 2.136
     - 2.468
     - +15.5%
   * - **Total**
     - **6.990**
     - **8.738**
     - **+25.0%**

The four copies draw 6.990 to 7.183 mW at 75 MHz and 8.738 to 8.961 mW at
100 MHz.

.. list-table:: Top's own cells (mW)
   :header-rows: 1

   * - Group or unit
     - 75 MHz
     - 100 MHz
     - Change
   * - Clock trunk and tree (341 cells)
     - 3.209
     - 4.253
     - +32.5%
   * - Clock gates (28)
     - 0.058
     - 0.076
     - +32.4%
   * - Flop clock pins (1,263)
     - 2.147
     - 2.829
     - +31.7%
   * - Spare clock network
     - 0.036
     - 0.048
     - +32.7%
   * - Registers, clock pins aside
     - 0.080
     - 0.093
     - +16.6%
   * - Combinational logic and physical cells
     - 1.562
     - 1.805
     - +15.6%
   * - **Top's own cells**
     - **7.092**
     - **9.104**
     - **+28.4%**
   * - of which sequencer ``u_seq``
     - 0.357
     - 0.472
     - +32.1%
   * - accumulator ``u_accum``
     - 1.613
     - 2.042
     - +26.6%
   * - summer ``u_summer``
     - 0.699
     - 0.882
     - +26.2%
   * - register port ``u_regs``
     - 0.184
     - 0.212
     - +15.3%
   * - table stations (5)
     - 0.230
     - 0.291
     - +26.5%
   * - SRAM clock gates (10)
     - 0.021
     - 0.027
     - +33.2%
   * - bus repeaters
     - 0.489
     - 0.565
     - +15.6%
   * - rest (input and output stages, resets, clock mux, ties)
     - 0.255
     - 0.312
     - +22.7%

.. list-table:: Whole top (mW)
   :header-rows: 1

   * - Part
     - 75 MHz
     - 100 MHz
   * - Top's own cells
     - 7.092
     - 9.104
   * - Top's nets driven by the partitions
     - 0.091
     - 0.105
   * - SRAMs by their Liberty, an estimate
     - 0.157
     - 0.168
   * - SRAMs at the limits' 5 mW each, PLL at 5.4 mW and by its Liberty
     - 30.402
     - 30.402
   * - Partitions, each copy on its own run
     - 28.389
     - 35.447
   * - **Total**
     - **66.130**
     - **75.225**
   * - Counted as sign-off counts it (four times ``u_harm0``)
     - 65.612
     - 74.627

Every clock gate opens in the same cycles on the RTL and the netlists at
both grades, and in a smaller share of cycles at 100 MHz (the frame MAC's
gate 27.71% against 31.97%), since the stream is a smaller share of the run.
Each SRAM port is accessed as often as at 75 MHz (43 port-0 writes and 41
port-1 reads), 0.29% and 0.27% of the cycles.

At 75 MHz the partition draws 6.990 mW here against release 1.6's 6.739 mW
in run ``power_breakdown_1_6``, and 0.240 mW above its 6.75 mW goal. In
release 1.6 sign-off read the partition 1.6% below this breakdown, which
would still leave about 6.88 mW. The top's own cells (7.092 mW) stay within
their 7.90 mW goal, and the top counted as sign-off counts it (65.612 mW) is
near its 65.5 mW goal. These 75 MHz figures rest on layouts that are still
changing and were not signed off, but the partition's goal is the one at
risk, as the design review's minor findings expected.

Static drop
-----------

The drop was analysed with OpenROAD's ``analyze_power_grid`` on each routed
level, every instance at the power that the breakdown reported for it, each
SRAM with the limits' 5 mW added, the PLL with 5.4 mW and each partition copy
with its own run's power. The top's nets are fed at their met5 block pins
(``VDD`` and ``VSS`` at the west and east ends of the straps, ``VDD_PLL`` and
``VSS_PLL`` at the north edge) and the partition's at its met4 straps. Drops
are read from the voltage file at the instance pins, in percent of 1.8 V.

.. list-table:: Worst static drop (% of 1.8 V)
   :header-rows: 1

   * - Level and rail
     - Release 1.6, sign-off
     - 75 MHz, this layout
     - 100 MHz, this layout
     - Share of the limit
   * - Top, ``VDD``
     - 0.186 (both core nets)
     - 0.1876 (3.376 mV)
     - 0.2058 (3.705 mV)
     - 2%
   * - Top, ``VSS``
     - 
     - 0.1737 (3.127 mV)
     - 0.2157 (3.883 mV)
     - 2%
   * - Top, ``VDD_PLL`` and ``VSS_PLL``
     - 0.003
     - 0.0033
     - 0.0033
     - 2%
   * - Partition, ``VDD``
     - 0.0068 (0.123 mV)
     - 0.0069
     - 0.0091
     - 1%
   * - Partition, ``VSS``
     - 
     - 0.0058
     - 0.0076
     - 1%

.. code-block:: none

   IR drop blff_top VSS: worst 3.8830 mV (0.2157% of 1.8 V) at u_harm2/VSS at (1000.8400, 680.0000), average 1.330 mV, 69.800 mW on the net, 241794 pins
   IR drop blff_top VDD_PLL: worst 0.0590 mV (0.0033% of 1.8 V) at u_pll/VDD_PLL at (40.2000, 1668.4000), average 0.028 mV, 5.400 mW on the net, 1 pins
   IR drop blff_harmonic VDD: worst 0.1630 mV (0.0091% of 1.8 V) at FILLER_41_958/VPWR at (445.2800, 116.9600), average 0.012 mV, 8.740 mW on the net, 41884 pins

At 100 MHz the core rail drops 0.216% at the top and 0.009% in the
partition, 0.225% together against the 3% limit. The review's estimate
scaled release 1.6's 0.186% to about 0.25%. The power on the top's core
nets grows by 15% (60.7 to 69.8 mW), since the SRAMs' fixed figures do not
change, while the worst drop grows by 10% on ``VDD`` and 24% on ``VSS``. The
worst pins lie at the partitions' supply pins in the center channel, whose
power grows by 25%, except at 75 MHz on ``VDD``, where ``u_sram_freq``'s
supply pin is the worst. The PLL rail carries the PLL's fixed 5.4 mW at both
grades.

The method was compared with sign-off on release 1.6's own routed levels
(top DEF ``f5c6e43c847d...``, partition ``5eab8e539936...``) at the instance
powers of run ``power_breakdown_1_6``, read from an earlier build: ``VDD``
3.368 mV (0.1871%) against sign-off's 3.353 mV (0.186%) at the top, the PLL
rail 0.0033% against 0.003%, and 0.116 mV against 0.123 mV in the partition.
The breakdown there gave the top 0.74% and the partition 1.6% more power
than sign-off, and the partition's figures differ by more than its power.

Two findings set how the script works. The first runs gave the top 0.27% to
0.29% and the partition 2.64 mV, and the drop barely changed when every
instance's power was multiplied by 0.01 or by 10. The analysis takes a
cell's current from the timer's own power where that is the larger, and the
timer ran at its default activity. The script now leaves the timer with no
activity, so that every instance carries the figure set for it, and the drop
then scales with the power (0.123, 1.230 and 0.001 mV in the partition at 1,
10 and 0.01 times). The second is that the router's own grid analysis gave
other figures on the same inputs (0.336% at the top and 0.0019% on the PLL
rail), while OpenROAD's matched sign-off as above, so the script runs in
OpenROAD.

SRAM read times
---------------

Each SRAM's read data launches on the falling edge of its clock, and every
read path was timed flat across both levels at ss_100C_1v60 with the kit's
maximum RC extraction of both levels, 5% OCV and the SRAMs' 10% derate. All
32 data pins of every port start a timed path. Port 0 of each SRAM reaches
its own station's ``request_data`` registers, port 1 of each gain SRAM the
``hold`` registers of its partition behind ``sched_bp_data``, and port 1 of
``u_sram_freq`` the accumulator's ``freq_next`` registers, not the sequencer.
The latest read is the read data delay plus the slack, as timed, and the
same before the 10% derate, which is the figure to compare with the memory's
characterization at ss.

.. list-table:: Read paths at 100 MHz (``func_fast``), ns
   :header-rows: 1

   * - SRAM, port
     - Worst endpoint
     - Worst slack
     - Read data delay, derated
     - Latest read, derated
     - Latest read before the derate
   * - ``u_sram_freq``, ``dout0``
     - ``u_station_freq.request_data[24]``
     - +2.672
     - 0.435
     - 3.107
     - 2.824
   * - ``u_sram_freq``, ``dout1``
     - ``u_accum.freq_next[29]``
     - +1.966
     - 0.447
     - 2.412
     - **2.193**
   * - ``u_sram_gain0``, ``dout0``
     - ``u_station_gain0.request_data[27]``
     - +2.214
     - 0.429
     - 2.643
     - 2.403
   * - ``u_sram_gain0``, ``dout1``
     - ``u_harm0/hold[10]``
     - +2.289
     - 0.451
     - 2.740
     - 2.491
   * - ``u_sram_gain1``, ``dout0``
     - ``u_station_gain1.request_data[9]``
     - +2.568
     - 0.451
     - 3.019
     - 2.745
   * - ``u_sram_gain1``, ``dout1``
     - ``u_harm1/hold[15]``
     - +2.583
     - 0.452
     - 3.035
     - 2.759
   * - ``u_sram_gain2``, ``dout0``
     - ``u_station_gain2.request_data[5]``
     - +2.432
     - 0.437
     - 2.870
     - 2.609
   * - ``u_sram_gain2``, ``dout1``
     - ``u_harm2/hold[14]``
     - +2.047
     - 0.461
     - 2.507
     - 2.279
   * - ``u_sram_gain3``, ``dout0``
     - ``u_station_gain3.request_data[13]``
     - +2.293
     - 0.436
     - 2.729
     - 2.481
   * - ``u_sram_gain3``, ``dout1``
     - ``u_harm3/hold[12]``
     - +2.476
     - 0.488
     - 2.964
     - 2.695

At 75 MHz (``func``) every slack is 1.666 or 1.667 ns larger, half the
difference of the periods, and the least latest read before the derate is 3.708 ns on the
same path (``u_sram_freq`` port 1), with the other ports between 3.794 and
4.339 ns.

The grade holds while the SRAM reads within 2.193 ns of the falling edge at
ss, before the derate, against the typical view's 0.39 to 0.44 ns on these
loads. The macro's simulation model delays its read data by a placeholder
3 ns. A read that slow holds at 75 MHz and fails at 100 MHz on every port.
Release 1.6's layouts gave +3.449 ns at 75 MHz on these paths (run
``top_clock_power``) and the review expected about +1.78 ns at 100 MHz. The
layouts built at 10 ns give +1.966 ns. These read times are estimates on the
typical-only view and are to be confirmed from the memory's
characterization.

Bad inputs
----------

.. code-block:: none

   power breakdown: build/power_fast/gate/workload.saif: clk_core ran at 10.000 ns, where func times it at 13.333 ns
   Error: ir_drop.tcl, 147 IR drop: u_summer.clip_count[0]$_DFFE_PP0P_ is not in build/checks/ir_drop/bad/power/top/instances.txt
   Error: sram_read_times.tcl, 95 SRAM read: no timed path from u_sram_gain2.u_macro/dout1
   power breakdown: top breakdown: the parts (tree, gate, clock_pins, logic, spare_clock, macro) sum to 7.2610 mW, 1.09% from the total 7.3410 mW (tolerance 0.1%)

Not run or not checked
----------------------

- No sign-off run was made on these layouts, so neither breakdown is held to
  sign-off's power, and the 75 MHz figures above are not sign-off's.
- The workload ran at the 30 ns reference and divider 3, not at divider 4
  from 25 MHz. The case ``speed_grade`` runs divider 4 but is no workload.
- The power of a core that streams without pause at 100 MHz.
- The drop's sources were taken as the analysis places them on a net with
  block pins. That they lie on the met5 pins at the die's ends was seen only
  in the drop's profile across the die, highest at both ends, and in the
  agreement with sign-off on release 1.6.
- The partition's drop at the top's power of each copy other than
  ``u_harm0``, and current density.
- Hold on the read paths, and the effect of a slower SRAM's output slew on
  the cells after it. The read times assume that only the SRAM's own delay
  grows.
