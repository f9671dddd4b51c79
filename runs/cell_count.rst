First cell count and the choice of TRIG_WIDTH
=============================================

The first synthesis of the complete RTL counted the cells of each level and
unit at the slow corner (ss_100C_1v60, 13.333 ns), and the partition was then
synthesized at the three widths that the specification allows, to set
``TRIG_WIDTH`` where the partition comes nearest the planned 17,000 cells.

Commands
--------

.. code-block:: none

   make harmonic-synth top-synth
   # the same synthesis script with TRIG_WIDTH = 14 and 18 in a copy of blff_pkg.sv
   # the same again with the hierarchy kept, for the count by unit

Partition by width
------------------

.. list-table::
   :header-rows: 1

   * - TRIG_WIDTH
     - Cells
     - Registers
     - Cell area (um2)
   * - 14
     - 12,019
     - 1,491
     - 116,285
   * - 16
     - 12,480
     - 1,527
     - 120,482
   * - 18
     - 12,956
     - 1,563
     - 125,138

Synthesis's own estimate before any repair, with ideal clocks and wires by
fan-out, gave a worst slack of −1.28 ns at width 14 and −1.60 ns at width 18.
Width 18 comes nearest, so ``blff_pkg`` now sets ``TRIG_WIDTH = 18``. The
partition is still 4,044 cells (24%) under the estimate. Each two bits of
width add only about 470 cells, because the width reaches the sine table, the
two correction products, the demodulator and the remodulator, while the
filter, the shared multiplier and the rotator work on fixed 18- to 25-bit
words.

By unit
-------

With the hierarchy kept (13,205 cells, 249 more than flat), at width 18:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - sine and cosine generator with its two tables
     - 2,660
   * - rotator
     - 2,814
   * - shared multiplier, gain interpolation and low-pass (``blff_frame_mac``)
     - 2,621
   * - CIC, I and Q
     - 1,937
   * - remodulator
     - 1,691
   * - demodulator
     - 1,224
   * - input and output registers, clock gates, reset synchronizer
     - 258

The top's own logic, with the partitions, SRAMs and PLL as black boxes, is
3,988 cells: ``u_accum`` 2,147, ``u_regs`` 963, ``u_seq`` 471, ``u_summer``
204, and about 200 in the west input and distribution registers. The plan
estimated 11,000.

Against the estimate
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Synthesis
   * - cells per partition
     - 17,000
     - 12,956
   * - cells of the top's own
     - 11,000
     - 3,988
   * - unique cells
     - 28,000
     - 16,944
   * - placed cells (four partitions and the top)
     - 79,000
     - 55,812

The design is smaller than estimated because the filter after the CIC is four
first-order sections on one time-shared multiplier, with no coefficient or
tap storage, the sine generator is a 256-entry table with two correction
products, and the top holds no buffering beyond the register port's held
words. No logic was added or removed to reach a size. The floorplans are
derived from these figures (:doc:`../doc/floorplan`), and the cell ceilings
of the locked limits (34,000 and 22,000) are not approached.
