Release 1.9
===========

This run signed off release 1.9, which adds the derivative with 256-word
schedules, ``blff_top_256``, beside release 1.8's ``blff_top``. It ran from
a clean clone of commit ``fccff73`` in a folder beside the locked limits,
with an empty HOME and an empty build folder. The partition is built once
and placed by both tops. Every level is built in ``func_fast`` (``clk_core``
at 10.0 ns), and sign-off judges ``func``, ``func_fast``, ``scan_shift`` and
``scan_capture``.

Commands
--------

.. code-block:: none

   make mutant-copies                  (beside make signoff, from the start)
   make signoff SIGNOFF_FLAGS=--release
   make check-spares-placed check-spares-bad bench-ratio-misses bench-ratio-misses-256 harmonic-check-bad
   make area-breakdown area-breakdown-bad check-utilization-256 check-utilization-256-bad
   make top-256-trunk-bad top-256-region-bad cases-check cases-256-check
   make equiv-release-1-8 equiv-release-1-8-bad equiv-release-1-7 equiv-release-1-7-bad
   make equiv-release-1-6 equiv-release-1-6-bad equiv-release-1-4 equiv-release-1-4-bad
   make compare-release-1-7 compare-release-1-7-bad
   make check-sram-pins-bad spare-gate-trial handoff-notes-bad
   make check-sram-pins-bad-256 spare-gate-trial-256 handoff-notes-bad-256
   make power-breakdown power-breakdown-bad power-breakdown-fast power-breakdown-fast-bad
   make ir-drop ir-drop-fast ir-drop-bad sram-read-times-bad
   make power-breakdown-256 power-breakdown-bad-256 power-breakdown-fast-256 power-breakdown-fast-bad-256
   make ir-drop-256 ir-drop-fast-256 ir-drop-bad-256 sram-read-times-bad-256
   make harmonic-image top-image top-image-routed top-256-image top-256-image-routed

``make signoff`` builds the partition, both tops and both hand-offs, runs
the sign-off command at ``blff_harmonic``, ``blff_top`` and
``blff_top_256`` one at a time, here with ``--release``, which also holds
each level to its record in ``runs/signoff.csv``, and then every own check
of both tops (``make checks checks-256``). It took 4,901 s and ended with
"make signoff: every level and every own check passed" (406 checks
reporting PASS, none FAIL). ``make mutant-copies`` took 2,812 s beside it
(27, 4 and 51 copies passed, and both lists with a wrong expectation
failed, as they must). Every other command above passed; the power,
IR drop and image steps are listed with their times at the end.

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS blff_top_256: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       20 of 20 items passed        (blff_harmonic, --release)
   PASS  record       22 of 22 items passed        (blff_top, --release)
   PASS  record       22 of 22 items passed        (blff_top_256, --release)
   PASS  goals        7 of 7 items passed          (blff_top_256: die area, aspect, power goals)
   PASS  insertion to u_harm0/clk: 2.470 ns (plan 3.0 ns)        (blff_top_256)
   PASS  skew in top: 0.189 ns over 1236 pins (limit 0.40 ns)    (blff_top_256, kit's extraction)
   top utilization of blff_top_256 45.4599% (band 45.0% to 46.0%): PASS
   hand-off notes of blff_top_256: PASS

The records of ``blff_harmonic`` and ``blff_top`` are release 1.8's, and
``blff_top_256``'s was written by its whole sign-off with ``--record`` on
the working build of ``9db9b16`` (routed DEF ``f6ad6978dc6c``, commit
``c6ae41a``). The routed layouts of this run equal those of the working
build: partition ``00ce20133fba``, ``blff_top`` ``7040f685cac6`` (both
release 1.8's) and ``blff_top_256`` ``f6ad6978dc6c``.

Release 1.8's DEFs
------------------

The partition's sources are unchanged against release 1.8 (``git diff
7eb6fba -- `` followed by the partition's files in
``designs/blff_harmonic.json`` prints nothing), and the changed top
sources synthesize release 1.8's top to a netlist equal to release 1.8's
byte for byte. The top scripts now take the floorplan's sizes by query, and
``blff_top`` comes out of them with release 1.8's routed DEF
``7040f685cac6``, the partition with ``00ce20133fba``. No figure of either
level moved, so release 1.8's table stands for both (runs/release_1_8.rst).

The derivative beside release 1.8's top
---------------------------------------

Sign-off figures are at ss_100C_1v60 unless a corner is named. Flat figures
come from ``make check-flat-timing`` (the flows' extraction) and ``make
check-flat-kit`` (the kit's maximum RC, as sign-off extracts), clock
figures from ``make check-clock-tree`` and its kit variant, and power at
100 MHz from ``make power-breakdown-fast`` (tt, reported, not a goal).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blff_top`` (release 1.8)
     - ``blff_top_256``
   * - die, aspect
     - 2,674.90 x 1,686.40 um (4,510,951 um2), 1.586:1
     - 2,116.46 x 1,645.60 um (3,482,847 um2), 1.286:1
   * - utilization at the floorplan, routed (sign-off, macros included)
     - 46.0%, 61.45%
     - 45.4599%, 65.28%
   * - top's cells after synthesis, registers
     - 4,624, 1,263
     - 4,606, 1,251
   * - ``func`` setup at ss, tt, ff
     - +1.438, +4.699, +5.090 ns
     - +1.050, +4.689, +5.127 ns
   * - ``func_fast`` setup at ss, tt, ff
     - +0.986, +2.419, +2.849 ns
     - +0.682, +2.334, +2.789 ns
   * - ``scan_shift`` and ``scan_capture`` setup at ss
     - +7.839, +9.378 ns
     - +7.825, +9.379 ns
   * - hold, worst mode and corner
     - +0.089 ns (``scan_capture``, ff)
     - +0.067 ns (``scan_capture``, ff)
   * - flat setup ``func``, ``func_fast``, flows' extraction
     - +1.431, +0.458 ns
     - +0.980, +0.458 ns
   * - flat setup ``func``, ``func_fast``, kit's maximum RC
     - +1.436, +0.634 ns
     - +1.049, +0.634 ns
   * - flat ``scan_shift``, ``scan_capture`` setup; flat hold
     - +7.826, +9.379 ns; +0.107 ns
     - +7.810, +9.381 ns; +0.085 ns
   * - clock insertion, skew across both levels, top's own skew (flows' extraction)
     - 4.753, 0.315, 0.315 ns
     - 4.334, 0.332, 0.193 ns
   * - the same on the kit's extraction
     - 4.716, 0.202, 0.165 ns
     - 4.289, 0.260, 0.189 ns
   * - trunk to the four partition pins (limit 3.0 ns)
     - 2.781 to 2.881 ns (both extractions)
     - 2.256 to 2.470 ns (both extractions)
   * - power at 75 MHz, top's own cells and top (sign-off)
     - 7.156, 63.21 mW
     - 6.301, 62.30 mW
   * - power at 100 MHz, top's own cells and top (breakdown, tt)
     - 9.252, 72.75 mW
     - 8.890, 72.31 mW
   * - static IR drop, core rail, 75 and 100 MHz (own run), PLL rail
     - 0.187%, 0.201%, 0.003%
     - 0.182%, 0.200%, 0.003%
   * - wire length
     - 1,680,591 um
     - 1,420,938 um
   * - SRAM latest read before the derate, 100 and 75 MHz (estimate)
     - 2.224, 3.739 ns
     - 1.991, 3.506 ns
   * - spare groups, farthest cell (limit 250 um)
     - 52, 234.4 um
     - 38, 234.6 um

The derivative's worst flat ``func_fast`` path is the partition's own
(``u_harm2``'s ``vector_q`` to ``scaled_i``), the same as the base's, so
both read +0.458 and +0.634 ns. Its ``func`` setup is 0.388 ns lower than
the base's, on the accumulator, whose region sits closer to the PLL and the
register port in the narrower west region, and its capture hold is 0.022 ns
lower. Both are positive. The derivative's own cells draw 0.855 mW less,
with 14 fewer spare groups and 21% less wire.

Pictures
--------

.. image:: ../doc/images/blff_top_routed.png
   :width: 45%

.. image:: ../doc/images/blff_top_256_routed.png
   :width: 45%

Not run, and weaknesses
-----------------------

CI on a clean clone of ``fccff73`` took 2,337 s with 109 checks passing,
beside this run's power and image steps, which passes CI's 20-minute aim
by 1,137 s. The derivative's steps took 388 s of it (README, CI). The
derivative has no register-name proof against a reference,
because there is none at 256 words, and its function rests on its bench,
its coverage and its mutants. The code that only the derivative exercises
(the upper ``BP_LAST`` clamp and the window test) is constant at 512 words,
so the base's sign-off neither covers nor mutates it.

Step times
----------

.. code-block:: none

   mutants rc=0 2812 s
   signoff rc=0 4901 s
   extra_ci rc=0 183 s
   equiv rc=0 195 s
   bad_base rc=0 129 s
   bad_256 rc=0 77 s
   power_base rc=0 2220 s
   power_256 not finished (75 MHz breakdown and its bad input passed)
   images rc=0 45 s

The derivative's power step was first started twice by mistake, once by
the run's script and once by hand, into the same folders. Both were
stopped within seconds, the folders were removed, and the step ran once
more alone. It was still in its 100 MHz simulation when the release was
submitted, so the derivative's 100 MHz power, its IR drop runs of the
project's own and the bad inputs of both did not finish in this run. Their
figures in this record and the README come from the working build of the
same sources and routed DEF (``f6ad6978dc6c``, ``make power-breakdown-256
power-breakdown-fast-256 ir-drop-256 ir-drop-fast-256`` in the working
build, on commits between ``9db9b16`` and ``fccff73``),
where they passed, and sign-off's own ``ir`` check of the derivative passed
in this run at 0.181%. The layout pictures made in this run equal the committed ones
byte for byte.

After the release run
---------------------

The derivative's power step ran again alone in the same clone of
``fccff73``, with an empty HOME, after the release was submitted
(``make power-breakdown-256 power-breakdown-bad-256 power-breakdown-fast-256
power-breakdown-fast-bad-256 ir-drop-256 ir-drop-fast-256 ir-drop-bad-256
sram-read-times-bad-256``, 2,901 s, exit 0). Every target passed, each bad
input failing as it must, and the figures equal those of the working build:

.. code-block:: none

   power breakdown: partition 6.470 mW, top's own cells 6.923 mW, SRAMs by their Liberty 0.095 mW (estimate), top 63.796 mW; tables in build/power_256/breakdown.rst
   power breakdown: partition 8.086 mW, top's own cells 8.890 mW, SRAMs by their Liberty 0.102 mW (estimate), top 72.314 mW; tables in build/power_fast_256/breakdown.rst
   IR drop blff_top VSS: worst 3.2720 mV (0.1818% of 1.8 V) at u_sram_freq.u_macro/vssd1 at (1176.6500, 1395.9500), average 0.934 mV, 58.400 mW on the net, 168956 pins
   IR drop blff_top VSS: worst 3.5990 mV (0.1999% of 1.8 V) at FILLER_589_440/VGND at (212.9800, 1615.6800), average 1.000 mV, 66.900 mW on the net, 168956 pins
   IR drop blff_top VDD_PLL: worst 0.0590 mV (0.0033% of 1.8 V) at u_pll/VDD_PLL at (40.2000, 1627.6000), average 0.028 mV, 5.400 mW on the net, 1 pins
   power breakdown of a 10 ns run taken as func: FAIL, as it must
   IR drop on a report with cells left out: FAIL, as it must
   SRAM read times on a cut read port: FAIL, as it must

The first two IR drop lines are the worst rail at 75 and at 100 MHz. The
partition's own drop was 0.0060% and 0.0080%.

CI of the next commit, ``c0be10c``, from a clean clone, failed after
1,138 s at ``equiv-release-1-4-bad``. The proof failed as it must, at
``u_harm0.sched_frame``, but the target passed only where the equivalence
checker's diagnosis named the reference's ``trigger`` among its suspects,
and that diagnosis runs for a share of wall time and named none under the
load of that run (run ``fold_equivalence``, Bad input under load). The
target now judges where the proof differs. CI then ran in three lanes, from
clean clones of ``e0e60db`` (1,825 s, 109 checks), ``61f6d82`` (1,311 s,
110 checks, beside the power step above), ``674d927`` (1,235 s, 110
checks) and ``d13aafb`` (1,243 s, 110 checks), and all passed.

The commits after ``fccff73`` change CI, that rule, an own testbench of the
derivative's unmapped window words (``make check-window-256`` and its bad
input), the first line of the derivative's hand-off manifest and
documents, and no RTL, constraint or layout setting. Synthesis reads
``tools/tools.mk`` among its inputs, so the working build at ``bb0f94d``
synthesized the three levels again. Each netlist was equal to the one
before, so no placement or routing stage ran again, but ``blff_top``'s
capture hold stages, whose inputs that working build had last seen in
another state, ran again. The routed DEFs stayed
``00ce20133fba`` (partition), ``7040f685cac6`` (``blff_top``) and
``f6ad6978dc6c`` (``blff_top_256``). ``make handoff handoff-256`` then
made both hand-offs again. The derivative's manifest begins:

.. code-block:: none

   hand-off of blff_top_256 (module blff_top) and blff_harmonic at commit bb0f94d
