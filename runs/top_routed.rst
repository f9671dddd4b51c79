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
9.3 ns. The flow keeps the builder's balanced tree. Releasing the placement
regions before the tree and taking the builder's buffer off the PLL output
(0.36 ns) brought every flop and SRAM under 5.4 ns, and the router's tree
repair after the builder took the skew across the top's flops from 0.56 to
0.27 ns on the placed top (0.53 ns once routed).

Partition outputs
-----------------

The first routed top had 72 contribution pins over the slew limit, up to
2.11 ns. Timing repair in the partition had sized its ``buf_8`` output
buffers down to ``clkbuf_1`` for the 20 fF of its constraints. The output
buffers are now kept at their size, and the view's output pins allow 5 pF.

Sign-off
--------

The first whole sign-off of the top (``build/phys3/signoff_top``) failed
nine checks. Each cause and fix:

.. list-table::
   :header-rows: 1

   * - Check
     - Seen
     - Cause and fix
   * - crossings
     - 1,683 crossings without an entry
     - the configuration named only the resets and scan inputs; it now lists
       the partitions' resets, the lock and the register port's handshake
   * - placement
     - region placement failed for 222 cells
     - cells of the tree and of antenna repair joined the placement groups;
       the regions are released before the tree
   * - antenna
     - 29 nets over the ratios
     - the flow's check read the kit's cell LEF, sign-off the platform's; the
       top reads the platform's LEF and repairs antennas on the routed wires
   * - slack
     - setup -0.236 ns (SRAM port 1 into ``u_harm0``), hold -4.007 ns in
       ``scan_shift``
     - ``scan_en`` was free in ``scan_shift``, and the ``clk_reg`` tree came
       4.3 ns before the core's; ``scan_en`` is held high in shift, the
       register clock is delayed to the core's, the flow extracts with the
       kit's slow and fast rules and repairs hold with 0.20 ns in hand
   * - clocks
     - port skew 4.30 ns in ``scan_shift``, clock slew 206 ps at tt
     - the same register clock, and the tree after the fixes above
   * - exceptions
     - 4 of 21 without a reason right above them
     - every exception has its own comment
   * - drc
     - one ``npc.2`` marker at (414.38, 1067.80)
     - the NPC check of the partition flow now runs on the top before its
       detailed route
   * - electrical
     - 1,073 pins over the slew limit at ss, 164 over capacitance
     - repair keeps 40% of the slew limit and 20% of the capacitance limit
       in hand; 125 and 159 are left (below)
   * - record
     - no row for ``blff_top``
     - a run with ``--record``

The second whole run (``build/phys3/signoff_top2``) on the rebuilt top gave
``SIGNOFF FAIL blff_top (not signed off): 29 passed; failed: electrical,
record``, with the partition's own run passed on the same partition GDS. The
third (``build/phys3/signoff_top4``, with ``--record``), on the top with the
tree repair, gave ``SIGNOFF FAIL blff_top (not signed off): 29 passed;
failed: electrical``, with 76 pins over the slew limit and 158 over
capacitance at ss_100C_1v60 (below).

.. code-block:: none

   fail slew/func/ss_100C_1v60: 125 pins over; worst u_harm0/sched_bp_data[17] 1.389 ns (at most 0.5), u_harm0/test_mode 1.125 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 159 pins over; worst u_sram_gain1.u_macro/dout0[12] 96.88 fF (at most 27.56), u_sram_gain2.u_macro/dout0[8] 73.43 fF (at most 27.56)

Trials not kept
---------------

Rows along the SRAMs in the edge strips, three rows under a soft blockage
with one row left free at the SRAM edge, took every capacitance miss away
(the port-0 read data then found a buffer at the pin). They needed the south
SRAMs' port-0 edge on the SRAM grid, since the router otherwise left six
met3 spacing faults at their pins. The routed top then missed setup by up to
1.5 ns on the recovery path from the core reset synchronizer in the west
region to the summer at the east edge, through about 25 repeaters, and a
feed of the summer's reset along the south SRAM channel still missed by
1.45 ns. A repair of slew and capacitance on the extracted routed top (a
stage after fill, with the changed nets routed again) raised the misses from
235 to 270 and left setup at -0.074 ns, so no such stage is in the flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Partition, routed: setup at ss_100C_1v60, hold at ss and ff (flow)
     - +0.627 ns, +0.616 ns, +0.141 ns
   * - Partition sign-off, with the diode on its clock pin
     - SIGNOFF PASS, 27 passed, setup +0.752 ns, hold +0.137 ns
   * - Top die, utilization at the floorplan and placed
     - 2,674.90 x 1,686.40 um (1.59:1), 45.7%, 47.8%
   * - Top cells placed, with taps and buffers
     - 32,710 cells, 146,643 um2
   * - Global route overflow, at placement and after the tree and repair
     - 193 tracks on 174 gcell edges, 22 tracks on 18 gcell edges
   * - Detailed route, antennas
     - 0 violations, 1,917,526 um of wire, 100,713 vias, 0 antenna
       violations
   * - Setup and hold, sign-off (worst mode and corner)
     - +1.758 ns, +0.108 ns
   * - Cell area, wire length, power (sign-off, top's workload)
     - 138,280 um2, 1,917,500 um, 85.69 mW
   * - Top sign-off
     - SIGNOFF FAIL, 29 passed, electrical failed
   * - Setup at ss_100C_1v60, hold at ss and ff, flow (extracted)
     - +1.705 ns, +0.653 ns, +0.162 ns
   * - Flat timing across both levels (``make check-flat-timing``), setup
       and hold at ss and ff in ``func``
     - +0.627 ns, +0.616 ns, +0.141 ns (PASS, inside the partitions)
   * - The same in ``scan_shift``
     - +7.139 ns, +0.324 ns, +0.134 ns (PASS)
   * - Partitions' clock pins, top flops, SRAM clock pins (ss, no derate)
     - 3.119 to 3.264 ns, 4.658 to 5.188 ns, 4.712 to 4.863 ns
   * - ``clk_reg`` flops, ``clk_out_west``, ``clk_out_east``
     - 5.283 to 5.355 ns, 5.230 ns, 5.124 ns
   * - Flat clock check (``make check-clock-tree``)
     - insertion 5.186 ns, skew across both levels 0.530 ns (PASS); skew
       across the top's flops 0.530 ns (FAIL, share 0.25 ns)

The detailed router closes the global route's overflow without a violation
in about 20 s.

What is left
------------

The last whole sign-off (``build/phys3/signoff_top4``, with ``--record``)
fails on ``electrical`` alone, on two causes in the floorplan:

.. code-block:: none

   fail slew/func/ss_100C_1v60: 76 pins over; worst u_harm0/test_mode 1.266 ns (at most 0.5), rebuffer9/A 1.265 ns (at most 0.5)
   fail capacitance/func/ss_100C_1v60: 158 pins over; worst u_sram_gain1.u_macro/dout0[6] 72.93 fF (at most 27.56), u_sram_gain0.u_macro/dout0[15] 72.8 fF (at most 27.56)

* All the capacitance misses are the SRAMs' port-0 read data (``dout0``),
  which may load 0.028 pF and drives up to 0.073 pF through the plain edge
  strips, where no buffer can stand at the pin. Rows along the SRAMs in the
  strips cured them, but cost the recovery path above.
* 67 of the 76 slew misses at ss_100C_1v60 are the sample and phase pins of
  the partitions, which one ``buf_16`` at the center channel's west end
  drives over up to 1.8 mm of a channel without rows. The rest are a few
  repeaters on long nets and ``u_harm0/test_mode``. The sign-off's slew
  report also lists 90 SRAM address pins over 0.5 ns, port 0 through the
  edge strips and port 1 across the SRAM channels.

The partitions' clock pins miss their 3.0 ns share of the insertion by up to
0.26 ns, and the tree builder places them between 3.0 and 3.6 ns from one
run to the next. The skew across the top's own flops, 0.530 ns once routed,
is over its 0.25 ns share, though the skew across both levels, 0.530 ns,
stays within 0.8 ns. The recovery path from the core reset synchronizer to
the summer crosses the whole die and moved by 2 ns between placements. The
project's PLL check on the routed top (``make check-pll-layout``) passed: no
cell and no met1 to met4 shape in the halo, and each PLL supply on one met5
strap from its pin to the north edge. Metal fill and the density rules were
not run.
