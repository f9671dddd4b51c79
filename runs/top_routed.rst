Top routed to GDS, with the partition's configuration on its breakpoint edge
=============================================================================

This run freed the top's center channel, built the top's clock tree, routed
the top in detail, streamed its GDS with the partitions and SRAMs merged and
ran the whole sign-off of both levels. It decided the partition's pin sides
and output buffers, the width of the SRAM channels, the path of the east-end
feeds and the top's clock tree.

Commands
--------

.. code-block:: none

   make harmonic
   make top-timing top-congestion top-check
   make top-final-timing top-gds top-image-routed handoff
   signoff run signoff/blff_harmonic.toml --record
   signoff run signoff/blff_top.toml --out build/phys3/signoff_top

Center channel
--------------

Run ``top_channel_feeds`` left 511 tracks of overflow, nearly all in the
center channel's west part, which carried about 109 nets against about 104
tracks. The partition's configuration pins (``cfg_harmonic``, ``cfg_enable``,
``cfg_lpf_coef``, 21 pins) and scan pins (``scan_in``, ``scan_out``,
``scan_en``, ``test_mode``, 10 pins) moved to the west part of its breakpoint
edge, which faces the SRAM channel, where the top has rows for repeaters.
The center channel's west part then carries the 47 nets of the sample and
phase, the 20 of the schedule and the reset, about 68 nets.

The overflow moved to the north SRAM channel's west end, which now also
carried the configuration and scan of ``u_harm0`` and ``u_harm1``:

.. code-block:: none

   global route at adjustments met1 0.1 met2 0.1 met3 0.1 met4 0.1 met5 0.0: 266 congested gcell edges, overflow 348 tracks
   Horizontal   600  1100       122
   Horizontal  1400  1100        44

A cut across that channel at x = 650 um held 173 nets, among them 54 chains
of repeaters that repair had put on the feeds to the center channel's east
end: it planned them on a straight line over the partitions and legalized
them into the nearest rows, in the north SRAM channel. The SRAM channels
were widened from 40 to 54 um, and the east-end feeds now run through the
south SRAM channel, with a ``buf_8`` for each feed at six stations placed by
the flow.

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow at placement (tracks)
     - WNS at placement, ideal clocks
   * - run ``top_channel_feeds``
     - 511
     - +0.680 ns
   * - configuration and scan pins on the breakpoint edge
     - 348
     - +1.42 ns
   * - as above, edge strips with rows under a soft blockage
     - 416
     - not kept
   * - configuration and scan on the breakpoint edge, SRAM channels 54 um
     - 159
     - +1.88 ns
   * - as above, east-end feeds repeated along the south SRAM channel
     - 115
     - +2.02 ns

Rows in the edge strips gave repair's repeaters of the port-0 buses a place
near the SRAMs, but moved the overflow to the north-west corner, where the
port-0 buses enter the strip, so they were not kept.

Clock tree
----------

The tree builder, left to itself, balanced the top's flops and SRAMs against
the partitions' flops through the partitions' clock tree paths, but reached
the partitions' pins 16 levels deep, with a branch that ran 1.25 mm east and
back. Before repair it read:

.. code-block:: none

   partition pin u_harm0/clk            1 sinks  arrival 3.772 to 3.772 ns  slew up to 0.421 ns
   SRAM clock pins                     10 sinks  arrival 5.105 to 5.359 ns  slew up to 0.182 ns
   top flops on clk_core             1036 sinks  arrival 5.205 to 5.506 ns  slew up to 0.199 ns

A trunk laid by hand from the mux to the top of the middle channel, with one
tap for each partition, was tried twice. Fed by the builder's tree, the pins
came at 3.67 ns, little better, because the builder hung the trunk on one of
its leaves. Split off at the mux, with the top's own tree built on named
nets, the pins came at 3.14 ns, but the top's flops at 5.3 to 6.2 ns and the
branches behind clock gates, which the builder then does not balance, up to
9.3 ns. The flow keeps the builder's balanced tree, adds a buffer at each
clock input, and taps the forwarded clocks beside their port registers.

Partition outputs
-----------------

The first routed top had 72 contribution pins over the slew limit, up to
2.11 ns. Timing repair in the partition had sized its ``buf_8`` output
buffers down to ``clkbuf_1`` for the 20 fF of its constraints. The output
buffers are now kept at their size, and the view's output pins allow 5 pF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition, routed: setup at ss_100C_1v60, hold at ss and ff (flow)
     - +0.656 ns, +0.620 ns, +0.142 ns
   * - Top die, utilization at the floorplan and placed
     - 2,674.90 x 1,686.40 um (1.59:1), 45.7%, 47.7%
   * - Top cells placed, with taps and buffers
     - 32,809 cells, 141,257 um2
   * - Global route overflow, at placement and after the tree and repair
     - 115 tracks on 107 gcell edges, 758 tracks on 422 gcell edges
   * - Detailed route
     - 0 violations, 2,229,801 um of wire, 111,244 vias
   * - Antenna violations after routing
     - 1 (a net into ``ANTENNA_99``)
   * - Setup at ss_100C_1v60, extracted (flow)
     - WNS +0.356 ns, TNS 0
   * - Hold at ss_100C_1v60 and ff_n40C_1v95, extracted (flow)
     - +0.309 ns, +0.039 ns
   * - Partitions' clock pins, top flops, SRAM clock pins (ss, no derate)
     - 3.825 to 4.146 ns, 5.594 to 6.103 ns, 5.372 to 5.858 ns
   * - ``clk_out_west``, ``clk_out_east``
     - 6.031 ns, 5.950 ns
   * - Slew and capacitance misses (flow, ss_100C_1v60)
     - 263 pins over the slew limit, 158 over capacitance

The detailed router closed the global route's overflow of 758 tracks without
a violation in 21 s.

What is left
------------

Of the 158 capacitance misses, 153 are the SRAMs' port-0 read data
(``dout0``), which may load 0.028 pF and drives up to 0.14 pF. Its pins face
the plain edge strips, where no buffer can stand at the pin. Most of the
slew misses are the repeaters of the port-0 buses and the nets behind them.
The clock tree misses the insertion limits by about 0.7 ns (3.0 ns to a
partition's pin, 5.4 ns to any flop or SRAM). Flat timing across both
levels, the skew across both levels and the PLL's halo on the routed top are
read by the project's own scripts, which were not run here.
