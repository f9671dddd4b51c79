Channel feeds and scan chains at the top
========================================

This run fed the partitions' buses from the center channel's ends, landed
the contributions of the west partitions at the middle channel, held the
register port's table read registers beside the PLL, lowered the capacity
held back in the global route, and stitched the top's own four scan chains.
It took the top's global route from 23,824 to 511 tracks of overflow, which
is still not zero.

Commands
--------

.. code-block:: none

   make top-timing top-congestion top-check top-image
   make early-top

The partition views were those of run ``harmonic_routed``
(``build/harmonic/views``, 890.56 x 304.64 um), but for the first two
variants below, which ran on the stand-in of run ``top_outline`` before the
plain edge strips. Each variant adds one change to the one above it, and the
global routes at other adjustments ran from a copy of
``flow/top/congestion.tcl`` on the same placement.

Cause
-----

Met1 to met4 are blocked over the partitions, so every net into their
interface pins runs in the 24.48 um center channel, which holds about 115
tracks. Repair had repeated the long buses into the partitions, but a
channel has no rows, so the repeaters went to the SRAM channels and the
nets came back down the middle channel:

.. code-block:: none

   PATH u_harm1/nco_phase[0]: rebuffer8380(inv_12 1459,460) <- rebuffer8379(inv_6 1200,468)
     <- rebuffer8378(inv_6 926,487) <- rebuffer8376(inv_8 503,487) <- ... <- u_accum.nco_phase[0]

The global placer's own repair had also split each broadcast net into one
branch per partition before the top's flow could see it, so a first try at
one buffer for each partition pin made four wires of each bus (15,701
tracks). Once the rows were gone from the middle channel's route, its
busiest stretch was between the contribution pins of ``u_harm0`` and
``u_harm2`` and the middle channel, where the sample, phase, schedule and
configuration of the east partitions met the 38 contributions of the west
ones, about 140 nets against about 115 tracks.

Fix
---

Before global placement each net into a partition gets one ``buf_16`` at a
channel's end, and repair leaves the net from it alone. The west end drives
every input of ``u_harm0`` and ``u_harm2`` and the sample and phase of all
four partitions. The east end drives the schedule and configuration of
``u_harm1`` and ``u_harm3``. The landing registers of ``u_harm0`` and
``u_harm2`` sit in the SRAM channels where the middle channel opens into
them, within about 450 um of the partitions' pins, which drive at most
0.081 pF. Met4 straps are kept out of the channels. The global route holds
back a tenth of met1 to met4 instead of 0.3 and 0.2, because the top's rows
are about a tenth full and its channels and strips carry no cells.

.. list-table::
   :header-rows: 1

   * - Variant
     - WNS at ss_100C_1v60
     - Overflow at 0.3/0.2, 0.1 and 0 (tracks)
   * - one buffer for each partition pin, after global placement
     - +1.344 ns
     - 15,701, not run, not run
   * - one buffer for each net, west end, landing at the east
     - +1.359 ns
     - 5,345, not run, not run
   * - as above, landing of the west partitions at the middle channel
     - +0.765 ns
     - 4,049, not run, not run
   * - east partitions fed from the middle channel's ends
     - +1.129 ns
     - 8,659, 4,222 (0.15/0.1/0.05), 1,227
   * - sample and phase of the east partitions from the middle channel,
       schedule and configuration from the east end
     - +1.048 ns
     - 5,720, 1,560, 39
   * - sample and phase from the west end, schedule and configuration of
       the east partitions from the east end
     - +0.568 ns
     - 4,710, 859, 181
   * - as above, met4 kept out of the channels
     - +0.632 ns
     - not run, 1,098, not run
   * - as above, table read registers of the register port in a region
     - +0.946 ns
     - not run, 1,113, not run
   * - as above, west region 380 um and east region 125 um
     - +0.955 ns
     - not run, 1,377, not run
   * - SRAM row centred in its span, partitions shifted west by 0.17 of the
       spare width, second synchronizer stage found through buffers
     - +1.036 ns
     - not run, 2,844, not run
   * - as above, partitions centred again
     - +0.543 ns
     - not run, 1,665, not run
   * - as above, table read registers held at 78% to 100% of the height
     - +0.680 ns
     - not run, 511, not run
   * - as above, scan and reset nets of the partitions also fed from the
       channel's ends
     - +2.008 ns
     - not run, 615, not run
   * - as above without that, and the partitions' scan pins moved to their
       breakpoint edge (a trial abstract)
     - +1.552 ns
     - not run, 712, not run

The middle channel's feeds put about 80 nets into a channel of about 65
vertical tracks, so the sample and phase went back to the west end. The
region for the table read registers moved them out of the gap between the
south SRAMs, from which the read data of the north SRAMs had crossed the
middle channel, and the higher region took that data out of the north SRAM
channel, where it had made 541 of 1,665 tracks of overflow. Shifting the
partitions west, so that ``u_sram_gain0`` drops its breakpoints straight
into ``u_harm0``, crowded the SRAM channels' west ends instead. The last two
rows moved overflow from the center channel into the SRAM channels and were
not kept. More rounds of the global router (150) gave 1,164 tracks instead
of 1,098.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, utilization at the floorplan
     - 2,674.90 x 1,659.20 um (1.61:1), 46.7%
   * - Placed cells of the top, taps and buffers included
     - 31,383 cells, 142,472 um2, 48.8% of the core less the partitions
   * - Setup at ss_100C_1v60, ``func``, placed parasitics, ideal clocks
     - WNS +0.680 ns, TNS 0
   * - Hold at ss_100C_1v60, ideal clocks
     - +0.344 ns
   * - Scan chains 16 to 19
     - 347, 345, 344 ``clk_core`` flops and 99 ``clk_reg`` flops
   * - ``scan_en`` tree
     - 157 buffers, at most 29 loads a net
   * - Global route, a tenth held back on met1 to met4
     - 327 congested gcell edges, overflow 511 tracks
   * - Layout check
     - 54 passed, 0 failed
   * - Early sign-off
     - SIGNOFF PARTIAL, lock, constrained, sdc, exceptions and placement
       passed

The layout check was seen to fail on a copy of the placed DEF in which one
scan data pin of chain 19 was cut: it found the chain broken after 72 flops
and 27 flops left out.

What is left
------------

The global route still overflows, by 511 tracks on 327 gcell edges, nearly
all in the center channel's west part:

.. code-block:: none

   global route at adjustments met1 0.1 met2 0.1 met3 0.1 met4 0.1 met5 0.0: 327 congested gcell edges, overflow 511 tracks
   Horizontal   600   800       121
   Horizontal   800   800        81
   Horizontal   500   800        74

Between the west end and the sample pins of ``u_harm0`` and ``u_harm2`` the
channel carries 47 nets of the sample and phase, 46 of the schedule and
configuration and 15 scan nets, about 109 against about 104 tracks at the
chosen adjustment. The design sits at the center channel's capacity at
25 um, and each feed tried here only moved the excess between the channel's
west part, its stretch at the middle channel and the SRAM channels.
Narrower buses into the partitions, or partition pins of the static
configuration on the breakpoint edge together with room for them in the
SRAM channels, would free the channel. The clocks are ideal, hold at
ff_n40C_1v95 and the ``scan_shift`` mode were timed only by the early
sign-off's constraint checks, and nothing was detail-routed, so a tenth held
back is not shown to be enough for the router. The partitions' outputs drive at most 0.081 pF.

Slew and capacitance were read on the placed top afterwards, at
ss_100C_1v60 with placed parasitics (``report_check_types -max_capacitance
-max_slew -violators``), and they fail: 455 pins over the 0.5 ns slew limit
and 284 over their capacitance limits. The worst are the partitions' scan
outputs (up to 3.94 ns and 0.22 pF against 0.08 pF), whose wires to the
south pins leave the channels with no repeater near the pin, the feeds from
the broadcast registers to the buffers at the center channel's east end (up
to 3.96 ns), whose repeaters repair placed along a route over the
partitions, and the contributions of ``u_harm2`` (1.84 ns). Repair reports
the same at the end of placement:

.. code-block:: none

   [WARNING RSZ-9430] The slew limit, less the margin, is still not met at 107 driver(s) or their loads, such as u_harm0/contrib_data[0].

Stronger drivers at the partitions' output pins, and repeaters of the east
feeds placed in the SRAM channels by the flow, are the next steps.
