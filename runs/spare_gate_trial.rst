Spare flops on a stopped clock and the trial metal-only change
==============================================================

These runs put the spare flops of both levels below spare clock gates held
closed by a tie-low, built both levels with them, and opened one gate of the
routed top by a trial metal-only change. They start from release 1.5 with
the SRAM wrapper's clock gates (commit ``b6d712e``), and the figures are
those of commit ``2e6d70a`` unless a paragraph names another. Release 1.5's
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

Four gates in the partition
   With a gate for each quarter of the partition's core, the tree had 151
   clock cells besides the 15 below the gates and drew 1.896 mW in the
   estimate, and the routed insertion reached 1.982 ns, 0.018 ns short of
   the partition's 2.0 ns budget. Sign-off gave 6.929 mW. One gate amid all
   32 spare flops left 131 cells besides the 10 below it, 1.693 mW, an
   insertion of 1.792 to 1.958 ns and 6.738 mW at sign-off. The tree
   builder's clusters follow the sinks, so part of the gain is the
   function's tree coming out smaller, not the spares alone.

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
   rests on the simulated activity, stayed at 6.929 mW (four partition gates
   then).

The top's final timing stopped
   Before the constraints took GATE as 1, the sink arrival report of
   ``flow/top/load.tcl`` stopped on the empty clock list of the spare flops
   in func. It was guarded for a while and the guard was taken back once
   the constraints time the gates open: the final timing now counts the 104
   spare flops among the 1,266 ``clk_core`` and 101 ``clk_reg`` sinks
   (4.359 to 4.619 ns and 4.285 to 4.334 ns at ss_100C_1v60).

No clk_reg spare
   A group takes the free clock of its nearest register, and in the first
   rebuilt top no group lay nearest to a ``clk_reg`` register, which left
   the register port without a spare flop and the west region without its
   ``clk_reg`` gate. Each clock now gets the group nearest to one of its
   registers (``spare_g43``, 35.2 um from its register).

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
     - 1, 11
   * - Spare flops, partition and top
     - 32, 102
     - 32, 104
   * - Tree cells below the spare gates, routed partition and top
     - none
     - 9, 92
   * - Tree cells that feed spare flops alone, placed partition and top
     - 4, 103
     - 10, 170 (all stopped)
   * - Pads ahead of spare gates, placed top
     - none
     - 23
   * - Partition spare clock network, estimate
     - 0.166 mW (flops 0.113, tree 0.052)
     - 0.002 mW (gate)
   * - Partition power, estimate (clock, sequential, combinational)
     - 7.220 mW (1.992, 3.429, 1.799)
     - 6.818 mW (1.693, 3.316, 1.809)
   * - Partition power, sign-off (clock, sequential, combinational)
     - 7.142 mW (1.932, 3.429, 1.781)
     - 6.738 mW (1.644, 3.317, 1.778)
   * - Top spare clock network, estimate
     - 0.889 mW (flops 0.357, tree 0.532)
     - 0.127 mW (pads 0.102, gates 0.022, tree 0.003)
   * - Top's own cells, estimate (clock, sequential, combinational)
     - 9.094 mW (5.012, 2.585, 1.497)
     - 8.087 mW (3.979, 2.231, 1.877)
   * - Top's own cells, sign-off (clock, sequential, combinational)
     - 8.886 mW (4.821, 2.580, 1.485)
     - 7.513 mW (3.887, 2.229, 1.397)
   * - Top power, sign-off
     - 88.65 mW
     - 65.02 mW
   * - Top setup and hold, sign-off
     - +1.179 ns, +0.077 ns
     - +2.740 ns, +0.090 ns
   * - Partition insertion, routed (ss_100C_1v60)
     - 1.765 to 1.904 ns
     - 1.792 to 1.958 ns
   * - Top insertion and skew after the pads
     - 4.428 ns, 0.214 ns
     - 4.513 ns, 0.194 ns
   * - Flat insertion and skew across both levels, routed
     - 4.490 ns, 0.257 ns
     - 4.617 ns, 0.275 ns
   * - Farthest cell from a group, routed partition and top
     - 126.0 um, 233.3 um
     - 125.2 um, 235.9 um

The spare clock network of the partition falls by 0.164 mW and that of the
top by 0.762 mW in the estimate. The top's sign-off figures hold the SRAM
gates of commit ``b6d712e`` as well, so only the estimate's split gives the
spares' own share. The top's combinational part rose by 0.380 mW in the
estimate, on nets that the simulated layout did not hold and whose activity
is propagated. The flat insertion rose by 0.127 ns to 4.617 ns, within the
5.4 ns limit, and the skew across both levels is 0.275 ns against 0.8 ns.
Sign-off's own ``clock_skew_ns`` of the top is 0.643 ns (0.518 ns with four
partition gates). Both levels meet this release's power goals at sign-off
(partition 6.738 against 6.75 mW, the top's own cells 7.513 against
7.90 mW, the top 65.02 against 65.5 mW), with the SRAM gates in.

The trial opened ``spare_gate_east_south_core`` of the routed top
(``build/top/7_fill.odb``) and let ``spare_g25_sdfrtp_1_0`` sample the Q of
``u_summer.dac_data[14]``:

.. code-block:: none

   opened gate: spare_gate_east_south_core, GATE from spare_g23_zero to spare_g23_one
   used spare flop: spare_g25_sdfrtp_1_0, D from spare_g25_zero to net215
     (u_summer.dac_data\[14\]$_DFF_PP0_/Q), 8.7 um away
   touched nets without a wire: 0
   route rule violations: 0
   antenna violations: 0
   cells added, removed, moved or resized: none
   clock nets: 471, wires moved: 0

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, start and trial (ns)
     - Hold, start and trial (ns)
     - Into the used D, setup and hold (ns)
   * - func, ss_100C_1v60
     - 2.605, 2.605
     - 0.495, 0.495
     - 10.924, 0.568
   * - func, ff_n40C_1v95
     - 5.038, 5.038
     - 0.141, 0.141
     - 12.288, 0.146
   * - scan_shift, ss_100C_1v60
     - 7.395, 7.395
     - 0.409, 0.409
     - 47.591, not timed
   * - scan_shift, ff_n40C_1v95
     - 9.211, 9.211
     - 0.109, 0.109
     - 48.955, not timed
   * - scan_capture, ss_100C_1v60
     - 9.387, 9.387
     - 0.409, 0.409
     - 47.591, 0.568
   * - scan_capture, ff_n40C_1v95
     - 9.839, 9.839
     - 0.099, 0.099
     - 48.955, 0.146

No slew, capacitance or fanout violation stands in either top, and no worst
slack moved. By the trial's timer the gate's eight flops take the clock at
5.490 to 5.526 ns in func at ss_100C_1v60, inside the range that it gives
every ``clk_core`` flop (3.427 to 5.651 ns), and the same on the start top,
since the constraints time the gates open on both. The flat clock tree
check, which times the spare flops open too, holds the top's 1,276 clock
pins within 0.260 ns. The spare check passes on the changed top with the
trial's list and fails on the copy with the gate put back on its tie-low:

.. code-block:: none

   PASS  pins: 676 gates tied with open outputs, 103 flops on tie, scan enable, clock and
     chain, 11 spare clock gates on tie, scan enable and free clock (1 on HI), 2 used
     cells as the mapping says
   bad input: FAIL  spare gates: spare_gate_east_south_core/GATE is on the tie's LO with 1
     used spare flops below (spare_g25_sdfrtp_1_0), expected HI (expected)

The trial's first pick on this top was ``u_summer.u_reset_sync.stage1``, a
synchronizer's first stage, and the trial now never samples one.

Both levels were signed off in full (``build/signoff/spares_harmonic``,
``build/signoff/spares_top``). Every check passed but ``record``, whose
recorded figures are release 1.5's (power at both levels, and at the top
setup, cell area, six more excepted endpoints and one more exception, the
spare gates' ``set_logic_one``, which the partition counts too), and at the
top ``levels``, which reads the partition's verdict. ``make check-spares``,
``check-spares-placed``, ``check-spares-bad``, ``check-scan-harmonic``,
``check-scan-top``, ``check-scan-capture``, ``check-clock-tree`` and
``check-flat-timing`` pass. The flat clock tree check first stopped on no
arrival at ``u_harm0``'s spare flops, since the top's constraints found
only the top's own spare gates. They now search the hierarchy, and the
routed top came out unchanged (same DEF apart from its header).

Not run or not checked
----------------------

- The trial ran on this run's top only. The released top of release 1.5 has
  no spare clock gate, so it cannot be opened there.
- The trial's changed top was not signed off, and neither its netlist nor
  its parasitics were simulated or written to a hand-off.
- The power figures of the estimate rest on release 1.5's simulated
  activity, on wires estimated from placement and on the typical corner
  only.
- The records of both levels were not updated, and the power breakdown
  (``make power-breakdown``) was not run on these layouts.
- The pads that balance the early spare branches stand ahead of the gates,
  because the pad step pads each branch at its root. Padding a spare
  branch below its gate, where the pads would stop with it, would save
  about 0.1 mW more at the top and needs a change in the tree stage.
