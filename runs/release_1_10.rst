Release 1.10
============

This run signed off release 1.10, which mends the register port's handshake
against a core reset, the timing of ``SEQ_STATUS`` at the load frame and the
PLL's halo at the die edge, at both tops. It ran from a clean clone of commit
``8a105a7`` in a folder beside the locked limits, with an empty build
folder. The partition is built once and placed by both tops. Every level is
built in ``func_fast`` (``clk_core`` at 10.0 ns), and sign-off judges
``func``, ``func_fast``, ``scan_shift`` and ``scan_capture``.

Commands
--------

.. code-block:: none

   make signoff SIGNOFF_FLAGS=--release
   make power-breakdown power-breakdown-fast ir-drop ir-drop-fast
   make power-breakdown-256 power-breakdown-fast-256 ir-drop-256 ir-drop-fast-256
   python3 scripts/release_figures.py --run release_1_10 --out doc/release_figures.rst
   python3 scripts/budget_table.py --handoff build/handoff --run release_1_10 --out doc/budgets.rst

``make signoff`` builds the partition, both tops and both hand-offs, runs
the sign-off command at ``blff_harmonic``, ``blff_top`` and
``blff_top_256`` one at a time with ``--release``, which also holds each
level to its record in ``runs/signoff.csv``, and then every own check of
both tops (``make checks checks-256``). It took 2,687 s and ended with
"make signoff: every level and every own check passed" (420 lines reporting
PASS, none FAIL).

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS blff_top_256: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       20 of 20 items passed        (blff_harmonic, --release)
   PASS  record       22 of 22 items passed        (blff_top, --release)
   PASS  record       22 of 22 items passed        (blff_top_256, --release)
   top utilization of blff_top 45.9771% (band 44.0% to 48.0%): PASS
   top utilization of blff_top_256 45.4627% (band 45.0% to 46.0%): PASS

The partition's record is release 1.8's. The tops' records were written by
their whole sign-offs with ``--record`` in the working build of ``abe3946``
(commit ``8a105a7``), whose routed layouts equal this run's: partition
``00ce20133fba`` (release 1.8's), ``blff_top`` ``056a76703cba`` and
``blff_top_256`` ``d8e312c8af43``. Commit ``0be4af3`` after that build
changes one comment of the derivative's settings, and this run rebuilt the
derivative from it to the same DEF.

Figures
-------

Sign-off figures are at ss_100C_1v60 unless a corner is named. Flat figures
come from ``make checks`` on the router's extraction, and those on the
kit's extraction from the hand-off (``make check-flat-kit``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blff_top``, release 1.9
     - ``blff_top``, this run
     - ``blff_top_256``, release 1.9
     - ``blff_top_256``, this run
   * - setup ``func``, ``func_fast``
     - +1.438, +0.986 ns
     - +1.099, +0.649 ns
     - +1.050, +0.682 ns
     - +0.145, +0.145 ns
   * - setup ``scan_shift``, ``scan_capture``
     - +7.839, +9.378 ns
     - +7.867, +9.378 ns
     - +7.825, +9.379 ns
     - +7.995, +9.384 ns
   * - hold, worst mode and corner
     - +0.089 ns
     - +0.051 ns (scan modes, ff_n40C_1v95)
     - +0.067 ns
     - +0.082 ns (``func``, ff_n40C_1v95)
   * - flat setup ``func_fast``, on the kit's extraction
     - +0.458, +0.634 ns
     - +0.450, +0.634 ns
     - +0.458, +0.634 ns
     - +0.064, +0.144 ns
   * - clock insertion, skew of both levels, the top's share
     - 4.753, 0.315, 0.315 ns
     - 4.788, 0.315, 0.315 ns
     - 4.334, 0.332, 0.193 ns
     - 4.430, 0.300, 0.145 ns
   * - capture hold buffers, ``func`` bounds missed
     - 90, 0
     - 79, 0
     - not recorded
     - 114, 0
   * - IR drop at the top, sign-off (supply rail)
     - 0.186%
     - 0.220%
     - 0.181%
     - 0.202%
   * - power on the workload at 75 MHz, own cells and top
     - 7.156, 63.207 mW
     - 7.123, 63.175 mW
     - 6.301, 62.304 mW
     - 6.690, 62.693 mW
   * - cells of the top's own (synthesis)
     - 4,624
     - 4,637
     - 4,606
     - 4,625
   * - spare groups, farthest cell
     - 52, 234.4 um
     - 51, 232.1 um
     - 38, 234.6 um
     - 49, 229.9 um
   * - SRAM read time at which every read path holds, 100 and 75 MHz
     - 2.224, 3.739 ns
     - 2.108, 3.623 ns
     - 1.991, 3.506 ns
     - 1.830, 3.345 ns

Release 1.9's ``blff_top`` figures are release 1.8's, whose DEF it kept.
The trigger's paths read +1.618 ns (trigger) and +3.227 ns (``SEQ_STATUS``
bit 18 read) of ``func_fast`` setup at the base (``edge_paths.txt``).

The derivative's setup margin fell from +0.682 to +0.145 ns and lies on the
register port's read paths from ``u_regs.hold_addr`` to ``u_regs.core_rdata``
(10 ns bound), which the ECO route's setup repair closes (run ``pll_halo``).
A build of the new RTL with release 1.9's floorplan missed the same paths
by 0.869 ns, so the loss comes with the new RTL's placement.

The power and IR drop steps ran in the same clone after ``make signoff``,
each exit 0 (power breakdowns 338, 628, 321 and 700 s, IR drop runs 42 to
50 s). At 100 MHz the top's own cells take 9.212 mW and the top 72.707 mW
(estimate) in ``blff_top``, 9.445 and 72.874 mW in ``blff_top_256``. The
project's own IR drop runs give, on the supply rail, 0.006% in the
partition and 0.221% (75 MHz) and 0.255% (100 MHz) in ``blff_top``, and
0.205% and 0.232% in ``blff_top_256``, with the PLL rail at 0.005%.

Not run in this clone: ``make mutant-copies`` (run in the working build at
``8a105a7``: every copy of both levels as listed, exit 0), the derivative's
mutant draws (working build, ``make function-top-256-draws``: seeds 2, 15
and 17 caught 96.7%, 93.3% and 96.7% of all mutants and 100%, 90% and 90% in
control, each survivor one listed before), and the CI targets, which CI ran
from a clean clone of the same commit beside this run (682 s, 113 checks
passed).
