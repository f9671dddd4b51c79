Spare flops on a stopped clock and the trial metal-only change
==============================================================

These runs put the spare flops of both levels below spare clock gates held
closed by a tie-low, built both levels with them, and opened one gate of the
routed top by a trial metal-only change. They start from release 1.5 with
the SRAM wrapper's clock gates (commit ``b6d712e``), and the figures are
those of commit ``062b6a3`` unless a paragraph names another. The later
commits of the constraints and of ``flow/top/load.tcl`` left the routed top
unchanged (same DEF apart from its header). Release 1.5's
figures come from its own build of both levels (placed trees
``7_cts.odb`` and ``4_cts.odb``).

Commands
--------

.. code-block:: none

   make harmonic
   make top
   make check-spares
   make check-spares-bad SPARES_BAD_DEF=<copy of build/harmonic/6_place.def>
   make spare-gate-trial
   signoff run signoff/blff_harmonic.toml --out build/signoff/spares_harmonic
   signoff run signoff/blff_top.toml --out build/signoff/spares_top

The clock power estimates were made with ``scripts/clock_power_estimate.tcl``
on the placed trees of both releases, at tt_025C_1v80 with the wires
estimated from placement and the workload activity of
``build/power/gate/workload.saif`` (scopes ``blff_tb/dut/u_harm0`` and
``blff_tb/dut``), for example:

.. code-block:: none

   HARMONIC_BUILD=build/harmonic HARMONIC_SDC=constraints/blff_harmonic.sdc \
     POWER_LEVEL=blff_harmonic POWER_DB=build/harmonic/7_cts.odb \
     POWER_SAIF=build/power/gate/workload.saif POWER_SCOPE=blff_tb/dut/u_harm0 \
     POWER_OUT=build/spare_power/harmonic_new \
     <router> -exit -no_init -threads 4 scripts/clock_power_estimate.tcl

That activity was simulated on release 1.5's layouts, where the spare flops
ran on the free clock. The script therefore holds still every pin below a
spare clock gate, as a gate whose GATE is on a tie-low and whose SCE is on
``scan_en``, low through the workload, holds them. Nets that the simulated
layout did not hold take the activity that the timer propagates.

Causes and fixes
----------------

One gate across the south strip
   With one gate for each region of the floorplan's table, the branch of
   ``spare_gate_south_strip_core`` reached its flops at 4.596 ns in the
   pad step, against 4.157 ns for the function's latest branch
   (``u_station_gain3.u_data_gate``), and ``spare_gate_east_core`` at
   4.359 ns. The pad step balances every branch to the latest, so 133 pads
   went onto the other branches and the insertion rose to 4.789 ns. The
   south strip spans 2.3 mm and its trunk nodes come last.

Regions split by a span
   Splitting every region longer than 800 um gave 17 gates and no late
   branch, but 16 early ones. Their pads stand ahead of the gates, where
   they run: 50 pads drew 0.248 mW at tt. Only the south strip (three
   parts) and the east region (two parts) are now split
   (``spare_gate_parts``), which leaves 22 pads and 0.098 mW.

Tie-low taken as a stopped clock in shift
   Sign-off's timer took the tie-low on GATE through each spare gate as a
   constant clock even with SCE held high in scan_shift, so no clock reached
   the spare flops in any mode, and the partition failed ``constrained``:

   .. code-block:: none

      fail endpoints/scan_shift: 22 endpoints are unconstrained: enable$_DFF_PP0_/SCD,
        enable_delay[10]$_DFF_PP0_/SCD, hold[7]$_DFF_P_/SCD, ...

   Leaving GATE undecided (``set_logic_dc``) made the GATE pins
   unconstrained instead. The constraints of both levels now take GATE as 1
   (``set_logic_one``), so the subtrees and the paths through the spare
   flops are timed as they will run once opened. Sign-off's power, which
   rests on the simulated activity, stayed at 6.929 mW.

The top's final timing stopped
   Before the constraints took GATE as 1, the sink arrival report of
   ``flow/top/load.tcl`` stopped on the empty clock list of the spare flops
   in func. It was guarded for a while and the guard was taken back once
   the constraints time the gates open: the final timing now counts the 102
   spare flops among the 1,264 ``clk_core`` and 101 ``clk_reg`` sinks
   (4.366 to 4.574 ns and 4.373 to 4.450 ns at ss_100C_1v60).

No clk_reg spare
   A group takes the free clock of its nearest register, and in the first
   rebuilt top no group lay nearest to a ``clk_reg`` register, which left
   the register port without a spare flop and the west region without its
   ``clk_reg`` gate. Each clock now gets the group nearest to one of its
   registers (``spare_g43``, 31.7 um from its register).

Trial flop far from its register
   The first trial let ``spare_g13_sdfrtp_1_0`` sample the register nearest
   to it, 399 um away, and the ``sdfrtp_1`` driving that wire reached
   1.09 ns of slew at ss_100C_1v60 (4 violations in each mode). The trial
   now takes the spare flop and register that stand nearest to each other
   below the gate (5.0 um).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - This run
   * - Spare clock gates, partition and top
     - 0, 0
     - 4, 11
   * - Spare flops, partition and top
     - 32, 102
     - 32, 102
   * - Tree cells below the spare gates, routed partition and top
     - none
     - 14, 71
   * - Tree cells that feed spare flops alone, placed partition and top
     - 4, 103
     - 15, 138 (all stopped)
   * - Pads ahead of spare gates, top
     - none
     - 22
   * - Partition spare clock network, estimate
     - 0.166 mW (flops 0.113, tree 0.052)
     - 0.008 mW (gates)
   * - Partition power, estimate (clock, sequential, combinational)
     - 7.220 mW (1.992, 3.429, 1.799)
     - 7.011 mW (1.896, 3.317, 1.798)
   * - Partition power, sign-off
     - 7.142 mW
     - 6.929 mW (clock 1.833, sequential 3.319)
   * - Top spare clock network, estimate
     - 0.889 mW (flops 0.357, tree 0.532)
     - 0.131 mW (pads 0.098, gates 0.022, tree 0.010)
   * - Top's own cells, estimate (clock, sequential, combinational)
     - 9.094 mW (5.012, 2.585, 1.497)
     - 8.138 mW (4.132, 2.225, 1.780)
   * - Top's own cells, sign-off (clock, sequential, combinational)
     - 8.886 mW (4.821, 2.580, 1.485)
     - 7.561 mW (3.960, 2.222, 1.379)
   * - Top power, sign-off
     - 88.65 mW
     - 65.83 mW
   * - Top setup and hold, sign-off
     - +1.179 ns, +0.077 ns
     - +2.244 ns, +0.093 ns
   * - Partition insertion, routed (ss_100C_1v60)
     - 1.765 to 1.904 ns
     - 1.789 to 1.982 ns
   * - Top insertion and skew after the pads
     - 4.428 ns, 0.214 ns
     - 4.494 ns, 0.189 ns
   * - Flat insertion and skew across both levels, routed
     - 4.490 ns, 0.257 ns
     - 4.573 ns, 0.215 ns
   * - Farthest cell from a group, routed partition and top
     - 126.0 um, 233.3 um
     - 130.1 um, 238.6 um

The spare clock network of the partition falls by 0.157 mW and that of the
top by 0.758 mW in the estimate. The top's sign-off figures hold the SRAM
gates of commit ``b6d712e`` as well, so only the estimate's split gives the
spares' own share. The top's own cells fall by 0.956 mW in all,
which also holds the SRAM gates of commit ``b6d712e`` and a placement that
differs, and whose combinational part rose by 0.283 mW. The partition's
latest insertion rose by 0.078 ns to within 0.018 ns of its 2.0 ns budget: the tree
now builds through four more gates.

The trial opened ``spare_gate_east_south_core`` of the routed top
(``build/top/7_fill.odb``) and let ``spare_g26_sdfrtp_1_1`` sample ``net218``:

.. code-block:: none

   opened gate: spare_gate_east_south_core, GATE from spare_g22_zero to spare_g22_one
   used spare flop: spare_g26_sdfrtp_1_1, D from spare_g26_zero to net218, 5.0 um from its register
   touched nets without a wire: 0
   route rule violations: 0
   antenna violations: 0
   cells added, removed, moved or resized: none
   clock nets: 469, wires moved: 0

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, start and trial (ns)
     - Hold, start and trial (ns)
     - Into the used D, setup and hold (ns)
   * - func, ss_100C_1v60
     - 2.036, 2.036
     - 0.534, 0.349
     - 11.165, 0.349
   * - func, ff_n40C_1v95
     - 5.016, 5.016
     - 0.170, 0.076
     - 12.367, 0.076
   * - scan_shift, ss_100C_1v60
     - 7.415, 7.415
     - 0.519, 0.519
     - 47.832, not timed
   * - scan_shift, ff_n40C_1v95
     - 9.212, 9.212
     - 0.161, 0.161
     - 49.034, not timed
   * - scan_capture, ss_100C_1v60
     - 9.387, 9.387
     - 0.448, 0.349
     - 47.832, 0.349
   * - scan_capture, ff_n40C_1v95
     - 9.839, 9.839
     - 0.093, 0.076
     - 49.034, 0.076

No slew, capacitance or fanout violation stands in either top. The new
path into the used flop's D is the top's worst hold in func and capture, at
0.076 ns at ff_n40C_1v95. By the trial's timer the gate's eight flops take
the clock at 5.598 to 5.612 ns in func at ss_100C_1v60, inside the range
that it gives every ``clk_core`` flop (3.433 to 5.672 ns), and the same on
the start top, since the constraints time the gates open on both. The flat
clock tree check, which times the spare flops open too, holds the top's
1,274 clock pins within 0.208 ns. The spare check passes on the changed top with the
trial's list and fails on the copy with the gate put back on its tie-low:

.. code-block:: none

   PASS  pins: 663 gates tied with open outputs, 101 flops on tie, scan enable, clock and
     chain, 11 spare clock gates on tie, scan enable and free clock (1 on HI), 2 used
     cells as the mapping says
   bad input: FAIL  spare gates: spare_gate_east_south_core/GATE is on the tie's LO with 1
     used spare flops below (spare_g26_sdfrtp_1_1), expected HI (expected)

Both levels were signed off in full (``build/signoff/spares_harmonic``,
``build/signoff/spares_top``). Every check passed but ``record``, whose
recorded figures are release 1.5's (power, setup, wire length and one more
exception, the spare gates' ``set_logic_one``), and at the top ``levels``,
which reads the partition's verdict. ``make check-spares``,
``check-spares-placed``, ``check-spares-bad``, ``check-scan-harmonic``,
``check-scan-top``, ``check-scan-capture``, ``check-clock-tree`` and
``check-flat-timing`` pass. The flat clock tree check first stopped on no
arrival at ``u_harm0``'s spare flops, since the top's constraints found
only the top's own spare gates. They now search the hierarchy, and the
routed top came out unchanged.

Not run or not checked
----------------------

- The trial ran on this run's top only. The released top of release 1.5 has
  no spare clock gate, so it cannot be opened there.
- The trial's changed top was not signed off, and neither its netlist nor
  its parasitics were simulated or written to a hand-off.
- The power figures of the estimate rest on release 1.5's simulated
  activity, on wires estimated from placement and on the typical corner
  only. The top's sign-off power of this run is in the table of runs.
- The pads that balance the early spare branches stand ahead of the gates,
  because the pad step pads each branch at its root. Padding a spare
  branch below its gate, where the pads would stop with it, would save
  about 0.1 mW more at the top and needs a change in the tree stage.
