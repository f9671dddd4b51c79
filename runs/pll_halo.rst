PLL halo inside both tops
=========================

This run moved the PLL of ``blff_top`` and ``blff_top_256`` so that its
20 um halo lies whole inside the die, rebuilt both tops from synthesis to
GDS on the RTL of commit ``6bee9b4``, and ran sign-off's slack and
electrical groups and the PLL layout check on both. The routed DEFs start
``056a76703cba`` (``blff_top``) and ``d8e312c8af43`` (``blff_top_256``), and
a second build of each from its floorplan stage on gave the same hashes. The
partition is release 1.8's (``00ce20133fba``).

Commands
--------

.. code-block:: none

   make top
   make top-256
   signoff run signoff/blff_top.toml --only slack,electrical --out build/signoff_flow_top
   signoff run signoff/blff_top_256.toml --only slack,electrical --out build/signoff_flow_top_256
   make check-pll-layout check-pll-layout-256
   make check-pll-layout-bad PLL_BAD_DEF=<release 1.9's routed blff_top>
   make check-pll-layout-bad-256 PLL_BAD_DEF=<release 1.9's routed blff_top_256>
   make top-image-routed top-256-image-routed handoff handoff-256

Cause
-----

The floorplan placed the PLL at the core margin, which is 10.12 um from the
west edge and 10.88 um from the north edge, and cut the halo box at the die
edge. The PLL layout check cut its halo the same way, so it passed. Release
1.9's floorplan log reads::

   PLL at 10.20 1533.40, halo 0.00 1513.40 210.20 1686.40

so the block kept 10.20 um of halo on the west and 13.00 um on the north.
With the unclipped halo the check now fails on that layout::

   FAIL  halo inside the die: west -9.80, south 1513.40, east 2464.70, north -7.00 um inside the edges, outside at west north

Fixes
-----

PLL place
   The PLL takes the first met5 pitch (3.4 um) at least 20 um from the west
   edge and the last one that leaves 20 um to the north edge, and the
   floorplan stops if the halo leaves the die (doc/floorplan.rst, PLL halo).
   Neither die grows, and the register port loses 10.2 um of width and of
   north edge beside the halo.

Met5 band south of the halo
   The grid stage then stopped: "no met5 offset puts straps of both
   supplies in both edge strips and none south of the PLL halo: widen the
   strips". The strips admit the first strap of a pair between 13.48 and
   29.72 um past a multiple of 54.4 um from the core's south edge, and with
   the halo's south edge at 1,503.20 um the 15 um band ruled out 6.6 to
   36.0 um. Met5 is now kept out of the band only from the west die edge to
   the halo's east edge, where the PLL's south pins are reached, and both
   tops take the settings' offset of 13.60 um. One strap pair more than
   before ends east of the halo, so the base has 58 ``VDD`` and 58 ``VSS``
   pins where it had 59.

Layout checks
   ``scripts/check_pll_layout.tcl`` checks the whole halo and fails when any
   part of it lies outside the die. ``make check-pll-layout-bad`` runs it on
   release 1.9's routed top and passes only when the halo fails alone. The
   placed layout check holds the PLL 20 to 25 um from the west and north
   edges.

Setup repair on the routed wires
   The derivative stopped at the capture ECO stage: "the capture repair
   missed 1 func bounds", func_fast setup -0.370 ns at ss_100C_1v60 on
   ``u_regs.hold_addr[7]`` to ``u_regs.core_rdata[25]``, whose bound is
   10 ns. The path leaves ``hold_addr`` beside the north pins (270.9,
   1,610.2), runs down the west region to the read multiplexer near 430 um
   and back up to ``core_rdata`` at 1,411.7 um, and the slew repair after
   the ECO route had put ``clkbuf_1`` and ``buf_1`` cells on it. The same
   path read +0.98 ns in release 1.9's derivative. A build of ``6bee9b4``
   with release 1.9's floorplan scripts stopped at the same stage at
   -0.869 ns (``u_regs.core_rdata[19]``), after 606 tracks of overflow at
   placement, so the loss comes with the new RTL's placement and not with
   the PLL's move. ``flow/top/eco_route.tcl`` now also repairs setup on the
   routed wires while any path misses, aiming at 0.05 ns. One round took
   the derivative from -0.160 to +0.080 ns, and the same repair on the
   build of ``6bee9b4`` gave +0.047 ns after the ECO stages. A trial that
   aimed at 0.30 ns needed all three rounds (setup -0.160, +0.228, -0.184
   ns before them, since each slew repair undid part of the setup repair)
   and gave +0.240 ns in the flow and +0.181 ns at sign-off, against
   +0.145 ns, so the margin stays at 0.05 ns. ``blff_top`` has no miss on
   its routed wires and its DEF did not change.

Figures
-------

Release 1.9's figures are its floorplan and flow logs rebuilt from commit
``6bf12a7`` (same DEFs as released) and the sign-off figures of release 1.8
(``blff_top``) and run ``top_256_routed`` (``blff_top_256``). Sign-off
setup is at ss_100C_1v60.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blff_top``, release 1.9
     - ``blff_top``, this run
     - ``blff_top_256``, release 1.9
     - ``blff_top_256``, this run
   * - PLL origin (um)
     - 10.20, 1,533.40
     - 20.40, 1,523.20
     - 10.20, 1,492.60
     - 20.40, 1,482.40
   * - halo kept inside the die, west and north
     - 10.20, 13.00 um
     - 20, 20 um (PLL 20.40 and 23.20 um from the edges)
     - 10.20, 13.00 um
     - 20, 20 um (PLL 20.40 and 23.20 um from the edges)
   * - die
     - 2,674.90 x 1,686.40 um
     - the same
     - 2,116.46 x 1,645.60 um
     - the same
   * - utilization at the floorplan, placed
     - 45.973%, 48.4%
     - 45.977%, 48.3%
     - 45.460%, 48.3%
     - 45.463%, 48.6%
   * - setup at placement, ideal clocks
     - +1.075 ns
     - +0.848 ns
     - +1.091 ns
     - +0.695 ns
   * - overflow at placement, after the tree
     - 9, 12 tracks
     - 8, 7 tracks
     - 292, 18 tracks
     - 741, 48 tracks
   * - route violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - flow setup, TNS, hold at ss and ff
     - +0.901, 0, +0.528, +0.173 ns
     - +0.450, 0, +0.567, +0.183 ns
     - +0.495, 0, +0.483, +0.141 ns
     - +0.064, 0, +0.437, +0.106 ns
   * - sign-off setup, ``func`` and ``func_fast``
     - +1.438, +0.986 ns
     - +1.099, +0.649 ns
     - +1.050, +0.682 ns
     - +0.145, +0.145 ns
   * - sign-off setup, ``scan_shift`` and ``scan_capture``
     - +7.839 ns, not recorded
     - +7.867, +9.378 ns
     - +7.825, +9.379 ns
     - +7.995, +9.385 ns
   * - sign-off hold, worst mode and corner
     - +0.089 ns
     - +0.051 ns (``scan_shift``, ff_n40C_1v95)
     - +0.067 ns
     - +0.082 ns (``func``, ff_n40C_1v95)
   * - own cells placed, with taps and buffers
     - 37,697, 164,192 um2
     - 37,135, 162,436 um2
     - 28,636, 142,190 um2
     - 29,205, 147,175 um2

Both sign-off runs passed: ``PASS slack 84 of 84 items``, ``PASS electrical
37 of 37 items``. ``make check-pll-layout`` and ``make check-pll-layout-256``
pass with the halo 0.40 um inside the west edge and 3.20 um inside the north
edge, and both bad targets fail the halo alone on release 1.9's DEFs.

The hand-offs (``make handoff``, ``make handoff-256``) ran the PLL layout
check, the flat timing of all four modes and the flat clock check on both
levels, and each passed. Flat setup at ss_100C_1v60 in ``func`` and
``func_fast`` reads +1.102 and +0.634 ns in ``blff_top`` and +0.144 and
+0.144 ns in ``blff_top_256``, flat hold at ff_n40C_1v95 +0.083 ns and
+0.097 ns at worst. The flat clock check reads 4.782 ns of insertion and
0.240 ns of skew across both levels in ``blff_top``, and 4.459 ns and
0.279 ns in ``blff_top_256``.

``make -k checks`` and ``make -k checks-256`` then passed on both tops,
109 passing lines each and no failure. The floorplans read 45.9771% and
45.4627% (``check-utilization``), and flat ``func_fast`` setup on the kit's
maximum RC reads +0.634 ns in ``blff_top`` (the partition's path, as in
release 1.8) and +0.144 ns in ``blff_top_256``. The latest SRAM read at
which every read path still holds at 100 MHz is 2.108 ns in ``blff_top``
(release 1.8: 2.224 ns) and 1.830 ns in ``blff_top_256``, both estimates on
the SRAMs' typical views.

What got worse
--------------

The worst setup of ``blff_top`` lies in the accumulator's products
(``u_accum.frac_q[10]`` to ``u_accum.product_high[32]``), as in release 1.9,
whose worst path there had a data path 0.44 ns shorter. Its worst hold, in ``scan_shift`` at
ff_n40C_1v95, is 0.038 ns lower. The derivative's setup margin at sign-off
fell from +0.682 to +0.145 ns and lies on the register port's read paths
described above, which the build without the PLL's move missed as well. Its
overflow at placement lies in the middle channel, as in release 1.9, and
after the tree 48 tracks are spread along the west region (x below 200 um,
y 500 to 1,500 um); the detailed router closed them. No change
of the placement of the register port's read multiplexer was tried.

What was not run
----------------

Only the slack and electrical groups of sign-off were run. Clocks, IR drop,
power, DRC, LVS, equivalence and the goals were not. The first build
of the derivative with the new floorplan read no slew miss after the ECO
route's first repair and -0.37 ns of setup, where the later builds, with
the setting for the routed repair added, read 9 slew misses and -0.160 ns at
the same point; that build's logs were overwritten, and the difference was
not traced.
