Release 1.6: power recovery
===========================

This run built release 1.6 from a clean clone of commit ``534a57f`` in a
folder beside the locked limits, with an empty ``HOME`` and no build folder,
ran ``make signoff``, which signs off ``blff_harmonic`` and ``blff_top`` in
that order and runs the own checks, and then ran the release bars at both
levels. It decided release 1.6.

Release 1.6 is release 1.5's function, floorplan, clock and limits, with the
workload power cut: the SRAM clock pins are gated by their ports' enables,
the spare flops of both levels run below spare clock gates held closed by a
tie-low, both levels' clock trees aim at a larger leaf slew, placement's
repair buffer strings are removed by a plain step, and both core resets run
along planned lines of repeaters. Both levels were laid out again from
synthesis. The causes and the ideas judged for each change are in runs
``sram_clock_gating``, ``spare_gate_trial``, ``partition_clock_power`` and
``top_clock_power``, and the power of the new layouts is broken down in run
``power_breakdown_1_6``.

Commands
--------

.. code-block:: none

   git clone <repository> release_clone && cd release_clone
   make signoff
   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_harmonic
   signoff run signoff/blff_top.toml --release --out build/signoff/release_top
   make mutant-copies

Sources and layouts
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Layout
     - Sign-off
   * - ``blff_harmonic``
     - DEF ``5eab8e539936``, rebuilt from synthesis
     - SIGNOFF PASS, 29 passed, record compared
   * - ``blff_top``
     - DEF ``f5c6e43c847d``, rebuilt from synthesis
     - SIGNOFF PASS, 31 passed, record compared

The same DEFs came out of the working build at the same commit, so the flow
repeats exactly at four threads. ``make signoff`` took 19 min 39 s (1,179 s). The last
lines of each sign-off:

.. code-block:: none

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   PASS  drc          3 of 3 items passed, 661 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults

The release bars, run after ``make signoff`` in the same clone:

.. code-block:: none

   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_harmonic
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

   signoff run signoff/blff_top.toml --release --out build/signoff/release_top
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults

The goals are the locked limits' goals and the three power goals of this
release, which stand in ``signoff/blff_harmonic.toml`` and
``signoff/blff_top.toml``. Sign-off's figure for the top's own cells is
``own_cells_power_mw``, the sum of its ``clock_power_mw``,
``sequential_power_mw`` and ``combinational_power_mw``.

Causes and fixes found in this run
----------------------------------

Scan outputs unknown after reset
   The four-state reset run on the first build of all changes together
   failed (``make check-reset-x-netlist``: 576 of 1,153 checks, ``scan_out``
   unknown in every core cycle). Chain 3 of every partition ended on a spare
   flop, which below its stopped gate keeps the unknown it powers up with,
   so ``scan_out[3]`` of each copy stayed unknown. Scan stitching at both
   levels now moves spares off a chain's end, ahead of its last flop of the
   function or of that flop's synchronizer pair (``flow/common/scan.tcl``,
   ``end_on_function``). Chain 3 now ends on ``u_frame_mac.gain_q[10]``,
   and the run passes (1,153 checks, 596 core cycles).
Capture constraints
   ``make check-capture-sdc`` stopped on every ``set_logic_one`` of the
   spare gates in the written capture constraints, an unknown command to
   it. The check now reads ``set_logic_one`` only on a spare gate's ``GATE``
   pin, and a copy with one on a functional gate's ``GATE`` must fail, and
   does (``bad_logic_one``).
Records
   Both levels' figures moved past the record's 2% (power 7.142 to 6.632 mW
   and 88.65 to 64.06 mW among them). The record was renewed with
   ``--record`` in the working build, on the same sources and layouts, and
   committed as ``534a57f``, and this run compared against it.

Before and after
----------------

Release 1.5's figures are those of run ``release_1_5``; release 1.6's are
this run's sign-off reports and own checks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5
     - Release 1.6
   * - Power on the workload, partition (clock, sequential, combinational)
     - 7.142 mW (1.932, 3.429, 1.781)
     - 6.632 mW (1.502, 3.328, 1.801)
   * - Power of the top's own cells (clock, sequential, combinational)
     - 8.886 mW (4.821, 2.580, 1.485)
     - 6.976 mW (3.281, 2.222, 1.473)
   * - Power on the workload, top, and its macros as sign-off counts them
     - 88.65 mW, 79.77 mW
     - 64.06 mW, 57.08 mW
   * - SRAMs by their typical Liberty, an estimate (runs ``power_breakdown``, ``power_breakdown_1_6``)
     - 20.795 mW
     - 0.157 mW
   * - Partition ``func`` setup at ss, tt and ff
     - +0.819 ns, not recorded, not recorded
     - +1.268 ns, +3.430 ns, +3.608 ns
   * - Partition ``scan_shift`` and ``scan_capture`` setup at ss_100C_1v60
     - +5.967 ns, +27.608 ns
     - +4.057 ns, +27.223 ns
   * - Partition hold, worst mode and corner
     - +0.118 ns
     - +0.104 ns (every mode at ff_n40C_1v95)
   * - Top ``func`` setup and hold at ss_100C_1v60
     - +1.179 ns, +0.542 ns
     - +2.416 ns, +0.510 ns
   * - Top ``func`` setup and hold at tt_025C_1v80
     - +4.341 ns, +0.286 ns
     - +4.486 ns, +0.275 ns
   * - Top ``func`` setup and hold at ff_n40C_1v95
     - +4.867 ns, +0.156 ns
     - +4.964 ns, +0.164 ns
   * - Top ``scan_shift`` setup and hold at ss_100C_1v60
     - +7.447 ns, +0.602 ns
     - +7.414 ns, +0.307 ns
   * - Top ``scan_shift`` setup and hold at tt_025C_1v80
     - +8.660 ns, +0.295 ns
     - +8.685 ns, +0.108 ns
   * - Top ``scan_shift`` setup and hold at ff_n40C_1v95
     - +9.150 ns, +0.170 ns
     - +9.159 ns, +0.035 ns
   * - Top ``scan_capture`` setup and hold at ss_100C_1v60
     - +9.380 ns, +0.337 ns
     - +9.383 ns, +0.307 ns
   * - Top ``scan_capture`` setup and hold at tt_025C_1v80
     - +9.716 ns, +0.149 ns
     - +9.718 ns, +0.108 ns
   * - Top ``scan_capture`` setup and hold at ff_n40C_1v95
     - +9.838 ns, +0.077 ns
     - +9.839 ns, +0.035 ns
   * - Trigger, ``cs_last`` D, ``START_HELD`` D and the read of bit 18, setup at ss (``build/top/reports/edge_paths.txt``)
     - +5.872, +10.066, +9.070, +3.196 ns
     - +4.622, +9.692, +8.148, +2.559 ns
   * - Flat timing, ``func`` setup at ss and hold at ff
     - +0.650 ns, +0.121 ns
     - +1.103 ns, +0.107 ns
   * - Flat timing, ``scan_capture`` hold at ff_n40C_1v95
     - +0.068 ns
     - +0.068 ns
   * - Insertion from the PLL pin and skew, flat across both levels
     - 4.490 ns, 0.257 ns
     - 4.897 ns, 0.339 ns
   * - Partition's mean arrival at its port registers and skew at sign-off
     - 1.909 ns, 0.069 ns
     - 1.856 ns, 0.072 ns
   * - Spare groups and the farthest register or gate of the function from a complete one, partition
     - 16, 126.0 um
     - 16, 129.2 um
   * - Spare groups and the farthest register or gate, top
     - 51, 233.3 um
     - 54, 238.4 um
   * - Spare clock gates, partition and top
     - none
     - 1, 11
   * - Cells after synthesis and placed cells, top
     - 4,319, 14,202
     - 4,338, 14,100
   * - Cell area, partition and top
     - 146,073 um2, 143,458 um2
     - 147,822 um2, 144,348 um2
   * - Wire length, partition and top
     - 471,831 um, 1,688,387 um
     - 481,714 um, 1,667,391 um
   * - Overflow left to rip-up and reroute at the top's global route
     - 45 tracks
     - 86 tracks (detailed route clean)
   * - Capture hold repair at the top: delay cells, crossing paths, most delay added at ss
     - 49, 134, 0.793 ns
     - 81, 131, 0.707 ns
   * - Static IR drop, top's core rail and PLL rail
     - 0.329%, 0.003%
     - 0.186%, 0.003%

Figures worse than release 1.5
------------------------------

Every one of them stays within its limit.

Top hold in shift and capture
   The worst hold, +0.035 ns at ff_n40C_1v95, runs from ``scan_in[16]``
   into ``spare_g00_sdfrtp_1_1``, the first flop of its chain. The spare
   gates' ``GATE`` is taken as 1 by the constraints, so their subtrees are
   timed as if open, and this one reaches its flop 0.20 ns after the port
   registers' mean arrival from which the scan inputs' budget counts (flop
   at 2.117 ns against 1.921 ns at ``u_accum.freq_diff[2]``). Release 1.5's
   spare flops hung on the function's leaves. The hold repair kept the path
   above its 0.10 ns margin at the flow's extraction.
Insertion and skew
   The latest flat arrival, 4.897 ns, and so the skew of 0.339 ns, are at
   spare flops, whose gated branches the tree stage pads behind their gates.
   Without the spare flops the top's flops span 4.558 to 4.846 ns
   (``build/checks/flat/clock_arrivals.txt``), a skew of 0.288 ns against
   release 1.5's 0.257 ns, with the SRAM gates' branches and the gated
   stations' among them. A spare region's subtree only runs once a metal-only
   change opens its gate.
Partition
   Scan-shift setup falls from +5.967 to +4.057 ns on the recovery path from
   ``rst_n``, whose repair buffers came out differently (run
   ``partition_clock_power``). Hold falls from +0.118 to +0.104 ns, now
   from ``spare_g00_sdfrtp_1_1`` to the scan input of ``phase[31]``. Cell
   area rises 1.2% and wire 2.1% with the larger leaf clusters, whose
   longer leaf wires and hold buffers outweigh the 58 clock buffers that
   the slew aim saves.
Top paths of release 1.4's change
   The trigger path (+4.622 against +5.872 ns) and the read of bit 18
   (+2.559 against +3.196 ns) lost slack with the placement. Release 1.5's
   setup repair after the tree aimed at 2.0 ns, and this release's at
   0.10 ns, so neither path is repaired beyond its placement's figure.
Capture hold repair and global route
   The capture hold repair added 81 delay cells against 49, on the
   crossings between the two domains. The overflow left to rip-up and
   reroute at the top's global route is 86 tracks against 45, and the
   detailed route is clean.

Own checks, the trial and the mutant copies
-------------------------------------------

``make signoff`` ran ``make -k checks`` after both sign-offs, and every own
check passed:

.. code-block:: none

   register count: PASS
   SRAM pin registers, clock gates and station resets: PASS
   reset X: 1153 checks, 596 core cycles, PASS          (RTL and netlist)
   top utilization 45.9% (target 46%, tolerance 2 points): PASS
   spare cells: PASS                                     (partition: 16 groups, 129.2 um, 1 spare gate;
                                                          top: 54 groups, 238.4 um, 11 spare gates, 0 on HI)
   scan shift: 521 bits compared, PASS                  (partition)
   scan shift: 3349 bits compared, PASS                 (top)
   scan capture: PASS (57 cells proved)
   flat timing func: PASS                                (setup +1.103 ns, hold +0.107 ns at ff)
   flat timing scan_shift: PASS
   flat timing scan_capture: PASS
   flat clock tree: PASS                                 (insertion 4.897 ns, skew 0.339 ns)
   capture repair and func bounds: PASS
   capture constraints harmonic: PASS
   capture constraints top: PASS
   capture constraints on bad inputs: PASS              (scan_en at 1 in both levels, set_logic_one on a functional gate)
   drive status hold: 4 checks, PASS
   PLL layout check: PASS
   layout check: 54 passed, 0 failed

In the same clone, ``make spare-gate-trial`` opened
``spare_gate_east_south_core`` on a copy of the routed top and let
``spare_g25_sdfrtp_1_0`` sample ``u_summer.dac_data[10]``, 3.6 um away. Four
nets were routed again with no rule or antenna violation, no cell added,
removed, moved or resized and none of the 476 clock nets' wires moved. The
changed top was timed in ``func``, ``scan_shift`` and ``scan_capture`` at
both corners with no miss. The worst ``func`` hold at ff_n40C_1v95 moved from
+0.178 to +0.127 ns, on the new path into the used flop. The spare check
passed on the change with the gate on its tie's HI and failed with the gate
put back on LO, as it must (run ``spare_gate_trial`` gives the procedure).

``make mutant-copies`` ran in the same clone afterwards in 944 s: the top's
24 patched copies behaved as listed (24 passed, 0 failed), the list with a
wrong expectation failed as it must, and the partition's 51 copies behaved
as listed (51 passed, 0 failed).

CI ran ``.ci/run`` on another clean clone of ``534a57f`` with an empty
``HOME``: 893 s, 57 checks passed, none failed.


Pictures
--------

``doc/images/blff_harmonic_routed.png`` and ``doc/images/blff_top_routed.png``
show both routed levels of this run.

What was not run
----------------

No test pattern was generated. The trial's changed top was timed by the
project's own stage and not signed off. ``make power-breakdown-bad`` was not
run on the new layouts. The power breakdown was taken at tt_025C_1v80 alone.
