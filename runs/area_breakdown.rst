Area breakdown of the partition
===============================

Release 1.7's partition, synthesized at 10 ns, filled its floorplan to
52.16% against the specification's 50.0%. At 50.0% of the 259,178.6 um2
core, less 4,335.4 um2 of taps, the synthesized cells may take
125,253.9 um2. Release 1.7's took 130,855.5 um2, 5,601.6 um2 too many.
Since commit ``9b22e32`` the partition is synthesized at the highest
effort, which gives 128,468.2 um2 and leaves 3,214.3 um2 to cut. This run
splits the partition's area by unit and by kind, at synthesis and on the
routed layout, for release 1.7's RTL at 10 ns and for release 1.6's RTL at
13.333 ns and at 10 ns, at both efforts, so that the cost of the shorter
clock shows unit by unit. It names the change planned for each unit that
holds the area to cut.

Commands
--------

.. code-block:: none

   make area-breakdown area-breakdown-bad area-release-1-6 area-tables

The commands ran twice. At the medium effort they ran with the scripts of
commit ``cba859a`` on release 1.7's RTL, synthesis script and flow (commit
``270b97d``), before this work was rebased onto ``9b22e32``. At the highest
effort they ran on the rebased commit, whose flow also aims the
partition's repair at 0.30 ns of setup margin (commit ``1f936fe``). Release
1.6's RTL comes from commit ``534a57f``, synthesized with the checkout's
synthesis script and constraints in ``func`` (13.333 ns) and in
``func_fast`` (10 ns), and laid out by the checkout's partition flow in the
same mode in ``build/area/release_1_6_func`` and
``build/area/release_1_6_func_fast``. Every breakdown held its sums, and
``make area-breakdown-bad`` failed each of its three bad inputs with its own
message (:doc:`../doc/checks`, Area breakdown). The highest effort's six
builds took 4 min 29 s, the medium effort's 58 s.

.. list-table:: Builds, medium and highest synthesis effort
   :header-rows: 1

   * - Build
     - Synthesis: cells, area (um2)
     - Floorplan utilization
     - Routed cell area (um2)
     - Flow's worst setup
   * - release 1.6's RTL at 13.333 ns
     - 12,956, 125,137.5; 12,215, 122,118.4
     - 49.96%; 48.79%
     - 147,821.8; 147,983.2
     - +1.103; +0.940 ns (``func``)
   * - release 1.6's RTL at 10 ns
     - 16,115, 133,630.7; 15,682, 131,646.3
     - 53.23%; 52.47%
     - 157,628.7; 156,926.8
     - +0.262; +0.394 ns (``func_fast``)
   * - release 1.7's RTL at 10 ns
     - 15,239, 130,855.5; 15,245, 128,468.2
     - 52.16%; 51.24%
     - 155,226.4; 153,608.6
     - +0.148; +0.427 ns (``func_fast``)

At the medium effort the flow rebuilt release 1.6's two layouts byte for
byte: the routed DEF of release 1.6's RTL at 13.333 ns is the one that
release 1.6 signed off (``5eab8e539936``) and the one at 10 ns that of run
``trial_10ns`` (``55045d6ee19a``). Release 1.7's is the DEF that release 1.7
signed off (``6e6357a2f4a7``), and the routed cell areas equal sign-off's
147,822 and 155,226 um2. At the highest effort the DEFs are
``81b7e8820655``, ``ec28c9266a4f`` and ``1b222b9e020b``, none signed off.

How cells are counted
---------------------

``scripts/area_breakdown.py`` prints its rules with every table. A
combinational cell belongs to the unit that holds more than half of the
registers and output ports that its output reaches first, and to the
shared row otherwise. The shared row holds 51 to 165 um2 at synthesis and
about 500 to 700 um2 on the routed layouts, mostly the reset and scan enable
trees. The sine and cosine tables form a row of their own by their output
registers. Their kinds are table logic, whatever column the rules put them
in.

Products are found from the gates alone, as partial-product arrays: groups
of cells that each combine signals of 12 or more logic loads, in which the
median signal meets 12 or more others and whose outputs are summed. Each
product takes its recode, its compression and its final adder. The table
below holds the products by unit against the operators that synthesis
planned before mapping (``estimate.txt`` beside each netlist, each operator
given to its unit by its operand widths). The plan is the same at both
efforts.

.. list-table:: Products by unit at the highest effort, planned / found, um2
   :header-rows: 1

   * - Unit (operators)
     - 1.6 at 13.333 ns
     - 1.6 at 10 ns
     - 1.7 at 10 ns
   * - ``u_rotator`` (1.6: two 18 x 16 pairs; 1.7: 19 x 16 and two 18 x 17)
     - 20,304 / 20,435
     - 21,342 / 24,154
     - 16,844 / 20,082
   * - ``u_remod`` (18 x 18 pair)
     - 11,464 / 11,522
     - 12,088 / 13,440
     - 11,954 / 13,414
   * - ``u_frame_mac`` (25 x 16)
     - 7,357 / 8,080
     - 7,931 / 9,753
     - 7,925 / 9,029
   * - ``u_sincos`` (two 19 x 15)
     - 9,797 / 9,368
     - 9,980 / 10,224
     - 11,352 / 11,362
   * - ``u_demod`` (two 18 x 14)
     - 8,565 / 8,379
     - 8,776 / 8,940
     - 8,989 / 8,970
   * - total
     - 57,487 / 57,784
     - 60,116 / 66,511
     - 57,062 / 62,857

Every unit for which synthesis planned a product holds an array, and no
other unit does, in all six netlists. A first form of the rule, without
the test that the outputs are summed, took a decoding grid of the sine
tables at 13.333 ns for an array. At 13.333 ns the two figures agree within
10% unit by unit, at 10 ns within 23% (the medium effort's within 12% and
21%), since the plan comes before mapping and sizing. The phase times the
harmonic number (32 x 4, planned at 2,046 to 2,173 um2) forms no array and
counts with the adders of ``u_sincos``. The split between adders and
comparators, selects and other logic follows cell families and cones, and a
comparison against a constant that feeds no sum falls in other logic.

Synthesis
---------

.. list-table:: Area by unit at synthesis, um2, medium effort; highest effort
   :header-rows: 1

   * - Unit
     - 1.6 at 13.333 ns
     - 1.6 at 10 ns
     - 1.7 at 10 ns
     - 1.7 at 10 ns less 1.6 at 13.333 ns
   * - ``u_rotator``
     - 24,019; 23,748
     - 28,235; 27,951
     - 27,182; 26,052
     - +3,163; +2,305
   * - ``u_remod``
     - 16,625; 16,183
     - 18,577; 18,256
     - 18,209; 18,025
     - +1,584; +1,842
   * - ``u_frame_mac``
     - 26,410; 26,049
     - 28,323; 27,919
     - 27,815; 27,484
     - +1,405; +1,435
   * - ``u_demod``
     - 10,435; 10,340
     - 10,968; 10,937
     - 11,019; 10,862
     - +584; +522
   * - ``u_sincos`` with its tables
     - 21,511; 21,059
     - 22,139; 21,556
     - 21,397; 21,293
     - -114; +234
   * - ``u_cic_i`` and ``u_cic_q``
     - 21,124; 19,734
     - 20,366; 20,013
     - 20,301; 19,842
     - -823; +108
   * - partition's own and shared
     - 5,013; 5,006
     - 5,023; 5,014
     - 4,931; 4,911
     - -82; -95
   * - total
     - 125,138; 122,118
     - 133,631; 131,646
     - 130,856; 128,468
     - +5,718; +6,350

.. list-table:: Area by kind at synthesis, um2, medium effort; highest effort
   :header-rows: 1

   * - Kind
     - 1.6 at 13.333 ns
     - 1.6 at 10 ns
     - 1.7 at 10 ns
   * - registers and clock gates
     - 35,544; 35,579
     - 35,453; 35,523
     - 34,853; 34,823
   * - products
     - 58,477; 57,784
     - 66,262; 66,511
     - 62,211; 62,857
   * - adders and comparators
     - 13,568; 11,317
     - 14,032; 13,124
     - 14,963; 12,774
   * - selects
     - 8,194; 9,220
     - 8,140; 8,778
     - 8,476; 9,125
   * - buffers and inverters
     - 3,635; 3,080
     - 4,472; 3,367
     - 4,999; 3,561
   * - other logic
     - 5,719; 5,137
     - 5,271; 4,343
     - 5,354; 5,329
   * - sizing above the smallest drive (overlaps the kinds)
     - 1,742; 1,355
     - 2,681; 1,962
     - 2,791; 1,594

The shorter clock cost release 1.6's RTL 8,493 um2 at the medium effort
and 9,528 um2 at the highest, and 7,785 and 8,727 um2 of it lie in the
products (at the highest effort: rotator +3,720, remodulator +1,918, frame
MAC +1,673, sine generator +856, demodulator +561). Drive strength is a
small part: the sizing above the smallest drive grew by 940 and 607 um2,
and in release 1.7 it is 2,791 and 1,594 um2 in all, so no amount of
downsizing alone gives back the cut. The cost is in the structure that
synthesis chose for speed, and the highest effort does not change it: its
2,387 um2 on release 1.7 come from the rotator's buffers (-870) and sizing
(-458), and from the adders of the two CICs (-1,366) and the
remodulator (-553), while the products grew by 646. Release 1.7's RTL
changes took back 3,178 um2 at the highest effort, 3,655 um2 in products,
mostly the rotator's three products in place of four.

Routed layout
-------------

At the highest effort and the 0.30 ns repair margin the routed partition
holds 153,609 um2, below release 1.7's signed-off 155,226 um2, against
147,983 um2 for release 1.6's RTL at 13.333 ns and 156,927 um2 at 10 ns.
Of the 5,625 um2 that release 1.7's RTL adds to release 1.6's, the products
take 3,504, buffers and inverters 1,480, since the repair at 10 ns buffers
more, and other logic 520, while the registers give back 857. By unit,
``u_remod`` adds 2,424, ``u_frame_mac`` 1,318, ``u_demod`` 947 and
``u_rotator`` 655 um2 against release 1.6 at 13.333 ns.

Where the area to cut is
------------------------

The units that grew from release 1.6 at 13.333 ns to release 1.7 at 10 ns,
at synthesis and the highest effort, with the kinds that grew and the
change planned for each:

.. list-table::
   :header-rows: 1
   :widths: 14 36 50

   * - Unit, growth
     - Kinds that grew (um2)
     - Planned change
   * - ``u_rotator``, +2,305
     - adders +790, other logic +766, registers +547 (the 22 carry
       registers of release 1.7), buffers +294, selects +262; products -353
     - Form k2 = vI (gQ - gI) on the frame MAC's multiplier in slot 18.
       k2 is planned at 5,659 um2 (18 x 17), and the rotator's products
       take 6,694 um2 each on average in the netlist. Holding it costs 35
       registers (876 um2 as ``dfrtp_1``, 1,095 um2 after the scan swap),
       one more source on each of the multiplier's two operand selects
       (about 300 um2 for 35 bits) and a signed 17-bit multiplier operand
       in place of the unsigned 16-bit one (taken at 300 um2, not
       measured). The net gain is therefore about 4,100 to 5,200 um2, more
       than the 3,214.3 um2 to cut. The frame MAC's operand select lies on a
       path with +0.558 ns placed, so the trial is judged at placement and
       on the flat run at the maximum RC.
   * - ``u_remod``, +1,842
     - products +1,892, other logic +195; adders -273
     - None planned. Its products' outputs arrive at 10.36 ns by the
       synthesis plan, past the period, so they keep their fast form.
   * - ``u_frame_mac``, +1,435
     - products +948, adders +747, other logic +353, buffers +163;
       registers -569, selects -206
     - None of its own. Its product arrives at 9.47 ns by the plan. It
       takes k2's selects and registers above.
   * - ``u_demod``, +522
     - products +591
     - Synthesis builds the two 18 x 14 products for area, since their
       outputs arrive at 8.74 ns by the plan, about 0.6 ns before they are
       needed. Release 1.6's RTL at 13.333 ns took 561 um2 less for them.
   * - ``u_sincos`` and tables, +234
     - products +1,994, the coarse value's add having moved into the
       products in release 1.7; registers -690, adders -200, other logic
       -1,005
     - Synthesis builds the two correction products for area (outputs at
       8.64 and 8.67 ns by the plan). Release 1.6's RTL at 13.333 ns took
       856 um2 less for them.

The k2 move alone covers the 3,214.3 um2 by its estimate, and the two
products with slack add about 1,400 um2 of margin. Registers added for
10 ns are few: release 1.7 added only the rotator's 22 carry registers,
which lie on the partition's worst path, and removed 63 in the sine
generator and the frame MAC. Whether the carry registers can go is judged
on the path report after the k2 move. At the medium effort the same units
held the 5,601.6 um2, the rotator first with +3,163 um2, of which buffers
+1,144 and sizing +307 are what the highest effort took back.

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

The tables below are those of the highest effort. ``make area-tables``
wrote ``runs/area_breakdown_tables.rst`` from the six breakdowns, and
writes it again at the checkout's synthesis effort.

.. include:: area_breakdown_tables.rst
