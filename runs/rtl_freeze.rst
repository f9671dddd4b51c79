RTL freeze and outline
======================

The RTL is frozen at commit ``44fe4e8``. Every later change to ``rtl/`` needs
a reason from a report, a review or a failing test. The runs that decided the
RTL before the freeze are ``cell_count`` (``TRIG_WIDTH`` 18) and the
testbench's findings listed in :doc:`../doc/verification`, which moved the
trigger rule of the load frame and the refused access after a core reset
into the specification and the RTL.

At the freeze the testbench passes all twelve runs at the top and both
partition runs, coverage is 99.3% of lines and 99.2% of branches at the top
and 100% and 99.4% in the partition, and the mutant bars are met at both
levels (run ``top_routed``, sign-off).

Outline
-------

The outline follows from the plan's starting utilization and the macros
(:doc:`../doc/floorplan`, Partition and Top).

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Shape
     - Area
     - Utilization at the floorplan
   * - ``blff_harmonic``
     - 890.56 x 304.64 um (core 882.28 x 293.76 um)
     - 2.92:1
     - 0.2713 mm2
     - 50.0%, 125,137.5 um2 of cells and 4,335.4 um2 of taps over
       259,179 um2
   * - ``blff_top``
     - 2,674.90 x 1,686.40 um
     - 1.59:1
     - 4.511 mm2
     - 45.7%, 1,523,515 um2 of own cells, taps, SRAMs and PLL over
       3,333,852 um2 of core less the partitions

The top's width is set by the north SRAM row (three SRAMs of 683.10 um with
60 um between them and beyond each end) between a west region of 380 um and an
east region of 125 um. Its height is two port-0 strips, two SRAM rows, two
SRAM channels of at least 54 um, two partitions and the center channel, with
each SRAM's top edge set on the router's grid rule (1,686.40 um in all, whose
sum is given in :doc:`../doc/floorplan`, Top). The die area of
each level can join the limits as a goal.
