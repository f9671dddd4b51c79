Converter budgets at the forwarded clocks, and scan shift without functional hold
==================================================================================

This run changed the top's constraints in two places and judged them on the
routed top that the flow of run ``top_routed`` leaves in ``build/top``, with
the partition's views from ``build/harmonic/views``. Nothing was placed or
routed again.

Commands
--------

.. code-block:: none

   signoff run -j 4 signoff/blff_top.toml --only lock,sdc,constrained,exceptions,slack,clocks --out build/sdc/so_0
   signoff run -j 4 signoff/blff_top.toml --only lock,sdc,constrained,exceptions,slack,clocks --out build/sdc/so_3
   python3 scripts/prove_scan_capture.py --lib $KIT_LIB/sky130_fd_sc_hd__ss_100C_1v60.lib \
     --lib $KIT_LIB/sky130_fd_sc_hd__tt_025C_1v80.lib --lib $KIT_LIB/sky130_fd_sc_hd__ff_n40C_1v95.lib \
     --lib build/top/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib --lib views/pll/blff_pll_ss_100C_1v60.lib \
     --lib build/harmonic/views/blff_harmonic_ss_100C_1v60.lib --netlist build/top/final/blff_top.v --out build/sdc/capture_top
   python3 scripts/scan_chains.py --netlist build/top/final/blff_top.v --chains 20 \
     --partition build/harmonic/final/blff_harmonic.v (the same Liberty files at ss) --out build/sdc/scan_top/chains.hex

``$KIT_LIB`` is the kit's ``sky130_fd_sc_hd/lib`` folder. The scan shift
simulation then ran ``tests/scan/blff_scan_tb.sv`` with ``-DLEVEL_TOP`` on
the routed top and partition netlists, as ``make check-scan-top`` runs it on
the placed ones.

``so_0`` ran on the constraints of commit ``bef6421``, ``so_3`` on the
constraints of this run, and ``so_1`` and ``so_2`` on the two variants below
that were not kept. The shift hold repair was repeated without saving in a
scratch session that loads a copy of ``build/top/5_grt.odb`` at both corners
as ``flow/top/shift_hold.tcl`` does, once with each set of constraints.

Converter budgets
-----------------

The locked limits count the ``adc_*`` and ``dac_*`` budgets from the pins of
``clk_out_west`` and ``clk_out_east`` (``against = "pin"``), but the
constraints still counted them from the mean ``clk_core`` arrival at the
registers, which lies 0.214 ns (west) and 0.163 ns (east) before the
forwarded clocks' edges at their pins at ss_100C_1v60. Sign-off failed
``sdc``:

.. code-block:: none

   fail input_delay/func: adc_cycle_start, adc_data[0], adc_data[10] and 13 more: [5.297, 11.3] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 6)
   fail output_delay/func: dac_data[0], dac_data[10], dac_data[11] and 14 more: [-5.297, 0.00304] ns against the pin edge at ss_100C_1v60 (min at most 0, max at least 5.3)

The delays now name the generated clocks ``clk_out_west`` and
``clk_out_east`` on the output ports. Before the tree they are ideal like
``clk_core``. After it, their latency is the tree's path to each pin at the
corner being timed, and the common part of that path and the port registers'
clock path is credited (0.521 ns on the worst ``adc_*`` setup path at ss),
which is why that slack grew although the launch edge is later.

Worst slack over the ports of each interface, sign-off, one corner at a time:

.. list-table::
   :header-rows: 1

   * - Check
     - ss_100C_1v60, before
     - ss_100C_1v60, after
     - tt_025C_1v80, before
     - tt_025C_1v80, after
     - ff_n40C_1v95, before
     - ff_n40C_1v95, after
   * - ``adc_*`` setup
     - +3.476
     - +3.772
     - +5.145
     - +5.314
     - +5.782
     - +5.892
   * - ``adc_*`` hold
     - +0.724
     - +1.410
     - +0.351
     - +0.725
     - +0.202
     - +0.448
   * - ``dac_*`` setup
     - +6.087
     - +6.160
     - +6.798
     - +6.890
     - +7.080
     - +7.155
   * - ``dac_*`` hold
     - +0.950
     - +0.638
     - +0.488
     - +0.280
     - +0.307
     - +0.154

With both corners loaded in one session, as the flow's repair and the flat
timing check load them, the timer mixed the generated clocks' latency across
the corners: ``adc_*`` hold read -2.404 ns at the slow corner and ``dac_*``
hold -3.595 ns at the fast one, misses that neither corner has alone. The
flow's hold repair after the tree would have padded those ports by several
nanoseconds. A session that has the tree built and more than one corner
loaded therefore keeps the budgets on the mean ``clk_core`` arrival. On a
copy of ``5_grt.odb`` that gave +3.535 and +0.761 ns (``adc_*``) and +5.427
and +0.927 ns (``dac_*``) for setup and hold at the slow corner, and the
flow's single-corner and pre-tree sessions time the forwarded clocks.

Scan shift
----------

In ``scan_shift``, with ``scan_en`` held at 1, the hold repair still worked
on functional paths between the register port's two domains, which both run
on ``test_clk`` in shift. On the copy of ``5_grt.odb``, before repair:

.. code-block:: none

   u_regs.bp_last[2]$_DFF_PP1_/D (sky130_fd_sc_hd__sdfstp_1)    2.461    2.291   -0.170 (VIOLATED)
   [INFO RSZ-0046] Found 141 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 72 hold buffers.

Of the 177 endpoints and corners under the 0.20 ns hold margin, 171 were D
pins. The kit's scan flops give D a setup and a hold check against CLK with
no condition on SCE, although their next state is ``(D&!SCE) | (SCD&SCE)``,
so case analysis on ``scan_en`` leaves every functional path timed in shift.
Hold repair there adds delay to paths that func bounds at 10 ns, which is how
``u_regs.hold_wdata[18]`` to ``u_regs.bp_last[3]`` got 6 ns of delay cells in
run ``top_read_data_bands``.

The constraints now cut the hold check at the D pin of every
``sky130_fd_sc_hd__sdf*`` instance, in ``scan_shift`` only. The setup checks
at D stay. ``make check-scan-capture`` (``scripts/prove_scan_capture.py``)
proves with sby, on each such cell as the kit's Liberty describes it at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, that with SCE at 1 and the
resets inactive every output follows the SCD sampled at the clock edge,
whatever D is, and covers an edge at which D and SCD differ. It also traces
the SCE pin of every such instance of the routed netlist to ``scan_en``
through buffers only. The scan shift simulation of ``tests/scan`` shows the
same on the routed netlist with the kit's Verilog models.

.. code-block:: none

   scan capture: PASS (57 cells proved)
     1135 flops like sky130_fd_sc_hd__sdf*, 1135 with SCE on scan_en
   scan shift: 3033 bits compared, PASS

The check failed on each of its two bad inputs in ``tests/scan_capture``: a
scan flop whose next state lets D through when SCD is low, and a netlist whose
second flop takes SCE through an AND gate.

.. code-block:: none

   fail: select_leaks_data sky130_fd_sc_hd__sdfxtp_leaky: proof FAIL, cover PASS
   fail: second: SCE comes from enable_gate (sky130_fd_sc_hd__and2_1), no buffer or inverter

Two stronger forms were tried and not kept. ``set_disable_timing -from CLK
-to D`` on the same cells removes the setup check too, but then 50 functional
inputs reach no timed path in shift and ``constrained`` failed (``so_1``).
Giving those inputs the scan ports' input delays in shift instead failed
``sdc``, since the limits give functional inputs no budget in shift
(``so_2``).

.. code-block:: none

   fail input_delay/scan_shift: 50 inputs have no set_input_delay: adc_data[0], adc_data[11], adc_data[12], adc_data[13], adc_data[1] and 45 more
   fail input_delay/scan_shift: adc_cycle_start, adc_data[0], adc_data[10] and 59 more: no [[timing.port]] gives input_ns (the SDC has [0, 20] ns against the mean clock arrival at ss_100C_1v60)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (``so_0``)
     - After (``so_3``)
   * - Sign-off groups lock, sdc, constrained, exceptions, slack, clocks
     - 5 passed, ``sdc`` failed
     - 6 passed
   * - Setup and hold slack, worst mode and corner
     - +1.758 ns, +0.108 ns
     - +1.758 ns, +0.108 ns
   * - Exceptions, endpoints they cover
     - 22, 782
     - 23, 1,915
   * - Shift hold repair on the copy of ``5_grt.odb``: endpoints, buffers
     - 141, 72
     - 6, 6 (five SCD pins and ``scan_out[19]``)

What was not run
----------------

The flow was not run again, so no layout has yet had its shift hold repair
under these constraints, and the func setup of the register port's crossings
after such a repair is not measured. No whole sign-off was run. In sessions
with both corners loaded the converter budgets count from the mean arrival,
so the flow sees ``dac_*`` hold at ff_n40C_1v95 as +0.307 ns where sign-off
times +0.154 ns. The partition's scan flops have the same unconditioned D
checks in its own ``scan_shift`` mode, which its flow does not repair.
