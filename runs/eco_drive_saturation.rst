Drive saturation ECO on the routed top
======================================

This run took ``DRIVE_STATUS`` (release 1.1) into the routed top of release
1.0.1 as a scripted ECO (``make eco-layout``, ``flow/eco/``,
``scripts/eco_patch.py``) and signed the changed top off with
``signoff/blff_top_drive_saturation.toml`` in the working tree at commit
``59e9a42``. The start is ``build/top/7_fill.odb`` of run ``release_1_0_1``
(SHA-256 ``47ecdd99...``), whose DEF is the ``frozen`` start.

What the patch holds
--------------------

Synthesis of the patched RTL gives 4,357 cells against 4,142. The patch step
compared every register's fan-in cone in the two netlists, first in
structure (384 differ), then on random words and with the solver. 63
registers changed their next-state function and 29 are new, exactly the
ones the RTL change names:

.. code-block:: none

   registers changed 63, new 29, gone 0, pins equal on random words alone 60, not expected 0, expected and not found 0
   copied cells 368 (0 with a twin), new nets 370, nets of the layout reused 102, patched pins 150

The 60 cones judged equal on random words alone are multiplier products of
``u_accum`` that synthesis built differently and the solver did not settle
within its bound. They keep their released logic, and sign-off's ``equiv``
proves the whole changed top against the patched netlist.

Layout
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Patch (``1_patch``)
     - 397 cells added, 323 removed as dead (316 cells and 7 antenna
       diodes), 852 nets with changed pins, 0 released cells moved; 26
       flops spliced into the ``clk_core`` chain before
       ``u_summer.dac_data[12]``, 3 before ``u_regs.abandoned``
   * - Route (``2_route``)
     - wires taken off 402 nets whose pins changed; 0 antenna violations,
       0 unrouted nets
   * - Repair (``3_repair``)
     - setup and slew at both corners, hold at ff_n40C_1v95 alone, then six
       rounds of setup repair on the routed wires with 15 released cells
       sized up in place
   * - Fill, GDS, final timing
     - ``build/eco/7_fill.odb``, ``build/eco/final/blff_top.{def,gds,v,spef}``

From sign-off's ``frozen`` check:

.. code-block:: none

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 316 changes
           note: clock_tree: frozen.except allows 29 changes
   cells_added=1488 cells_removed=316 cells_resized=15 cells_moved=0 nets_rerouted=3161

Of the 1,488 cells added, 368 are the copied logic and 29 the new flops;
most of the rest are repeaters on the 26 read-path nets and the clear
strobes, which run about 2.2 mm from the summer to the register port.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, ss_100C_1v60
     - Hold, ss_100C_1v60
     - Hold, ff_n40C_1v95
   * - Release 1.0.1, sign-off
     - +2.197 ns
     - 
     - +0.145 ns (worst)
   * - ECO routed, before repair (flow's extraction)
     - -1.926 ns
     - +0.528 ns
     - +0.162 ns
   * - ECO after repair (flow's final timing)
     - +0.087 ns
     - +0.518 ns
     - +0.159 ns
   * - ECO, sign-off of the changed top
     - +0.116 ns
     - 
     - +0.082 ns (worst)
   * - ECO, flat timing across both levels (``make checks-eco``)
     - +0.086 ns
     - +0.544 ns
     - +0.132 ns

The worst setup path runs from the summer's landing registers through the
summer's adder and the saturation compare into the clip counter. Clock
insertion to any flop is 4.500 ns (4.387 ns released) and the skew across
both levels 0.378 ns (0.287 ns), since the new flops hang on the latest
leaves, those of the summer's landing registers.

Sign-off of the changed top
---------------------------

.. code-block:: none

   SIGNOFF PASS blff_top_drive_saturation: 31 passed; not applicable: rebuilt, faults, record

This run wrote the changed top's figures into ``runs/signoff.csv``
(``--record``). ``make -k checks-eco`` passed every own check on the same
layout (doc/checks.rst, Drive saturation ECO): register count, SRAM
pin registers, four-state reset on the patched RTL and the routed netlist,
scan shift through the 20 chains (3,187 bits; chains 16 and 18 longer by 3
and 26), flat timing in both modes, the clock tree, PLL halo and supply,
and the scan capture proof.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and fix
   * - Cones copied whole, each cell at the mean of its pins
     - setup -13.16 ns, slew up to 16 ns
     - cells piled far from their loads with no repeaters; the placer now
       spreads the new cells around the locked ones
   * - Cones copied whole, placed by the placer
     - setup -2.3 ns
     - the clip counter had a second copy of the summer's adder; the copy
       now stops at nets that the released layout is proved to compute
   * - Released adder reused
     - setup -0.15 ns; 16, then 5 released cells moved by one site
     - repair legalized around released cells; they are now locked during
       every repair and each legalization is checked against the start,
       and four gates on the path were sized up in place
   * - New flops named with bare brackets
     - sign-off's parasitics, power and IR lost them
     - names escaped as the released registers have them
   * - All new flops on the nearest leaf
     - clock slew 156 ps (limit 150)
     - at most eight new flops on one leaf
   * - Read-path nets of 1.9 mm
     - 0.6 ns of slew
     - nets over 800 um buffered before routing
   * - Eight new flops on each leaf nearest by distance
     - flat timing setup -0.020 ns (sign-off +0.205 ns)
     - the clip counter was clocked 0.29 ns before the landing registers;
       a new flop now takes a leaf of the registers it reads
   * - Eight on each of those leaves
     - sign-off clock slew 153 ps at tt_025C_1v80
     - at most six new flops on one leaf
   * - Solver bounded by time
     - the patch could depend on the machine's load
     - each query is bounded by a resource count; the patch was unchanged

Not run
-------

``make top-check`` (it reads a placed DEF) and ``check-utilization`` (the
floorplan is release 1.0.1's) were not run on the changed top. No ATPG, no
metal fill and no coupling between the levels' wires, as for release 1.0.
