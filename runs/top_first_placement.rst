First placement of the top
==========================

This run took the first complete top RTL, with the partitions, SRAMs and PLL
as black boxes, through synthesis, floorplan, power grid and placement, with
5% OCV, the 10% SRAM derate and the specification's 0.4 ns setup
uncertainty in. It fixed the die (:doc:`../doc/floorplan`, Top), the
regions that hold the top's registers, and showed that the outline misses
1.6:1 with the partition's present shape.

Commands
--------

.. code-block:: none

   make top-timing top-check top-image TOP_PARTITION_VIEWS=build/top/partition_views
   signoff run signoff/blff_top.toml --early build/top/3_place.def --out build/flow_top/early

``build/top/partition_views`` held a copy of the partition's placed views
(``make harmonic-views``, run ``harmonic_first_placement``), so that the
top's runs could not start the partition's flow. The first three rows of the
table below used trial partition views of the planned size
(1,169.32 x 416.16 um) with estimated pin timing, built under ``build/`` and
not kept.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 4,497 cells, 1,157 registers, partitions, SRAMs and PLL as black boxes
   * - Die, utilization of the top's own area
     - 2,914.10 x 1,501.44 um (1.94:1), 47.4%
   * - Placed cells of the top, taps and buffers included
     - 35,007 cells, 136,455 um2 (1,388 buffers and 146 port buffers added)
   * - Setup at ss_100C_1v60, ``func``, placed parasitics, ideal clocks
     - WNS +0.581 ns, TNS 0
   * - Hold at ss_100C_1v60, ``func``, ideal clocks
     - +0.487 ns
   * - Setup and hold at ss_100C_1v60, ``scan_shift``
     - +7.61 ns, +0.59 ns
   * - Layout check
     - 44 passed, 1 failed (outline 1.94:1)
   * - Early sign-off
     - SIGNOFF PARTIAL, lock, constrained, sdc, exceptions and placement
       passed

The worst path runs from port 0 of ``u_sram_gain3`` (``dout0[23]``, read
data after the falling edge) to the register port's landing register
``u_regs.g_landing[4].landed[23]``, 2,625 um west, through 17 cells and
3,613 um of placed nets. The next ones are the accumulator's phase adder
(48 cells, 580 um) and its interpolation product (55 cells, 105 um).

Regions
-------

Without regions the placer strung the top's registers along the west edge
of the partitions and the SRAMs, so registers of one unit ended up far apart.
One region for the whole west side did not help. Three regions, the register
port beside the PLL and the accumulator, sequencer and summer at the height
of the center channel, closed the gap.

.. list-table::
   :header-rows: 1

   * - Placement (trial partition views)
     - WNS
     - TNS
     - Worst path
   * - no regions
     - -2.681 ns
     - -187.958 ns
     - ``u_accum.product_low[15]`` to ``u_accum.increment[31]``, 55 cells,
       1,851 um apart
   * - one west and one east region, full height
     - -2.983 ns
     - -93.927 ns
     - ``u_accum.freq_diff[3]`` to ``u_accum.product_high[38]``, 63 cells,
       1,248 um apart
   * - three regions
     - +0.406 ns
     - 0
     - ``u_seq.cfg_lpf_coef[12]`` to the pin of ``u_harm1``
   * - three regions, partition's own views
     - +0.581 ns
     - 0
     - ``u_sram_gain3`` port 0 to ``u_regs``, as above

Outline
-------

The partition came out 1,169.32 x 225.76 um, about half as tall as planned,
so the die is 1.94:1 instead of about 1.6:1. The same floorplan script with
a trial partition of the same area at 1,000.04 x 263.84 um gave a die of
2,575.54 x 1,577.60 um (1.63:1) at 52.2% with the west region at 450 um, and
2,425.58 x 1,577.60 um (1.54:1) with it at 300 um, where the north pins no
longer fit beside the PLL halo. The layout check fails on the outline until
the partition's shape changes.

Checks seen to fail
-------------------

The layout check was run on a copy of the placed DEF with ``adc_data[3]``
moved to the east edge and ``u_sram_gain2`` flipped to FS. It printed
``FAIL orientation u_sram_gain2: MX, wanted R0`` and ``FAIL pin sides: 161
ports checked, wrong: {adc_data[3] on east}`` besides the outline, and
exited 1. With a missing DEF it stopped with ``missing
build/flow_top/bad/missing.def`` and exited 1, and with a missing partition
abstract likewise.

In the early sign-off runs on a trial netlist, ``constrained`` failed while
the scan inputs had no delay in ``func`` and the functional ports none in
``scan_shift``, and ``sdc`` failed while those ports had input and output
delays that no port budget covers. The constraints now bound them by maximum
delays, as static ports.

Not checked
-----------

The clocks are ideal, so hold, the port budgets against the mean clock
arrival and the insertion and skew targets wait for the clock tree. Nothing
was routed, so overflow and DRC counts are not available, and the PLL's
south-face pins, which must be reached on met5 across the halo, are not yet
shown to route. Hold at ff_n40C_1v95 was not run. The top's own scan chains
are not inserted yet, so ``scan_out[16]`` to ``scan_out[19]`` are still tied
low and carry no constraint in ``func``.
