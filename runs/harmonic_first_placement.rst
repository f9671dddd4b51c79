First placement of the harmonic partition
=========================================

This run took the first complete partition RTL through the whole flow to a
placed database, with scan flops, stitched chains, clock gates, 5% OCV and
the specification's 0.4 ns setup uncertainty in. It decided the partition's
size (:doc:`../doc/floorplan`, Partition), which is about half the planned
height.

Commands
--------

.. code-block:: none

   make harmonic-timing harmonic-check harmonic-views
   make equiv-harmonic
   signoff run signoff/blff_harmonic.toml --early build/harmonic/6_place.def \
     --out build/flow_partition/early

The first run took the partition RTL from the working tree before its first
commit, with the file list given on the make command line. A clean rebuild
by plain ``make`` from the committed RTL (commit 678e4d3 of
``rtl/blff_harmonic.sv``) gave the same netlist, the same placed DEF and the
same figures. The sign-off run used a copy of the configuration with the
port entries that it still lacked.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 12,480 cells, 1,527 flops, 120,481.8 um2, 8 clock gates kept
   * - Floorplan
     - core 1,161.04 x 214.88 um, 50.0% with 3,402 taps
   * - Placed area
     - 140,097 um2, 56%
   * - Setup at ss_100C_1v60, placed parasitics, ideal clock
     - WNS +0.920 ns, TNS 0
   * - Hold at ss_100C_1v60, ideal clock
     - +0.623 ns
   * - Worst input (6.5 ns budget), ``sched_bp_data`` (9.0 ns), output (6.5 ns)
     - +5.67, +3.41, +5.31 ns
   * - Scan chains
     - 382, 382, 383 and 380 flops
   * - Layout check
     - LAYOUT CHECK PASS
   * - Equivalence with the RTL, ``scan_en`` and ``test_mode`` at 0
     - EQUIVALENT (exit 0)
   * - Early sign-off
     - SIGNOFF PARTIAL, lock, placement, constrained, exceptions and sdc passed

The worst register path runs from ``u_frame_mac.slot[3]`` to
``u_frame_mac.product_scaled[20]`` through the shared multiplier's select and
two rows of full adders, with 11.52 ns of arrival against 12.44 ns required.

The first early sign-off run failed ``sdc`` on every port: the configuration
gave no ``[[timing.port]]`` for the partition's budgets, drivers or loads.
With the entries added, and ``sched_bp_data`` given a ``-min`` of 6.5 ns in
the constraints so that an entry can state it, every early check passed.

The layout check was seen to fail twice. With ``contrib_data[0]`` moved to
the north edge of a copy of the placed DEF it printed
``FAIL 19 pins of {contrib_data[*] contrib_valid} on bottom 0.70-0.97: 1
misplaced, such as {contrib_data[0] (top at 897.2)}`` and exited 1. With a
missing DEF it printed ``FAIL cannot read`` and exited 1.

Not checked
-----------

The clock is ideal, since the tree comes in the next stage, so hold and port
budgets against the mean clock arrival are not final. The partition's clock
pin shows 1.41 pF in the views, the unbuffered clock net. Nothing was routed,
so overflow and DRC counts are not available. Hold at ff_n40C_1v95 was not
run.
