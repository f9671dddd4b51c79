Release 1.0.1: both levels signed off from a clean clone
=========================================================

This run built both levels from a clean clone of commit ``4040ea5`` with
``build/`` empty, built the hand-off, ran the sign-off command at each level
and the project's own checks, all through ``make signoff``, and then the
release runs at both levels. It decided release 1.0.1.

The only change from release 1.0 is in the locked limits of the top. Their
aspect goal now divides ``die_width_um`` by ``die_height_um``, figures that
the sign-off measures, where it divided ``width_um`` by ``height_um``, which
no check measures. Both limits files were copied in unchanged, the pending
row of the aspect goal was removed (nothing failed under it any more), and
the top's new ``die_aspect`` figure was recorded in ``runs/signoff.csv`` by
``signoff run signoff/blff_top.toml --record`` in the working tree, which
gave SIGNOFF PASS there. No source, constraint or flow script changed.

Commands
--------

.. code-block:: none

   git clone <repository> release_clone && cd release_clone
   make signoff
   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_harmonic
   signoff run signoff/blff_top.toml --release --out build/signoff/release_top

The clone lay beside the folder of the locked limits, as the working tree
does, so ``lock`` was judged at both levels and passed. ``make signoff``
took 15 min 40 s on 15 cores.

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults

``goals`` passed 5 of 5 items at the top (``die_aspect`` 1.5862), and
``record`` compared all 21 figures of the top and 20 of the partition with
``runs/signoff.csv`` and passed.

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
   top utilization 45.9% (target 46%, tolerance 2 points): PASS
   scan shift: 521 bits compared, PASS
   scan shift: 2936 bits compared, PASS
   flat timing func: PASS
   flat timing scan_shift: PASS
   flat clock tree: PASS
   PLL layout check: PASS
   scan capture: PASS (57 cells proved)

Layouts
-------

The rebuilt layouts are those of the working tree and of release 1.0, bit
for bit. The ECO of release 1.1 starts from this top database.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/top/7_fill.odb``
     - ``47ecdd99052b45e7d7b0cb0d933efcb1a1a11b4af6de239ac6601607bd94fee4``
   * - ``build/top/final/blff_top.def``
     - ``9d7b63abf350e1e34e5a829611f1244938ad3e1c7c9c9001528cea53e3d50b63``
   * - ``build/harmonic/10_fill.odb``
     - ``43833f2eb6ba3118a8ebfae0791a3c7787d262298caab861a9cd2c200d04b767``
   * - ``build/harmonic/final/blff_harmonic.def``
     - ``c27d58a4293f912fd6a8c596ff738988c7b6f0952d854a7340e2b1ff6cb8ed3a``

So every figure of release 1.0 stands: top setup +2.197 ns, hold +0.145 ns,
die 2,674.90 x 1,686.40 um, power 84.36 mW. The release figures page and
the partition budgets were generated again from this run's reports by
``scripts/release_figures.py`` and ``scripts/budget_table.py``.

Not run
-------

The runs on two other placements of release 1.0 (run ``top_release``) were
not repeated, since the layout did not change.
