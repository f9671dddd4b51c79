Power breakdown of release 1.6
==============================

This run breaks down the power of release 1.6's routed partition and routed
top on the workload run of the top testbench (``tb/blff_tb.sv``,
``+test=workload``) at tt_025C_1v80, and sets each figure beside release
1.5's. The layouts are those of run ``release_1_6``: the partition
``blff_harmonic.def`` SHA-256 ``5eab8e539936...`` and the top
``blff_top.def`` SHA-256 ``f5c6e43c847d...``. Sign-off passed both (SIGNOFF
PASS), with a partition ``power_mw`` of 6.632 mW and a top ``power_mw`` of
64.06 mW, of which the top's own cells draw 6.975 mW.

The figures come from ``make power-breakdown`` at commit ``534a57f``, run in
the working build on the layouts as the flows left them and on the sign-off
reports that passed them (``report.json`` SHA-256 ``400c7fe12ddb...`` for
the partition and ``4ca205d6a5c4...`` for the top). Its folder was
``build/power``. The tables below are condensed from
``build/power/breakdown.rst``, which ``scripts/power_breakdown.py`` writes.
Release 1.5's figures are those of ``runs/power_breakdown_1_5.json``: release
1.5's layouts and run ``power_breakdown``'s activity, reported again by the
scripts of commit ``19e180b`` so that both releases are split the same way.

Commands
--------

.. code-block:: none

   make power-breakdown

The target reads release 1.5's figures from ``POWER_BEFORE``, which is
``runs/power_breakdown_1_5.json`` by default, and lists every input with its
checksum in ``build/power/inputs.txt``. The run took about 6 min on 4 threads.
Everything else is as described in "Power breakdown of both levels on the
workload" (``runs/power_breakdown.rst``), section "Commands".

How the figures are made
------------------------

The method is that of ``runs/power_breakdown.rst``, section "How the figures
are made", with these differences:

- The spare clock network is a group of its own. It holds the clock gates
  whose ``GATE`` is on a tie cell, the tree cells below them or feeding
  spare flops alone, and the spare flops' clock pins. Release 1.5's figures
  are split the same way, so its tree row here is the record's 4.763 mW less
  the 0.469 mW of tree cells that fed spare flops alone, and its flop clock
  pins the record's 2.503 mW less the spare flops' 0.357 mW (1.949 and
  3.041 mW in the partition, less 0.051 and 0.113 mW).
- The netlist run simulates release 1.6's netlists, with the SRAM clock
  gates and the spare gates in them. A spare flop's clock pin takes its
  activity from the simulation, which holds it still below its tied gate.
- The SRAMs' Liberty part is computed for each SRAM from the simulated
  activity of its two clock pins and the Liberty's energy per edge, and is
  checked against the timer's figure for the macro. A gated SRAM clock pin
  that switches in more or fewer cycles than its gate opens stops the script.
- The gate table holds the SRAM gates with their ports' access rates. The
  spare gates are not in the RTL, so their open fraction comes from the
  netlist alone.

The netlist run passed the bench (BENCH PASS, 12,944 ``clk_core`` cycles
over 172,641 ns, 1000 drive words per kcycle), and the RTL run counted
12,941 cycles, as in release 1.5. Of the 58,849 cell pins of each partition
copy, 57,846 take their activity from the SAIF and 876 their clock's rate.
At the top 41,283 of 41,351 pins come from the SAIF and 9 from the clock.
That is 99.78% and 99.86% of the pins, and the pins left over at both
levels are antenna diode pins, as in release 1.5.

Partition by group
------------------

.. list-table:: u_harm0, the copy that sign-off measures (mW)
   :header-rows: 1

   * - Group
     - Release 1.5
     - Release 1.6
     - Difference
   * - Clock tree buffers, inverters and muxes
     - 1.898 (133 cells)
     - 1.520 (95 cells)
     - -0.377 (-19.9%)
   * - Clock gates (8)
     - 0.019
     - 0.019
     - 0.000
   * - Flop clock pins (1,563 flops)
     - 2.928
     - 2.930
     - +0.002
   * - Spare clock network (32 spare flops)
     - 0.164
     - 0.002
     - -0.162 (-98.8%)
   * - **Clock network**
     - **5.008**
     - **4.471**
     - **-0.537 (-10.7%)**
   * - Registers, clock pins aside
     - 0.405
     - 0.415
     - +0.010
   * - Combinational logic and physical cells
     - 1.834
     - 1.854
     - +0.020
   * - Total
     - 7.247
     - 6.739
     - -0.507 (-7.0%)

The clock network now draws 66.3% of the partition (69.1% in release 1.5).
The copies give 6.739, 6.801, 6.902 and 6.919 mW for ``u_harm0`` to
``u_harm3`` (release 1.5: 7.247 to 7.427 mW), with the clock network within
0.015 mW of each other.

Top by group and unit
---------------------

.. list-table:: Top's own cells (mW)
   :header-rows: 1

   * - Group
     - Release 1.5
     - Release 1.6
     - Difference
   * - Clock trunk and tree buffers, inverters and muxes
     - 4.294 (330 cells)
     - 3.184 (350 cells)
     - -1.110 (-25.8%)
   * - Clock gates
     - 0.038 (18)
     - 0.058 (28)
     - +0.019
   * - Flop clock pins (1,263 flops)
     - 2.146
     - 2.146
     - -0.001
   * - Spare clock network
     - 0.826 (34 cells, 102 flops)
     - 0.050 (100 cells, 108 flops)
     - -0.776 (-93.9%)
   * - **Clock network**
     - **7.304**
     - **5.437**
     - **-1.867 (-25.6%)**
   * - Registers, clock pins aside
     - 0.079
     - 0.079
     - 0.000
   * - Combinational logic and physical cells
     - 1.506
     - 1.503
     - -0.003
   * - **Top's own cells**
     - **8.890**
     - **7.020**
     - **-1.870 (-21.0%)**

In release 1.6 the spare clock network is made of the 11 tied spare gates
and 89 tree cells, and the spare flops' clock pins draw nothing.

.. list-table:: Top's own cells by unit (mW)
   :header-rows: 1

   * - Unit
     - Release 1.5
     - Release 1.6
     - Of which clock gates, tree and flop clock pins in release 1.6
   * - Sequencer (``u_seq``)
     - 0.361
     - 0.366
     - 0.317
   * - Accumulator (``u_accum``)
     - 1.592
     - 1.577
     - 1.026
   * - Summer (``u_summer``)
     - 0.686
     - 0.677
     - 0.429
   * - Register port (``u_regs``)
     - 0.175
     - 0.177
     - 0.126
   * - Table stations ``u_station_freq``, ``_gain0`` to ``_gain3``
     - 0.044, 0.037, 0.044, 0.049, 0.055
     - 0.042, 0.037, 0.043, 0.048, 0.054
     - 0.031 each
   * - SRAM clock gates (10)
     - none
     - 0.021
     - 0.021
   * - Clock trunk and tree
     - 4.294
     - 3.184
     - 3.184
   * - Spare clock network
     - 0.469
     - 0.050
     - 0.050
   * - Spare cells, spare flops' clock pins included
     - 0.357 (816 cells)
     - 0.000 (864 cells)
     - 0.000
   * - Bus repeaters (``broadcast_buffer*``, ``east_feed_repeater*``)
     - 0.473
     - 0.475
     - 0
   * - Rest: input and output stages, resets, clock mux, ties
     - 0.255
     - 0.269
     - 0.127
   * - Total
     - 8.890
     - 7.020
     -

Cells are assigned to units as in release 1.5, with the SRAM gates and the
spare clock network as units of their own. The 38 repeaters of the core
reset's planned lines (``reset_feed_*``) count with the stations and the
summer that they serve, and draw under 0.001 mW, since the reset changes
only at the start of the run.

Whole top
---------

.. list-table:: Top (mW)
   :header-rows: 1

   * - Part
     - Release 1.5
     - Release 1.6
     - Source
   * - Top's own cells
     - 8.890
     - 7.020
     - tool
   * - Nets of the top driven by the partitions
     - 0.089
     - 0.090
     - tool
   * - SRAMs by their typical Liberty (5)
     - 20.795
     - 0.157
     - estimate
   * - SRAMs at the limits' 5 mW each
     - 25.000
     - 25.000
     - estimate
   * - PLL by its Liberty, and at the limits' 5.4 mW
     - 0.002, 5.400
     - 0.002, 5.400
     - estimate
   * - Partitions, each copy on its own activity
     - 29.391
     - 27.361
     - tool
   * - **Total**
     - **89.567**
     - **65.030**
     - estimate
   * - Counted as sign-off counts it (four times ``u_harm0``, no partition nets)
     - 89.073
     - 64.536
     - estimate

SRAMs and the new clock gates
-----------------------------

.. list-table:: SRAMs by their typical Liberty, an estimate (mW)
   :header-rows: 1

   * - SRAM
     - Release 1.5
     - Release 1.6
     - Clock pins, leakage in release 1.6
     - ``clk0``, ``clk1`` pulses per cycle in release 1.6
   * - ``u_sram_freq``, ``u_sram_gain2``, ``u_sram_gain3``
     - 4.159 each
     - 0.031 each
     - 0.013, 0.018
     - 0.00332, 0.00317
   * - ``u_sram_gain0``, ``u_sram_gain1``
     - 4.159 each
     - 0.031 each
     - 0.014, 0.018
     - 0.00340, 0.00317
   * - All five
     - 20.795
     - 0.157
     - 0.068, 0.089
     -

In release 1.5 both clock pins of every SRAM pulsed in every cycle. The
SRAMs' view is typical-only and charges the same energy on each clock edge
whether the port is selected or not, so these figures rest on that view
alone and are estimates.

.. list-table:: New clock gates open on the workload (12,941 ``clk_core`` cycles)
   :header-rows: 1

   * - Gate
     - Open cycles (RTL)
     - Open (RTL, netlist)
     - Port accesses per cycle
   * - ``u_port0_gate`` of each of the five SRAMs
     - 43
     - 0.33%, 0.33% or 0.34%
     - 0.00332 (port 0 writes, no port 0 reads)
   * - ``u_port1_gate`` of each of the five SRAMs
     - 41
     - 0.32%, 0.32%
     - 0.00317 (port 1 reads)
   * - Spare gates of the top (11) and ``u_harmN.spare_gate_core_clk`` (4)
     - not in the RTL
     - none, 0.00%
     - none

Each SRAM gate opens in as many cycles as its port is accessed. On the
netlist ``u_sram_gain0`` and ``u_sram_gain1`` pulse ``clk0`` 44 times
against the RTL's 43 (0.34% against 0.33%), which the script's one-point
limit accepts. The cause of the extra pulse was not traced. Every gate of
release 1.5 is open in the same fraction of cycles as there, from 0.01%
(``u_harmN.u_coefficient_gate``) to 31.97% (``u_harmN.u_frame_mac.u_frame_gate``),
and the RTL and the netlist agree within 0.02 percentage points on all of
them.

Where the saving came from
--------------------------

The saving of each step was first estimated in its own run, on release 1.5's
simulated activity and before the steps were put together. The breakdown
measures them together on one layout. The design review's figures are those of RP-1
(``doc/design_review.rst``, section "Release 1.6").

.. list-table:: Savings (mW)
   :header-rows: 1

   * - Step
     - Figure in the design review
     - Estimate and its run
     - This breakdown
   * - SRAM clock gating, at the top
     - 20.64
     - 20.64 (SRAMs, PLL and partitions by their Liberty at sign-off,
       20.797 to 0.158, run ``top_clock_power``)
     - 20.639 (estimate), for 0.021 in the SRAM gates
   * - Spare clock network, partition
     - none given
     - 0.164 (run ``spare_gate_trial``, placed estimate)
     - 0.162
   * - Spare clock network, top's own cells
     - at most 0.83
     - 0.762 (run ``spare_gate_trial``, placed estimate)
     - 0.776
   * - Clock tree, partition
     - none given
     - 0.346 of sign-off's clock group, 1.932 to 1.586 (run
       ``partition_clock_power``)
     - 0.377 (19.9% of the tree)
   * - Clock trunk and tree, top
     - none given
     - 0.607 of the stage estimate's clock group, 5.370 to 4.763 (run
       ``top_clock_power``)
     - 1.110 in the tree, for 0.019 more in the gates
   * - Repair buffers and core reset lines, top
     - at most 0.23
     - 0.007 of sign-off's combinational group, 1.485 to 1.478 (run
       ``top_clock_power``)
     - 0.003 in the combinational group, 0.002 more in the bus repeaters

The SRAM gating gives 20.6 mW of the top's 24.6 mW, and all of it rests on
the SRAMs' typical-only view. The two spare gate arrangements saved
what run ``spare_gate_trial`` estimated, and the spare flops' clock pins,
0.113 mW in each partition copy and 0.357 mW at the top, now draw nothing.

The partition's tree saved 0.031 mW more than run ``partition_clock_power``
gave. That run had no spare gate. Run ``spare_gate_trial`` found that part
of the spare gate's gain is the function's tree coming out smaller, since
the tree builder's clusters follow the sinks. The two parts are not
separated here.

The top's tree saved 0.50 mW more than run ``top_clock_power`` estimated,
but the two figures are not measured alike. The stage estimate's clock
group holds the gates, their pads and the trees of the spare flops, which
still ran on the free clock in that run, and it rests on global routes and
on release 1.5's activity. The tree row here holds neither the gates nor the
spare clock network, and the taps that served spare flops along the strips
changed with the spare gates. How much of the 1.110 mW each of the tree
changes and the spare gates gave was not measured on one layout.

The removal of placement's repair buffers gave almost nothing. The repair
after the tree put back most of what the removal took out (801 removed, 992
put back by the slew repair, 959 out and 679 in by the setup repair, in run
``top_clock_power``), so the combinational group stands where it was. The
review's 0.23 mW was an upper bound, and the top's own cells meet their goal
without it.

Figures worse than release 1.5
------------------------------

- Partition registers, +0.010 mW (+2.6%), combinational logic, +0.020 mW
  (+1.1%), and flop clock pins, +0.002 mW. In the rebuilt partition (new
  tree, spare gate and the repair after them) the group of logic and
  physical cells grew from 36,223 to 36,687 cells, and the registers' outputs
  drive the new loads. Sign-off's combinational group shows the same rise
  (1.781 to 1.801 mW). Neither rise was traced net by net.
- Top clock gates, +0.019 mW. The ten SRAM gates draw 0.021 mW, and the 18
  gates of release 1.5 draw 0.037 mW against 0.038 mW.
- ``u_seq``, +0.006 mW, of which 0.004 mW is in its repair buffers with the
  same count (1,018).
- Rest of the top, +0.014 mW: 46 more repair buffers (+0.009 mW) and five
  more input buffers (+0.004 mW).
- ``u_regs`` +0.001 mW, bus repeaters +0.002 mW, nets driven by the
  partitions +0.001 mW.
- Agreement with sign-off at the top, +0.64% against +0.05% (see below).

The splits of ``u_seq`` and of the rest were counted from ``top_units.tsv``
of this run and of release 1.5's breakdown by cell name.

Against sign-off
----------------

.. list-table:: Total power (mW)
   :header-rows: 1

   * - Level
     - This breakdown
     - Sign-off
     - Difference
     - In release 1.5
   * - Partition (``u_harm0``)
     - 6.739
     - 6.632
     - +1.63%
     - +1.46%
   * - Top's own cells
     - 7.020
     - 6.975
     - +0.64%
     - +0.05%
   * - Top, counted as sign-off counts it
     - 64.536
     - 64.060
     - +0.74%
     - +0.47%

In the partition the internal power is 0.2% higher here (4.211 against
4.202 mW) and the switching power is 4.1% higher here (2.528 against
2.430 mW), as in release 1.5 (0.2% and 3.7%). That difference was traced in
release 1.5 to the extraction (``runs/power_breakdown.rst``, section
"Against sign-off"): the breakdown reads the router's extraction of the DEF,
and sign-off uses OpenROAD's with the same rules. In this run the whole
breakdown was made again on the new layouts: both simulation runs, the
router's extraction of both DEFs, and the power reports of the four copies
and of the top. The trials that read sign-off's SPEF in place of the
router's, or ran the script in OpenROAD, were not repeated, so the
extraction as the cause rests on release 1.5's partition.

For the top's own cells sign-off gives clock 3.281, sequential 2.222 and
combinational 1.473 mW, against 3.292 (tree, gates and spare network),
2.225 and 1.503 mW here. In release 1.5 the clock group read 0.4% below
sign-off and the combinational 1.4% above, which cancelled. Now both read
above (+0.3% and +2.0%). Why the clock group changed side was not traced,
and the extraction trials were not run on the top. The row of the whole top
differs by four times the partition's 0.107 mW and the own cells' 0.044 mW.
Its SRAM and PLL parts match sign-off's within 0.001 mW.

Sign-off's figures and the goals
--------------------------------

.. list-table:: Sign-off, run ``release_1_5`` and run ``release_1_6`` (mW)
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
     - Goal (at most)
   * - Partition ``power_mw``
     - 7.142
     - 6.632
     - 6.75
   * - Partition clock, sequential, combinational
     - 1.932, 3.429, 1.781
     - 1.502, 3.328, 1.801
     -
   * - Top's own cells (clock + sequential + combinational)
     - 8.886
     - 6.975
     - 7.90
   * - Top's own cells clock, sequential, combinational
     - 4.821, 2.580, 1.485
     - 3.281, 2.222, 1.473
     -
   * - Top ``power_mw``
     - 88.653
     - 64.060
     - 65.50
   * - Top ``macro_power_mw`` (SRAMs, PLL, partitions)
     - 79.767
     - 57.084
     -

Every goal is met, with 0.118 mW to spare in the partition, 0.925 mW in the
top's own cells and 1.44 mW at the top. Sign-off's sequential groups fall
with the spare flops' clock pins, which it counts there.

Not measured
------------

- The sum check on a bad input (``make power-breakdown-bad``) was not run on
  these layouts. It was seen to fail in release 1.5's record.
- The extraction trials of release 1.5's record, at either level.
- The split of the top's tree saving between the tree changes and the spare
  gates, and of the partition's between the slew aim and the spare gate.
- The power of a spare region once a metal-only change opens its gate.
- The causes of the extra ``clk0`` pulse of two SRAMs on the netlist, of the
  top's clock group moving above sign-off's, and of the partition's rise in
  registers and logic.
- As in release 1.5: glitches, the SRAMs' own power beyond their
  typical-only view (the limits' 5 mW per SRAM is added as sign-off adds
  it), the PLL beyond its fixed figure, and any corner but tt_025C_1v80.
- The table "Rise from release 1.0.1 to 1.2" that ``breakdown.rst`` still
  writes is left out here. With the spare flops below stopped gates its
  parts are near zero, and it says nothing about that rise on these
  layouts.
