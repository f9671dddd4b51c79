Antenna gate areas of the macro views
=====================================

This run wrote the partition's abstract again with the LEFs that sign-off
reads, gave the SRAMs' and the PLL's LEFs a gate area on each input pin,
laid both tops out again from their floorplans on the RTL of release 1.10,
and signed them off. The partition's layout is release 1.8's as signed off
(``00ce20133fba``); only its abstract changed. The routed DEFs start
``49f0642b7ba1`` (``blff_top``) and ``35e2a30ad972`` (``blff_top_256``).

Commands
--------

.. code-block:: none

   signoff run signoff/blff_top.toml --only antenna --out build/signoff/antenna_1_10
       (in a checkout of 4da6f73 with its routed top, given this run's partition
       abstract, SRAM LEF copy, PLL LEF and sign-off configuration)
   make harmonic top top-256
   signoff run signoff/blff_harmonic.toml --out build/signoff/blff_harmonic
   signoff run signoff/blff_top.toml --record --out build/signoff/blff_top
   signoff run signoff/blff_top_256.toml --record --out build/signoff/blff_top_256
   make check-view-gate-area check-view-gate-area-bad check-lef-antenna check-lef-antenna-bad check-lef-antenna-256

Cause
-----

The top's antenna check knows the gates behind a macro's pin only from the
macro's LEF.

Partition
   The partition's abstract was written from its database, whose cells had
   been read from the kit's cell LEF. That LEF gives the antenna diode's pin
   ``DIODE`` a gate area of 0.4347 um2, equal to its diffusion, where the
   platform's cell LEF, which sign-off reads, gives it none. Every data
   input of the partition has such a diode beside its pin, so every input
   pin of the abstract stated the diode as gate. ``sched_bp_data[12]``,
   whose only gate is one ``buf_1`` (0.1965 um2), stated 0.4347 um2 on met2
   and 0.6312 um2 on met3, and the top's check divided its metal by 3.2
   times the real gate area. Over the 128 inputs the abstract stated 1.4 to
   3.7 times their gates (``make check-view-gate-area-bad``).
SRAMs and PLL
   The kit's SRAM LEF and the PLL's LEF stated no gate area at all, so the
   top's check did not measure the nets into them.

With this run's views, sign-off's antenna check fails release 1.10's routed
``blff_top`` (DEF ``056a76703cba``) on 11 nets:

.. code-block:: none

   FAIL  antenna      0 of 1 items passed, 42 s
         fail nets: 11 nets break an antenna rule: net11123 on met4 at
         u_sram_gain0.u_macro/addr0[8] (ratio 5042.80, at most 3312.80), net1391
         on met5 at u_harm2/sched_bp_data[12] (ratio 4545.95, at most 3486.68),
         net15340 on met4 at u_sram_freq.u_macro/addr0[6] (ratio 4241.20, at most
         3134.60) and 8 more

``net1391`` ran 369 um on met5 from ``rebuffer1391`` to the pin. Ten of the
11 nets end at SRAM address pins.

Fixes
-----

Partition abstract
   ``flow/harmonic/abstract.tcl`` reads the view stage's DEF with the
   platform's technology and cell LEF and writes the abstract from it. Only
   antenna lines change against the abstract from the database: pins,
   their shapes and the obstructions are the same, in another pin order.
   ``sched_bp_data[12]`` now states 0.1965 um2 of gate on met3 and the
   diode's 0.4347 um2 of diffusion on met2.
SRAM and PLL LEFs
   The tops read a run-time copy of the SRAM's LEF in ``build/top/kit``
   (``build/top_256/kit`` for the 32x256) in which ``scripts/lef_antenna.py``
   gives every signal input pin ``ANTENNAGATEAREA 0.06``, and sign-off's
   ``[[macro]]`` entry names that copy. The PLL's LEF states the same on its
   eight inputs. The platform's cell LEF needs no copy: its only input pins
   without a gate area are the diodes' and the decap cells' body pins.
Clock balance
   On the derivative, the routed net from the pad ``clock_pad19423``
   (``clkbuf_2``) to the tree of ``_00424_`` ran round a detour to 0.534 ns
   of slew on sign-off's extraction, and slew repair leaves clock nets
   alone. The clock balance stage now gives a branch cell whose loads see
   more than 0.45 ns the master that brings them under it and keeps the
   branch latest, before it trims: ``clkbuf_4``, 0.309 ns. No cell of
   ``blff_top`` was over.
ECO route
   The derivative's repair rounds on the routed wires swung between setup
   misses on ``u_regs.core_rdata`` and slew misses (-0.399, +0.076 and
   -0.239 ns), since setup was repaired only in rounds that began with a
   setup miss. Setup is now repaired after every slew repair, and the
   rounds close at +0.06 ns after three.

Results
-------

Both tops route with no antenna violation on the new views. At global
route the router found 419 nets over the ratios in ``blff_top`` (411 on
release 1.10's views) and 439 in ``blff_top_256``, and the repair left none
in the base and 2 in the derivative, which the detailed route's rounds
cleared. ``net1391`` now runs on met3 and met4 from an ``inv_6`` placed
near the partition, with no met5.

Release 1.10's routed ``blff_top_256`` (DEF ``d8e312c8af43``), rebuilt from
commit ``4da6f73``, fails the same antenna check on the new views on 20
nets: 18 at SRAM address pins and 2 at the PLL's ``enable`` and ``fb_div``.

Whole sign-offs in the working build, each tops' with ``--record``, which
renewed ``runs/signoff.csv``:

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS blff_top_256: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  antenna      1 of 1 items passed, 94 s        (blff_top)
   PASS  antenna      1 of 1 items passed, 62 s        (blff_top_256)

.. list-table::
   :header-rows: 1

   * - Figure, ss_100C_1v60 unless named
     - ``blff_top``, release 1.10
     - ``blff_top``, this run
     - ``blff_top_256``, release 1.10
     - ``blff_top_256``, this run
   * - setup ``func``, ``func_fast``
     - +1.099, +0.649 ns
     - +0.535, +0.535 ns
     - +0.145, +0.145 ns
     - +0.165, +0.151 ns
   * - hold, worst mode and corner
     - +0.051 ns
     - +0.093 ns (``scan_capture``, ff_n40C_1v95)
     - +0.082 ns
     - +0.091 ns (``scan_capture``, ff_n40C_1v95)
   * - power on the workload at 75 MHz, own cells and top
     - 7.123, 63.175 mW
     - 7.162, 63.214 mW
     - 6.690, 62.693 mW
     - 6.666, 62.669 mW
   * - IR drop at the top, sign-off (supply rail)
     - 0.220%
     - 0.219%
     - 0.202%
     - 0.200%
   * - cell area
     - 148,655 um2
     - 148,985 um2
     - 148,145 um2
     - 148,541 um2

The base's worst setup path is now the register port's read path from
``u_regs.hold_addr[7]`` to ``u_regs.core_rdata[23]`` under its 10 ns bound,
which holds in ``func`` and ``func_fast`` alike, so both modes read
+0.535 ns. The derivative's clock balance could not bring the branch of
``_00424_`` later than 4.196 ns once its pad drove under the ceiling, so it
aimed between the branches at 4.266 ns and left the middles from 4.196 to
4.337 ns (0.141 ns). Release 1.10's build of commit ``4da6f73`` met the same
crossing, with the earliest branch reachable only up to 4.197 ns, and left
them from 4.197 to 4.314 ns (0.117 ns).

New own checks, in the working build:

.. code-block:: none

   gate areas of the partition's abstract: 128 input pins, each as its gates (0.1590 to 0.9900 um2): PASS
   bad input: gate areas of the partition's abstract: 128 of 128 input pins wrong: FAIL (expected)
   gate area check on the abstract from the database fails, as it must: PASS
   LEF gate areas of blff_top's macros: PASS
   LEF gate areas of blff_top_256's macros: PASS
   LEF gate area check on the kit's SRAM LEF fails, as it must: PASS

The derivative's layout of this run (``35e2a30ad972``) is not the released
one. The first release run of this work failed on its flat capture hold at
the register port's outputs, and the derivative was routed again with a
hold target on them (routed DEF ``2829424c3341``, run ``release_1_11``).
