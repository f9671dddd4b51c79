Read data bands and middle channel feeds at the top, not kept
==============================================================

This run tried to clear the routed top's two electrical misses of run
``top_routed`` at ss_100C_1v60. The SRAMs' port-0 read data pins
(``dout0``, 158 pins) load up to 0.073 pF against their 0.028 pF, because
the edge strips hold no rows for a buffer at the pins. The sample and phase
pins of ``u_harm1`` and ``u_harm3`` (67 of the 76 slew misses) are driven
from the center channel's west end over more than 1 mm of a channel without
rows. No variant signed off better than run ``top_routed`` in every check,
so the flow stays as it was, and this record keeps what was tried and seen.

Commands
--------

.. code-block:: none

   make top-timing top-congestion top-final-timing top-gds
   signoff run signoff/blff_top.toml --out build/elec/signoff_1

Each variant below ran from the floorplan to the routed top, first in a
folder of its own and then in ``build/top``. The figures are the flow's own
(``reports/final_timing.txt``, ``reports/congestion.txt``, the detailed
router's log), but for variant 6, which also ran through sign-off.

Changes tried
-------------

Read data bands
   Two rows in the edge strip, one row away from the SRAMs, only in front of
   each SRAM's read data pins (516.86 to 915.52 um of ``u_sram_gain0`` and
   the same stretch of the others), under a soft blockage, so that repair
   places the read data buffers there. The north bands failed the power
   grid check (``PSM-0069``): no power strap of the met5 grid crosses the
   north strip inside the core, so their rails floated. Joined across the
   SRAM gaps, where met4 straps reach the met5 grid over the SRAMs, they
   passed, but repair then filled the north band with 365 repeaters of every
   port-0 bus that passes along the strip.

North band under a hard blockage
   The joined north band stays under a hard blockage until the placement is
   legal, and the flow places one ``buf_4`` at the first free site across
   from each of the 96 read data pins of the north SRAMs. The blockage must
   go before ``check_placement``, which fails on the fixed taps and buffers
   under it.

South SRAMs on the grid
   With bands in the south strip, the router left six met3 and met4 spacing
   faults at the south SRAMs' port-0 pins, at y = 52.9 to 54.1 um. Their
   bottom edge on the SRAM grid (56.00 um in place of 53.46 um) cleared
   them, but it moved the partitions up by 2.72 um and took that from the
   north SRAM channel, whose west end then overflowed. Moved down onto the
   grid (49.10 um), the die lost 5.44 um and the north band's rails were cut
   off again.

Middle channel feeds
   The sample and phase pins lie at 47 to 89 um of the partition's width, so
   those of ``u_harm1`` and ``u_harm3`` are beside the middle channel. One
   ``buf_16`` per net in the landing region of ``u_harm2`` (phase, fed
   through the south SRAM channel's stations) or ``u_harm0`` (sample, fed
   by repair) drove them through the middle channel. This cleared every
   sample and phase miss in the flow's report, in every variant.

Register clock delay line
   One variant added delay cells until the ``clk_reg`` flops no longer came
   before the core's on average, in place of stopping within half a cell.
   Stopped at 0.42 ns early, the hold repair of scan shift had put 6 ns of
   delay cells into ``u_regs.hold_wdata[18]`` to ``u_regs.bp_last[3]``,
   over its 10 ns bound. The same kind of path missed again with the
   register clock 0.22 ns late, so this was not the whole cause.

Results
-------

.. list-table::
   :header-rows: 1

   * - Variant
     - Overflow at placement (tracks)
     - Setup, routed (flow)
     - Router faults, antennas
     - Electrical (flow's report)
   * - run ``top_routed``
     - 193
     - +1.705 ns
     - 0, 0
     - 197 misses, 157 of them ``dout0``
   * - 1. bands under soft blockages, north joined, middle feeds
     - 744
     - -2.427 ns, ``u_regs.hold_addr[1]`` to ``u_regs.phase_start[22]``
     - 6, 11
     - 372
   * - 2. south bands only, middle feeds
     - 165
     - +1.494 ns
     - 6, 5
     - 121, 94 of them north ``dout0``
   * - 3. as 2, sample and phase both from the south
     - 205
     - +1.289 ns
     - 6, 9
     - 219
   * - 4. as 2, south SRAMs on the grid at 56.00 um
     - 502
     - -2.610 ns, ``u_regs.hold_wdata[18]`` to ``u_regs.bp_last[3]``
     - 0, 0
     - 106, 94 of them north ``dout0``
   * - 5. as 4, north band under a hard blockage with 96 buffers
     - 416
     - -0.555 ns, ``u_regs.hold_addr[11]`` to ``u_regs.phase_start[7]``
     - 0, 0
     - no ``dout0`` miss left
   * - 6. as 5, delay line until ``clk_reg`` is late
     - 416
     - +0.534 ns
     - 0, 0
     - see sign-off below
   * - 7. as 6, south SRAMs not moved and no south bands
     - 242
     - -0.949 ns, ``u_sram_gain0`` ``dout0[15]`` to the table read
       registers
     - 0, 0
     - not read
   * - 8. middle feeds and delay line only
     - 374
     - -1.444 ns, ``u_regs.hold_wdata[16]`` to ``u_regs.bp_last[8]``
     - 0, 0
     - not read
   * - 9. as 8, sample and phase both from the south
     - 444
     - -0.040 ns, ``u_regs.hold_addr[10]`` to ``u_regs.core_rdata[2]``
     - 0, 0
     - not read

The sign-off of variant 6 (``build/elec/signoff_1``) cut the capacitance
misses from 158 to 16, but raised the slew misses and failed a check that
passes in run ``top_routed``:

.. code-block:: none

   fail capacitance/func/ss_100C_1v60: 16 pins over; worst u_sram_gain0.u_macro/dout1[14] 49.94 fF (at most 27.56)
   fail slew/func/ss_100C_1v60: 262 pins over; worst u_sram_freq.u_macro/addr0[5] 1.813 ns (at most 0.5)
   fail port_skew/func/ss_100C_1v60/clk_core: 0.70959 ns (at most 0.5), u_summer.dac_data[7]$_DFF_PP0_/CLK at 5.255, mean 5.965

The north SRAM channel, 2.72 um narrower there, overflowed at its west end
by 167 tracks, and its detours put the port-0 and port-1 address and write
data pins of ``u_sram_gain0`` and ``u_sram_freq`` at up to 1.81 ns.
``electrical`` stayed open with 7 of its 19 items passed, as in run
``top_routed``, ``clocks`` failed, and the other 24 checks up to ``ir``
passed. ``build/top`` was rebuilt for variant 7 while the run went on, so
its ``lvs`` pass may have read that variant's GDS and is not counted. The
run was stopped after ``lvs``, so ``drc`` and ``record`` were not run, and
no report.json was kept.

In variant 7, the read data buffer at the pin left the rest of the net
without a repeater along the plain strip: ``load_slew19724`` (``buf_6``)
drove 0.37 pF at 1.13 ns, 2.44 ns to the next repeater, on a half-cycle
path.

What is left
------------

* The register port's crossings into ``clk_core``, bounded by a 10 ns
  ``set_max_delay``, missed in five of the nine variants, by up to 2.6 ns.
  Each time the hold repair had put delay cells into them. They passed in
  run ``top_routed`` with +1.705 ns, so the margin there is luck of the
  placement, not design. They need their hold repair bounded before any
  floorplan change can be judged at sign-off.
* Middle channel feeds for the sample and phase are the cure for those slew
  misses, and cost no router fault, but no variant with them alone reached
  a positive setup slack for the reason above.
* The north read data band needs its own power strap on met5 or a feed
  through the SRAM gaps, and the read data nets a repeated path beyond the
  band. Rows in the south strip need the south SRAMs' port-0 edge on the
  SRAM grid, and that must not narrow the north SRAM channel.
* The flow's variants, their patches and logs are under ``build/elec``.
  The flow in ``flow/top`` is unchanged, and ``build/top`` was rebuilt from
  it with the same figures as run ``top_routed`` (setup +1.705 ns, hold
  +0.653 and +0.162 ns, no router fault).
