Harmonic partition at its new shape, to GDS and sign-off
========================================================

This run took the partition at ``TRIG_WIDTH`` 18 and a core of 882.28 x
293.76 um through placement, the clock tree, routing and fill to GDS, wrote
the routed views for the top, and ran the whole sign-off twice. It decided
the partition's shape (:doc:`../doc/floorplan`, Partition), the tree's
buffers, the port buffers and the NPC spacing repair.

Commands
--------

.. code-block:: none

   make harmonic-synth harmonic-timing harmonic-check
   make equiv-harmonic
   signoff run signoff/blff_harmonic.toml --early build/harmonic/6_place.def \
     --out build/flow2_partition/early
   make harmonic-final-timing harmonic-gds harmonic-views harmonic-check-final
   make equiv-harmonic-final
   signoff run signoff/blff_harmonic.toml --out build/flow2_partition/signoff

Placement
---------

Synthesis gave 12,956 cells, 1,563 flops and 125,137.5 um2. At 108 rows the
core of 1,918 sites is 50.0% full with 3,465 taps. Placement, scan and repair
took it to 55.8%, with a worst setup slack of +0.817 ns and hold of +0.633 ns
at ss_100C_1v60 on placed wires and an ideal clock. The layout check passed,
the placed netlist was proved equal to the RTL (``EQUIVALENT (exit 0)``), and
the early sign-off gave SIGNOFF PARTIAL with lock, placement, constrained,
exceptions and sdc passed. The top read views of this placed partition while
the partition was routed.

Clock tree
----------

The first tree, built from ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16`` with a
skew bound of 0.20 ns, was seven levels deep on its longest branch and reached
2.007 ns of insertion at ss_100C_1v60 before routing, over the 2.0 ns limit.
Its ungated branches had a ``clkbuf_4`` with a fanout of one, which the builder
used to match the gated branches. Trials of the tree alone on the same
placement:

.. list-table::
   :header-rows: 1

   * - Buffers, options
     - Levels
     - Insertion (ns)
     - Skew (ns)
   * - ``clkbuf_4``, ``_8``, ``_16``
     - 5 to 7
     - 1.942 to 2.007
     - 0.065
   * - ``clkbuf_4``, ``_8``, ``_16``, clusters of 40 sinks, 100 um
     - 5
     - 1.721 to 1.861
     - 0.139
   * - ``clkbuf_4``, ``_8``, ``_16``, clusters of 30 sinks, 80 um, 150 um
       between buffers
     - 9
     - 2.648 to 2.718
     - 0.070
   * - ``clkbuf_8``, ``_16``, clusters of 40 sinks, 100 um
     - 4 to 5
     - 1.640 to 1.776
     - 0.136
   * - ``clkbuf_8``, ``_16``
     - 4 to 5
     - 1.682 to 1.736
     - 0.054

The flow now builds the tree from ``clkbuf_8`` and ``clkbuf_16``. In the final
layout the tree has 131 buffers and 114 leaf buffers.

First sign-off
--------------

The first whole sign-off on the routed partition failed three checks:

.. code-block:: none

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 144 ports meet logic with no buffer or pad between
   FAIL  drc          3 of 4 items passed
           fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually
           merged if less than : 0.27um' at (280.68, 110.31) in blff_harmonic
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for blff_harmonic

The ports went straight to flops and gates, so the placement stage now puts a
buffer on every data port (126 inputs, 23 outputs). The NPC marker lay between
an ``a21boi_0`` and the ``and2_0`` east of it: the ``a21boi_0``'s NPC reaches
its east edge up to 1.455 um, and the ``and2_0``'s NPC finger starts 0.16 um
inside its west edge, so the two left a notch of 0.16 um. Most pairs of cells
meet cleanly, so the flow pads only the cells that
``flow/harmonic/npc_pairs.py`` names on the globally routed layout, three in
the second run, and checks the final DEF again (``NPC gaps: 0``). The tie cell
now keeps its free sites in every stage, not only in placement.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - Setup, ss_100C_1v60 (sign-off)
     - +0.886 ns
     - +0.815 ns
   * - Hold, worst corner ff_n40C_1v95 (sign-off)
     - +0.135 ns
     - +0.137 ns
   * - Clock latency, skew, port skew (sign-off)
     - not read
     - 1.669, 0.095, 0.064 ns
   * - Insertion and skew at ss_100C_1v60, no derate (flow)
     - 1.617 to 1.679 ns, 0.062 ns
     - 1.557 to 1.676 ns, 0.118 ns
   * - Router violations, DRC markers
     - 0, 1
     - 0, 0
   * - Global route overflow over the adjusted capacity
     - 4 tracks on 4 gcell edges
     - 5 tracks on 5 gcell edges, all with free tracks
   * - Cell area, utilization (sign-off)
     - 143,450 um2
     - 143,685 um2, 57.1%
   * - Wire length
     - 451,331 um
     - 454,655 um
   * - Power (top's workload), static IR drop
     - 7.29 mW
     - 7.26 mW, 0.007%
   * - Equivalence of the routed netlist with the RTL
     - EQUIVALENT (exit 0)
     - EQUIVALENT (exit 0)
   * - Verdict
     - SIGNOFF FAIL (drc, electrical, record)
     - SIGNOFF FAIL (record)

A third whole run with ``--record`` on the same layout gave ``SIGNOFF PASS
blff_harmonic: 27 passed`` and wrote the partition's rows of
``runs/signoff.csv``, with the figures of the second run.

A clean rebuild by ``make`` in another build folder, from synthesis on,
gave the same netlist and the same final DEF.

The flow's own timing on extracted wires (``make harmonic-final-timing``)
gave a setup slack of +0.666 ns at ss_100C_1v60 and hold of +0.530 ns there
and +0.132 ns at ff_n40C_1v95. The layout check passed on the placed and on
the final DEF. It was seen to fail on two damaged copies of the final DEF:
with one routed segment moved to met5 it printed ``FAIL 247820 routed signal
segments, some on met5``, and with ``nco_phase[3]`` and ``nco_phase[4]``
swapped ``FAIL 47 pins of {smp_data[*] smp_valid nco_phase[*]} on bottom
0.03-0.30: out of order``. Both exited 1.

The first routed views were timed without wires, because the extraction
reaches the timer only once it is written to SPEF and read back. With that
step added, the slow view's longest clock tree path is 1.60 ns at a clock
slew of 0 to 0.03 ns at the pin, 1.70 ns at 0.22 ns and 2.11 ns at 1.5 ns,
against 1.28 to 1.79 ns without wires. The top has to bring a sharp edge to
the clock pin to keep the partition's share of insertion within 2.0 ns.

Not checked
-----------

The sign-off's static IR drop of 0.007% feeds the grid over all of its met4
strap pins. The top feeds the partition only where its met5 straps cross
them, so a copy of the configuration gave ``ir`` feed points there, on each
of the 22 met4 straps of a net at five heights 54.4 um apart, and ``--only
ir`` read 0.126 mV (0.007%) again, well inside the partition's 1%. Flat timing with the top and the skew
across both levels are the top's. The sign-off's equivalence rests partly on
random simulation (154 of 4,708 compare points). Metal fill and the density
rules were not run.
