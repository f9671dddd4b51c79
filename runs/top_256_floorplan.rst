Derivative floorplan, first placements
======================================

These runs built the floorplan of ``blff_top_256`` with the scripts that
find the regions, the trunk's columns and the station span by query, and
decided the SRAM rows' place in the span, the placement regions and two
changes to the spare stage. The first placements ran on a trial netlist,
release 1.8's synthesized top with the 32x512 macros swapped for the 32x256
and the ninth address bit dropped, which was never committed. The later ones
ran on the derivative's own synthesis (commit ``df5a0ca`` merged).

Commands
--------

.. code-block:: none

   make top-256-place top-256-congestion top-256-timing top-256-check
   make check-utilization-256

Causes and fixes
----------------

SRAM rows in the span
   Centred in the partitions' span, the SRAM rows would leave the register
   port 98 um beside the PLL halo and 88 um of north edge for its 83 pins,
   against 170 and 160 um in release 1.8. The rows stand at a share of 0.8 of
   the spare span west of them (``sram_west_share``), which gives the
   register port 172.06 um and its pins 162.06 um, and leaves 49.74 um
   between ``u_sram_gain1`` and the partitions' east edge.

A cell over a macro that the spare cover can't reach
   Global placement left an inverter of repair over ``u_sram_freq``. The
   spare stage counts such a cell at the nearest end of a row (920.0,
   1,470.2 um, at the north SRAM gap), and the bin of that point lies over
   the macro, so no place that the cover weighs reached it, and the stage
   stopped: "597 spare groups leave cells beyond 235.0 um after 4 rounds".
   The top's spare stage now gives such a cell a group of its own and runs
   the cover again.

A spare clock gate over a split region with one group
   With the register port beside the halo, the ``clk_reg`` group stood in the
   north strip, which ``spare_gate_parts`` splits in three. One group spans
   no width, and the split divided by zero. A clock with a single group in a
   split region now keeps one gate. The partition splits no region, and its
   routed DEF is unchanged (``00ce20133fba``).

Overlapping regions
   The base's core and accumulator regions overlap in height. In the
   derivative's 79 um column the legalizer gave the overlap to one of them,
   and detailed placement failed: "DPL-0036 Detailed placement failed, 3093
   sites short". Without either region it passed. The derivative's regions
   do not overlap.

Accumulator region
   With the accumulator in the west 45% of the west region from 48% to 72%
   of the height, above the core region, its products' logic stood outside
   the 79 um column, and the routed top missed setup in ``func_fast`` at
   ss_100C_1v60 by 0.291 ns, from ``u_accum.frac_q[5]`` through 29 cells,
   2.3 ns of them in repair buffers, to ``u_accum.product_low[34]``. The
   capture stage stopped on that bound ("the capture repair missed 1 func
   bounds"). The next build put the accumulator across the west region's
   width from 58% to 72% of the height, with rows for its logic above it,
   and the core region in the west 60% from 30% to 58%. That cleared the
   west region at placement, but its routed wires along the partitions'
   west edge then missed slew (run ``top_256_routed``), so the accumulator
   keeps the west 70% of the region.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial netlist
     - First regions
     - Accumulator across the west region
   * - floorplan utilization
     - 45.4712%
     - 45.4599%
     - 45.4599%
   * - placed utilization (layout check)
     - 48.3%
     - 48.4%
     - not recorded
   * - setup at placement, ss_100C_1v60
     - +1.423 ns
     - +1.182 ns
     - +0.958 ns
   * - overflow at placement (tracks)
     - 600
     - 731
     - 285
   * - overflow after the tree (report)
     - 262
     - 507
     - 217
   * - detailed route violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0

At placement the first regions overflowed in the west region at 700 to
800 um (276 tracks) and in the middle channel (370 tracks). With the
accumulator above the core region the west region's overflow is gone, and
the middle channel carries the rest: the phase feeds of ``u_harm1`` and
``u_harm3`` (32 nets) and the contributions of ``u_harm2`` (18) enter it from
the south, as in release 1.8, and repair's nets of the stations' ring from
``u_station_gain1`` to ``u_station_gain3``, of ``u_harm1``'s scan pins and of
``test_mode`` take it too, where release 1.8 had the spare width east of the
partitions for them. The detailed router closed it without a violation in
each run.

What was not run
----------------

The trial netlist was judged at placement, global route and detailed route
only. Sign-off of the derivative is recorded in ``top_256_routed``.
