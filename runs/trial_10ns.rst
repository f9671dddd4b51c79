Trial at 10 ns on release 1.6's RTL
===================================

This run took release 1.6's RTL, unchanged, through both levels' flows with
``clk_core`` at 10.0 ns, to find what binds the 100 MHz grade before any RTL
change. The flow built in ``func_fast`` (``flow/common/mode.mk``), with scan
flops, clock gates, spare gates, 5% OCV and the 0.4 ns setup uncertainty in,
on release 1.6's outline, pins, macro places, grid and trunk.

Commands
--------

.. code-block:: none

   make harmonic harmonic-views top
   UNIT_LEVEL=harmonic UNIT_STAGE=6_place MODE=func_fast ... scripts/unit_paths.tcl
   UNIT_LEVEL=top UNIT_STAGE=3_place MODE=func_fast ... scripts/unit_paths.tcl
   make check-flat-timing-func_fast
   signoff run signoff/blff_harmonic.toml --only power,slack --out ...
   signoff run signoff/blff_top.toml --only power,slack --out ...

All at commit ``eba9359`` (release 1.6's RTL with the fourth mode), routed
partition DEF ``55045d6ee19a``, routed top DEF ``5f25921201a4``.

Result
------

Timing closes at 10 ns by sizing alone, at both levels and flat. What binds
is what sizing costs: synthesis at 10 ns gave the partition 24% more cells
and 6.8% more area than at 13.333 ns, so its starting utilization rose to
53.2% against the 50% target (the layout check allows 3 points), and its
workload power at 75 MHz rose to 6.881 mW against the goal of 6.75 mW. The
growth is in the combinational logic alone (+0.275 mW). The top's own cells
stay well within their goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (13.333 ns)
     - Trial (10.0 ns)
   * - Partition synthesis: cells, area
     - 12,956, 125,138 um2
     - 16,115, 133,631 um2
   * - Partition starting utilization
     - 50.0%
     - 53.2% (layout check fails)
   * - Partition placed worst ``func_fast`` slack, ss
     -
     - +0.542 ns
   * - Partition sign-off setup, ``func`` and ``func_fast`` at ss
     - +1.268 ns, (none)
     - +2.979 ns, +0.376 ns
   * - Partition workload power at 75 MHz: total, clock, sequential, combinational
     - 6.632, 1.502, 3.328, 1.801 mW
     - 6.881, 1.518, 3.287, 2.076 mW
   * - Top synthesis cells, placed own cells and area
     - 4,338, 36,100, 156,949 um2
     - 4,640, 37,155, 161,069 um2
   * - Top starting utilization
     - 45.9%
     - 48.3%
   * - Top placed worst ``func_fast`` slack, ss, ideal clocks
     -
     - +0.786 ns
   * - Top sign-off setup, ``func`` and ``func_fast`` at ss
     - +2.416 ns, (none)
     - +0.926 ns, +0.433 ns
   * - Top's own cells at 75 MHz: clock, sequential, combinational
     - 3.281, 2.222, 1.473 mW
     - 3.279, 2.225, 1.534 mW
   * - Flat ``func_fast`` setup and hold at ss
     -
     - +0.231 ns, +0.571 ns

The top's ``func`` setup fell to +0.926 ns on the register port's read
crossing, ``u_regs.hold_addr[6]`` to ``u_regs.core_rdata[8]``, which is
bounded at 10 ns in both grades (the crossing's ``set_max_delay``), not by
the period. Its 24 cells and 0.5 ns of wire buffering (five buffers of up to
104 fF) cross 300 um.

Worst paths by unit
-------------------

Placed, ``func_fast`` at ss_100C_1v60, before the clock tree (ideal clocks),
from ``scripts/unit_paths.tcl``. Cells are the cells in series on the path,
fanout the largest on it, and wire the sum of its wire delays.

.. list-table::
   :header-rows: 1

   * - Unit
     - Slack
     - Start, end
     - Cells, fanout, wire
     - What limits it
     - Change planned
   * - ``u_rotator``
     - +0.542
     - ``u_frame_mac.gain_i[1]``, ``u_rotator.scaled_q[19]``
     - 32, 12, 0.016 ns
     - logic depth: two 18 x 16 products and their sum in one stage, while
       the saturating stage after it is light
     - move part of the sum of partial products into the saturating stage
   * - ``u_demod``
     - +0.586
     - ``sample[2]``, ``u_demod.scaled_q[4]``
     - 27, 22, 0.008 ns
     - logic depth of the 14 x 18 product with the valid select in front,
       each sample bit driving both products (fanout 22); the hand-over
       stage after it has no logic
     - split the product's partial products across the product and the
       hand-over stage
   * - ``u_remod``
     - +0.593
     - ``u_rotator.rotated_q[6]``, ``u_remod.scaled[1]``
     - 25, 8, 0.021 ns
     - logic depth: two 18 x 18 products and their difference in one stage,
       the clamp stage after it light
     - move the difference or part of the partial products into the clamp
       stage
   * - ``u_frame_mac``
     - +0.600
     - ``u_frame_mac.product_scaled[0]``, ``u_frame_mac.operand[24]``
     - 26, 5, 0.008 ns
     - the shared multiplier's select: the next error's sum
       (``difference + product_scaled``) in front of the operand select
     - register the error's terms a slot early within the 16-cycle frame
   * - ``u_sincos``
     - +0.612
     - ``u_sincos.angle[7]``, ``u_sincos.cosine_correction[10]``
     - 27, 31, 0.014 ns
     - the residual angle drives both correction products (fanout 31), and
       the sine table lookup before it is about 27 gates deep in synthesis
     - duplicate the angle register for each product; take the cosine
       table's index a cycle early
   * - ``u_cic``
     - +0.655
     - ``u_cic_i.comb2_previous[3]``, ``u_cic_i.filtered[17]``
     - 32, 4, 0.005 ns
     - the 30-bit carry of the last comb's subtraction with the restart
       select
     - none needed; shorten only if the sizing here costs power
   * - ``u_accum`` (top)
     - +0.786
     - ``u_accum.phase[6]``, ``u_accum.phase[29]``
     - 37, 4, 0.067 ns
     - the 32-bit phase accumulation's carry with the restart select
     - none needed at this slack
   * - ``u_regs`` (top)
     - +0.824
     - ``u_regs.hold_addr[6]``, ``u_regs.core_rdata[8]``
     - 24, 8, 0.075 ns
     - the read select of the core registers behind the held address,
       across 300 um; a crossing bounded at 10 ns in both grades
     - none needed at this slack
   * - ``u_summer`` (top)
     - +1.122
     - ``u_summer.landed_data[36]``, ``u_summer.clip_count[11]``
     - 35, 8, 0.189 ns
     - the sum, its clip test and the count's increment in one stage
     - none needed at this slack
   * - ``u_seq`` (top)
     - +1.460
     - ``u_seq.work_seg_shift[2]``, ``u_seq.segment[6]``
     - 25, 9, 0.009 ns
     - logic depth of the segment select
     - none needed
   * - SRAM read data (top)
     - +2.526
     - ``u_sram_gain3.u_macro/dout0[18]``, ``u_station_gain3.request_data[18]``
     - 4, 1, 0.005 ns
     - the read data comes after the falling edge; half a period is left
     - none; its latest read time is an estimate (run ``release_1_7``)

Conclusion
----------

Because timing closes with sizing alone, the RTL work aims at less sizing
rather than more slack: shallower logic in the full-rate units of the
partition (``u_demod``, ``u_remod``, ``u_sincos``) and in ``u_frame_mac``,
whose 10 ns build grew most (1,810 um2 in a build of the unit alone), so
that synthesis at 10 ns needs fewer and smaller cells, the starting
utilization comes back within the layout check's band and the partition's
power within its goal. The top needs no RTL change for timing. Changes that
add free-running registers cost about 3 uW per flop at 75 MHz and are
weighed against that. Run ``rtl_10ns`` records the changes.
