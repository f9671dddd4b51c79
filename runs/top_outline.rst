Top outline at 1.6:1
====================

The partition was reshaped to 890.56 x 304.64 um so that the top can reach
the specification's 1.6:1. This run built the top around it, with the north
SRAM row setting the die's width, and decided to keep the edge strips plain
and to drop the register port's region.

Commands
--------

.. code-block:: none

   make top-timing top-congestion top-check TOP_PARTITION_VIEWS=build/top/stand_in

The reshaped partition had not landed when the run started, so its placed
views were copied under ``build/top/stand_in`` with the abstract stretched to
888.26 x 304.64 um (pins kept in order on the met2 grid, straps at their
pitch). The stand-in was not kept. The run ``top_channel_feeds`` repeats all
that this one decided on the partition's own views.

Outline
-------

Two partitions and the middle channel span 1,805.96 um, less than the north
SRAM row (three SRAMs of 683.10 um with two gaps of 60 um, 2,169.30 um). The
floorplan script now takes the wider of the two as the span between the west
and east regions and centres the partitions under the SRAM row. With a
360 um west region and a 115 um east region the die came out at
2,644.54 x 1,659.20 um (1.59:1), 47.4% at the floorplan.

Cause
-----

The first global route overflowed by 23,824 tracks, most of it in the north
edge strip west of ``u_sram_gain0``:

.. code-block:: none

   global route at 0.30 adjustment: 9025 congested gcell edges, overflow 23824 tracks
   Horizontal   300  1600      3247
   Horizontal   400  1600      1454
   Horizontal   300  1500      1163

The gcells there carried the register port's pins (``reg_addr``,
``reg_wdata``, ``reg_rdata``) and its internal nets (``core_rdata``, the
landing registers) at up to 91 wires against 18 tracks. The region that held
``u_regs``'s registers beside the PLL took its sites from every other cell,
so the register port's logic was put in the nearest free rows, which were
the edge strip over the north SRAMs. It then took the tracks that the port-0
buses need.

Fix
---

The register port's region was dropped, and the edge strips over the SRAM
rows lost their rows, as the channels between the partitions had. Met5 was
given its whole capacity in the global route, since it carries no pins and
its straps are blocked already.

.. list-table::
   :header-rows: 1

   * - Variant (stand-in partition)
     - WNS at ss_100C_1v60
     - Overflow (tracks)
   * - new outline, register port region, 0.3 adjustment
     - +1.378 ns
     - 23,824
   * - without the register port region, scan chains stitched
     - +1.460 ns
     - 6,159
   * - with the partition's inputs driven from the channel's west end
     - +1.359 ns
     - 5,345
   * - plain edge strips, met5 at full capacity
     - +1.663 ns
     - 3,357

The third row is part of ``top_channel_feeds``. A later try that put all of
``u_regs`` in a region again, with plain strips, overflowed by 16,499
tracks, because its logic then crowded the west region.

What is left
------------

The clocks are ideal, nothing was detail-routed, and the stand-in's pin
timing was the old partition's.
