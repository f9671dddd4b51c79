Integration notes
=================

This page is for you if you place Haapsalu-BLFF in a chip. The block is one
hard macro ``blff_top`` with its own PLL, fed by a converter interface block
at its west edge, a DAC interface block at its east edge, a host on its
register port at its north edge and the tester at its south edge.

Hand-off views
--------------

Each level is handed over as GDS, LEF, Liberty at ss_100C_1v60, tt_025C_1v80
and ff_n40C_1v95, the routed netlist, SPEF and the SDC of each mode. Make
builds them from a clean checkout. The partition's views come from
``make harmonic-views`` (``build/harmonic/views``) and its GDS from ``make
harmonic-gds`` (``build/harmonic/final``). The PLL's views are committed
under ``views/pll`` and described in :doc:`pll`. The SRAM is the kit's
``sky130_sram_2kbyte_1rw1r_32x512_8``.

Supplies
--------

``VDD`` and ``VSS`` (1.8 V) enter as met5 pins at the west and east ends of
the top's met5 straps. Feed them from both ends. ``VDD_PLL`` and ``VSS_PLL``
(1.8 V, 3 mA) enter as met5 pins on the north edge directly above the PLL, and
must come from a quiet supply of their own. The core grid does not reach the
PLL. Keep your own met1 to met4 wiring out of the PLL's 20 um halo in the
north-west corner.

Clocks and resets
-----------------

Give the block a 25 MHz reference on ``pll_ref_clk`` and a 25 MHz register
clock on ``reg_clk``. The two need no fixed phase. The core clock is made
inside, so launch ``adc_*`` and capture ``dac_*`` on ``clk_out_west`` and
``clk_out_east``, which carry the core clock at the phase that the port
budgets refer to (:doc:`interface`, Converter clocks).

After power-up, hold ``core_rst_n`` and ``reg_rst_n`` low until the supplies
and ``reg_clk`` are stable. Release ``reg_rst_n`` first. The PLL starts at its
default setting (enable 1, divider 3), and the core leaves reset by itself two
core cycles after lock, once ``core_rst_n`` is high. Poll ``STATUS`` bit 1
before the first core-side access, write the tables and configuration, and
then give the first cycle trigger on ``adc_cycle_start``.

Test
----

In ``test_mode`` every clock is ``test_clk`` (20 MHz), the PLL is bypassed,
and the resets pass straight to the flops, so hold ``core_rst_n`` and
``reg_rst_n`` high while shifting. ``scan_in[19:0]`` and ``scan_out[19:0]``
are on the south edge. Chains 0 to 15 run through the four partitions, four
each, and chains 16 to 19 through the top's own flops.
