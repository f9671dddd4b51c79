Project checks
==============

The sign-off command measures most targets of Haapsalu-BLFF. A few targets
lie outside it, and short scripts of the project check those: the register
count on the sample path, the registers at the SRAM pins, a four-state run
through reset, a scan shift through every chain, and the top's utilization at
the floorplan. Each script reports its progress, ends with a PASS or FAIL line
and exits non-zero on a failure. A missing file, an unparsed netlist
statement, a missing report line or a simulation that ends without its PASS
line also counts as a failure.

.. list-table::
   :header-rows: 1

   * - Make target
     - Script or testbench
     - Checks
     - Reads
   * - ``check-registers``
     - ``scripts/check_register_count.py``
     - 12 registers from ``adc_data`` to ``dac_data`` in the stated order,
       and one register count from the accumulator to every partition
     - synthesized partition and top
   * - ``check-sram-pins``
     - ``scripts/check_sram_pins.py``
     - every SRAM address, data and control pin driven by a flop without
       reset or set
     - synthesized top
   * - ``check-reset-x``, ``check-reset-x-netlist``
     - ``tests/reset_x/blff_reset_x_tb.sv``
     - no control output unknown after reset
     - RTL, or the synthesized top with the partition netlist
   * - ``check-scan-harmonic``, ``check-scan-top``
     - ``scripts/scan_chains.py``, ``tests/scan/blff_scan_tb.sv``
     - a pattern through every chain of a level, out after the chain length
     - placed netlist of the level
   * - ``check-utilization``
     - ``scripts/check_top_utilization.tcl``
     - the top's utilization at the floorplan against 46%
     - top floorplan DEF

Run them all with ``make checks``, or one at a time by its target. The
netlist checks depend on the flow's outputs, so make builds those first when
they are out of date. Logs of the simulations and of the utilization check
are written under ``build/checks``.

Register count
--------------

The script reads the synthesized partition (``build/harmonic/synth``) and
the synthesized top (``build/top/synth``), where the partitions are black
boxes. It follows the data forward from a start through logic and flop D
pins, counts the flops on the way and records which flops form each stage. A
path from a flop back to its own D pin (an enable) is a hold, not a stage.
Every end bit must see one count only, and the flops at each count must be
the stage that the specification names there (Specification, Sample timing
and latency).

The filter and decimator are not counted. The count into a partition ends at
the demodulator's output register ``u_demod.demod_i`` and ``demod_q``, which
is the CIC input register that the first integrator reads, so that the
demodulated value enters the filter in cycle *n* + 5. The count out of a
partition starts behind ``u_frame_mac.vector_*`` and ``gain_*``, the
registers that the rotator reads. These are the last registers outside the
filter's loops on either side.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Registers
   * - ``adc_data`` to each partition's ``smp_data`` (top)
     - 2: ``adc_data_q``, ``smp_data``
   * - ``smp_data`` to the CIC input register (partition)
     - 3: ``sample``, ``u_demod.scaled_*``, ``u_demod.demod_*``
   * - rotator input register to ``contrib_data`` (partition)
     - 5: ``u_rotator.scaled_*``, ``u_rotator.rotated_*``, ``u_remod.scaled``,
       ``u_remod.contribution``, ``contrib_data``
   * - each partition's ``contrib_data`` to ``dac_data`` (top)
     - 2: ``u_summer.landed_data``, ``u_summer.dac_data``
   * - ``u_accum.phase`` to each partition's ``nco_phase`` (top)
     - equal for all four

The sum is compared with the specification's 12 = 2 (top, west) + 1 + 2 + 2 +
2 + 1 (partition) + 2 (top, east).

SRAM pin registers
------------------

The script walks back from every input pin of the five macros, clock pins
excepted, through buffers and inverters to the cell that drives it. The pin
passes when that cell is a flop with no reset or set pin connected. Inverters
are accepted because the wrapper drives the active-low selects ``csb0``,
``web0`` and ``csb1`` from the enables, and a one-input cell carries one
flop's value without a glitch. A pin tied to a constant (``wmask0``) passes
and is counted apart, since it never changes. Any other driver fails.

Four-state reset run
--------------------

``tests/reset_x/blff_reset_x_tb.sv`` is a small testbench of its own, written
from :doc:`interface`. It starts the simulator from an all-unknown state with
``core_rst_n`` and ``reg_rst_n`` low, the PLL model
(``views/pll/blff_pll_model.sv``), the kit's SRAM model and all three clocks
running. It releases ``reg_rst_n``, makes a core access that is refused, and
releases ``core_rst_n``. It then polls ``STATUS`` until the core is ready,
reads ``STATUS``, ``CTRL`` and ``HARMONIC``, writes and reads back ``CTRL``,
and runs 400 core cycles of valid samples without a trigger.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``reg_ack``
     - known at every falling ``reg_clk`` edge after time 0
   * - ``reg_rdata``
     - 0 whenever ``reg_ack`` is low, known when it is high, and equal to the
       register's reset value
   * - ``dac_data``, ``dac_valid``
     - 0 every 10 ns during the core reset, known and ``dac_data`` = 0 in
       every core cycle after
   * - ``scan_out``
     - known in every core cycle once ``STATUS`` shows the core ready
   * - ``clk_out_west``, ``clk_out_east``
     - never unknown once ``STATUS`` shows the PLL locked, and toggling

``check-reset-x`` runs the RTL. ``check-reset-x-netlist`` runs the
synthesized top with the kit's cell models and, for the partitions, the
netlist in ``RESET_X_PARTITION``. It is the placed netlist by default, in
which the scan chains are stitched, so ``scan_out`` comes from real flops.
Set ``RESET_X_PARTITION=build/harmonic/synth/blff_harmonic.v`` to run the
synthesized partition instead.

Scan shift
----------

``scripts/scan_chains.py`` traces each chain of a placed netlist from
``scan_out`` back to ``scan_in`` through the scan flops' ``SCD`` pins,
buffers and inverters, and writes each chain's length and inversion for the
testbench. At the top it continues through a partition's ``scan_out`` and
``scan_in`` pins with the partition's own chain. The testbench then holds
``test_mode`` and ``scan_en`` at 1 and the resets inactive, clocks the level
at 20 MHz, and shifts 128 random bits more than the longest chain into every
chain at once. Each ``scan_out`` must give back the bits that went in exactly
one chain length earlier, with no unknown bit.

The run also shows that shifting never drives a reset. The reset
synchronizers' flops sit in the chains, so a synchronizer that was not
bypassed in ``test_mode`` would turn the shifted bits into resets and clear
or spoil the chains. Give the level as the target's suffix, as in
``make check-scan-harmonic`` or ``make check-scan-top``. To run a different
netlist of a level, set ``SCAN_NETLIST_harmonic`` or ``SCAN_NETLIST_top``.

Utilization
-----------

Utilization is taken at the floorplan as standard-cell area, taps included
and fill excluded (Floorplan). For the partition,
``scripts/check_partition_layout.tcl`` in ``make harmonic-check`` already
computes it this way from the floorplan DEF and compares it with 50% within
3 points, so no second script does it. For the top,
``scripts/check_top_utilization.tcl`` adds the area of the top's own cells,
taps, SRAMs and PLL and divides it by the core less the partitions'
outlines. It compares the result with 46% within 2 points. Fill and decap
cells are left out. The top's layout check reads the placed DEF instead, in
which repair has added cells, so its figure is higher.

Results
-------

The figures below come from one ``make -k checks`` run on the flows' outputs
of the same checkout, with the netlists and floorplans held as built
(``make -o``). The routed partition netlist
``build/harmonic/final/blff_harmonic.v`` was also run through the scan check
with ``SCAN_NETLIST_harmonic`` set.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``check-registers``
     - PASS
     - 2 + 3 + 5 + 2 = 12, one register from ``u_accum.phase`` to every
       ``nco_phase``
   * - ``check-sram-pins``
     - PASS
     - 57 pins per macro: 50 straight from a flop without reset, 3 through
       one inverter, 4 tied high
   * - ``check-reset-x``
     - PASS
     - 1,083 checks, 543 core cycles
   * - ``check-reset-x-netlist``
     - PASS
     - 1,083 checks, 543 core cycles, with the placed and, run apart, with
       the synthesized partition
   * - ``check-scan-harmonic``
     - PASS
     - chains of 391, 391, 392 and 389 flops (1,563), 521 bits compared, on
       the placed and on the routed netlist
   * - ``check-scan-top``
     - FAIL
     - cannot run: the top has no placed netlist with its own chains yet
   * - ``check-utilization``
     - PASS
     - 47.5% against 46% within 2 points
   * - partition utilization (``harmonic-check``)
     - PASS
     - 50.0% against 50% within 3 points

Each check was seen to fail on a bad input, made by editing a copy of a
netlist or floorplan under ``build/checks/bad``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Outcome
   * - ``check-registers``
     - ``u_remod.scaled[5]`` made a buffer in the partition
     - FAIL, registers 3 and 4 hold the wrong stages and the counts are 4
       and 5
   * - ``check-sram-pins``
     - ``u_regs.table_addr[3]`` given an asynchronous reset
     - FAIL on ``addr0[3]`` of all five macros
   * - ``check-reset-x-netlist``
     - reset taken off ``u_regs.pll_fb_div[2]``
     - FAIL, ``PLL_CTRL`` reads ``00000X01``, the PLL never locks and the
       run times out
   * - ``check-scan-harmonic``
     - the partition's reset synchronizer mux select tied to 0, so it is not
       bypassed in ``test_mode``
     - FAIL, 521 of 521 bits wrong
   * - ``check-utilization``
     - three copies of every tap added to the floorplan
     - FAIL at 50.1%

Limits
------

The simulations run without timing, so they show connectivity and reset
behaviour but not hold or setup, which sign-off checks. The reset run covers
one reset sequence and no trigger, because the tables are not written and a
ramp would read unknown words by design. The register count reads the
synthesized netlists only, and takes the filter boundary from register names,
so a renamed register makes it fail rather than pass. The top's scan check
waits for the top's stitched netlist, and its make variable
``SCAN_NETLIST_top`` must then name it.
