Planned trunk for the top's core clock
======================================

This run replaced the tree builder's tree of ``clk_core`` at the top with a
trunk that the clock tree stage lays out itself, and judged it at the tree
stage, at global route and on the routed top, on three placements. It
decided the trunk's lines, its wires, the padding of its branches and the
top's share of the skew limit. The floorplan, the stations in the edge
strips and every stage but the clock tree's are those of commit ``6d3c1ec``,
and the partition's views came from ``build/harmonic``.

Commands
--------

.. code-block:: none

   make TB=build/clk/top build/clk/top/reports/final_timing.txt
   FLAT_REPORTS=build/clk/top/flat FLAT_TOP_NETLIST=build/clk/top/final/blff_top.v \
     FLAT_TOP_SPEF=build/clk/top/final/blff_top.spef \
     FLAT_SRAM_LIB=build/clk/top/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
     $(PNR) $(PNR_FLAGS) scripts/flat_clock_tree.tcl   (the router and its options, from tools/tools.mk)
   (the same with MODE=func and MODE=scan_shift and scripts/flat_timing.tcl)

The other two placements were made in ``build/clk/seed2`` and
``build/clk/dens45`` from a copy of ``build/clk/top/2_pdn.odb``, by the same
stage scripts with ``place_seed`` at 2 or ``place_density`` at 0.45 in a copy
of ``flow/top/settings.tcl``, and taken through every later stage and the
same checks. The builder's tree of commit ``6d3c1ec`` was built on each of
the three placements for comparison. Tree stage and global route figures come
from a session that routes the saved database globally, estimates the wires
with the kit's slow extraction rules and calls ``report_core_clock`` of
``flow/top/clock_trunk.tcl``. Routed figures come from the flat clock check.

Cause
-----

The builder hung the partitions' clock pins and the top's own sinks on one
tree from the mux and placed the pins anywhere from 2.5 to 4.3 ns into it,
depending on the placement. On the placement with seed 2 it read:

.. code-block:: none

   FAIL  insertion: 6.256 ns at u_seq.work_seg_shift[1]$_DFF_PP0_/CLK (limit 5.4 ns)
   FAIL  skew in top: 0.624 ns over 1143 pins, 5.632 to 6.256 ns (limit 0.25 ns)
   OVER  insertion to u_harm0/clk: 4.237 ns (plan 3.0 ns)

Trunk
-----

The mux now drives six roots, each at the head of a line of ``clkbuf_16``
nodes at fixed points in rows (``doc/floorplan.rst``, Clock tree). Every sink
joins the tap of its nearest node, the builder builds a tree on each tap and
on each net behind a clock gate, and the branches are padded to the latest.
The steps that shaped it:

* One feed for all the gates, at their centroid, put the stations' gates in
  both edge strips on a net across the die, and the deepest branch came
  4.81 ns after the PLL before padding (placement estimate). A feed for each
  node's gates took it to 4.58 ns, separate lines from the mux for the south
  strip, the center channel and the partitions to 4.26 ns, and the feeds on
  the net that drives their node, with the strips' nodes in front of the
  outer SRAMs, to 3.83 ns.
* With nets listed, the builder builds nothing on a net that is not listed:
  the register clock got no tree until its mux output was listed, and its
  gated branch came 1.5 ns after its free one until it was padded too.
* With twice the width and spacing on every layer, the global router took
  the partitions' nets along 1.3 to 1.4 mm of the center channel on met1
  (0.6 ns of slew at the east pins). Without extra met5 width or spacing it
  routes the long runs on met5 and met4.

Balancing
---------

Padded on placement estimates, the branches met at the tree stage but spread
over 0.53 ns at global route: runs on met5 came faster and the vertical runs
on met4 slower than estimated. Global routes move from one call to the next
wherever the die is crowded, so the padding takes its target from the first
round and routes again in each later one. Against the routed and extracted
top, branch by branch, the estimates missed as follows (placement with seed 1,
middle arrival of each branch).

.. list-table::
   :header-rows: 1

   * - Wire estimate on the global routes
     - Routed less estimate, least to most
   * - the flow's own layer values
     - -0.235 to +0.039 ns
   * - the kit's slow extraction rules
     - -0.016 to +0.123 ns

The padding uses the kit's rules. Setup and hold repair after the tree moved
some branches by up to 0.24 ns against the others, so the stage pads once
more on the repaired placement. The register clock's delay line now picks
the longest delay cell that fits the gap, and ended 0.045 to 0.055 ns from
the core's mean arrival, where whole ``clkdlybuf4s50_2`` cells left 0.32 to
0.40 ns.

Results
-------

At ss_100C_1v60, without derate. Each cell gives insertion to any flop or
SRAM, insertion to the partitions' clock pins (latest), skew across the
top's own flops and SRAMs, and skew across both levels.

.. list-table::
   :header-rows: 1

   * - Placement, stage
     - Builder's tree
     - Trunk
   * - seed 1, density 0.40, tree stage
     - 4.654, 2.865, 0.452, 0.452 ns
     - 3.925, 2.273, 0.191, 0.209 ns
   * - seed 1, density 0.40, global route
     - 4.658, 2.869, 0.455, 0.455 ns
     - 3.931, 2.276, 0.193, 0.212 ns
   * - seed 1, density 0.40, routed
     - 4.643, 2.737, 0.475, 0.530 ns
     - 4.048, 2.315, 0.277, 0.277 ns
   * - seed 2, density 0.40, tree stage
     - 6.307, 4.433, 0.665, 0.665 ns
     - 3.987, 2.272, 0.164, 0.196 ns
   * - seed 2, density 0.40, global route
     - 6.313, 4.440, 0.665, 0.665 ns
     - 3.988, 2.273, 0.165, 0.196 ns
   * - seed 2, density 0.40, routed
     - 6.256, 4.318, 0.624, 0.624 ns
     - 4.113, 2.307, 0.287, 0.287 ns
   * - seed 1, density 0.45, tree stage
     - 5.874, 4.041, 0.525, 0.527 ns
     - 4.020, 2.274, 0.158, 0.203 ns
   * - seed 1, density 0.45, global route
     - 5.866, 4.037, 0.520, 0.525 ns
     - 4.023, 2.277, 0.158, 0.203 ns
   * - seed 1, density 0.45, routed
     - 5.863, 3.942, 0.489, 0.505 ns
     - 4.153, 2.313, 0.259, 0.287 ns

.. code-block:: none

   PASS  insertion: 4.048 ns at u_sram_gain3.u_macro/clk1 (limit 5.4 ns)
   PASS  skew across both levels: 0.277 ns, 3.771 ns at u_regs.request_data[28]$_DFF_P_/CLK to 4.048 ns at u_sram_gain3.u_macro/clk1 (limit 0.80 ns)
   FAIL  skew in top: 0.277 ns over 1143 pins, 3.771 to 4.048 ns (limit 0.25 ns)
   PASS  skew in u_harm0: 0.108 ns over 1563 pins, 3.865 to 3.973 ns (limit 0.25 ns)
   OK    insertion to u_harm0/clk: 2.315 ns (plan 3.0 ns)
   PASS  forwarded clk_out_west: 4.289 ns at the pin, 3.870 ns mean over 16 port registers, +0.418 ns (window 0.5 ns)

.. list-table::
   :header-rows: 1

   * - Routed top, seed 1, density 0.40
     - Builder's tree
     - Trunk
   * - Setup, hold at ss and ff (flow, extracted)
     - +2.134, +0.372, +0.093 ns
     - +2.156, +0.547, +0.157 ns
   * - Flat timing ``func``: setup, hold at ss and ff
     - +0.627, +0.372, +0.101 ns
     - +0.627, +0.547, +0.141 ns
   * - Flat timing ``scan_shift``: setup, hold at ss and ff
     - +7.983, +0.554, +0.164 ns
     - +7.319, +0.460, +0.164 ns
   * - Overflow at global route, detailed route violations
     - 25 tracks, 0
     - 26 tracks, 0
   * - Delay cells padding the clock
     - none
     - 73 (23 ``clkdlybuf4s50_2``)

On the other two placements the routed trunk gave setup +2.932 and +2.148 ns
and hold at ff +0.090 and +0.161 ns, with 0 violations.

What is left
------------

The top's own skew, 0.259 to 0.287 ns routed, misses the 0.25 ns share it
had. At the tree stage it reads 0.158 to 0.193 ns, and detailed routing
moves the branches against each other by up to about 0.15 ns, most on the
lines along the north edge strip (+0.16 to +0.18 ns routed). The share is
now 0.35 ns, derived in the specification (Clock insertion and skew), and
``scripts/flat_clock_tree.tcl`` checks it. The
forwarded ``clk_out_west`` leaves 0.374 to 0.418 ns after its port
registers, within the 0.5 ns window with less margin than ``clk_out_east``.
No sign-off was run on these tops, so the clock slew at tt, the port skew and
the electrical check are not measured with the trunk, nor the GDS, DRC and
LVS. The partition was not rebuilt and its clock pin did not move.

Slew on the trunk at sign-off
-----------------------------

The first whole sign-off of the top with the trunk
(``build/trial/so_top_whole2``) failed ``electrical`` on six trunk pins at
ss_100C_1v60:

.. code-block:: none

   fail slew/func/ss_100C_1v60: 6 pins over; worst clock_trunk_east/A 0.5876 ns (at most 0.5), clock_pad13299/A 0.5855 ns (at most 0.5)

Two segments were too long for one ``clkbuf_16``: the south strip line's
first, 2.1 mm from the mux to the south edge strip, and the center line's
second, 1.9 mm along the center channel, which has no rows for a buffer, to
the spare width east of the partitions. Feeding the south strip line from
the south line's west node then left that node driving 1.9 mm of the two
lines, and it reached 0.665 ns. The lines now keep each segment near 1.1 mm
and each node to one long segment: the south line and the south strip line
each get a node at the center channel's height in the west region, and the
east spare width is fed 350 um down from the north SRAM channel's east node.

.. list-table::
   :header-rows: 1

   * - Routed top (seed 1)
     - Trunk as first built
     - Segments shortened
   * - Clock pins over the slew limit at ss_100C_1v60
     - 6
     - 0
   * - Insertion, skew across both levels, top's own skew
     - 4.048, 0.277, 0.277 ns
     - 4.364, 0.258, 0.258 ns
   * - Partitions' clock pins
     - 2.15 to 2.32 ns
     - 2.56 to 2.62 ns
   * - ``clk_out_west``, ``clk_out_east`` after their port registers
     - 0.418, 0.352 ns
     - 0.408, 0.353 ns

The two other placements were not rebuilt with the shortened segments.
