PLL simulation model
====================

The PLL is a black box in the design, so simulation of ``blff_top`` needs a
behavioural model in place of the stub ``rtl/blff_pll.sv``. The model is
``views/pll/blff_pll_model.sv``. It has the stub's module name and ports, runs
in Verilator (with ``--timing``) and in the four-state simulator, and uses delays and
``$realtime``, so it is a macro model and not RTL for synthesis. It reads
nothing but its own ports.

Normal operation
----------------

The model measures the period of ``ref_clk`` between two rising edges and
emits ``fb_div`` output periods per reference period. Each output burst
starts 1.2 ns after a rising edge of the reference, so the output stays phase
aligned to the reference pin. With the reset value of ``PLL_CTRL`` (enable 1,
divider 3) and a 25 MHz reference, ``clk_out`` runs at 75 MHz, and at
divider 4, the 100 MHz grade, it runs at 100 MHz.

The output starts at the second reference edge after the enable rises, since
the first edge only starts the period measurement. ``locked`` rises at the
reference edge that ends the 64th measured period, which is the 65th rising
edge after the enable, a divider change or a restart of the reference.

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - Output frequency
     - reference frequency times ``fb_div``
   * - Output phase
     - rising edge 1.2 ns after each rising edge of ``ref_clk``
   * - First output edge
     - 1.2 ns after the second reference edge after a start
   * - Lock time
     - 64 reference periods after the first reference edge (2.56 us at
       25 MHz)
   * - Divider 0
     - treated as disabled, no output and no lock

Loss of lock
------------

The model drops ``locked`` and stops ``clk_out`` at once when ``enable`` falls
or ``fb_div`` changes. That the PLL does so is an assumed figure (:doc:`pll`,
Figures and their sources). A stopped output ends in the middle of a high
phase if the change falls there, so expect one short last pulse. When the
reference stops, the model notices within 1.75 to 1.875 reference periods
after the last rising edge (70 to 75 ns at 25 MHz) and then drops lock and
output in the same way. In every case it starts again from the next reference
edge and needs the full 64 periods before ``locked`` rises again.

Because the core reset follows ``locked`` without a clock, a testbench sees
the core enter reset at the moment of the drop and leave it two ``clk_core``
edges after ``locked`` rises again.

Limits of the model
-------------------

The model has no frequency ramp, jitter or lock-in transient. Its output runs
at the final frequency from the first burst, while ``locked`` is still low.
A reference whose period changes takes effect one reference period later,
because each burst uses the period measured at its own edge. The model takes
``fb_div`` as one value and never shows the intermediate dividers that a
PLL may see while several divider bits change under it, so a testbench
cannot show that hazard. The 100 MHz grade avoids it by changing the
divider only with the PLL disabled (:doc:`interface`, PLL control).
