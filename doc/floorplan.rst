Floorplan
=========

Partition
---------

The harmonic partition ``blff_harmonic`` is a hardened block of which the top
places four copies. Its floorplan is built by ``flow/harmonic/floorplan.tcl``
from the sizes in ``flow/harmonic/settings.tcl``, and you can rebuild it with
``make harmonic-floorplan``. All coordinates below are in the partition's own
frame. ``u_harm2`` and ``u_harm3`` are placed FS at the top, so their south
edge faces north there.

Size
~~~~

The core is sized so that the synthesized cells and the tap cells fill 50% of
it. Utilization counts standard-cell area with the taps and without fill, over
the core. The width is held at the planned 1,161 um, because two partitions side by
side span the north SRAM row of the top (three SRAMs with 60 um between them),
and the height follows from the area.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area (12,480 cells, 1,527 flops)
     - 120,481.8 um2
   * - Tap cells (3,402 of ``tapvpwrvgnd_1``, 1.25 um2 each, every 14 um)
     - 4,256.6 um2
   * - Cell area at the floorplan
     - 124,738.4 um2
   * - Core needed at 50%
     - 249,477 um2
   * - Core width (2,524 sites of 0.46 um)
     - 1,161.04 um
   * - Core height (79 rows of 2.72 um)
     - 214.88 um
   * - Core area, utilization
     - 249,484 um2, 50.0%
   * - Die, with 4.14 um at the sides and 5.44 um at the ends
     - 1,169.32 x 225.76 um

The figures come from the first synthesis of the complete partition RTL
(``make harmonic-synth``, run ``harmonic_first_placement`` in ``runs/``). The
plan's 1,160 x 410 um assumed 17,000 cells of about 14 um2 each. The RTL
needs about 73% of that cell count, so the partition is about half as tall as
planned, and the top's height shrinks by twice the difference. When the RTL
changes, you derive the height again from ``build/harmonic/synth/results.txt``
and set ``core_rows`` in the settings. Scan flops and repair come after the
floorplan and raised the placed utilization to 56% in that run.

Pins
~~~~

The interface edge is the south edge, which faces the center channel at the
top. The breakpoint edge is the north edge, which faces the partition's gain
SRAM. Pins on both edges are on met2. The placer orders the pins within
each stretch.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (share of the die width)
   * - ``smp_data``, ``smp_valid``, ``nco_phase``
     - south
     - 0.03 to 0.30
   * - ``cfg_harmonic``, ``cfg_enable``, ``cfg_lpf_coef``, ``sched_bp_load``,
       ``sched_advance``, ``sched_frac``, ``sched_frame``, ``sched_restart``
     - south
     - 0.31 to 0.47
   * - ``clk``
     - south
     - the middle
   * - ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 0.53 to 0.62
   * - ``contrib_data``, ``contrib_valid``
     - south
     - 0.70 to 0.97
   * - ``sched_bp_data``
     - north
     - 0.25 to 0.75

The sample and phase enter at the west part of the interface edge, because
they come from the west region of the die. The contribution leaves at its
east part, towards the summer at the east of the die.

Power and layers
~~~~~~~~~~~~~~~~

Signals route on met1 to met4 only, so the top owns met5 over the partition.
``VDD`` and ``VSS`` run as met1 rails along the rows and as met4 straps,
1.6 um wide, in pairs every 40.48 um. The met4 straps are the partition's
supply pins, and the top joins them from its met5 straps.

Scan
~~~~

Synthesis uses plain flops only. After the floorplan every flop is swapped
for its mux-D scan twin with ``scan_en`` on its scan enable. After a first
global placement the flops are split west to east into four strips of equal
count, one for each chain, and each chain runs up the west half of its strip
and down the east half. The second stage of the reset synchronizer follows
its first stage in the same chain, so no chain ends on a first stage and the
first stage feeds nothing but its second stage. Each chain's last flop drives
its ``scan_out`` through a buffer of its own.

Checks
~~~~~~

``make harmonic-check`` runs ``scripts/check_partition_layout.tcl`` on the
placed partition. It fails unless the floorplan is within 3 points of 50%,
each pin lies on its edge and stretch, the clock pin lies within 20 um of the
middle of the south edge, no shape lies above met4, the supply pins are on
met4 alone, and the four chains hold every flop, all of them scan flops, with
none ending on a synchronizer's first stage.
