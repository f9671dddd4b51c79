Release 1.8
===========

This run signed off release 1.8, release 1.7's function, pins, both speed
grades, outline, macro places, grid, trunk route and spare regions with the
partition brought back under the specification's starting utilization of
50%. It ran from a clean clone of commit ``7eb6fba`` in a folder beside the
locked limits, with an empty HOME and an empty build folder. Both levels are
built in ``func_fast`` (``clk_core`` at 10.0 ns), and sign-off judges
``func``, ``func_fast``, ``scan_shift`` and ``scan_capture``.

Commands
--------

.. code-block:: none

   make signoff
   make mutant-copies                  (beside the two --release runs)
   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_blff_harmonic
   signoff run signoff/blff_top.toml --release --out build/signoff/release_blff_top
   make check-spares-placed check-spares-bad bench-ratio-misses harmonic-check-bad area-breakdown area-breakdown-bad
   make check-clock-tree check-flat-timing FLAT_RC=kit
   make equiv-release-1-7 equiv-release-1-7-bad equiv-release-1-6 equiv-release-1-6-bad
   make equiv-release-1-4 equiv-release-1-4-bad compare-release-1-7 compare-release-1-7-bad
   make check-sram-pins-bad spare-gate-trial
   make power-breakdown power-breakdown-bad power-breakdown-fast power-breakdown-fast-bad
   make ir-drop ir-drop-fast ir-drop-bad sram-read-times sram-read-times-bad
   make harmonic-image top-image top-image-routed

Every command passed. ``make signoff`` took 1,526 s, including both whole
sign-offs and ``make checks``, while CI ran on another clone of the same
commit. ``make mutant-copies`` took 1,078 s (51 passed, 0 failed). The routed
layouts equal those of the working build whose sign-off renewed the record
(partition DEF ``00ce20133fba``, top DEF ``7040f685cac6``).

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  record       20 of 20 items passed        (blff_harmonic, --release)
   PASS  record       22 of 22 items passed        (blff_top, --release)
   pass floorplan utilization 48.751% (47.0 to 50.0%), 126352.4 of 259178.6 um2, 3465 taps
   copy at 50.01%: FAIL floorplan utilization 50.010% (47.0 to 50.0%)
   copy at 46.99%: FAIL floorplan utilization 46.990% (47.0 to 50.0%)
   area breakdown head_synthesis: 122017.0 um2, equal to the netlist's cells and to the synthesis report: PASS
   PASS  skew in top: 0.165 ns over 1276 pins, 4.513 to 4.678 ns (limit 0.40 ns)     (kit's extraction)
   FIGURE flat_setup_func_fast_ss_100C_1v60_ns 0.634                                 (kit's extraction)
   units: 13 proved, 0 failed, 7 left out                                           (against release 1.7)

CI on a clean clone of ``7eb6fba`` with an empty HOME took 1,168 s with 82
checks passing, while this run's builds ran beside it.

Against releases 1.7 and 1.6
----------------------------

Releases 1.6 and 1.7 are the signed-off figures of runs ``release_1_6`` and
``release_1_7``. Flat figures of release 1.7 on the kit's maximum RC come
from the hand-off's own extraction of that time, which run ``flat_gap``
found to read 13% more capacitance than sign-off's and no via resistance.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
     - Release 1.8
   * - partition cells, registers, synthesized area
     - 12,956, n/a, 125,137.5 um2
     - 15,239, 1,526, 130,855.5 um2
     - 14,086, 1,527, 122,017.0 um2
   * - partition starting utilization (taps included)
     - 50.0% (13.333 ns synthesis)
     - 52.2%
     - 48.751%
   * - partition routed cell area, share of the core
     - 147,822 um2, 57.0%
     - 155,226 um2, 59.9%
     - 147,994 um2, 57.1%
   * - top's own cells after synthesis, routed cell area
     - 4,338, 144,348 um2
     - 4,639, 150,345 um2
     - 4,624, 152,511 um2
   * - ``func`` setup at ss, partition and top
     - +1.268, +2.416 ns
     - +3.078, +1.280 ns
     - +2.968, +1.438 ns
   * - ``func_fast`` setup at ss, tt, ff, partition
     - not timed
     - +0.290, +1.777, +1.925 ns
     - +0.635, +1.707, +1.881 ns (goal at least 0.30 ns)
   * - ``func_fast`` setup at ss, tt, ff, top
     - not timed
     - +0.707, +2.411, +2.842 ns
     - +0.986, +2.419, +2.849 ns
   * - hold, worst mode and corner, partition and top
     - +0.104, +0.035 ns
     - +0.099, +0.092 ns
     - +0.120, +0.089 ns
   * - ``scan_shift`` setup at ss, partition and top
     - +4.057, +7.414 ns
     - +4.821, +7.745 ns
     - +6.761, +7.839 ns
   * - flat setup, ``func`` and ``func_fast``, flow's extraction
     - +1.103 ns, not timed
     - +1.322, +0.148 ns
     - +1.431, +0.458 ns
   * - flat setup, ``func`` and ``func_fast``, kit's maximum RC
     - not timed
     - not timed, +0.019 ns (hand-off's old extraction)
     - +1.436, +0.634 ns (sign-off's extraction)
   * - clock insertion, skew across both levels, top's own skew (flow's extraction)
     - 4.897, 0.339 ns
     - 4.699, 0.329, 0.288 ns
     - 4.753, 0.315, 0.315 ns
   * - the same on the kit's extraction
     - not measured
     - 4.812, 0.412, 0.410 ns (run ``flat_gap``)
     - 4.716, 0.202, 0.165 ns
   * - power at 75 MHz, partition, top's own cells, top (sign-off)
     - 6.632, 6.976, 64.06 mW
     - 6.658, 7.103, 64.29 mW
     - 6.373, 7.156, 63.21 mW
   * - power at 100 MHz, partition, own cells, top (breakdown, tt)
     - none
     - 8.438, 9.138, 74.03 mW
     - 8.086, 9.252, 72.75 mW
   * - static IR drop, top's core rail, 75 and 100 MHz (own run), PLL rail
     - 0.186%, n/a, 0.003%
     - 0.187%, 0.208%, 0.003%
     - 0.187%, 0.201%, 0.003%
   * - wire length, partition and top
     - 481,714, 1,667,391 um
     - 481,933, 1,717,495 um
     - 478,172, 1,680,591 um
   * - spare groups and farthest cell, partition and top
     - 16, 129.2 um; 54, 238.4 um
     - 17, 132.7 um; 53, 242.8 um
     - 16, 127.8 um; 52, 234.4 um
   * - capture hold repair
     - 81 delay cells
     - 88 delay cells
     - 90 hold buffers
   * - trigger and ``SEQ_STATUS`` bit 18 read, setup at ss in the flow's mode
     - +4.622, +2.559 ns (``func``)
     - +2.211, +1.431 ns
     - +1.837, +2.212 ns
   * - SRAM latest read before the derate, 100 and 75 MHz
     - n/a
     - 2.017, 3.532 ns
     - 2.224, 3.739 ns
   * - coverage, lines and branches, partition and top
     - 100.0%, 99.4%; 100.0%, 99.6%
     - 100.0%, 99.7%; 100.0%, 99.8%
     - 100.0%, 99.7%; 100.0%, 99.8%
   * - mutants caught, all and control, partition and top
     - 100%, 75%; 96.7%, 90%
     - 100%, 80%; 96.7%, 95%
     - 100%, 80%; 100%, 95%

Worse than release 1.7, and why. The partition's ``func`` setup fell by
0.110 ns because synthesis at the highest effort spends the ``func`` slack
that no goal holds, while ``func_fast`` rose by 0.345 ns. The top's hold in
``scan_capture`` at ff is 0.003 ns lower, within the capture repair's
spread (90 buffers against 88). The top's own cells draw 0.053 mW more,
from the four extra spare clock gates, each with a ``clkbuf_8`` feed from
the trunk (run ``top_skew_share``). The trigger path lost 0.374 ns with the
rebuilt top, still positive in ``func_fast``. CI took 1,168 s against 791
s, with 82 checks against 69 and the release run's builds beside it.

Area by unit
------------

From ``make area-breakdown``, in um2. Every column is synthesized at 10 ns
and at the highest synthesis effort, as release 1.8 builds, so that the RTL
alone differs; release 1.6's RTL is at 13.333 ns. The release 1.6 and 1.7
columns come from run ``area_breakdown`` (``runs/area_breakdown_tables.rst``).

.. list-table::
   :header-rows: 1

   * - Unit
     - 1.6 RTL synthesized
     - 1.7 RTL synthesized
     - 1.8 synthesized
     - 1.6 RTL routed
     - 1.7 RTL routed
     - 1.8 routed
   * - sine tables
     - 3,465
     - 3,023
     - 3,769
     - 3,840
     - 3,460
     - 4,118
   * - ``u_sincos``
     - 17,594
     - 18,270
     - 18,181
     - 19,472
     - 20,176
     - 20,133
   * - ``u_demod``
     - 10,340
     - 10,862
     - 10,509
     - 10,991
     - 11,938
     - 11,117
   * - ``u_cic_i``, ``u_cic_q``
     - 9,886, 9,848
     - 9,921, 9,921
     - 9,925, 9,938
     - 11,865, 11,572
     - 11,715, 11,715
     - 11,615, 11,788
   * - ``u_frame_mac``
     - 26,049
     - 27,484
     - 30,348
     - 30,601
     - 31,919
     - 38,324
   * - ``u_rotator``
     - 23,748
     - 26,052
     - 16,937
     - 28,906
     - 29,561
     - 18,832
   * - ``u_remod``
     - 16,183
     - 18,025
     - 17,466
     - 19,449
     - 21,873
     - 21,078
   * - partition's own, spares, shared, diodes
     - 5,006
     - 4,911
     - 4,945
     - 11,287
     - 11,252
     - 10,990
   * - total
     - 122,118
     - 128,468
     - 122,017
     - 147,983
     - 153,609
     - 147,994

The rotator gave up 9,115 um2 at synthesis, of which k2 on the frame MAC's
multiply and the vector and gain sums moved part into the frame MAC (+2,864
um2). The routed frame MAC holds 4,506 um2 of buffers and inverters, the
repair's share of the 0.30 ns margin on the multiply that now forms k2.

Constraints and exceptions
--------------------------

``git diff a751795 -- constraints/`` is empty: no multicycle or other
exception was added in this release, and sign-off's ``sdc`` and
``exceptions`` checks pass at both levels. ``signoff/blff_harmonic.toml``
gained the goal ``setup_slack_func_fast_ss_100C_1v60_ns`` of at least 0.30
ns, which passes at +0.635 ns.

Not run or not checked
----------------------

* The changed units (sine generator, demodulator, frame MAC, rotator,
  remodulator and the partition) have no register-name proof against release
  1.7. They rest on the locked benches on RTL and both netlists, sign-off's
  netlist proofs and ``make compare-release-1-7``, which is exhaustive only
  for the sine generator's phase (run ``rtl_area``).
* The highest synthesis effort moves the partition's area by a few hundred
  um2 between seeds and text changes; release 1.8 keeps 3,237 um2 below the
  50.0% bound.
* The 100 MHz figures come from the workload at ``+period_ns=10.0`` with
  the reference at 30 ns and divider 3; no run carries the workload at
  divider 4 from the 25 MHz reference (as in run ``power_100mhz``).
* CI's "Text file busy" stays a 'tool:' row in ``signoff/pending``; this
  run's CI did not meet it.
