Release notes for 1.0
=====================

Haapsalu-BLFF is the multiharmonic beam-loading feedforward block of one LLRF
cavity controller. Every cycle of its 75 MHz core clock it takes a 14-bit
wall-current sample, demodulates it at four harmonics of the revolution
frequency, each set by register from 1 to 15, filters and decimates each by
16, applies a gain interpolated from a ramp schedule, remodulates, and sums the
four contributions into one 16-bit drive word, 12 cycles after the sample. It
is built in sky130 (sky130_fd_sc_hd) as one hard macro with five 512x32
SRAMs, four copies of the hardened partition ``blff_harmonic`` and the analog
team's PLL as a black box. The function is specified in :doc:`specification`
and :doc:`interface`.

Every measured figure of this release is in :doc:`release_figures`, which is
generated from one run and names it. These notes give no figure of their own,
so they stay true when that page is brought to a later run.

Status
------

Release 1.0 is not signed off. The routed databases of run ``top_routed``
(``runs/top_routed.rst``) are handed over as they stand.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Run
   * - ``blff_harmonic``
     - SIGNOFF PASS, every check passed or had nothing to judge
     - the partition's final layout of run ``harmonic_clock_diode``, which
       run ``top_routed`` places
   * - ``blff_top``
     - SIGNOFF FAIL, with ``electrical`` the only failing check
     - ``top_routed``

Both sign-offs ran in both modes, ``func`` and ``scan_shift``, at the three
corners, the top's with the PLL in place. The top's sign-off read the
partition's passing run. Excerpts of both reports are in ``runs/signoff_baseline.rst``.
The project's own checks and their results are described in :doc:`checks`.
The flat timing and the clock tree across both levels and the PLL layout check
were run again on the hand-off's own files, and their results are in
:doc:`release_figures`.

Open items
----------

Three rows stay in ``signoff/pending``. :doc:`release_figures` quotes them in
full.

``blff_top:electrical``
   The SRAMs' port-0 read data pins carry more load than their limit, and the
   partitions' sample and phase pins, with a few long repeater chains, see a
   slower slew than the 0.5 ns limit. Both lie where the floorplan holds no
   rows for buffers: the 50 um edge strips between the SRAM rows and the die
   edge, and the 25 um center channel. Setup and hold still pass at every
   corner, but the delays at these pins are taken beyond the range of the
   Liberty tables. Three different attempts to clear the check made other
   checks fail and were not kept (``runs/top_routed.rst``,
   ``runs/top_read_data_bands.rst``).
``top_clock_skew_share``
   The skew across the top's own flops and SRAMs is over the plan's share for
   the top. The skew across both levels, which the specification limits, is
   within its limit.
``top_partition_pin_insertion``
   The clock reaches the partitions' clock pins later than the plan's share
   to the pin. The insertion to every flop and SRAM, which the specification
   limits, is within its limit.

The last two rows are shares of the plan (:doc:`floorplan`, Clock tree), not
limits of the specification. The sign-off's own clock checks pass at both
levels.

What was not run
----------------

* Coupling between the levels' wires. Each level is extracted alone, and the
  top sees a partition only as its abstract, so the capacitance between the
  top's met5 wires and the partitions' met4 wires below them is in no
  figure. No crosstalk analysis was run at either level.
* Metal fill and density. The flows fill the rows with filler cells only. No
  metal fill was inserted, and no density rule was checked.
* SRAM timing at the slow and fast corners. The SRAM has a typical view only.
  The constraints derate its cells by 10% at every corner, so every path
  into or out of an SRAM, the port-1 read data into the partitions among
  them, is an estimate.
* Timing of the capture cycle in test. Only ``func`` and ``scan_shift`` are
  constrained (:doc:`integration`, Test).
* Test pattern generation and fault coverage.
* The PLL's own layout. It is an empty cell in the GDS, so neither DRC nor LVS
  of the block saw it.
* Dynamic drop. Only the static drop was analysed.

Known weaknesses
----------------

* The recovery path from the core reset synchronizer in the west region to
  the summer at the east edge crosses the whole die through a chain of
  repeaters. It passes in run ``top_routed``, but its slack moved by
  nanoseconds from one placement to the next.
* The clock tree builder places the partitions' clock pins at a different
  insertion from one run to the next, so the share of the insertion left to
  the partitions is not stable.
* The PLL's views rest on figures that the data sheet does not give: pin
  capacitance, output slew, load limit and lock time are assumed
  (:doc:`pll`). The lock output has no timing arc, so its slew is never
  checked. The simulation model has no frequency ramp, jitter or lock-in
  transient (:doc:`pll_model`).
* The margins on the SRAM read data rest on the typical view alone.
* A block fed from only one side of its met5 straps drops more than sign-off
  measured (:doc:`integration`, Power).

Hand-off
--------

``make handoff`` builds the views of both levels and the PLL from the routed
databases and lists every file with its size and checksum
(:doc:`integration`). The partition's port budgets and the slack that the top
measured across them are in :doc:`budgets`.
