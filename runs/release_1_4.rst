Release 1.4: the trigger on the rising edge of the cycle start
==============================================================

This run built every level from a clean clone of commit ``5eaf457`` with
``build/`` empty, through ``make signoff``: release 1.3's partition and top
with their hand-off, the patched top's synthesis, the metal-only change on
release 1.3's routed top, the sign-off command on ``blff_harmonic``,
``blff_top`` and ``blff_top_trigger_edge`` in that order, and the own checks
and hand-off of both tops. It then ran the release bars at the three levels.
It decided release 1.4.

Release 1.4 makes a trigger the rising edge of ``adc_cycle_start`` over
valid samples and reports a held level as ``SEQ_STATUS`` bit 18
(doc/specification.rst, Held cycle start). The change uses 13 spare
cells of release 1.3's routed top and moves no cell; the mapping, its proof
and the 1.3 slack of every path through a cut net are in run
``trigger_edge_study`` (``runs/trigger_edge_study.rst``). The figures of the
new level were recorded in ``runs/signoff.csv`` by ``signoff run --record``
on the same layout in the working tree, after the partition's own sign-off
there, which gave SIGNOFF PASS.

Commands
--------

.. code-block:: none

   git clone <repository> release_clone && cd release_clone
   make signoff
   signoff run signoff/blff_top_trigger_edge.toml --release --out build/signoff/release_trigger_edge
   signoff run signoff/blff_harmonic.toml --release --out build/signoff/release_harmonic
   signoff run signoff/blff_top.toml --release --out build/signoff/release_top

The clone lay beside the folder of the locked limits, so ``lock`` was judged
at every level and passed. ``make signoff`` ran with an empty HOME and took
30 min 17 s on 15 cores. The layouts are those of the working tree:

.. list-table::
   :header-rows: 1

   * - Level
     - Routed DEF, SHA-256
   * - ``blff_harmonic``
     - ``478a2254bdd2...``, release 1.3's
   * - ``blff_top``
     - ``aadf8ffac9c3...``, release 1.3's
   * - ``blff_top_trigger_edge``
     - ``f7287bf1cdc2...``

Sign-off
--------

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS blff_top_trigger_edge: 32 passed; not applicable: rebuilt, faults

``record`` compared each level's figures with ``runs/signoff.csv`` and
passed (20, 21 and 21 items). On the changed top ``frozen`` and the goals
read, from its report:

.. code-block:: none

   pass base_layers : 0 changes
   pass ports : 0 changes
   pass pins : 0 changes
   pass outline : 0 changes
   pass clock_tree : 0 changes
   pass cells_added : 0 (at most 0)
   pass cells_removed : 0 (at most 0)
   pass cells_moved : 0 (at most 0)
   pass cells_resized : 0 (at most 0)
   pass nets_rerouted : 94 (at most 948)
   pass registers : 1263 of 1263 registers' next states proved equal to the synthesised netlist
   pass nets : 0 nets break an antenna rule

Release runs
------------

.. code-block:: none

   SIGNOFF PASS blff_top_trigger_edge: 32 passed; not applicable: rebuilt, faults
   SIGNOFF PASS blff_harmonic: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
   SIGNOFF PASS blff_top: 31 passed; not applicable: frozen, rebuilt, faults

CI (``.ci/run`` on a clean clone of ``d6cbc5d`` with an empty HOME) took
406 s and ended with ``checks: 41 passed, 0 failed``. The changed top's layout and
own checks need the routed top and run in ``make signoff`` only; CI runs
the patched cases and the function sign-off of the patched top. After the draws of seeds 3, 4, 12
and 16 were added (run ``trigger_edge_mutant_draws``), CI on a clean clone
of ``fae69bf`` took 710 s and ended with ``checks: 49 passed, 0 failed``.

The change on the routed top
----------------------------

``make te-layout`` loads release 1.3's routed top, moves the used spares'
inputs off their tie nets and onto the 11 new nets and 9 existing ones, and
routes the 25 touched nets incrementally. From its logs
(``build/trigger_edge/logs``):

.. code-block:: none

   nets touched: 25 (new 11, existing nets that gain pins 9, that only lose pins 5)
   cells as at the start: 239616
   Incremental routing of 25 nets left an overflow of 4. Rerouting them with the nets around the congestion, in up to 3 passes.
   Inserted 3 jumpers for 3 nets.
   antenna violations after routing: 0
   route rule violations: 0
   wiring faults: 0
   diode cells added: 0
   timing met in every mode and corner: build/trigger_edge/reports/timing.txt

The global route of the 25 nets alone left 4 tracks of overflow in the west
region, so the router took up the nets around that congestion as well: 94
nets were rerouted in all, the 25 of the change and 69 neighbours, six of
them clock-tree nets of the west region. Three nets got a jumper to a higher
layer for their antenna ratio, and none a diode.

.. figure:: ../doc/images/blff_top_trigger_edge.png
   :width: 60%

   The west region of the changed top (``make te-image``): the three spare
   groups used and the nets of the change in green.

The paths of the change
-----------------------

Release 1.3's figures are the study's, on release 1.3's routed top; release
1.4's are the layout stage's (``reports/timing.txt``), both with the flow's
extraction in ``func``, in ns.

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.3, setup ss, hold ff
     - Release 1.4, setup ss, hold ff
   * - Trigger: the cycle start into the trigger NAND (``_03858_/A``, now ``cycle_start_edge``)
     - +5.153, +0.498
     - +4.699, +0.554
   * - ``START_HELD`` read: into ``u_regs.core_rdata[18]`` (``net6534``, now ``core_rdata18_next_n``)
     - +2.330, +0.499
     - +1.773, +0.647
   * - ``cs_last`` D (``cycle_start_last_next``)
     - spare flop, tied
     - +10.082, +0.277
   * - ``START_HELD`` D (``start_held_next``)
     - spare flop, tied
     - +8.614, +0.273

The read path lost 0.557 ns, as the study expected from its new AND gate
and the 840 um run from ``spare_g20`` (0.49 ns at placement), and keeps
1.773 ns of the register port's 10 ns bound. The largest slew on a new net
is 0.383 ns at ss_100C_1v60, on ``start_held_read``, the run's second
buffer output. The trigger lost 0.454 ns and keeps 4.699 ns.

Before and after
----------------

Release 1.3 is ``blff_top`` in this run, the same layout as run
``release_1_3``. The table is written by ``scripts/release_figures.py
--compare-table`` from the two sign-off reports of this run and copied here
unchanged.

.. Written by scripts/release_figures.py --compare-table from the sign-off reports
   of blff_top and blff_top_trigger_edge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 1.3, ``blff_top``
     - Release 1.4, ``blff_top_trigger_edge``
   * - Sign-off verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - ``func`` setup and hold at ss_100C_1v60
     - +1.762 ns, +0.576 ns
     - +1.762 ns, +0.576 ns
   * - ``func`` setup and hold at tt_025C_1v80
     - +4.191 ns, +0.281 ns
     - +4.190 ns, +0.281 ns
   * - ``func`` setup and hold at ff_n40C_1v95
     - +4.750 ns, +0.154 ns
     - +4.750 ns, +0.154 ns
   * - ``scan_shift`` setup and hold at ss_100C_1v60
     - +7.433 ns, +0.584 ns
     - +7.433 ns, +0.584 ns
   * - ``scan_shift`` setup and hold at tt_025C_1v80
     - +8.731 ns, +0.281 ns
     - +8.731 ns, +0.281 ns
   * - ``scan_shift`` setup and hold at ff_n40C_1v95
     - +9.196 ns, +0.166 ns
     - +9.196 ns, +0.166 ns
   * - ``scan_capture`` setup and hold at ss_100C_1v60
     - +9.386 ns, +0.504 ns
     - +9.386 ns, +0.504 ns
   * - ``scan_capture`` setup and hold at tt_025C_1v80
     - +9.719 ns, +0.200 ns
     - +9.719 ns, +0.200 ns
   * - ``scan_capture`` setup and hold at ff_n40C_1v95
     - +9.839 ns, +0.098 ns
     - +9.839 ns, +0.098 ns
   * - Worst slew, every mode and corner
     - 0.303 ns on ``u_sram_gain2.u_macro/addr1[0]`` (at most 0.5 ns), 0 pins over
     - 0.303 ns on ``u_sram_gain2.u_macro/addr1[0]`` (at most 0.5 ns), 0 pins over
   * - Worst capacitance, every mode and corner
     - 20.97 fF on ``u_sram_gain2.u_macro/dout1[29]`` (at most 27.56 fF), 0 pins over
     - 20.97 fF on ``u_sram_gain2.u_macro/dout1[29]`` (at most 27.56 fF), 0 pins over
   * - Power on the workload, tt_025C_1v80
     - 88.94 mW
     - 88.94 mW
   * - Wire length
     - 1,657,397 um
     - 1,659,183 um
   * - Placed cells, cell area with macros left out
     - 13,551, 140,313 um2
     - 13,551, 140,313 um2
   * - Nets rerouted
     - start layout
     - 94 (at most 948)
   * - Cells added, removed, moved and resized
     - start layout
     - 0, 0, 0 and 0 (each at most 0)

Figures that the change moved besides the wire length: ``func`` setup at
tt_025C_1v80 by 0.001 ns and ``func`` recovery at ss_100C_1v60 from
+2.246 to +2.241 ns, on ``u_core_reset_sync.stage2`` to
``u_summer.u_reset_sync.stage2``, whose wires pass the west region. The
power is the same to 0.01 mW, since the workload never holds the cycle
start. The partition is unchanged and so are its figures.

Project's own checks
--------------------

``make -k checks checks-trigger-edge handoff-trigger-edge`` at the end of
``make signoff`` passed every check. Those of the changed top:

.. code-block:: none

   scan shift: 3259 bits compared, PASS               (20 chains, 7741 flops, as release 1.3)
   flat timing func: PASS                             (setup +0.650 ns, hold ff +0.121 ns)
   flat timing scan_shift: PASS                       (setup +7.413 ns, hold ff +0.121 ns)
   flat timing scan_capture: PASS                     (setup +9.389 ns, hold ff +0.042 ns)
   flat clock tree: PASS                              (insertion 4.617 ns, skew 0.296 ns)
   register count: PASS                               (synthesized and routed)
   SRAM pin registers and station resets: PASS
   reset X: 1153 checks, 596 core cycles, PASS        (patched RTL and routed netlist)
   capture constraints trigger_edge_top: PASS
   capture constraints of the changed top on a bad input: PASS
   PLL layout check: PASS
   spare cells: PASS                                  (13 used as the mapping says, 639 gates and 98 flops still tied)
   spare check of the changed top on bad inputs: PASS
   hand-off: 52 files in build/handoff/trigger_edge

The spare check reports the coverage that the change leaves. Groups
``spare_g20``, ``spare_g26`` and ``spare_g29`` no longer hold every kind,
so the farthest register or gate of the function from a free cell of a
kind grew past the 250 um that the groups were placed for:

.. code-block:: none

   OVER  coverage set: 47 groups hold a free cell of every kind, farthest 286.7 um from adc_cycle_start_q$_DFF_PP0_ (sdfrtp_1) to group 28
   OVER  coverage sdfrtp_1: 49 groups hold a free sdfrtp_1, farthest 269.1 um from _03858_ (nand2_2) to group 23
   OVER  coverage or2_2: 49 groups hold a free or2_2, farthest 255.9 um from _05940_ (o221ai_1) to group 27
   OK    coverage nand2_2: 50 groups hold a free nand2_2, farthest 235.0 um from remap12560 (a21o_1) to group 29
   OVER  coverage buf_4: 48 groups hold a free buf_4, farthest 286.7 um from adc_cycle_start_q$_DFF_PP0_ (sdfrtp_1) to group 28

``nor2_2``, ``and2_2``, ``mux2_2`` and ``a21oi_2`` read 269.1 um as
``sdfrtp_1`` does, and ``inv_2``, ``xor2_1`` and ``o21ai_2`` stay at
235.0 um. The check reports these lines and does not fail on them.

Not checked
-----------

* The priority of ``return_valid`` over ``START_HELD`` in bit 18 (finding
  RE-1) is not reached by any test at the ports. It rests on the study's
  proof of the mapping in all 262,144 cases, on the equivalence of the
  mapped netlist with the patched sources, and on sign-off's ``rtl`` and
  ``equiv`` (doc/verification.rst, Trigger edge change).
* Extra mutant draws with seeds 2 to 17 on the patched top left 66 mutants
  in release 1.3's logic alive, with no better test yet, and seed 15's draw
  catches 24 of 30, under the bar (run ``trigger_edge_mutant_draws``).
* The layout stage's timing differs from sign-off's by up to 0.21 ns
  (``func`` setup at ss_100C_1v60 +1.548 ns against +1.762 ns), so a miss
  smaller than that could pass the stage.
* No bad input adds a diode alone, so the stage's diode count has not been
  seen to fail; its antenna bad input stops on the violation left.
* No run exercises the two used flops' new D paths in scan, and no test
  pattern was generated.
* The SRAM paths rest on the kit's typical-only SRAM view, as in release 1.3.
