Port-0 stations in the edge strips, trial placements and route
===============================================================

These runs placed and routed the top with the port-0 stations of commit
``25a65ea`` (request ring and result ring) and with a trial of one ring in
which the addressed station holds the request and sends it on when it is
done, so that no result ring is needed. They decided how the edge strips get
rows and supplies, how the stations' cells are held in front of their SRAMs,
and how the static test input is repaired.

Commands
--------

.. code-block:: none

   make TB=build/trial/t2 TOP_RTL="..." build/trial/t2/reports/congestion.txt \
     build/trial/t2/reports/final_timing.txt build/trial/t2/final/blff_top.def
   signoff run build/trial/t2_signoff.toml --only slack,electrical,clocks --out build/trial/so_t2

``build/trial/t2_signoff.toml`` is ``signoff/blff_top.toml`` with its files
taken from ``build/trial/t2``. ``TOP_RTL`` named the trial RTL in
``build/trial/rtl_trial`` (t1, t2) or the RTL of commit ``25a65ea`` (t3).

Causes and fixes
----------------

Rows in the strips, first placement (t1, two rings)
   Overflow 646 tracks, 218 of them in one 100 um bin at the north strip's
   east end. The gcell rows from the SRAM edge to the die edge were full. The
   nets there ran from ``u_sram_gain1``'s ``dout0`` pins to multiplexers 200 um
   east of the station, which the placer had put in the east region, and back
   to the station's registers. Regions hold registers by name only, and
   synthesis names nothing else, so the station's logic followed the ring's
   next hop. The flow now adds to each station's group every logic cell whose
   loads are all in the group.

Register port region (t2)
   With the stations' logic in place, 230 tracks were left at the north
   strip's west end. The register port's 80 port buffers stood in one row at
   y = 1,640 um, 300 um east of their pins: the register port's region took
   the sites beside the pins from every cell that is not its member, the port
   buffers included. The register port now has no region.

Supplies of the strip rows
   With the offset of run ``top_routed`` no met5 strap of ``VDD`` crossed the
   north strip. The flow now chooses the met5 offset so that each strip holds
   a strap of both supplies. The first offset it found put a ``VSS`` strap
   2 um south of the PLL halo, and the router then left shorts among three
   nets of the PLL's south pins on met5, still 28 after 40 minutes. The straps
   of a pair now stand 8 um apart, and no strap may lie in the 15 um south of
   the halo.

Static test input (t2, first route)
   Sign-off's electrical group found 11 slew misses at ss_100C_1v60, the
   worst at ``u_harm1/test_mode`` (0.794 ns) and ``u_harm3/test_mode``
   (0.789 ns). Both pins were fed by one ``buf_16`` at the center channel's
   east end, 2.7 mm of wire, because the broadcast feeds took every input of
   ``u_harm1`` and ``u_harm3`` but the configuration. Scan and test pins now
   get no feed, and repair builds their trees along the SRAM channels. The
   layout's sessions hold ``test_mode`` by case analysis, which gives its nets
   no slew, so repair now runs with that case value lifted. One contribution
   net of ``u_harm2`` had a detour of 2.1 mm (1.17 ns of slew) in the same
   route; it routed in 594 um on the next.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Overflow at placement (tracks)
     - Setup at placement
     - Routed, sign-off groups
   * - ``top_routed``
     - freeze
     - 193
     - +2.02 ns
     - 76 slew and 158 capacitance misses
   * - t1
     - two rings
     - 646
     - +2.86 ns
     - not routed
   * - t2, station logic grouped
     - one ring
     - 346
     - +2.51 ns
     - not routed
   * - t2, no register port region
     - one ring
     - 10
     - +2.80 ns
     - 11 slew misses, setup +1.864 ns
   * - t3, same flow
     - two rings (``25a65ea``)
     - 184, all in the middle channel
     - +2.00 ns
     - not routed
   * - t2, test inputs repaired
     - one ring
     - 9
     - +2.27 ns
     - electrical, slack and clocks pass, setup +2.897 ns, hold +0.107 ns

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 47 s
   PASS  slack        42 of 42 items passed, 47 s
   PASS  clocks       13 of 13 items passed, 74 s

Once the flow's fixes were in, the two-ring RTL placed too (t3), with its
overflow in the middle channel, where repair had routed the ring's hop from
``u_station_gain1`` to ``u_station_gain3`` past the sample and phase feeds.
The one-ring design was kept for its smaller size (141,040 um2 placed with
taps and buffers against 163,199 um2) and the 33 fewer nets along each strip
and across the die.

What was not run
----------------

The trial RTL was not simulated; the one-ring RTL that replaces it carries
its own tests. No whole sign-off ran on these layouts, and the clock tree is
the flow's of run ``top_routed`` (partitions' clock pins at 3.42 to 3.62 ns).
