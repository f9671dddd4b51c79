Haapsalu-BLFF
=============

Haapsalu-BLFF is the multiharmonic beam-loading feedforward block of one LLRF
cavity controller, built in sky130 at 75 MHz with five 512x32 SRAMs, four
copies of one hardened harmonic partition and a black-box PLL.

.. toctree::
   :maxdepth: 1

   specification
   interface
   floorplan
   pll
   pll_model
   verification
   checks
   design_review
   integration
   budgets
   release_notes
   release_figures
