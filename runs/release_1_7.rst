Release 1.7
===========

This run signed off release 1.7, release 1.6's function and floorplan with a
second speed grade at 100 MHz, from a clean clone of commit ``a751795`` in a
folder beside the locked limits, with an empty HOME and an empty build
folder. One routed layout per level serves both grades: the flow builds in
``func_fast`` (``clk_core`` at 10.0 ns), and sign-off judges ``func`` (75 MHz,
the main mode, in which power and IR drop are taken), ``func_fast``,
``scan_shift`` and ``scan_capture``.

Commands
--------

.. code-block:: none

   make signoff
   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_blff_harmonic
   signoff run signoff/blff_top.toml --release --out build/signoff/release_blff_top
   make check-spares-placed check-spares-bad bench-ratio-misses
   make equiv-release-1-6 equiv-release-1-6-bad equiv-release-1-4 equiv-release-1-4-bad
   make check-sram-pins-bad spare-gate-trial
   make power-breakdown power-breakdown-bad power-breakdown-fast power-breakdown-fast-bad
   make ir-drop ir-drop-fast ir-drop-bad sram-read-times-bad mutant-copies
   make harmonic-image top-image top-image-routed

Every command passed. ``make signoff`` took 1,121 s, including both whole
sign-offs and ``make checks``, and ``make mutant-copies`` 937 s. The routed
layouts equal those of the working build whose sign-off renewed the record
(partition DEF ``6e6357a2f4a7``, top DEF ``a180ac799085``).

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       20 of 20 items passed        (blff_harmonic, --release)
   PASS  record       22 of 22 items passed        (blff_top, --release)
   PASS  goals        7 of 7 items passed          (blff_top: power_mw 64.293, own_cells_power_mw 7.1025)
   PASS  slack        84 of 84 items passed        (blff_top, four modes at three corners)
   PASS  insertion: 4.699 ns at spare_g48_sdfrtp_1_0/CLK (limit 5.4 ns)
   PASS  skew across both levels: 0.329 ns (limit 0.80 ns); skew in top: 0.288 ns (limit 0.40 ns)
   head's units against release 1.6, registers paired by name: PASS (16 proved, 4 left out)

CI on a clean clone of ``f04cc98`` (the release commit with the documents and run
records that followed) took 791 s with 69 checks passing. An earlier CI run
on ``fb7876c`` stopped once in a mutant draw of the top with "Text file
busy" from sign-off's own bench script, while the release run's builds ran
beside it; the next run passed.

Against release 1.6
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - ``func`` setup at ss, partition and top
     - +1.268 ns, +2.416 ns
     - +3.078 ns, +1.280 ns
   * - ``func_fast`` setup at ss, tt, ff, partition
     - not timed
     - +0.290, +1.777, +1.925 ns
   * - ``func_fast`` setup at ss, tt, ff, top
     - not timed
     - +0.707, +2.411, +2.842 ns
   * - hold, worst mode and corner, partition and top
     - +0.104 ns, +0.035 ns
     - +0.099 ns, +0.092 ns
   * - ``scan_shift`` setup at ss, partition and top
     - +4.057 ns, +7.414 ns
     - +4.821 ns, +7.745 ns
   * - flat setup, ``func`` and ``func_fast`` (flow's extraction)
     - +1.103 ns, not timed
     - +1.322 ns, +0.148 ns
   * - flat ``func_fast`` setup on the kit's maximum RC (hand-off)
     - not timed
     - +0.019 ns
   * - clock insertion and skew across both levels
     - 4.897 ns, 0.339 ns
     - 4.699 ns, 0.329 ns
   * - partition power at 75 MHz (clock, sequential, combinational)
     - 6.632 mW (1.502, 3.328, 1.801)
     - 6.658 mW (1.421, 3.120, 2.117), goal 6.75 mW
   * - top's own cells at 75 MHz (clock, sequential, combinational)
     - 6.976 mW (3.281, 2.222, 1.473)
     - 7.103 mW (3.380, 2.212, 1.510), goal 7.90 mW
   * - top at 75 MHz
     - 64.06 mW
     - 64.29 mW, goal 65.5 mW
   * - partition, top's own cells and whole top at 100 MHz (breakdown, tt)
     - none
     - 8.438, 9.138, 74.03 mW (75 MHz by the same breakdown: 6.760, 7.109)
   * - static IR drop, top's core rail, 75 and 100 MHz (own run), and sign-off at 75 MHz
     - 0.186% (sign-off)
     - 0.187% and 0.208%, sign-off 0.187%
   * - static IR drop, PLL rail
     - 0.003%
     - 0.003% at both grades
   * - cells after synthesis, partition and top
     - 12,956, 4,338
     - 15,239, 4,639
   * - partition starting utilization
     - 50.0%
     - 52.2%
   * - cell area, partition and top
     - 147,822, 144,348 um2
     - 155,226, 150,345 um2
   * - wire length, partition and top
     - 481,714, 1,667,391 um
     - 481,933, 1,717,495 um
   * - spare groups and farthest cell, partition and top
     - 16, 129.2 um; 54, 238.4 um
     - 17, 132.7 um; 53, 242.8 um
   * - capture hold repair, delay cells
     - 81
     - 88
   * - trigger and ``SEQ_STATUS`` bit 18 read, setup at ss in the flow's mode
     - +4.622, +2.559 ns (``func``)
     - +2.211, +1.431 ns (``func_fast``)
   * - coverage, lines and branches, partition and top
     - 100.0%, 99.4%; 100.0%, 99.6%
     - 100.0%, 99.7%; 100.0%, 99.8%
   * - mutants caught, all and control, partition and top
     - 100%, 75%; 96.7%, 90%
     - 100%, 80%; 96.7%, 95%

Worse than release 1.6, and why. The partition's ``func`` hold (+0.099
against +0.104 ns) and its power (+0.026 mW) follow from the 10 ns build,
whose synthesis grew the combinational logic by 0.32 mW while the RTL
changes took 0.21 mW of sequential and 0.08 mW of clock power out (run
``rtl_10ns``). The top's ``func`` setup fell to +1.280 ns because the flow now
sizes for ``func_fast``, on which the register port's read crossing
(``u_regs.hold_addr`` to ``u_regs.core_rdata``, a 10 ns bound in both grades)
is no longer the slack that sizing aims past (run ``trial_10ns``). The top's
clock network rose 0.099 mW and its wire 3% with the larger netlist (4,639
cells). The capture repair added 88 delay cells against 81. The trigger and
bit 18 read paths are now timed in the flow's mode at 10 ns, so their
figures are not comparable with release 1.6's at 13.333 ns.

SRAM read paths
---------------

Flat timing at ss_100C_1v60 on the kit's maximum RC, from ``make
sram-read-times``. "Latest read" is the read time after the falling edge at
which the path still holds, as the typical view gives it, before sign-off's
10% derate. Every figure rests on the typical-only SRAM view and is an
estimate to be confirmed from the memory's characterization.

.. list-table::
   :header-rows: 1

   * - SRAM, port
     - Slack at 100 MHz
     - Latest read at 100 MHz
     - Latest read at 75 MHz
   * - ``u_sram_freq`` port 0, port 1
     - +2.670, +1.906 ns
     - 2.833, 2.208 ns
     - 4.348, 3.723 ns
   * - ``u_sram_gain0`` port 0, port 1
     - +2.354, +2.175 ns
     - 2.538, 2.433 ns
     - 4.053, 3.948 ns
   * - ``u_sram_gain1`` port 0, port 1
     - +2.594, +2.467 ns
     - 2.759, 2.650 ns
     - 4.274, 4.165 ns
   * - ``u_sram_gain2`` port 0, port 1
     - +2.402, +1.790 ns
     - 2.624, 2.017 ns
     - 4.139, 3.532 ns
   * - ``u_sram_gain3`` port 0, port 1
     - +2.236, +2.353 ns
     - 2.430, 2.543 ns
     - 3.945, 4.058 ns

The view's own read time is 0.43 to 0.52 ns on these paths. The macro's
simulation model's placeholder of 3 ns would hold at 75 MHz and fail every
port at 100 MHz.

Not run or not checked
----------------------

* The power breakdown of this run compared with release 1.5's figures, the
  default at ``a751795``; the default is release 1.6's since the next
  commit. The figures of this build are unchanged by it.
* The 100 MHz breakdown runs the workload at ``+period_of=core
  +period_ns=10.0`` (reference at 30 ns, divider 3), since the workload case
  never writes ``PLL_CTRL``; no run carries the workload at divider 4 from
  the 25 MHz reference (run ``power_100mhz``).
* The flat ``func_fast`` setup on the kit's maximum RC is +0.019 ns, in the
  rotator of ``u_harm2`` (``u_frame_mac.vector_q`` to
  ``u_rotator.scaled_i``), which the partition alone meets by +0.290 ns.
* No whole sign-off or CI run timed the extra draws of mutants on this RTL
  apart from CI's own.
