Release 1.3: the capture cycle of scan test timed at both levels
================================================================

This run built both levels from a clean clone of commit ``c6946f9`` with
``build/`` empty, built the hand-off, ran the sign-off command at each level
and the project's own checks, all through ``make signoff``, and then the
release runs at both levels. It decided release 1.3.

Release 1.3 adds a third mode, ``scan_capture``, to the constraints and the
sign-off configuration of both levels (doc/floorplan.rst, Capture cycle).
The RTL, the floorplan, the clock trunk and the spare cells are those of
release 1.2, and the partition's layout is the same bit for bit (DEF
checksum ``478a2254bdd2``). At the top two new stages repair hold in
capture. The figures of both levels were recorded in ``runs/signoff.csv``
by ``signoff run --record`` on the same layouts in the working tree, which
gave SIGNOFF PASS there.

Commands
--------

.. code-block:: none

   git clone <repository> release_clone && cd release_clone
   make signoff
   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_harmonic
   signoff run signoff/blff_top.toml --release --out build/signoff/release_top

The clone lay beside the folder of the locked limits, so ``lock`` was judged
at both levels and passed. ``make signoff`` took 15 min 33 s on 15 cores.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults

``record`` compared the figures of both levels with ``runs/signoff.csv`` and
passed.

Release runs
------------

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults

CI (``.ci/run`` on a clean clone of ``e86329b`` with an empty HOME) took
243 s and ended with ``checks: 37 passed, 0 failed``. The capture checks
need the routed levels and run in ``make checks`` only.

The miss on release 1.2's layout
--------------------------------

With the new constraints, the partition of release 1.2 passed ``sdc``,
``constrained``, ``exceptions`` and ``slack`` in ``scan_capture`` at once,
with its clock gates' functional enables timed (setup +27.734 ns at
ss_100C_1v60 on ``sched_bp_load`` to ``u_hold_gate.u_cell/GATE``) and hold
as in ``func`` (+0.118 ns at ff_n40C_1v95). The routed top of release 1.2
missed hold in capture on the register port's crossings from ``clk_reg``
into ``clk_core`` (``signoff run --only sdc,constrained,exceptions,slack``):

.. code-block:: none

   fail hold/scan_capture/ss_100C_1v60: -0.13618 ns, u_regs.hold_addr[5]$_DFF_P_/Q to u_regs.request_address[5]$_DFF_P_/D; 21 of 3392 endpoints miss, by 1.721 ns in all
   fail hold/scan_capture/tt_025C_1v80: -0.15687 ns, u_regs.hold_addr[6]$_DFF_P_/Q to u_regs.request_address[6]$_DFF_P_/D; 24 of 3392 endpoints miss, by 2.377 ns in all
   fail hold/scan_capture/ff_n40C_1v95: -0.1441 ns, u_regs.hold_addr[6]$_DFF_P_/Q to u_regs.request_address[6]$_DFF_P_/D; 32 of 3392 endpoints miss, by 2.729 ns in all

Every miss ran from the host's held access (``u_regs.hold_addr``,
``hold_wdata``, ``hold_we``) into the request ring's launch registers
(``request_address``, ``request_data``, ``request_write``), or from
``u_regs.xfer_req`` into the first stage of its synchronizer. These paths
have no logic, only the launching flop's clock-to-output (0.18 to 0.21 ns
at ff_n40C_1v95), and in capture the test clock reaches the ``clk_core``
flops later than the ``clk_reg`` flops: 1.73 ns through
``u_reg_clock_mux`` and the register clock's delay line against 2.11 ns
through ``u_core_clock_mux``, the trunk root and the gate feed, at
ff_n40C_1v95. In ``func`` the same paths are asynchronous crossings with a
10 ns bound and no hold check, so the repair of ``func`` never saw them.
Setup in capture passed by far (+9.387 ns at ss_100C_1v60, on the PLL
lock's 10 ns bound).

``crossings`` also named the PLL's lock, which in capture reaches
``u_regs.u_lock_sync`` on ``clk_scan`` with no entry; the top's
configuration now lists it as a synchronizer in ``scan_capture``.

The repair
----------

Stage ``5_capture`` loads the shift-repaired top on global routes with
``func`` and ``scan_capture`` at both corners in one session, so that hold
repair keeps ``func``'s setup bounds on the same paths (finding RL-1), and
repairs hold at a margin of 0.10 ns. It added 46 delay cells:

.. code-block:: none

   before: func slow setup 1.785 hold 0.589
   before: scan_capture fast setup 9.837 hold -0.123
   hold cells added for capture: 46
   crossing paths: 143, most delay added 0.799 ns at ss, func bounds missed: 0
   after: func slow setup 1.785 hold 0.589
   after: scan_capture fast setup 9.837 hold 0.126

The stage's report (``reports/capture_crossings_grt.txt``) lists every
crossing within 0.30 ns of capture hold. Some rows, in ns:

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 14 24

   * - Crossing
     - Capture hold ss, ff before
     - After
     - Delay added ss, ff
     - ``func`` setup ss, ff before and after
   * - ``hold_addr[6]`` to ``request_address[6]``
     - -0.019, -0.123
     - +0.660, +0.172
     - 0.679, 0.255
     - 8.851, 9.645 to 8.100, 9.355
   * - ``hold_addr[5]`` to ``request_address[5]``
     - -0.029, -0.117
     - +0.647, +0.166
     - 0.684, 0.246
     - 8.861, 9.649 to 8.093, 9.358
   * - ``xfer_req`` to ``u_req_sync.stage1``
     - +0.055, -0.082
     - +0.822, +0.220
     - 0.799, 0.308
     - 8.499, 9.564 to 7.753, 9.276
   * - ``hold_wdata[19]`` to ``bp_last[3]``
     - +0.701, +0.215
     - unchanged
     - 0, 0
     - 5.843, 8.756, unchanged

48 crossings gained 0.35 to 0.80 ns at ss_100C_1v60 (0.07 to 0.31 ns at
ff_n40C_1v95), and ``func``'s slack on them stays at 6.88 ns or more of
their 10 ns bound. The ``bp_last`` crossings beside finding RL-1's
(``u_regs.hold_wdata[18]`` to ``u_regs.bp_last[3]``, not within 0.30 ns of
capture hold on this layout) gained at most 0.012 ns and keep 5.3 ns of
``func`` slack.

Stage ``6_eco_capture`` takes the routed top after the last hold repair of
``func``, on wires extracted with the kit's rules, and repairs only the
capture ends that still miss. On this layout it found none and added no
cell. Two earlier settings of this stage were tried on the same layout in a
scratch build and dropped:

* a margin of 0.05 ns padded 195 paths, most of them the register port's
  outputs in capture, which the flow's session read at +0.045 ns
  (``reg_rdata[1]``) where sign-off reads +0.198 ns;
* a margin of zero padded 143, since the repair also pads ends that meet
  hold narrowly unless its own option stops it (tools/hooks/eco_capture.tcl).

The worst paths each way between the domains on the filled top, from
``reports/capture_paths.rpt`` (flow's extraction):

.. code-block:: none

   capture setup clk_reg to clk_core at slow: 41.442 ns, u_regs.hold_addr[10]$_DFF_P_/Q to u_regs.core_rdata[25]$_DFF_P_/D
   capture setup clk_reg to clk_core at fast: 46.964 ns, u_regs.hold_addr[10]$_DFF_P_/Q to u_regs.core_rdata[25]$_DFF_P_/D
   capture hold clk_reg to clk_core at slow: 0.509 ns, u_regs.hold_wdata[19]$_DFF_P_/Q to u_regs.bp_last[3]$_DFF_PP1_/D
   capture hold clk_reg to clk_core at fast: 0.097 ns, u_regs.hold_wdata[31]$_DFF_P_/Q to u_regs.phase_start[31]$_DFF_PP0_/D
   capture setup clk_core to clk_reg at slow: 46.737 ns, u_regs.core_rdata[31]$_DFF_P_/Q to u_regs.reg_rdata[31]$_DFFE_PP0P_/D
   capture setup clk_core to clk_reg at fast: 48.717 ns, u_regs.core_rdata[31]$_DFF_P_/Q to u_regs.reg_rdata[31]$_DFFE_PP0P_/D
   capture hold clk_core to clk_reg at slow: 0.876 ns, u_regs.armed$_DFFE_PP0P_/Q to u_regs.u_ready_sync.stage1$_DFF_PN0_/D
   capture hold clk_core to clk_reg at fast: 0.235 ns, u_regs.armed$_DFFE_PP0P_/Q to u_regs.u_ready_sync.stage1$_DFF_PN0_/D

Sign-off's worst hold path of the mode is a crossing as well
(``timing/scan_capture/ff_n40C_1v95/hold.rpt``, trimmed):

.. code-block:: none

   Startpoint: u_regs.hold_wdata[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_scan)
   Endpoint: u_regs.request_data[1]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk_scan)
      0.0878    0.4526 ^ u_reg_clock_mux.u_cell/X (sky130_fd_sc_hd__mux2_2)
      0.3528    1.4098 ^ reg_clock_delay_2589_2/X (sky130_fd_sc_hd__clkdlybuf4s50_2)
      0.0033    1.7311 ^ u_regs.hold_wdata[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
      0.1814    1.9125 ^ u_regs.hold_wdata[1]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_1)
      0.1636    2.1814 ^ hold17581/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
                2.1815   data arrival time
      0.2352    0.6385 ^ u_core_clock_mux.u_cell/X (sky130_fd_sc_hd__mux2_2)
      0.0005    2.1107 ^ u_regs.request_data[1]$_DFF_P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                2.0836   data required time
                0.0979   slack (MET)

A func bound that the repair misses
-----------------------------------

``make check-capture-bounds`` runs ``5_capture`` twice beside the
shift-repaired top with a 6 ns hold target put on finding RL-1's crossing,
``u_regs.hold_wdata[18]`` to ``u_regs.bp_last[3]``, whose ``func`` bound is
10 ns. The real crossings need 0.3 ns at ff_n40C_1v95 and could never reach
that bound, so the target stands in for the fault of run
``top_read_data_bands``.

.. code-block:: none

   bounds: hold cells added for capture: 51
   bounds: crossing paths: 143, most delay added 5.026 ns at ss, func bounds missed: 0
   bounds: after: func slow setup 0.109 hold 0.589
   bounds: after: scan_capture fast setup 9.837 hold -3.679
   no_bounds: func's bounds taken out of the repair
   no_bounds: hold cells added for capture: 62
   no_bounds: crossing paths: 143, most delay added 15.681 ns at ss, func bounds missed: 2
   no_bounds: after: func slow setup -12.273 hold 0.589
   capture repair without func's bounds: stopped on a missed func bound, as expected

With ``func`` loaded the repair stopped padding at the bound and left the
target unmet; with the bounds taken out it missed ``func`` by 12.273 ns at
ss_100C_1v60 and the stage stopped.

A constraint error
------------------

With ``scan_en`` left at 1 in the top's capture constraints, sign-off's
``crossings`` failed, since it takes such a mode for shifting alone and the
lock's entry for ``scan_capture`` then matches nothing:

.. code-block:: none

   fail synchroniser/u_pll.locked: u_pll.locked: matches no crossing that an earlier entry has not taken
   note: mode scan_capture only shifts scan chains, and was not searched

With ``scan_en`` left at 1 in the partition's capture constraints, ``sdc``,
``constrained``, ``exceptions``, ``slack`` and ``crossings`` all passed.
``make check-capture-sdc`` reads both levels' capture constraints as the
timer writes them (the hand-off's SDC) and fails on either error:

.. code-block:: none

   capture constraints top: PASS
   capture constraints harmonic: PASS
     bad input: FAIL  bad_top: case analysis: scan_en is 1, capture needs 0 (expected)
     bad input: FAIL  bad_harmonic: case analysis: scan_en is 1, capture needs 0 (expected)
   capture constraints on bad inputs: PASS

Project's own checks
--------------------

``make -k checks`` at the end of ``make signoff`` passed every check.

.. code-block:: none

   register count: PASS
   SRAM pin registers and station resets: PASS
   reset X: 1153 checks, 596 core cycles, PASS        (RTL and placed netlists)
   top utilization 45.9% (target 46%, tolerance 2 points): PASS
   spare cells: PASS                                  (partition: 16 groups, 126.0 um)
   spare cells: PASS                                  (top: 50 groups, 235.0 um)
   scan shift: 521 bits compared, PASS                (partition, 4 chains)
   scan shift: 3259 bits compared, PASS               (top, 20 chains)
   flat timing func: PASS
   flat timing scan_shift: PASS
   flat timing scan_capture: PASS
   flat clock tree: PASS
   PLL layout check: PASS
   scan capture: PASS (57 cells proved)
   drive status hold: 4 checks, PASS
   capture repair and func bounds: PASS
   capture constraints top: PASS
   capture constraints harmonic: PASS
   capture constraints on bad inputs: PASS

The routed top's DEF (``aadf8ffac9c3``) and the partition's
(``478a2254bdd2``) are the same as those of the working tree whose
figures were recorded.

Before and after
----------------

Release 1.2 is run ``release_1_2`` (runs/release_1_2.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Top, ``func`` setup at ss_100C_1v60 (sign-off)
     - +1.746 ns
     - +1.762 ns
   * - Top, ``func`` hold at ff_n40C_1v95, registers and outputs (sign-off)
     - +0.119 ns, +0.154 ns
     - +0.166 ns, +0.154 ns
   * - Top, ``func`` recovery at ss_100C_1v60 (sign-off)
     - +2.276 ns
     - +2.246 ns
   * - Top, ``scan_shift`` setup at ss_100C_1v60, hold at ff_n40C_1v95 (sign-off)
     - +7.436 ns, +0.166 ns
     - +7.433 ns, +0.166 ns
   * - Top, ``scan_capture`` setup at ss_100C_1v60, hold at ff_n40C_1v95 (sign-off)
     - not timed (-0.144 ns hold with the new constraints)
     - +9.386 ns, +0.098 ns
   * - Partition, ``func`` setup, hold; ``scan_capture`` setup, hold (sign-off)
     - +0.819 ns, +0.118 ns; not timed
     - +0.819 ns, +0.118 ns; +27.734 ns, +0.118 ns
   * - Flat timing, ``func`` setup, hold at ff_n40C_1v95
     - +0.650 ns, +0.121 ns
     - +0.650 ns, +0.121 ns
   * - Flat timing, ``scan_shift`` setup; ``scan_capture`` setup, hold at ff_n40C_1v95
     - +7.416 ns; not timed
     - +7.413 ns; +9.389 ns, +0.042 ns
   * - Clock insertion, skew across both levels
     - 4.626 ns, 0.322 ns
     - 4.617 ns, 0.295 ns
   * - Top cell area, power on the workload
     - 139,874 um2, 88.93 mW
     - 140,313 um2, 88.94 mW

The 46 delay cells moved no other cell, but routing around them changed
other wires. The figures that lost margin did so by at most 0.030 ns:
``func`` recovery on ``u_core_reset_sync.stage2`` to
``u_summer.u_reset_sync.stage2`` (+2.276 to +2.246 ns), ``scan_shift`` setup
on ``adc_data[11]`` (+7.436 to +7.433 ns) and flat ``scan_shift`` setup
(+7.416 to +7.413 ns). No repaired path lies on any of them.

Not checked
-----------

* The capture stages time the slow and the fast corner; tt_025C_1v80, where
  release 1.2's layout missed most (-0.157 ns), is judged by sign-off alone
  (+0.200 ns).
* The flat capture hold on the register port's outputs is the slimmest
  margin of the mode (+0.042 ns on ``reg_rdata[1]``), since the outputs'
  budget counts from the mean test-clock arrival over both domains.
* No test patterns were generated, so no capture cycle was simulated.
