Release 1.11
============

This run signed off release 1.11, which mends the antenna protection of the
nets into the partitions, the SRAMs and the PLL at both tops (run
``antenna_gate_area``). It ran from a clean clone of commit ``bb86cc1`` in a
folder beside the locked limits, with an empty build folder. The partition
is built once and placed by both tops. Every level is built in ``func_fast``
(``clk_core`` at 10.0 ns), and sign-off judges ``func``, ``func_fast``,
``scan_shift`` and ``scan_capture``.

Commands
--------

.. code-block:: none

   make signoff SIGNOFF_FLAGS=--release
   make power-breakdown power-breakdown-fast ir-drop ir-drop-fast
   make power-breakdown-256 power-breakdown-fast-256 ir-drop-256 ir-drop-fast-256
   python3 scripts/release_figures.py --run release_1_11 --out doc/release_figures.rst
   python3 scripts/budget_table.py --handoff build/handoff --run release_1_11 --out doc/budgets.rst

``make signoff`` builds the partition, both tops and both hand-offs, runs
the sign-off command at ``blff_harmonic``, ``blff_top`` and
``blff_top_256`` one at a time with ``--release``, which also holds each
level to its record in ``runs/signoff.csv``, and then every own check of
both tops (``make checks checks-256``). It took 3,145 s, beside a CI run of
the same commit for its first 15 minutes, and ended with "make signoff:
every level and every own check passed" (424 lines reporting PASS, none
FAIL).

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS blff_top_256: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       20 of 20 items passed        (blff_harmonic, --release)
   PASS  record       22 of 22 items passed        (blff_top, --release)
   PASS  record       22 of 22 items passed        (blff_top_256, --release)
   top utilization of blff_top 45.9771% (band 44.0% to 48.0%): PASS
   top utilization of blff_top_256 45.4627% (band 45.0% to 46.0%): PASS
   gate areas of the partition's abstract: 128 input pins, each as its gates (0.1590 to 0.9900 um2): PASS

The partition's record is release 1.8's. The tops' records were written by
their whole sign-offs with ``--record`` in the working build, on the same
routed layouts as this run's: partition ``00ce20133fba`` (release 1.8's),
``blff_top`` ``49f0642b7ba1`` and ``blff_top_256`` ``2829424c3341``.

A first run of the same commands from a clean clone of ``205b4a4`` built
the same partition and ``blff_top`` and the derivative at ``35e2a30ad972``,
and gave SIGNOFF PASS at the three levels, but ``make checks-256`` failed
on one own check: the derivative's flat timing in ``scan_capture`` read
-0.007 ns of hold at ff_n40C_1v95 on ``reg_rdata[30]``, ``reg_ack``,
``reg_rdata[29]`` and ``reg_rdata[16]`` (total -0.019 ns) on the router's
extraction, and +0.025 ns on the kit's. Flat timing counts the capture
outputs' budget from the mean clock arrival over both levels' flops, which
the partitions' flops set 0.28 ns after the top's own reference. Commit
``ca40a7d`` gives the derivative's capture ECO a hold target of 0.20 ns on
the register port's outputs (:doc:`../doc/floorplan`, Capture cycle), which put
one hold cell on each of its 33 outputs, and this run was made on it.

Figures
-------

Sign-off figures are at ss_100C_1v60 unless a corner is named. Flat figures
come from ``make checks`` on the router's extraction, and those on the
kit's extraction from the hand-off (``make check-flat-kit``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blff_top``, release 1.10
     - ``blff_top``, this run
     - ``blff_top_256``, release 1.10
     - ``blff_top_256``, this run
   * - setup ``func``, ``func_fast``
     - +1.099, +0.649 ns
     - +0.535, +0.535 ns
     - +0.145, +0.145 ns
     - +0.164, +0.151 ns
   * - setup ``scan_shift``, ``scan_capture``
     - +7.867, +9.378 ns
     - +7.870, +9.378 ns
     - +7.995, +9.384 ns
     - +7.488, +9.384 ns
   * - hold, worst mode and corner
     - +0.051 ns (scan modes, ff_n40C_1v95)
     - +0.093 ns (``scan_capture``, ff_n40C_1v95)
     - +0.082 ns (``func``, ff_n40C_1v95)
     - +0.091 ns (``scan_capture``, ff_n40C_1v95)
   * - flat setup ``func_fast``, on the kit's extraction
     - +0.450, +0.634 ns
     - +0.458, +0.533 ns
     - +0.064, +0.144 ns
     - +0.054, +0.149 ns
   * - flat hold, worst mode at ff_n40C_1v95
     - +0.079 ns
     - +0.110 ns (``scan_capture``)
     - +0.095 ns
     - +0.054 ns (``scan_capture``)
   * - clock insertion, skew of both levels, the top's share
     - 4.788, 0.315, 0.315 ns
     - 4.727, 0.299, 0.245 ns
     - 4.430, 0.300, 0.145 ns
     - 4.557, 0.352, 0.191 ns
   * - capture hold buffers, ``func`` bounds missed
     - 79, 0
     - 69, 0
     - 114, 0
     - 74, 0
   * - IR drop at the top, sign-off (supply rail)
     - 0.220%
     - 0.219%
     - 0.202%
     - 0.200%
   * - power on the workload at 75 MHz, own cells and top
     - 7.123, 63.175 mW
     - 7.162, 63.214 mW
     - 6.690, 62.693 mW
     - 6.666, 62.669 mW
   * - cells of the top's own (synthesis)
     - 4,637
     - 4,637
     - 4,625
     - 4,625
   * - spare groups, farthest cell
     - 51, 232.1 um
     - 51, 232.2 um
     - 49, 229.9 um
     - 49, 229.9 um
   * - SRAM read time at which every read path holds, 100 and 75 MHz
     - 2.108, 3.623 ns
     - 1.944, 3.459 ns
     - 1.830, 3.345 ns
     - 2.007, 3.522 ns
   * - antenna violations, sign-off
     - 0 (11 on the new views)
     - 0
     - 0 (20 on the new views)
     - 0

The base's setup margin fell from +0.649 to +0.535 ns in ``func_fast`` and
from +1.099 to +0.535 ns in ``func``. Both modes' worst path is now the
register port's read path from ``u_regs.hold_addr[7]`` to
``u_regs.core_rdata[23]`` under its 10 ns bound, which is the same in both
modes. The derivative's flat ``func_fast`` setup on the router's
extraction is +0.054 ns, on the same read paths.

The power and IR drop steps ran in the same clone after ``make signoff``,
each exit 0 (972 s for the base's four targets, 1,461 s for the
derivative's). At 100 MHz the top's own cells take 9.271 mW and the top
72.765 mW (estimate) in ``blff_top``, 9.418 and 72.847 mW in
``blff_top_256`` (release 1.10: 9.212 and 72.707, 9.445 and 72.874 mW).
The project's own IR drop runs give, on the supply rail, 0.006% (75 MHz)
and 0.007% (100 MHz) in the partition, 0.221% and 0.255% in ``blff_top``,
and 0.203% and 0.230% in ``blff_top_256``, with the PLL rail at 0.005%.

Not run in this clone: ``make mutant-copies`` and the derivative's mutant
draws, since the RTL and the benches are release 1.10's, whose runs stand
(run ``release_1_10``), and the CI targets, which CI ran from a clean clone
of the same commit beside this run (908 s, 124 checks passed). The pending
row ``mutants_bench_script_busy`` did not recur in the function sign-offs
of this run or of the first one.
