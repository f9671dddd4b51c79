Plain channels at the top
=========================

A trial global route of the first placed top overflowed, mostly where the
interface buses enter the 24.48 um center channel between the partitions.
This run decided to leave the center and middle channels without rows, to
give the accumulator a region of its own near the north SRAM channel, to
lower the placement density to 40%, and to repair setup after placement as
the partition's flow does. It also added the congestion step
(``make top-congestion``).

Commands
--------

.. code-block:: none

   make top-timing top-congestion top-check top-image TOP_PARTITION_VIEWS=build/top/partition_views
   signoff run signoff/blff_top.toml --early build/top/3_place.def --out build/flow_top/early

The partition views were the copy of run ``harmonic_first_placement``. The
top RTL was the committed one after its clock gates were added, 3,988 cells
and 1,135 registers from synthesis. The variants below ran from copies of
the flow's scripts with one setting changed, on that netlist.

Cause
-----

Met1 to met4 are blocked over the partitions and met5 runs only west to
east, so a net to a partition's interface pin can reach it only along the
center channel, entering at its west or east end or through the middle
channel. The center channel holds about 72 met1, 36 met3 and 7 met5 tracks.
About 126 distinct signals go from the west region to the partitions, and
the contributions of ``u_harm0`` and ``u_harm2`` pass the join on their way
to the summer. Repair then split the shared buses into branches and placed
their buffers in the channel, on the channel's own rows.

The first report (``build/top/reports/congestion.txt``) named the channel's
west end at 100 um resolution:

.. code-block:: none

   global route at 0.30 adjustment: 14475 congested gcell edges, overflow 29537 tracks
   Horizontal   400   700      2459
   Horizontal   400  1400       771
   Vertical     500   700       646

The nets in the middle channel were traced through their buffers to their
ends: the frequency SRAM's breakpoints on their way down to the accumulator,
which the placer had put at the bottom of its region, the contributions of
``u_harm0`` and ``u_harm2`` and the buses to ``u_harm1`` and ``u_harm3``.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS at ss_100C_1v60
     - Overflow (tracks)
   * - rows in the channels, soft blockages, density 55%
     - +1.563 ns
     - 29,537
   * - plain center and middle channels, density 55%
     - +1.962 ns
     - 11,595
   * - plain center, middle and SRAM channels, density 55%
     - +1.303 ns
     - 11,233
   * - as above, routability-driven global placement
     - +1.722 ns
     - 24,092
   * - plain center, middle and SRAM channels, density 40%
     - +2.411 ns
     - 4,902
   * - as above, density 30%
     - +1.706 ns
     - 5,061
   * - plain center and middle channels, density 40%
     - +2.142 ns
     - 5,247
   * - plain channels of 60 um, SRAM channels plain, density 40%
     - +1.768 ns
     - 4,132

The plain SRAM channels gained little and would leave no room for the
clock tree and hold buffers at the SRAM pins, so they keep their rows with
soft blockages. Widening the center and middle channels to 60 um cleared
them but breaks the specification's limit of 25 um and moved the die to
2,949.06 x 1,536.80 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, utilization of the top's own area
     - 2,914.10 x 1,501.44 um (1.94:1), 47.3%
   * - Placed cells of the top, taps and buffers included
     - 33,211 cells, 132,182 um2
   * - Setup at ss_100C_1v60, ``func``, placed parasitics, ideal clocks
     - WNS +2.177 ns, TNS 0 (-1.954 ns on 17 endpoints before repair)
   * - Hold at ss_100C_1v60, ``func``, ideal clocks
     - +0.220 ns
   * - Setup and hold at ss_100C_1v60, ``scan_shift``
     - +8.25 ns, +0.57 ns
   * - Hold at ff_n40C_1v95, ideal clocks, ``func`` and ``scan_shift``
     - +0.04 ns, +0.14 ns
   * - Global route at 0.3 adjustment
     - 2,028 congested gcell edges, overflow 4,474 tracks
   * - Layout check
     - 45 passed, 1 failed (outline 1.94:1)
   * - Early sign-off
     - SIGNOFF PARTIAL, lock, constrained, sdc, exceptions and placement
       passed

Before repair the worst path ran from ``u_accum.freq_b[0]`` to
``u_accum.freq_diff[31]``. After it the worst paths are the accumulator's
phase adder (22 cells) and its interpolation product (49 cells), both with
more than 2 ns in hand.

What is left
------------

The remaining overflow lies at the west end of the north SRAM channel
(690 tracks at 400, 1000 um), where the breakpoints, the north SRAMs' port-1
address and the register port's buses meet, at the center channel's west end
(287) and in the middle channel (251 and 234). The center channel at 25 um
still carries more buses than it has tracks, so routing may need a wider
channel, fewer interface wires (the fraction and coefficient change once per
frame or ramp) or the contributions of the west partitions sent another
way. The global route reaches the PLL's south-face pins with met5 wires
that run east inside the south halo and leave it beyond its east edge, which
needs a short met5 step off its direction at each pin. Nothing was
detail-routed, so that step is not shown to be legal. The clocks are ideal,
so hold is not final.
