Top routed with the port-0 stations
===================================

This run took the one-ring RTL (commit ``a4565ab``) from synthesis to GDS in
``build/top`` with the flow of run ``top_station_trial``, added the hold ECO
stage, and ran the whole sign-off of the top. It decided that the top's
electrical misses of run ``top_routed`` are cleared at their cause, and that
the routed top needs a hold ECO at the fast corner.

Commands
--------

.. code-block:: none

   make top
   signoff run signoff/blff_top.toml --only slack,electrical,clocks,sdc,constrained,exceptions --out build/trial/so_top1
   signoff run signoff/blff_top.toml --out build/trial/so_top_whole
   make check-clock-tree check-pll-layout check-scan-capture

Hold at the register port's inputs
----------------------------------

The first route passed the electrical group with no miss, but missed hold by
0.043 ns at ff_n40C_1v95 and by 0.018 ns at tt_025C_1v80 on one path:

.. code-block:: none

   fail hold/func/ff_n40C_1v95: -0.043129 ns (at least 0), reg_wdata[2] to u_regs.hold_wdata[2]$_DFF_P_/D; 1 of 3164 endpoints miss, by 0.04313 ns in all

The flow's hold repair runs in sessions with both corners loaded, on the
global route's estimate, where the port budgets of ``clk_reg`` count from a
mean arrival through the register clock's delay line, and it read this path
as met. A new stage (``flow/top/eco.tcl``, ``6_eco``) loads the routed top at
ff_n40C_1v95 alone, extracts it with that corner's rules, repairs hold with
0.05 ns in hand, legalizes and routes again. On this top it found one
endpoint at -0.12 ns and mended it by resizing one cell; the new route has
no violation and no antenna.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top_routed``
     - This run
   * - Top's own cells (synthesis), registers
     - 3,971
     - 4,167, 1,232
   * - Overflow at placement (tracks)
     - 193
     - 9
   * - Setup, hold at sign-off (worst mode and corner)
     - +1.758 ns, +0.108 ns
     - +2.299 ns, +0.079 ns
   * - Electrical at ss_100C_1v60
     - 76 slew and 158 capacitance misses
     - none
   * - Cell area, wire length, power (sign-off)
     - 138,280 um2, 1,917,500 um, 85.69 mW
     - 125,981 um2, 1,544,252 um, 84.74 mW
   * - Static IR drop, core rail
     - 0.342%
     - 0.328%
   * - Clock insertion, skew across both levels (``make check-clock-tree``)
     - 5.186 ns, 0.530 ns
     - 4.643 ns, 0.530 ns
   * - Partitions' clock pins, skew across the top's own flops
     - 3.04 to 3.23 ns, 0.530 ns
     - 2.49 to 2.74 ns, 0.475 ns

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 84 s
   PASS  slack        42 of 42 items passed, 85 s
   PASS  drc          3 of 3 items passed, 836 s
   FAIL  levels       0 of 1 items passed, 0 s
   ERROR goals        3 of 4 items passed, 0 s
   FAIL  record       13 of 20 items passed, 0 s
   SIGNOFF FAIL blff_top (not signed off): 28 passed; failed: levels, goals, record; not applicable: frozen, rebuilt, faults

The three failures have causes outside the layout. ``levels`` read the
partition's last run, whose ``record`` check failed because the testbench's
new runs changed its cycle count and workload power; the partition's run
with ``--record`` then passed (SIGNOFF PASS, 28 checks). ``record`` fails for
the same reason at the top, whose figures changed with the design.
``goals`` can't judge the limits' aspect goal, whose formula names the
figures ``width_um`` and ``height_um``, which no check measures (the run
measures ``die_width_um`` and ``die_height_um``, 1.59:1); it is listed in
``signoff/pending`` and the layout check holds the outline to 1.5:1 to 1.7:1.

The project's own checks: the PLL halo and supply and the scan capture proof
pass. The flat clock check passes insertion and skew across both levels but
fails the skew across the top's own flops against the plan's 0.25 ns share
(0.475 ns, 4.169 to 4.643 ns). Flat timing was not run on this top. The
clock tree is the builder's, as in run ``top_routed``; its figures differ
from that run's because the port-0 buses and the table read registers left
the west region.
