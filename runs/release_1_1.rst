Release 1.1: three designs signed off from a clean clone
=========================================================

This run built release 1.1 from a clean clone of commit ``44e49dd`` with
``build/`` empty, all through ``make signoff``: first release 1.0.1 (both
levels to GDS, their hand-off, the sign-off command at each level and the own
checks, ``make signoff-1.0.1``), then the drive saturation ECO on the routed
top of release 1.0.1 with its hand-off, its sign-off and its own checks
(``make signoff-eco``). The release run of the changed top followed. It
decided release 1.1.

Commands
--------

.. code-block:: none

   git clone <repository> release_clone && cd release_clone
   make signoff
   signoff run signoff/blff_top_drive_saturation.toml --release --out build/signoff/release_eco

The clone lay beside the folder of the locked limits, so ``lock`` was judged
in all three sign-offs and passed. ``make signoff`` took 29 min 12 s on 15
cores.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS blff_top_drive_saturation: 32 passed; not applicable: rebuilt, faults

``record`` compared every figure of the three designs with
``runs/signoff.csv`` and passed: 20 of the partition, 21 of each top.

Release run of the changed top
------------------------------

.. code-block:: none

   SIGNOFF PASS blff_top_drive_saturation: 32 passed; not applicable: rebuilt, faults

Released layouts
----------------

``make top`` rebuilt the top of release 1.0.1 bit for bit, and the ECO
reproduced the working tree's layout of run ``eco_drive_saturation``.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/top/7_fill.odb`` (the ECO's start)
     - ``47ecdd99052b45e7d7b0cb0d933efcb1a1a11b4af6de239ac6601607bd94fee4``, as run ``release_1_0_1``
   * - ``build/top/final/blff_top.def`` (the ``frozen`` start)
     - ``9d7b63abf350e1e34e5a829611f1244938ad3e1c7c9c9001528cea53e3d50b63``
   * - ``build/harmonic/10_fill.odb``
     - ``43833f2eb6ba3118a8ebfae0791a3c7787d262298caab861a9cd2c200d04b767``
   * - ``build/eco/7_fill.odb``
     - ``af84b31bd4689db6861036b662cad9d0dfa62e5e7bf93f7504629b31e5cd5a4f``
   * - ``build/eco/final/blff_top.def``
     - ``9182187c6d4098d1d5b5d39590d85f936cb06b39d4b7a1687e99cf5cd0a2051e``
   * - ``build/eco/final/blff_top.gds``
     - ``7c2139d4b910a0d1cad27476805cde013e298c23b7fd348f34c7aada216da9e9``

The changed top
---------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 top
     - Changed top
   * - Setup at ss_100C_1v60, ``func`` (sign-off)
     - +2.197 ns
     - +0.116 ns
   * - Hold, worst mode and corner (sign-off)
     - +0.145 ns
     - +0.082 ns
   * - Setup, ``scan_shift`` (sign-off)
     - +7.492 ns
     - +7.492 ns
   * - Flat timing, ``func`` setup, hold at ff_n40C_1v95
     - +0.627 ns, +0.141 ns
     - +0.086 ns, +0.132 ns (partition extracted with the kit's rules)
   * - Clock insertion, skew across both levels
     - 4.387 ns, 0.287 ns
     - 4.500 ns, 0.378 ns
   * - ``clk_out_west``, ``clk_out_east`` after their port registers
     - +0.300 ns, +0.323 ns
     - +0.300 ns, +0.324 ns
   * - Top's own cells after synthesis, cell area, wire length
     - 4,132, 123,674 um2, 1,443,270 um
     - 4,357, 132,678 um2, 1,578,377 um
   * - Power on the workload, tt_025C_1v80
     - 84.36 mW
     - 84.63 mW
   * - Cells added, removed, resized, moved; nets rerouted (``frozen``)
     - 
     - 1,488, 316, 15, 0; 3,161
   * - Coverage, lines and branches; mutants caught, all and control
     - 100%, 99.6%; 96.7%, 85%
     - 100%, 99.6%; 96.7%, 90%

The flat timing of the released top reads the partition's own SPEF and that
of the changed top the kit's extraction of it, which gave 0.114 ns less on the
released top (doc/checks.rst, Drive saturation ECO).

Project's own checks
--------------------

``make -k checks`` on release 1.0.1 and ``make -k checks-eco`` on the changed
top passed every check:

.. code-block:: none

   register count: PASS                               (synthesized and routed netlists)
   SRAM pin registers and station resets: PASS        (both)
   reset X: 1153 checks, 596 core cycles, PASS        (patched RTL, routed netlist)
   scan shift: 3187 bits compared, PASS               (20 chains; 16 and 18 longer by 3 and 26)
   flat timing func: PASS
   flat timing scan_shift: PASS
   flat clock tree: PASS
   PLL layout check: PASS
   scan capture: PASS (57 cells proved)

The hand-off of the changed top (``build/handoff_eco``, ``make handoff-eco``)
names commit 44e49dd, the patch and the start layout in its manifest.

Not run
-------

The release runs of the two released levels were not repeated: their
layouts are those of run ``release_1_0_1`` bit for bit, and that run's
release runs passed.
