Derivative routed to GDS
========================

This run built ``blff_top_256`` from its synthesis to GDS with every stage
of release 1.8's top, on the floorplan of ``flow/top/settings_256.tcl`` as
committed in ``64302b6`` and the constraints of ``08153ff``, whose SRAM
derate names both SRAMs, and ran the derivative's sign-off on the slack and
electrical groups. Its routed DEF starts ``f6ad6978dc6c``. The partition is
release 1.8's (``00ce20133fba``).

Commands
--------

.. code-block:: none

   make top-256
   signoff run signoff/blff_top_256.toml --only slack,electrical --out build/signoff/flow256_slack
   signoff run signoff/blff_top_256.toml --only timing,layout --out build/signoff/flow256_layout
   make early-top-256

Causes and fixes
----------------

Slew on the routed wires of the west region
   The run before this one had the accumulator region across the whole
   west region above the broadcast region, and a west region of 185 um.
   Its routed top closed setup, but the slew repair on the routed wires
   did not converge: 17, 5, 7 and then 15 misses after three rounds, up to
   0.72 ns on ``load_slew23470/A`` at ss_100C_1v60, all on nets that run
   200 to 300 um up and down the column beside the partitions' west edge
   (x 150 to 180 um). The stage stopped: "15 slew or capacitance misses
   left after 3 repairs on routed wires". The accumulator region now leaves
   that column free (the west 70% of the region), and the west region takes
   15 um of the east region's width, 200 and 110 um, which leaves the die and
   its utilization unchanged. The slew repair then closed in one round.

SRAM derate
   A first build of this floorplan (routed DEF ``723dbd1468dc``) read
   constraints whose SRAM derate named the 32x512 alone, so the 32x256 took
   the 5% derate of every cell where the constraints ask 10% for a view that
   is typical only, and sign-off's ``sdc`` check failed on it ("cell
   'sky130_sram_2kbyte_1rw1r_32x512_8' not found"). Its slack group read
   +0.229 ns setup and +0.030 ns hold. The constraints now name both SRAMs,
   and this run was built on them from synthesis on.

GDS of the derivative
   The GDS stream named the 32x512 itself, so the derivative's SRAMs had no
   layout, and the script ended without a file while the step passed. It
   now takes the level's SRAM from make, exits with an error on a cell
   without a layout, and the rule fails when no GDS is written.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - die, utilization at the floorplan
     - 2,116.46 x 1,645.60 um, 45.4599%
     - ``make check-utilization-256``
   * - placed utilization
     - 48.3%
     - ``build/top_256/reports/layout_check.txt``, 59 passed, 0 failed
   * - setup at placement, ss_100C_1v60
     - +1.091 ns (``u_accum.frac_q[10]`` to ``u_accum.product_high[39]``)
     - ``build/top_256/reports/timing.txt``
   * - overflow at placement, after the tree
     - 292 tracks (286 in the middle channel), 18 tracks
     - ``reports/congestion.txt``, ``reports/congestion_grt.rpt``
   * - detailed route, antennas
     - 0 violations, 0 antennas
     - ``logs/6_route.log``, ``logs/6_eco.log``
   * - flow's setup and hold after the ECO stages
     - +0.495 ns, +0.483 ns at ss_100C_1v60, +0.141 ns at ff_n40C_1v95
     - ``build/top_256/reports/final_timing.txt``
   * - insertion, top skew, skew of both levels
     - 4.268 ns, 0.163 ns, 0.309 ns on the kit's extraction
     - ``reports/clock_balance_trimmed.txt``
   * - spare groups
     - 38 groups and 15 clock gates, farthest cell 233.8 um
     - ``logs/3_place.log``

Sign-off of slack and electrical passed: ``PASS slack 84 of 84 items``,
``PASS electrical 37 of 37 items``.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss_100C_1v60
     - Hold, worst corner
   * - ``func``
     - +1.050 ns
     - +0.137 ns (ff_n40C_1v95)
   * - ``func_fast``
     - +0.682 ns
     - +0.137 ns (ff_n40C_1v95)
   * - ``scan_shift``
     - +7.825 ns
     - +0.175 ns (ff_n40C_1v95)
   * - ``scan_capture``
     - +9.379 ns
     - +0.067 ns (ff_n40C_1v95)

Paths that touch the 32x256 are estimates, since its timing view is
typical only.

The timing and layout groups passed as well: placement, antenna, parasitics,
electrical, slack, corners, grid, macros, power, constrained, clocks, sdc,
exceptions, routing and ir, 15 of 15. Sign-off's own figures on this layout
are a clock latency of 5.162 ns and a skew of 0.318 ns, a port skew of
0.186 ns, a clock pin slew of 121.23 ps, 36.81 mW (30.51 mW of it the
macros) and an IR drop of 0.180% (3.233 mV). The early sign-off of the
placed derivative passed lock, constrained, exceptions, sdc and placement.

Release 1.8's top was built again from the same commit and its routed DEF
still starts ``7040f685cac6``, the partition's ``00ce20133fba``.

What was not run
----------------

The derivative's sign-off was run by group only: its function, equivalence,
crossings, DRC, LVS, goals and record groups were not run here, nor were its
flat timing across both levels and its hand-off. The derivative's own
synthesis was taken as the RTL branch made it.
