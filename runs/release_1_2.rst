Release 1.2: DRIVE_STATUS in the RTL and spare cells at both levels
=====================================================================

This run built both levels from a clean clone of commit ``d966528`` with
``build/`` empty, built the hand-off, ran the sign-off command at each level
and the project's own checks, all through ``make signoff``, and then the
release runs at both levels. It decided release 1.2.

Release 1.2 rebuilds both levels from RTL that holds ``DRIVE_STATUS``, which
release 1.1 had added to the routed top by an ECO, on the floorplan of
release 1.0.1: the outline, pins, macro places, PLL halo, power grid and
the clock trunk's nodes are unchanged, and the trunk's routing rule now
keeps double spacing on met5 as well (On the way, below). Both levels now carry spare cell groups (doc/floorplan.rst,
Spare cells). The figures of both levels were recorded in
``runs/signoff.csv`` by ``signoff run --record`` on the same layouts in the
working tree, which gave SIGNOFF PASS there.

Commands
--------

.. code-block:: none

   git clone <repository> release_clone && cd release_clone
   make signoff
   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_harmonic
   signoff run signoff/blff_top.toml --release --out build/signoff/release_top

The clone lay beside the folder of the locked limits, as the working tree
does, so ``lock`` was judged at both levels and passed. ``make signoff``
took 13 min 43 s on 15 cores.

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
   scan shift: 521 bits compared, PASS                (partition, 4 chains, 1,595 flops)
   scan shift: 3259 bits compared, PASS               (top, 20 chains)
   flat timing func: PASS
   flat timing scan_shift: PASS
   flat clock tree: PASS
   PLL layout check: PASS
   scan capture: PASS (57 cells proved)
   drive status hold: 4 checks, PASS

Before and after
----------------

Release 1.0.1 and the ECO of release 1.1 are taken from run
``release_1_1`` (runs/release_1_1.rst), which rebuilt release 1.0.1 bit for
bit and signed off the ECO. The flat timing of the ECO read the partition
extracted with the kit's rules (``FLAT_RC=kit``); releases 1.0.1 and 1.2
read each level's own SPEF, the default.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0.1
     - Release 1.1 (ECO)
     - Release 1.2
   * - Setup at ss_100C_1v60, partition and top (sign-off)
     - +0.752 ns, +2.197 ns
     - +0.752 ns, +0.116 ns
     - +0.819 ns, +1.746 ns
   * - Hold, worst mode and corner, partition and top (sign-off)
     - +0.137 ns, +0.145 ns
     - +0.137 ns, +0.082 ns
     - +0.118 ns, +0.119 ns
   * - Flat timing, ``func`` setup, hold at ff_n40C_1v95
     - +0.627 ns, +0.141 ns
     - +0.086 ns, +0.132 ns
     - +0.650 ns, +0.121 ns
   * - Clock insertion, skew across both levels, top's own skew
     - 4.387 ns, 0.287 ns, 0.287 ns
     - 4.500 ns, 0.378 ns, 0.378 ns
     - 4.626 ns, 0.322 ns, 0.322 ns
   * - Cells after synthesis, partition and top
     - 12,956, 4,132
     - 12,956, 4,357
     - 12,956, 4,309
   * - Spare cells, partition and top
     - none
     - none
     - 256 (16 groups), 800 (50 groups)
   * - Cell area, partition and top (sign-off)
     - 142,574 um2, 123,674 um2
     - 142,574 um2, 132,678 um2
     - 146,073 um2, 139,874 um2
   * - Wire length, partition and top
     - 461,098 um, 1,443,270 um
     - 461,098 um, 1,578,377 um
     - 471,831 um, 1,657,381 um
   * - Power on the workload, tt_025C_1v80, partition and top
     - 6.49 mW, 84.36 mW
     - 6.49 mW, 84.63 mW
     - 7.14 mW, 88.93 mW
   * - Utilization, starting and routed (partition; top)
     - 50.0%, 57%; 45.9%, not recorded
     - unchanged; not recorded
     - 50.0%, 58.0%; 45.9%, 61.2%
   * - CI (``.ci/run`` on a clean clone, empty HOME)
     - 238 s (release 1.0)
     - 396 s
     - 198 s (commit 595c2b9)

The routed utilization is sign-off's ``utilisation_pct``, which counts the
macros at the top. The partition's power rose by 0.65 mW (10%), and the
top's by 4.5 mW, of which the four partitions make 2.6 mW. The 32 spare
flops of the partition and the 100 of the top are clocked every cycle, and
their leaves add clock buffers, but the power report was not broken down by
cell, so their share is not measured.

On the way
----------

Each whole sign-off below ran in the working tree, one at a time.

* The top with ``DRIVE_STATUS`` and without spare cells (run
  ``rtl12_top``): SIGNOFF FAIL on ``electrical``, a south-channel feed
  repeater sized down to ``buf_4`` by area recovery drove its 480 um hop at
  0.525 ns of slew at ss_100C_1v60. The feed repeaters are now
  ``dont_touch``. The flow's final timing then read hold at -0.059 ns at
  ff_n40C_1v95 on ``reg_wdata[3]``: the ECO route's slew repair had put a new
  port buffer in front of the register, past the hold ECO's delay cells. A
  new stage, ``6_eco_final``, repairs hold at the fast corner alone after
  the slew repair; a first version that routed the whole top again moved a
  hold cell's long input wire and left 0.54 ns of slew there, so it now
  reroutes only the nets of the new cells with the routed cells locked.
* The same top again (run ``rtl12_top_b``): SIGNOFF FAIL on ``drc``
  (``npc.2``, one gap at 406.56, 1116.69) and on ``levels`` and ``record``,
  which were expected before the partition's sign-off and the new record.
  The slew repair's new cells came within 0.27 um of a neighbour's NPC after
  the flow's NPC list had been taken. The ECO route's layout is now checked
  too, its named cells may move a site in the last hold repair, and the GDS
  step fails on any NPC gap left.
* Both levels with spare cells (run ``spares_top``): the partition passed;
  the top gave SIGNOFF FAIL on ``electrical`` alone, two trunk nets at
  ss_100C_1v60: the north strip's first segment of 1.2 mm (0.530 ns) and the
  1.4 mm feed of the east partitions (0.519 ns), against 0.5 ns. Their wire
  capacitance, 0.33 and 0.31 pF in sign-off's extraction, came mostly from
  neighbours of the met5 runs. A first fix added a node halfway along the
  north strip and double met5 spacing to the trunk's routing rule (run
  ``spares_top_trunk``, SIGNOFF PASS, and a clean release run of commit
  d913f20, ``release_1_2_trunk_node``, which passed too). Release 1.2
  keeps the clock trunk of release 1.0.1, so the node was taken out
  again: with the spacing alone the router takes both nets on wide met3 and
  met4, their capacitance falls to 0.23 and 0.21 pF, and they read 0.42 and
  0.41 ns at sign-off (run ``release_1_2``; 0.422 ns at the north strip's
  middle node and 0.408 ns at ``u_harm1/clk``, read in OpenSTA by hand on
  sign-off's SPEF). A buffer between the clock mux
  and the trunk's roots, which took the roots' input slew from 0.44 to
  0.11 ns, moved the north strip's output slew by 5 ps only and was not
  kept.
* ``make check-registers`` stopped on the clip counter as a loop once the
  RTL held it. The target now names the clip counter and flags as side
  registers of the drive path, as the ECO's checks of release 1.1 did.

The spare groups themselves took four versions. Groups planned on the cells
as first placed left cells that moved later 172 um (partition) and 357 um
(top) from a group, so the groups now cover every site of the partition's
core and of the top's west and east regions and edge strips.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256

   * - ``build/harmonic/final/blff_harmonic.def``
     - ``478a2254bdd2...``
   * - ``build/harmonic/10_fill.odb``
     - ``ac7ba647e8df...``
   * - ``build/top/final/blff_top.def``
     - ``6f10cd8f5349...``
   * - ``build/top/7_fill.odb``
     - ``a2c4c044bf7f...``

The same files of the working tree, whose sign-off recorded the figures,
have the same checksums. The GDS files differ from the working tree's only
in the dates of their library and structure records: with those fields set
to zero, both levels' GDS files give the same digest.

Status read path
----------------

The path from the summer's clip count and flags to ``u_regs.core_rdata`` is
timed as a one-cycle ``clk_core`` path: the constraints hold no exception
on it. Timed by hand in OpenSTA on the routed top with sign-off's extraction
at ss_100C_1v60 and the hand-off's ``func`` constraints, without sign-off's
5% derate, the worst of its 26 start points,
``u_summer.clip_count[17]`` to ``u_regs.core_rdata[17]``, arrives at
11.257 ns against 16.678 ns required, +5.421 ns of slack.

Notes of the sign-off
---------------------

``equiv`` passed at both levels, but its notes say that it is not a full
proof there: 154 of 4,708 compare points of the partition (``u_demod``'s
scaled products) and 67 of 4,650 of the top (``u_accum``'s products) rest
on 20,000 random cycles. The project's own equivalence check proves the
placed partition (``make equiv-harmonic``, in CI) and the routed partition
(``make equiv-harmonic-final``, run by hand on this layout: EQUIVALENT, exit
0, scan held off) equal to the RTL. No such check of its own covers the top.

Not run
-------

The hold repair of a capture cycle, which release 1.3 adds, and the
release runs of releases 1.0.1 and 1.1 from their own commits were not run
here.
