Release 1.0: both levels from a clean clone
===========================================

This run built both levels from a clean clone of commit ``a3a9f98`` with
``build/`` empty, built the hand-off, ran the sign-off command at each level
and the project's own checks, all through ``make signoff``. It decided the
figures of release 1.0. Before it, the layout of the same commit was built
in the working tree, its figures were recorded (``signoff run --record`` at
both levels), and the top was rebuilt on two other placements to show that
the clock trunk and the forwarded clocks hold there too.

Commands
--------

.. code-block:: none

   git clone <repository> release_clone && cd release_clone
   make signoff
   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_harmonic
   signoff run signoff/blff_top.toml --release --out build/signoff/release_top
   TOP_PLACE_SEED=2 make TB=build/trial/seed2 HASH_DIR=build/trial/hash_seed2 build/trial/seed2/reports/final_timing.txt
   TOP_PLACE_DENSITY=0.45 make TB=build/trial/dens45b HASH_DIR=build/trial/hash_dens45b build/trial/dens45b/reports/final_timing.txt

``make signoff`` took 14 min 41 s on 15 cores. The clean clone lies outside
the folder that holds the locked limits, so ``lock`` was not applicable
there; it passed in the working tree's runs of the same commit.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF OPEN blff_top (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults

The top's one open item is the aspect goal of the limits:

.. code-block:: none

   ERROR goals        3 of 4 items passed, 0 s
           error die_aspect: this run measured no figure width_um; it has all_levels_cells, ...

Its formula divides figures named ``width_um`` and ``height_um``, which no
check measures (the run measures ``die_width_um`` 2,674.9 and
``die_height_um`` 1,686.4, 1.59:1). Goals are judged in order, so figures of
those names computed in the top's own configuration came too late (tried in
``build/trial/so_goals``). The row stands in ``signoff/pending``, and the
layout check holds the outline to 1.5:1 to 1.7:1 in its place; it failed on
a die widened to 1.72:1.

``record`` compared every figure of both levels with ``runs/signoff.csv``
and passed: the clean rebuild reproduced the working tree's layouts (the
partition's layout has the checksum of run ``harmonic_clock_diode``).

Release runs
------------

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
   SIGNOFF FAIL blff_top (not signed off): 29 passed; failed: goals; not applicable: lock, frozen, rebuilt, faults

The release bars leave nothing open, so the pending aspect goal fails the
top's release run; every other check passes at both levels.

Project's own checks
--------------------

``make -k checks`` at the end of ``make signoff`` passed every check.

.. code-block:: none

   register count: PASS
   SRAM pin registers and station resets: PASS
   top utilization 45.9% (target 46%, tolerance 2 points): PASS
   scan shift: 521 bits compared, PASS
   scan shift: 2936 bits compared, PASS
   flat timing func: PASS
   flat timing scan_shift: PASS
   flat clock tree: PASS
   PLL layout check: PASS
   scan capture: PASS (57 cells proved)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top_routed`` (freeze)
     - This run
   * - Top sign-off
     - SIGNOFF FAIL, 29 passed, ``electrical`` failed
     - SIGNOFF OPEN, 29 passed, ``goals`` open
   * - Electrical misses at ss_100C_1v60
     - 76 slew, 158 capacitance
     - none
   * - Setup, hold (top sign-off, worst mode and corner)
     - +1.758 ns, +0.108 ns
     - +2.197 ns, +0.145 ns
   * - Flat timing, ``func`` setup, hold at ff
     - +0.627 ns, +0.141 ns
     - +0.627 ns, +0.141 ns
   * - Flat timing, ``scan_shift`` setup, hold at ff
     - +7.139 ns, +0.134 ns
     - +7.487 ns, +0.164 ns
   * - Clock insertion, skew across both levels
     - 5.186 ns, 0.530 ns
     - 4.387 ns, 0.287 ns
   * - Top's own skew, partitions' clock pins
     - 0.530 ns, 3.04 to 3.23 ns
     - 0.287 ns, 2.55 to 2.57 ns
   * - ``clk_out_west``, ``clk_out_east`` after their port registers
     - +0.337 ns, +0.332 ns
     - +0.300 ns, +0.323 ns
   * - Static IR drop, core rail (top), PLL rail
     - 0.342%, 0.003%
     - 0.327%, 0.003%
   * - Top's own cells, cell area, wire length, power
     - 3,971, 138,280 um2, 1,917,500 um, 85.69 mW
     - 4,132, 123,674 um2, 1,443,270 um, 84.36 mW

The figures in full are on the release figures page of the documents,
generated from this run's reports by ``scripts/release_figures.py``, and
the partition budgets by ``scripts/budget_table.py``.

Other placements
----------------

The same commit's flow, with the placer's seed at 2 and with its density at
0.45, routed as follows (``make check-clock-tree``'s script on each):

.. list-table::
   :header-rows: 1

   * - Placement
     - Insertion
     - Skew across both levels, top's own
     - ``clk_out_west``
     - Setup, hold at ff (flow)
   * - seed 1, density 0.40 (this run)
     - 4.387 ns
     - 0.287 ns, 0.287 ns
     - +0.300 ns
     - +1.957 ns, +0.160 ns
   * - seed 2
     - 4.432 ns
     - 0.322 ns, 0.303 ns
     - +0.288 ns
     - +2.334 ns, +0.139 ns
   * - density 0.45
     - 4.402 ns
     - 0.371 ns, 0.329 ns
     - +0.289 ns
     - +2.404 ns, +0.179 ns

Before the ADC input registers were set beside their pins, the density 0.45
placement put ``clk_out_west`` 0.506 ns after its port registers, over the
0.5 ns window, and the flow now moves them there after global placement.
No sign-off was run on the two other placements.

What was not run
----------------

Coupling between the levels' wires, metal fill and density, SRAM timing
beyond the typical view (the SRAM paths are estimates), timing of the
capture cycle in test, test pattern generation, the PLL's own layout and
dynamic drop; the release notes give the reasons.
