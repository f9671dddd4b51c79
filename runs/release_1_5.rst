Release 1.5: the next base
==========================

This run built both levels from a clean clone of commit ``32892e6`` with
``build/`` empty, through ``make signoff``: the partition and the top from
synthesis with their hand-off, the sign-off command on ``blff_harmonic`` and
``blff_top`` in that order, and the own checks. It then ran the release bars
at both levels. It decided release 1.5.

Release 1.5 holds release 1.4's function in the sources: a trigger is the
rising edge of ``adc_cycle_start`` over valid samples, and a held level is
read as ``SEQ_STATUS`` bit 18, ``START_HELD`` (doc/specification.rst, Held
cycle start). The top's RTL is proved equal to release 1.4's patched sources
(run ``fold_equivalence``). The partition's sources did not change, and its
routed DEF is release 1.3's, bit for bit. The top was laid out again from
synthesis on the released floorplan, with its spare groups placed afresh. The
figures of the new top were recorded in ``runs/signoff.csv`` by ``signoff run
--record`` on the same layout in the working tree.

Commands
--------

.. code-block:: none

   git clone <repository> release_clone && cd release_clone
   make signoff
   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_harmonic
   signoff run signoff/blff_top.toml --release --out build/signoff/release_top

The clone lay beside the folder of the locked limits, so ``lock`` was judged
at both levels and passed. ``make signoff`` ran with an empty HOME and took
18 min 58 s on 15 cores.

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF, SHA-256
   * - ``blff_harmonic``
     - ``478a2254bdd2...``, release 1.3's
   * - ``blff_top``
     - ``d71dd61ee21f...``

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared each level's figures with ``runs/signoff.csv`` and
passed. The release runs gave:

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults

``make mutant-copies`` then ran every patched copy in the same clone in
16 min 11 s and passed: the top's copies gave their expected outcomes (``23 passed, 0 failed``), the
list with a wrong outcome failed as it must, and the partition's ended with
``51 passed, 0 failed``.

CI (``.ci/run`` on a clean clone of ``32892e6`` with an empty HOME) took
835 s and ended with ``checks: 51 passed, 0 failed``. It now draws the
top's mutants with seeds 2, 15 and 17 and the partition's with seeds 3, 5
and 6, and runs the proof against release 1.4's sources and its bad input.

The top laid out again
----------------------

The first layout of the folded RTL (DEF ``25305a08c140``) failed sign-off's
``electrical`` on one net, and its figures were well off release 1.4's:

.. code-block:: none

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_accum.product_low[31]$_DFF_PP0_/SCD 0.5421 ns (at most 0.5), load_slew17709/X 0.542 ns (at most 0.5)
   fail cell_area_um2: 1.5127e+05, recorded as 1.4031e+05 (within 2.81e+03)
   fail setup_slack_ns: 0.42484, recorded as 1.7615 (within 0.8)
   fail wire_length_um: 1.8457e+06, recorded as 1.6574e+06 (within 3.31e+04)

The slew miss came from the ECO route's repair, which sizes its new buffers
on estimated wires: ``load_slew17709`` reached 0.55 ns once routed. The ECO
route now repairs slew and capacitance again on the routed wires until none
is left, and stops after three rounds otherwise. One round cleared it (DEF
``63922c5111ce``).

For the rest, release 1.3 was rebuilt from its own commit ``c6946f9`` in a
separate build. It gave DEF ``aadf8ffac9c3`` again, so the flow repeats
exactly, and its logs could be compared stage by stage with the new top's.
Placement was alike (final HPWL 1,755,264 um against 1,761,317 um), but the
clock tree stage added 436 cells in release 1.3 and 1,154 in the new top.
After the tree, release 1.3's setup repair found one end below its 0.10 ns
margin (an SRAM address at -0.799 ns), and that started its buffering pass,
which removed 1,726 buffers that placement's repair had strung and inserted
955. The new top had no end below the margin, so the pass never ran and the
buffers stayed:

.. code-block:: none

   release 1.3   [INFO RSZ-0094] Found 1 endpoints with setup violations.
                 [INFO RSZ-0059] Removed 1726 buffers.
                 [INFO RSZ-0040] Inserted 955 buffers.
   first 1.5     [INFO RSZ-0098] No setup violations found
                 [INFO RSZ-0040] Inserted 59 buffers.

The stage's setup repair now aims at 2.0 ns, so that every top has ends to
repair and the pass always runs. The change was judged at global route
first, from the placed top of the first run:

.. list-table::
   :header-rows: 1

   * - Global route
     - Release 1.3, rebuilt
     - Release 1.5, margin 0.10 ns
     - Release 1.5, margin 2.0 ns
   * - Cell area (movable)
     - 130,475 um2
     - 140,690 um2
     - 133,551 um2
   * - Worst setup, estimated
     - +1.48 ns
     - +0.47 ns
     - +0.83 ns
   * - Overflow left to rip-up and reroute
     - 29 tracks
     - 96 tracks
     - 45 tracks
   * - Buffers removed, inserted after the tree
     - 1,726, 955
     - 0, 59
     - 1,074, 734

The routed top with the new margin is the one signed off here (DEF
``d71dd61ee21f``).

Before and after
----------------

Release 1.4's figures are those of its sign-off report and its own checks
(run ``release_1_4``); release 1.5's are those of this run.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.4, ``blff_top_trigger_edge``
     - Release 1.5, ``blff_top``
   * - ``func`` setup and hold at ss_100C_1v60
     - +1.762 ns, +0.576 ns
     - +1.179 ns, +0.542 ns
   * - ``func`` setup and hold at tt_025C_1v80
     - +4.190 ns, +0.281 ns
     - +4.341 ns, +0.286 ns
   * - ``func`` setup and hold at ff_n40C_1v95
     - +4.750 ns, +0.154 ns
     - +4.867 ns, +0.156 ns
   * - ``scan_shift`` setup and hold at ss_100C_1v60
     - +7.433 ns, +0.584 ns
     - +7.447 ns, +0.602 ns
   * - ``scan_shift`` setup and hold at tt_025C_1v80
     - +8.731 ns, +0.281 ns
     - +8.660 ns, +0.295 ns
   * - ``scan_shift`` setup and hold at ff_n40C_1v95
     - +9.196 ns, +0.166 ns
     - +9.150 ns, +0.170 ns
   * - ``scan_capture`` setup and hold at ss_100C_1v60
     - +9.386 ns, +0.504 ns
     - +9.380 ns, +0.337 ns
   * - ``scan_capture`` setup and hold at tt_025C_1v80
     - +9.719 ns, +0.200 ns
     - +9.716 ns, +0.149 ns
   * - ``scan_capture`` setup and hold at ff_n40C_1v95
     - +9.839 ns, +0.098 ns
     - +9.838 ns, +0.077 ns
   * - Trigger: from ``adc_cycle_start_q`` and ``cs_last`` to data inputs (1.4: into the trigger NAND), setup ss and hold ff
     - +4.699 ns, +0.554 ns
     - +5.872 ns, +0.296 ns
   * - ``cs_last`` D
     - +10.082 ns, +0.277 ns
     - +10.066 ns, +0.296 ns
   * - ``START_HELD`` D
     - +8.614 ns, +0.273 ns
     - +9.070 ns, +0.407 ns
   * - Read of ``SEQ_STATUS`` bit 18 into ``u_regs.core_rdata[18]``
     - +1.773 ns, +0.647 ns
     - +3.196 ns, +0.631 ns
   * - Insertion from the PLL pin, flat across both levels
     - 4.617 ns
     - 4.490 ns
   * - Skew across both levels, flat
     - 0.296 ns
     - 0.257 ns
   * - Flat timing, ``func`` setup at ss_100C_1v60 and hold at ff_n40C_1v95
     - +0.650 ns, +0.121 ns
     - +0.650 ns, +0.121 ns
   * - Flat timing, ``scan_capture`` hold at ff_n40C_1v95
     - +0.042 ns
     - +0.068 ns
   * - Spare coverage, farthest register or gate of the function from a complete group
     - 286.7 um (three groups partly used)
     - 233.3 um, 51 complete groups
   * - Placed cells, cell area with macros left out
     - 13,551, 140,313 um2
     - 14,202, 143,458 um2
   * - Wire length
     - 1,659,183 um
     - 1,688,387 um
   * - Static IR drop of the top
     - 0.331%
     - 0.329%
   * - Power on the workload, tt_025C_1v80
     - 88.94 mW
     - 88.65 mW

The 1.4 path figures are the layout stage's (``reports/timing.txt`` of that
run), those of 1.5 the top's final timing (``build/top/reports/edge_paths.txt``),
both with the flow's extraction.

These figures are worse than release 1.4's:

* ``func`` setup at ss_100C_1v60 is now set by the 10 ns bound from the pin
  ``core_rst_n`` to the test-mode bypass mux of a station's reset
  synchronizer (``_05252_/A1``). The core reset crosses the die through 35
  buffers in series, pairs of a small buffer left by placement's repair and a
  large one, and arrives after 8.82 ns. In release 1.3's layout that bound
  was not among the worst paths of its group. It is met with 1.18 ns.
* ``scan_capture`` hold is 0.021 ns lower at ff_n40C_1v95 and 0.167 ns lower
  at ss_100C_1v60. The capture repair aims at 0.10 ns on the flow's
  extraction, and sign-off reads it 0.02 ns lower, as in release 1.3.
* The top has 651 more placed cells, 2.2% more cell area and 1.8% more wire.
  Even with the buffering pass, the new top keeps more of placement's slew
  buffers than release 1.3's did (``load_slew`` cells, mostly in the west
  region).
* The trigger's hold reads 0.296 ns against 0.554 ns, but the two measure
  different ends: release 1.4's figure was taken at the input of the spare
  NAND that made the trigger, and release 1.5's at the next register, which
  is ``cs_last`` itself, one flop after ``adc_cycle_start_q``.
* The ``cs_last`` D setup and the bit 18 read's hold are 0.016 ns lower,
  within the spread between layouts.

Insertion, skew, IR drop, the PLL halo and supply checks, spare coverage
and power are as in release 1.4 or better.

.. figure:: ../doc/images/blff_top_routed.png
   :width: 80%

   The routed top of release 1.5 (``make top-image-routed``).

Project's own checks
--------------------

``make -k checks`` at the end of ``make signoff`` passed every check:

.. code-block:: none

   scan shift: 521 bits compared, PASS                (partition, 4 chains, 1595 flops)
   scan shift: 3295 bits compared, PASS               (top, 20 chains, 7745 flops)
   flat timing func: PASS                             (setup +0.650 ns, hold ff +0.121 ns)
   flat timing scan_shift: PASS                       (setup +7.420 ns, hold ff +0.121 ns)
   flat timing scan_capture: PASS                     (setup +9.382 ns, hold ff +0.068 ns)
   flat clock tree: PASS                              (insertion 4.490 ns, skew 0.257 ns)
   register count: PASS
   SRAM pin registers and station resets: PASS
   reset X: 1153 checks, 596 core cycles, PASS        (RTL and routed netlist)
   top utilization 45.9% (target 46%, tolerance 2 points): PASS
   spare cells: PASS                                  (partition 16 groups, 126.0 um; top 51 groups, 233.3 um)
   PLL layout check: PASS
   drive status hold: 4 checks, PASS
   scan capture: PASS (57 cells proved)
   capture repair and func bounds: PASS               (49 delay cells, at most 0.793 ns on 134 crossing paths)
   capture constraints top: PASS
   capture constraints harmonic: PASS
   capture constraints on bad inputs: PASS
   hand-off: 52 files in build/handoff

Not checked
-----------

* The SRAM paths rest on the kit's typical-only SRAM view, as before.
* The layout stage's timing differs from sign-off's, so a small miss could
  pass a stage: for ``func`` setup at ss_100C_1v60 the top's final timing
  read +0.650 ns flat and sign-off +1.179 ns on the top alone.
* No test pattern was generated for the new logic in scan.
* The mutants that no pin can show rest on patched copies and on reading the
  RTL; no copy was proved equivalent (runs ``top_mutant_survivors`` and
  ``partition_mutant_survivors``).
* The power breakdown (run ``power_breakdown``) was taken in the working
  tree on the same layouts, not in this clone.
