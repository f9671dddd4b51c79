Flat gap on the rotator's input path
====================================

Release 1.7's worst flat ``func_fast`` path on the kit's maximum RC,
``u_harm2``'s ``u_frame_mac.vector_q[7]`` to ``u_rotator.scaled_i[35]``,
read +0.019 ns in the hand-off's flat run and +0.294 ns in the partition's
own sign-off. This run timed that one path in three ways on release 1.7's
routed levels (partition DEF ``6e6357a2f4a7``, top DEF ``a180ac799085``).
No part of the gap comes from the partition's context. All of it comes from
the extraction. The flat run's extraction was the side in error, and it now
extracts as sign-off does. The partition's repair also aims at a 0.30 ns
setup margin, which this run built and measured.

Commands
--------

.. code-block:: none

   report_checks -path_delay max -format full_clock_expanded \
     -fields {slew cap input_pins fanout net} -digits 4
   make -j4 harmonic harmonic-views top handoff
   make check-flat-timing
   make check-flat-timing-func_fast check-clock-tree sram-read-times FLAT_RC=kit
   signoff run signoff/blff_harmonic.toml -j 4 --only slack,placement,goals

The path reports were taken in the router's timer with the partition's
constraints in ``func_fast`` (partition alone) and with
``scripts/flat_design.tcl`` (flat), at ss_100C_1v60, with each SPEF in turn.
The partition alone on sign-off's own database and SPEF reads +0.2940 ns in
OpenROAD, as sign-off's report does, and +0.2936 ns in the router's timer.

The path three ways
-------------------

Times in ns. The clock term is the launch arrival less the capture arrival
(after the period) less the reconvergence credit. The data path runs from the
launch flop's clock pin to the capture flop's D pin.

.. list-table::
   :header-rows: 1

   * - Term
     - (a) partition, sign-off's SPEF
     - (b) flat, the flows' SPEF
     - (c) flat, hand-off's SPEF (kit's maximum RC)
     - flat, sign-off's SPEF of both levels
   * - Launch clock arrival
     - 1.9715
     - 4.6630
     - 4.7116
     - 4.6769
   * - Capture clock arrival
     - 1.8125
     - 4.2439
     - 4.2816
     - 4.2602
   * - Reconvergence credit
     - 0.0967
     - 0.3537
     - 0.3564
     - 0.3543
   * - Clock term
     - 0.0623
     - 0.0654
     - 0.0736
     - 0.0624
   * - Data path, cells
     - 8.5077
     - 8.6291
     - 8.7744
     - 8.5077
   * - Data path, wires
     - 0.0260
     - 0.0203
     - 0.0205
     - 0.0260
   * - Setup time
     - 0.7109
     - 0.7063
     - 0.7123
     - 0.7109
   * - Uncertainty
     - 0.4000
     - 0.4000
     - 0.4000
     - 0.4000
   * - Slack
     - +0.2936
     - +0.1792
     - +0.0193
     - +0.2936
   * - Partition alone on the same partition SPEF
     - +0.2936
     - +0.1792
     - +0.0193
     - +0.2936

The derates are 5% on every cell and net in both constraint files. Flat, the
top's tree adds about 2.7 ns of common clock path, whose early and late
derates part the launch and capture by about 0.26 ns, and the reconvergence
credit returns exactly that (0.3543 against 0.0967 ns). The top's
``clock_partition_west`` gives a slew of 0.182 ns at ``u_harm2/clkbuf_0_clk/A``
where the partition's ``buf_4`` driver gives 0.116 ns. That makes the
partition's root buffer 0.032 ns slower, but the root lies on the common path
of every register pair in the partition, and the slew after it is 0.1655 ns
in both. At one extraction the flat run and the partition alone differ by
less than 0.0001 ns, on this path and on the worst paths of all four copies.
The partition's constraints are not optimistic, and the flat run's clock,
derate and reconvergence settings are not pessimistic.

Cause
-----

The 0.275 ns between (a) and (c) is 0.261 ns of data path, 0.011 ns of clock
term and 0.001 ns of setup time. Every net of the path carries 2 to 11% more
load in (c). The SPEF files come from two extractors reading the same DEF
and the same rules file, ``rules.openrcx.sky130A.max.calibre``:

.. list-table:: Partition nets, release 1.7 (18,643 nets)
   :header-rows: 1

   * - Extraction
     - Wire capacitance
     - Wire resistance
   * - Sign-off, OpenROAD's extractor, kit's via resistances
     - 86.79 pF
     - 1.550 Mohm
   * - Flows' final timing, the router's extractor, platform rules
     - 91.44 pF
     - 1.321 Mohm
   * - Hand-off, the router's extractor, kit's maximum RC rules
     - 98.22 pF
     - 1.017 Mohm
   * - The same, with the kit's via resistances set
     - 98.22 pF
     - 1.494 Mohm

The router's extractor reads 13.2% more capacitance from the kit's rules
than the extractor that those rules are written for, and none of its options
(coupling threshold, context depth, coupling reach, resistance from the LEF)
moved it. It also takes every via as a short, because the platform's
technology LEF that both levels are routed with carries no cut resistance.
With the kit's cut resistances set its resistance comes within 4% of
OpenROAD's. The kit's maximum RC, as the kit defines it, is what sign-off
reads, so the flat run was the side in error. Its via resistance was
missing, which is optimistic, and its capacitance was 13% high, which is
pessimistic and sets this path.

A third extraction with Magic over the cells' abstract views was tried as a
referee and was not usable: it gave couplings to the abstract cell shapes
(tens of fF on nets of a few fF). The project therefore has no figure that
says which extractor's capacitance is closer to silicon. It follows the kit
and sign-off.

Fix
---

``scripts/extract_level.tcl`` now runs OpenROAD's extractor with each cut
layer's resistance from the kit's technology LEF, and fails when it reads
fewer than five (seen with the platform's LEF in its place: "0 cut
resistances read"). ``flat-spef`` (``FLAT_RC=kit``) and the hand-off use it
for both levels, and the hand-off ships both levels' SPEF from it. Its
partition SPEF equal sign-off's byte for byte, apart from the date, at both
the maximum and the minimum RC. The default ``make check-flat-timing``
still reads the flows' own SPEF.

Release 1.7's levels with the new extraction, against the hand-off's
figures of run ``release_1_7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Router's extraction
     - OpenROAD's extraction
   * - Flat ``func_fast`` setup at ss_100C_1v60
     - +0.019 ns (``u_harm2`` rotator)
     - +0.290 ns (partition's sign-off: +0.290 ns)
   * - Flat ``func`` setup at ss_100C_1v60
     - +1.322 ns
     - +1.277 ns (top's sign-off: +1.280 ns)
   * - Flat hold at ff_n40C_1v95, ``func_fast`` and ``scan_capture``
     - +0.100, +0.083 ns
     - +0.099, +0.092 ns
   * - Skew among the top's flops and SRAM pins
     - 0.288 ns
     - 0.410 ns, over its 0.40 ns share
   * - Skew across both levels, insertion
     - 0.288, 4.699 ns
     - 0.412, 4.812 ns
   * - Latest SRAM read at 100 MHz before the derate
     - 2.017 ns (``u_sram_gain2`` port 1)
     - 1.974 ns (the same port)

With the vias' resistance in, the latest sink, a spare flop of the top
(``spare_g46`` on release 1.7), arrives 0.11 ns later than the latest sink
did before, and the top's own skew exceeds the project's 0.40 ns share of the 0.8 ns limit
by 0.010 ns. The functional flops alone stay within it. This is a listed
miss of the top's tree, which this run leaves open.

Setup margin of the partition's repair
--------------------------------------

The repair after the partition's tree aims at 0.30 ns instead of 0.10 ns
(``setup_margin_after_tree``), and the partition's configuration holds
``setup_slack_func_fast_ss_100C_1v60_ns`` at 0.30 ns or more. The flow was
rebuilt from the floorplan (synthesis unchanged), and again at the commit
whose settings differ from the first only in a comment, with the same DEF
(partition ``1eb282c6e75c``, top ``465db8c07b56``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Margin 0.30 ns
   * - Partition ``func_fast`` setup at ss, tt, ff (sign-off)
     - +0.290, +1.777, +1.925 ns
     - +0.548, +1.768, +1.921 ns
   * - Partition ``func`` setup at ss, worst hold (sign-off)
     - +3.078, +0.099 ns
     - +3.056, +0.100 ns
   * - Worst ``vector_q`` to ``scaled_i`` path, ``u_harm2``, flat on sign-off's extraction
     - +0.294 ns
     - +0.648 ns (``scaled_i[36]``)
   * - Flat ``func_fast`` setup, flows' SPEF
     - +0.148 ns
     - +0.453 ns
   * - Flat ``func_fast`` setup, router's extraction at the kit's maximum RC
     - +0.019 ns
     - +0.238 ns
   * - Flat ``func_fast`` setup, hand-off (OpenROAD's extraction)
     - +0.290 ns
     - +0.548 ns
   * - Synthesized cells and area
     - 15,239, 130,855.5 um2
     - unchanged
   * - Routed cell area and share of the core (sign-off)
     - 155,226 um2, 59.9%
     - 158,180 um2, 61.0%
   * - Placed cells
     - 18,132
     - 18,146
   * - Skew among the top's flops and SRAM pins (hand-off)
     - 0.410 ns
     - 0.445 ns (``spare_g34``)
   * - Latest SRAM read at 100 MHz before the derate
     - 1.974 ns
     - 1.789 ns (``u_sram_freq`` port 1, top rebuilt)

The margin costs 2,954 um2 of routed cells and breaks release 1.8's bound
on the routed partition (155,226 um2, 59.9%), while the synthesized area,
which sets the starting utilization, does not change. Sign-off reads 0.25 ns
more slack than the repair's aim because the repair times on the placement
estimate. Once the flat run extracts as sign-off does, the flat and the
partition's figures agree, and a margin above release 1.7's 0.10 ns no
longer covers any gap.

Not run or not checked
----------------------

* No whole sign-off ran at either level. The partition's power goal
  (6.75 mW) with the larger cells and the top's sign-off on its rebuilt
  layout are not checked.
* Only ``--only slack,placement,goals`` ran on the partition. The goals
  check ended in error only because that run measures no power, and the new
  setup goal passed (0.548 ns, at least 0.30 ns).
* The flows' own final timing, and the power scripts, still extract with the
  router's extractor and without via resistance.
* The top's skew share is missed on the kit's extraction (0.410 ns on
  release 1.7, 0.445 ns here) and is not repaired.
* No extraction outside the two extractors referees their 13% of
  capacitance.
