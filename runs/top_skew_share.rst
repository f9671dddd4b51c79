Top's skew share on the kit's extraction
========================================

The top's own flops, spare flops and SRAM clock pins may spread over 0.40 ns
of the 0.8 ns skew limit (:doc:`../doc/specification`, Clock insertion and
skew). Once the flat checks and the hand-off extracted both levels as
sign-off does (run ``flat_gap``), the top read 0.410 ns on release 1.7's
layout. This run rebuilt the top on the head of release 1.8 (partition
synthesized at the highest effort, commit ``9b22e32``), found why its
branches part on the kit's extraction, and changed the spare clock gates and
added a clock balance stage on the routed top. The partition and every stage
before the clock tree are unchanged.

Commands
--------

.. code-block:: none

   make -j4 harmonic harmonic-views top handoff
   make check-clock-tree FLAT_RC=kit
   make check-clock-tree
   make check-flat-timing FLAT_RC=kit
   make -k checks
   signoff run signoff/blff_top.toml -j 4 --only slack,electrical,clocks --out /tmp/skew_so_t3
   make TB=build/seed2 build/seed2/reports/final_timing.txt   (TOP_PLACE_SEED=2)

Branches were compared in the router's timer, at ss_100C_1v60 without
derate, with three sets of parasitics of one layout: the tree stage's
estimate on global routes with the kit's slow rules, the flow's own
extraction of the routed top, and OpenROAD's extraction with the kit's
maximum rules and cut resistances (``scripts/extract_level.tcl``), which is
sign-off's. A branch is the tree behind one tap, clock gate or partition
column, and its figures are the arrivals at its sinks. The second placement
(seed 2) was built in ``build/seed2`` and read by the flat clock check on
its own extraction; it was not signed off.

Cause
-----

On the head the flat check on the kit's extraction read:

.. code-block:: none

   PASS  insertion: 4.815 ns at spare_g45_sdfrtp_1_0/CLK (limit 5.4 ns)
   FAIL  skew in top: 0.491 ns over 1274 pins, 4.324 to 4.815 ns (limit 0.40 ns)

The latest sinks were the spare flops of two clock gates. The north edge
strip's one gate drove 12 flops across 1.86 mm and the north SRAM channel's
10 flops across 1.5 mm. The builder's tree below each had three levels of
buffers on long wires, and these came 0.31 and 0.23 ns later on the kit's
extraction than in the tree stage's estimate, against -0.06 to +0.21 ns for
the other branches. The earliest sinks, the accumulator's hold gate branch
in the west region, came 0.03 ns earlier than estimated.

With the spare gates split (below), the latest branches lay down the edge
strips and along the north SRAM channel, and the kit's extraction still put
them up to 0.21 ns later than the estimate while the west region's branches
came out within 0.04 ns of it. The difference sits on the trunk. Its long runs lie
on wide met3 and step between tracks through single-cut vias, which the
global routes do not show:

.. list-table:: Trunk nets of the final top
   :header-rows: 1

   * - Net
     - met3, met4 wire
     - met3 to met4 vias
     - Wire capacitance, estimate on global routes
     - The same, kit's extraction
   * - ``clock_trunk_north_strip_root_net``
     - 1,239 um, 121 um
     - 66
     - 0.208 pF
     - 0.249 pF
   * - ``clock_trunk_west_north_net``
     - 1,094 um, 75 um
     - 57
     - 0.199 pF
     - 0.231 pF
   * - ``clock_trunk_south_strip_west_net``
     - 1,098 um, 91 um
     - 84
     - 0.186 pF
     - 0.215 pF
   * - ``clock_trunk_root_net``
     - 261 um, 470 um
     - 23
     - 0.122 pF
     - 0.126 pF

The extra capacitance slows the edges, so every stage after a long met3 run
lost time: 0.06 to 0.08 ns for each segment of the south strip line. The
vias' resistance adds less. Extracted without the cut resistances, the
top's skew read 0.334 ns in place of 0.360 ns. No estimate in the tree stage
placed the branches as sign-off reads them. The router's own extraction of
the routed top, with or without the kit's cut resistances, put the branches
0.15 ns apart from sign-off's, so it can't stand in either.

Fix
---

**Spare clock gates.** Both edge strips and the north SRAM channel are split
into three parts, the east region into two (``spare_gate_parts``). On the
shared feed of its nearest node, a gate halfway between two nodes stretched
that feed's net to 0.56 ns of slew, and the mux's nodes all lie at one point,
so that the north strip's west gate went to the west region's line. Each
spare gate now gets a ``clkbuf_8`` feed of its own beside it, on the trunk
segment that passes nearest (``flow/top/cts.tcl``). The spare groups, their
places and their chains are unchanged, and 15 spare gates replace 11.

**Clock balance on the routed top.** A stage ``6_clock``
(``flow/top/clock_balance.tcl``) follows the detailed route and comes before
the hold ECO. It reads the routed top with its DEF extracted by OpenROAD
with the kit's maximum rules and cut resistances, and trims each branch of
``clk_core`` by swapping its pad cells and its tap for other sizes. Each
move is the swap of one cell, or of two where no single swap helps, that
brings the branch's middle arrival closest to the target. The pads may take
every delay cell of the kit and the three smallest clock buffers, at no
more than 0.30 ns of slew at their loads, and a tap stays within the leaves'
0.19 ns. A cell whose input lies on the trunk keeps its size. The target is
the latest of the branches' earliest reachable middles, or halfway between
that and the earliest of their latest ones where these cross. The register
clock's delay line is then trimmed back to the core's mean arrival. The
swapped cells are legalized with only the cells on the trunk held, and the
nets of the swapped and moved cells are routed again without the trunk's
wide spacing.

.. code-block:: none

   clock balance: 57 branches, 179 cells to trim
   clock balance: middles 4.270 to 4.624 ns, reachable from 4.506 and up to 4.797 ns, target 4.506 ns
   clock balance round 1: 111 swaps, middles 4.492 to 4.538 ns
   register clock delay line of 4 cells: clk_reg flops 0.316 ns before clk_core flops
   register clock delay line of 4 cells: clk_reg flops -0.020 ns before clk_core flops after 1 swaps
   clock balance: cells moved: 34, nets rerouted: 194

Four versions of the stage fell short, each on a cause that the next one
removed:

* Aimed at the latest branch as it stood (4.624 ns), the trim delayed every
  other branch by up to 0.35 ns.
* Trimming a branch's cells one after the other left
  ``u_station_gain3.u_request_gate`` 0.16 ns past the target. Its first pad
  took the slowest master, and the second had none fast enough left.
* With every cell other than the swapped ones locked, a wider delay cell
  moved 24 um to find room, and its longer wire came 0.17 ns later than the
  trim had timed it (seed 2). Kept to the free sites beside each cell, the
  trim could not reach the target on half the branches.
* The pads in front of a tap had taken the trunk's wide spacing with their
  nets. Routed again with it, one such net of a few microns went round
  70 um and came 0.09 to 0.16 ns late (seed 2).

Without the delay line's trim, the register port's crossings into
``clk_core`` kept 0.003 ns of hold in ``scan_capture`` at ff_n40C_1v95 on
the kit's extraction, and the default flat check failed there at -0.002 ns.

Results
-------

Flat clock check at ss_100C_1v60 without derate, and the flat timing checks
with their derates. The first two columns are the tree stage as it was and
with the spare gates changed (commit ``dcddbd0``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Head (``9b22e32``)
     - Spare gates
     - Clock balance
   * - Top's own skew, kit's extraction (share 0.40 ns)
     - 0.491 ns
     - 0.360 ns
     - 0.127 ns
   * - Top's own skew, the flow's extraction
     - 0.299 ns
     - 0.250 ns
     - 0.218 ns
   * - Skew across both levels, kit's extraction (limit 0.8 ns)
     - 0.491 ns
     - 0.360 ns
     - 0.203 ns
   * - Insertion, kit's extraction (limit 5.4 ns)
     - 4.815 ns
     - 4.627 ns
     - 4.659 ns (top's own sinks 4.583 ns)
   * - Partitions' clock pins, kit's extraction (plan 3.0 ns)
     - 2.515 to 2.594 ns
     - 2.445 to 2.451 ns
     - 2.595 to 2.666 ns
   * - ``clk_out_west``, ``clk_out_east`` after their port registers
     - +0.282, +0.377 ns
     - +0.283, +0.379 ns
     - +0.283, +0.379 ns
   * - Flat hold at ff_n40C_1v95, kit's extraction: ``func``,
       ``func_fast``, ``scan_shift``, ``scan_capture``
     - +0.099, +0.099, +0.099, +0.056 ns
     - +0.099, +0.099, +0.099, +0.099 ns
     - +0.099, +0.099, +0.099, +0.099 ns
   * - Flat ``func_fast`` setup, kit's extraction
     - +0.274 ns
     - +0.504 ns
     - +0.504 ns
   * - Clock group in the tree stage's power estimate (tt_025C_1v80,
       workload)
     - 3.862 mW
     - 3.876 mW
     - 3.916 mW
   * - Top's own skew on the second placement (seed 2), kit's extraction
     -
     -
     - 0.165 ns

On the routed top before the trim the stage reads the top's own sinks at
4.268 to 4.627 ns, and after it at 4.462 to 4.550 ns
(``build/top/reports/clock_balance_before.txt`` and
``clock_balance_trimmed.txt``). The routed and rerouted top reads 0.127 ns,
so the reroute and the hold ECO cost 0.04 ns. Sign-off's ``slack``,
``electrical`` and ``clocks`` checks pass on the final top
(``/tmp/skew_so_t3``):

.. code-block:: none

   PASS  electrical   37 of 37 items passed, 73 s
   PASS  slack        84 of 84 items passed, 73 s
   PASS  clocks       26 of 26 items passed, 111 s
   figures: period_ns=40 setup_slack_ns=0.51886 hold_slack_ns=0.10107

Its worst setup is ``func_fast`` at ss_100C_1v60 (+0.519 ns) and its worst
hold ``scan_capture`` at ff_n40C_1v95 (+0.101 ns). The clock pins' slew at
tt_025C_1v80 reads 128.5 ps (at most 150 ps), the port skew in ``func`` at
ss_100C_1v60 0.041 ns for ``clk_core`` and 0.038 ns for ``clk_reg``, and in
``scan_capture`` 0.238 ns (at most 1.5 ns). Its ``clock_skew_ns`` of
0.322 ns and ``clock_latency_ns`` of 5.311 ns are taken from ``test_clk``
through both clock muxes in the scan modes, where both domains share one
clock, and are not the project's figures from the PLL's output.

The power figures come from ``scripts/power_stage.tcl`` on each filled top
with release 1.6's workload activity, which annotates about 40% of the pins,
so they are estimates and only the clock group is compared. The 0.054 mW
that it gains lies in the slower delay cells that the trim chose and in the
four added spare gates and their feeds. The combinational group of the
estimate rose by 0.17 mW with the new placement, which the spare stage
changes, and is not compared.

Not run or not checked
----------------------

* No whole sign-off ran, so the top's power goals (own cells 7.90 mW, top
  65.5 mW), the routing, antenna, DRC and LVS checks and the records are not
  checked on this top. The partition was not signed off again.
* The power breakdown was not run. The clock group of the stage estimate is
  the only power figure here.
* The second placement was checked by the flat clock check alone.
* The tree stage still pads on its estimate, and its own report
  (``clock_trunk_cts.txt``) reads 0.15 ns where the routed top read
  0.36 ns before the trim.
