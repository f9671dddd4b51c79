Area breakdown of the partition
===============================

Release 1.7's partition, synthesized at 10 ns, fills its floorplan to
52.16% against the specification's 50.0%. At 50.0% of the 259,178.6 um2
core, less 4,335.4 um2 of taps, the synthesized cells may take
125,253.9 um2, and release 1.7's take 130,855.5 um2, so 5,601.6 um2 must
go. This run splits the partition's area by unit and by kind, at synthesis
and on the routed layout, for release 1.7's RTL at 10 ns and for release
1.6's RTL at 13.333 ns and at 10 ns, so that the cost of the shorter clock
shows unit by unit, and it names the change planned for each unit that
holds the 5,601.6 um2.

Commands
--------

.. code-block:: none

   make area-breakdown area-breakdown-bad area-release-1-6 area-tables

All at commit ``b6dedd6`` on release 1.7's RTL (commit ``270b97d``), with
release 1.6's RTL taken from commit ``534a57f``. ``make area-release-1-6``
synthesized release 1.6's sources with this checkout's synthesis script and
constraints, in ``func`` (13.333 ns) and in ``func_fast`` (10 ns), and laid
each out with this checkout's partition flow in the same mode, in
``build/area/release_1_6_func`` and ``build/area/release_1_6_func_fast``.
Both builds, synthesis included, took 58 s. Every breakdown passed its sums, and
``make area-breakdown-bad`` failed each of its three bad inputs with its own
message (:doc:`../doc/checks`, Area breakdown).

.. list-table:: Builds
   :header-rows: 1

   * - Build
     - Synthesis: cells, area
     - Floorplan utilization
     - Routed cell area
     - Flow's worst setup, hold at the end
     - Routed DEF
   * - release 1.6's RTL at 13.333 ns
     - 12,956, 125,137.5 um2
     - 49.96%
     - 147,821.8 um2
     - +1.103 ns (``func``), +0.107 ns
     - ``5eab8e539936``, the DEF that release 1.6 signed off
   * - release 1.6's RTL at 10 ns
     - 16,115, 133,630.7 um2
     - 53.23%
     - 157,628.7 um2
     - +0.262 ns (``func_fast``), +0.113 ns
     - ``55045d6ee19a``, the DEF of run ``trial_10ns``
   * - release 1.7's RTL at 10 ns
     - 15,239, 130,855.5 um2
     - 52.16%
     - 155,226.4 um2
     - +0.148 ns (``func_fast``), +0.101 ns
     - ``6e6357a2f4a7``, the DEF that release 1.7 signed off

The flow rebuilt both of release 1.6's layouts byte for byte, so the routed
rows of release 1.6's RTL are those of its own signed-off layout and of run
``trial_10ns``. The routed cell areas equal sign-off's 147,822 and
155,226 um2 for releases 1.6 and 1.7.

How cells are counted
---------------------

``scripts/area_breakdown.py`` prints its rules with every table. A
combinational cell belongs to the unit that holds more than half of the
registers and output ports its output reaches first, and to the shared row
otherwise. At synthesis the shared row holds 69 um2 of release 1.7's
netlist, and on the routed layout 515 um2, mostly the reset and scan enable
trees. The sine and cosine tables form a row of their own by their output
registers. Their kinds are table logic, whatever column the rules put them
in.

Products are found from the gates alone, as partial-product arrays: groups
of cells that each combine signals of 12 or more logic loads, in which the
median signal meets 12 or more others and whose outputs are summed. Each
product takes its recode, its compression and its final adder. The
comparison below holds the products by unit against the operators that
synthesis planned before mapping (``estimate.txt`` beside each netlist,
each operator given to its unit by its operand widths).

.. list-table:: Products by unit, planned by synthesis and found in the netlist, um2
   :header-rows: 1

   * - Unit (operators)
     - 1.6 at 13.333 ns
     - 1.6 at 10 ns
     - 1.7 at 10 ns
   * - ``u_rotator`` (1.6: two 18 x 16 pairs; 1.7: 19 x 16 and two 18 x 17)
     - 20,304 / 20,515
     - 21,342 / 23,923
     - 16,844 / 20,032
   * - ``u_remod`` (18 x 18 pair)
     - 11,464 / 11,853
     - 12,088 / 13,717
     - 11,954 / 12,857
   * - ``u_frame_mac`` (25 x 16)
     - 7,357 / 8,242
     - 7,931 / 9,580
     - 7,925 / 9,024
   * - ``u_sincos`` (two 19 x 15)
     - 9,797 / 9,404
     - 9,980 / 10,097
     - 11,352 / 11,265
   * - ``u_demod`` (two 18 x 14)
     - 8,565 / 8,464
     - 8,776 / 8,945
     - 8,989 / 9,034
   * - total
     - 57,487 / 58,477
     - 60,117 / 66,262
     - 57,063 / 62,211

Every unit for which synthesis planned a product holds an array, and no
other unit does. A first form of the rule, without the test that the
outputs are summed, took a decoding grid of the sine tables at 13.333 ns
for an array. At 13.333 ns the two figures agree within 12% unit by unit.
At 10 ns the netlist's products lie between 1% below and 21% above the
plan, since the plan comes before mapping and sizing. The phase times the harmonic number (32 x 4, planned at 2,046
to 2,173 um2) forms no array and counts with the adders of ``u_sincos``.
The split between adders and comparators, selects and other logic follows
cell families and cones, and a comparison against a constant that feeds no
sum falls in other logic.

Synthesis
---------

.. list-table:: Area by unit at synthesis, um2
   :header-rows: 1

   * - Unit
     - 1.6 at 13.333 ns
     - 1.6 at 10 ns
     - 1.7 at 10 ns
     - 1.7 at 10 ns less 1.6 at 13.333 ns
   * - ``u_rotator``
     - 24,019
     - 28,235
     - 27,182
     - +3,163
   * - ``u_remod``
     - 16,625
     - 18,577
     - 18,209
     - +1,584
   * - ``u_frame_mac``
     - 26,410
     - 28,323
     - 27,815
     - +1,405
   * - ``u_demod``
     - 10,435
     - 10,968
     - 11,019
     - +584
   * - ``u_sincos`` with its tables
     - 21,511
     - 22,139
     - 21,397
     - -114
   * - ``u_cic_i`` and ``u_cic_q``
     - 21,124
     - 20,366
     - 20,301
     - -823
   * - partition's own and shared
     - 5,013
     - 5,023
     - 4,931
     - -82
   * - total
     - 125,138
     - 133,631
     - 130,856
     - +5,718

.. list-table:: Area by kind at synthesis, um2
   :header-rows: 1

   * - Kind
     - 1.6 at 13.333 ns
     - 1.6 at 10 ns
     - 1.7 at 10 ns
   * - registers and clock gates
     - 35,544
     - 35,453
     - 34,853
   * - products
     - 58,477
     - 66,262
     - 62,211
   * - adders and comparators
     - 13,568
     - 14,032
     - 14,963
   * - selects
     - 8,194
     - 8,140
     - 8,476
   * - buffers and inverters
     - 3,635
     - 4,472
     - 4,999
   * - other logic
     - 5,719
     - 5,271
     - 5,354
   * - sizing above the smallest drive (overlaps the kinds)
     - 1,742
     - 2,681
     - 2,791

The shorter clock cost release 1.6's RTL 8,493 um2, and 7,785 um2 of it
lies in the products (rotator +3,408, remodulator +1,864, frame MAC
+1,339, sine generator +693, demodulator +480). Drive strength is a small
part: the sizing above the smallest drive grew by 940 um2 and is 2,791 um2
in all in release 1.7, so no amount of downsizing alone gives back
5,601.6 um2. The cost is in the structure that synthesis chose for speed.
Release 1.7's RTL changes took 2,775 um2 of it back, 4,051 um2 in
products, mostly the rotator's three products in place of four.

Routed layout
-------------

On the routed layouts release 1.7's partition holds 155,226 um2 against
147,822 um2 for release 1.6 at 13.333 ns and 157,629 um2 for release
1.6's RTL at 10 ns. Of the 7,404 um2 that release 1.7 adds to release 1.6,
the products take 5,103 um2 and buffers and inverters 2,166 um2, since the
flow's repair at 10 ns buffers more. The scan swap and the spares add
about the same to every build, and the registers read 45,811 um2 against
34,853 um2 at synthesis. The units keep their order from synthesis:
``u_rotator`` +3,092, ``u_remod`` +2,628, ``u_frame_mac`` +1,742 and
``u_demod`` +867 um2 against release 1.6.

Where the 5,601.6 um2 is
------------------------

The units that grew from release 1.6 at 13.333 ns to release 1.7 at 10 ns,
at synthesis, with the kinds that grew and the change planned for each:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Unit, growth
     - Kinds that grew (um2)
     - Planned change
   * - ``u_rotator``, +3,163
     - buffers and inverters +1,144, other logic +1,112, adders +599,
       registers +553 (the 22 carry registers of release 1.7), selects
       +238; products -483. Sizing +307.
     - Form k2 = vI (gQ - gI) on the frame MAC's multiplier in slot 18.
       k2 is planned at 5,659 um2 (18 x 17), and the rotator's products
       take 6,677 um2 each on average in the netlist. Holding it costs 35
       registers (876 um2 as ``dfrtp_1``, 1,095 um2 after the scan swap),
       one more source on each of the multiplier's two operand selects
       (about 300 um2 for 35 bits) and a signed 17-bit multiplier operand
       in place of the unsigned 16-bit one (taken at 300 um2, not measured).
       The net gain is
       therefore about 4,100 to 5,200 um2, and vI and gQ - gI lose loads,
       which should take back part of the buffers. This is the only
       change that covers most of the cut alone. The frame MAC's operand
       select lies on a path with +0.558 ns placed, so the trial is judged
       at placement and on the flat run at the maximum RC.
   * - ``u_remod``, +1,584
     - products +1,005, adders +292, buffers +195; sizing +295
     - None planned. Its products' outputs arrive at 10.36 ns by the
       synthesis plan, past the period, so they keep their fast form.
       Sizing recovered on paths with slack may give part of the 295 um2.
   * - ``u_frame_mac``, +1,405
     - products +782, adders +367, buffers +348, selects +255; registers
       -532
     - None of its own. Its product arrives at 9.47 ns by the plan. It
       takes k2's selects and registers above.
   * - ``u_demod``, +584
     - products +569
     - Synthesis builds the two 18 x 14 products for area, since their
       outputs arrive at 8.74 ns by the plan, about 0.6 ns before they are
       needed. Release 1.6's RTL at 13.333 ns took 480 um2 less for them.
   * - ``u_sincos`` and tables, -114
     - products +1,861, the coarse value's add having moved into the
       products in release 1.7; adders -539, registers -693
     - Synthesis builds the two correction products for area (outputs at
       8.64 and 8.67 ns by the plan). Release 1.6's RTL at 13.333 ns took
       693 um2 less for them.

The two products with slack and the k2 move give about 5,300 to
6,400 um2 against the 5,601.6 um2 needed. The cut is met only if k2 lands
near its upper figure, or if recovered sizing and the rotator's buffers add
a few hundred um2. Registers added for 10 ns are few: release 1.7 added only
the rotator's 22 carry registers, which lie on the partition's worst path,
and removed 63 in the sine generator and the frame MAC. Whether the carry
registers can go is judged on the path report after the k2 move.

Not done or not checked
-----------------------

* No change was made to the RTL or the flow, and no layout was signed off
  in this run.
* The products were checked against synthesis's plan only. No synthesis
  that keeps the units apart was run here, so the cone rule was not
  compared with module boundaries.
* The split between adders and comparators, selects and other logic rests
  on cell families and cones and was not checked against any other source.
  The tables' row is table logic, whatever its kind columns say.
* The k2 figures are estimates from the plan and the breakdown. The
  multiplier's widened operand and the timing of the added selects need a
  trial synthesis and placement.

Tables
------

The tables below come from ``make area-tables``, which writes
``runs/area_breakdown_tables.rst`` from the six breakdowns of this run.

.. include:: area_breakdown_tables.rst
