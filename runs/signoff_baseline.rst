Baseline sign-off of both levels
================================

This record keeps short excerpts of the last whole sign-off of each level, in
both modes, with the PLL in place. The partition was run on its final layout
of run ``harmonic_clock_diode`` (``signoff run signoff/blff_harmonic.toml``),
and the top on the routed top of run ``top_routed``
(``signoff run signoff/blff_top.toml --record --out build/phys3/signoff_top4``),
whose ``levels`` check took the partition's passing run.

.. code-block:: none

   SIGNOFF PASS blff_harmonic: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
   SIGNOFF FAIL blff_top (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The one failing check of the top, from its report:

.. code-block:: none

   fail slew/func/ss_100C_1v60: 76 pins over; worst u_harm0/test_mode 1.266 ns (at most 0.5), rebuffer9/A 1.265 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 158 pins over; worst u_sram_gain1.u_macro/dout0[6] 72.93 fF (at most 27.56), u_sram_gain0.u_macro/dout0[15] 72.8 fF (at most 27.56)
   fail slew/func/tt_025C_1v80: 3 pins over; worst u_harm0/test_mode 0.7709 ns (at most 0.5), rebuffer9/A 0.7702 ns (at most 0.5)
   fail capacitance/func/tt_025C_1v80: 156 pins over; worst u_sram_gain0.u_macro/dout0[15] 70.68 fF (at most 27.56), u_sram_gain0.u_macro/dout0[19] 70.09 fF (at most 27.56)
   fail slew/func/ff_n40C_1v95: 3 pins over; worst u_harm0/test_mode 0.5457 ns (at most 0.5), rebuffer9/A 0.5451 ns (at most 0.5)
   fail capacitance/func/ff_n40C_1v95: 154 pins over; worst u_sram_gain0.u_macro/dout0[19] 65.31 fF (at most 27.56), u_sram_gain0.u_macro/dout0[15] 63.85 fF (at most 27.56)

Both failures lie where the floorplan holds no rows for buffers: the SRAMs'
port-0 read data leaves each SRAM into a 50 um edge strip, and the sample and
phase nets cross the 25 um center channel from one driver at its west end.
They stand in ``signoff/pending``.

.. list-table:: Checks by level
   :header-rows: 1

   * - Check
     - ``blff_harmonic``
     - ``blff_top``
   * - ``antenna``
     - PASS 1 of 1 items passed
     - PASS 1 of 1 items passed
   * - ``bench``
     - PASS 15 of 15 items passed
     - PASS 17 of 17 items passed
   * - ``clocks``
     - PASS 10 of 10 items passed
     - PASS 13 of 13 items passed
   * - ``constrained``
     - PASS 19 of 19 items passed
     - PASS 19 of 19 items passed
   * - ``corners``
     - PASS 12 of 12 items passed
     - PASS 12 of 12 items passed
   * - ``coverage``
     - PASS 3 of 3 items passed
     - PASS 3 of 3 items passed
   * - ``crossings``
     - PASS 4 of 4 items passed
     - PASS 8 of 8 items passed
   * - ``design``
     - PASS 14 of 14 items passed
     - PASS 14 of 14 items passed
   * - ``drc``
     - PASS 3 of 3 items passed
     - PASS 3 of 3 items passed
   * - ``electrical``
     - PASS 13 of 13 items passed
     - FAIL 7 of 19 items passed
   * - ``equiv``
     - PASS 5 of 5 items passed
     - PASS 6 of 6 items passed
   * - ``exceptions``
     - PASS 3 of 3 items passed
     - PASS 3 of 3 items passed
   * - ``faults``
     - N/A no [[fault]] is listed for this run
     - N/A no [[fault]] is listed for this run
   * - ``frozen``
     - N/A the configuration freezes nothing
     - N/A the configuration freezes nothing
   * - ``gatesim``
     - PASS 24 of 24 items passed
     - PASS 24 of 24 items passed
   * - ``goals``
     - N/A no [[goal]] has a bound
     - PASS 2 of 2 items passed
   * - ``grid``
     - PASS 7 of 7 items passed
     - PASS 11 of 11 items passed
   * - ``ir``
     - PASS 2 of 2 items passed
     - PASS 4 of 4 items passed
   * - ``levels``
     - N/A no macro is a hardened block with a gds and no netlist
     - PASS 1 of 1 items passed
   * - ``lock``
     - PASS 2 of 2 items passed
     - PASS 2 of 2 items passed
   * - ``lvs``
     - PASS 9 of 9 items passed
     - PASS 11 of 11 items passed
   * - ``macros``
     - N/A the layout holds no macro
     - PASS 15 of 15 items passed
   * - ``mutants``
     - PASS 2 of 2 items passed
     - PASS 2 of 2 items passed
   * - ``parasitics``
     - PASS 3 of 3 items passed
     - PASS 3 of 3 items passed
   * - ``placement``
     - PASS 4 of 4 items passed
     - PASS 4 of 4 items passed
   * - ``power``
     - PASS 3 of 3 items passed
     - PASS 5 of 5 items passed
   * - ``rebuilt``
     - N/A no [[rebuilt]] view is listed
     - N/A no [[rebuilt]] view is listed
   * - ``record``
     - PASS 20 of 20 items passed
     - N/A 18 figures were written to runs/signoff.csv, not compared
   * - ``routing``
     - PASS 6 of 6 items passed
     - PASS 6 of 6 items passed
   * - ``rtl``
     - PASS 6 of 6 items passed
     - PASS 7 of 7 items passed
   * - ``sdc``
     - PASS 20 of 20 items passed
     - PASS 24 of 24 items passed
   * - ``size``
     - PASS 2 of 2 items passed
     - PASS 2 of 2 items passed
   * - ``slack``
     - PASS 39 of 39 items passed
     - PASS 42 of 42 items passed
   * - ``structure``
     - PASS 6 of 6 items passed
     - PASS 6 of 6 items passed
