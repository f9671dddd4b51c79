Project checks
==============

The sign-off command measures most targets of Haapsalu-BLFF. A few targets
lie outside it, and short scripts of the project check those: the register
count on the sample path, the registers at the SRAM pins, a four-state run
through reset, the clip counter's hold at its maximum, a scan shift through
every chain, the top's utilization at the floorplan, the spare cell groups,
and, on the routed levels, flat timing, clock insertion and skew across both
levels, the PLL's halo and supply, the scan flops' capture on which the
shift mode's hold exception rests, the capture cycle's constraints as the
timer writes them, the capture repair's hold on ``func``'s bounds, and the
gate areas that the macros' LEFs state for the antenna check. Each
script reports
its progress, ends with a PASS or FAIL line and exits non-zero on a failure.
A missing file, an unparsed netlist statement, a missing report line, a net
without parasitics or a simulation that ends without its PASS line also
counts as a failure.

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
       reset or set, port 0 from the matching register of its own station
       and port 1 from the sequencer, and each clock pin on its port's
       clock gate
     - synthesized top
   * - ``check-reset-x``, ``check-reset-x-netlist``
     - ``tests/reset_x/blff_reset_x_tb.sv``
     - no control output unknown after reset
     - RTL, or the synthesized top with the partition netlist
   * - ``check-drive-status``
     - ``tests/drive_status/blff_drive_status_tb.sv``
     - ``CLIP_COUNT`` held at 0xFF_FFFF after 2^24 clipped words, and a
       clear there that meets a clipped word
     - RTL of the summer alone
   * - ``check-window-256``, ``check-window-256-bad``
     - ``tests/window_256/blff_window_256_tb.sv``
     - words 256, 300 and 511 of the derivative's five table windows read
       0, leave words 0, 44 and 255 unchanged and are acknowledged in two
       ``clk_reg`` cycles, as 0xA07 and 0xA0A are, without a refusal. It fails
       on the base's 512-word sources
     - RTL of ``blff_top_256``, and of ``blff_top`` for the bad input
   * - ``check-seq-status``, ``check-seq-status-bad``
     - ``tests/seq_status/blff_seq_status_tb.sv``
     - ``SEQ_STATUS`` at every core-side edge from *n_T* − 6 to *n_T* + 24
       around a trigger: the load frame in 16 reads, the ramp running from
       *n_T* + 18, every field from sample *t* − 2, and bit 16 and the
       segment 0 in a load frame that follows a ramp. It fails on release
       1.9's sequencer
     - RTL of ``blff_top``
   * - ``check-core-reset``, ``check-core-reset-bad``
     - ``tests/core_reset/blff_core_reset_tb.sv``
     - a core reset of 1.5 ns to 1 us, or a stopped reference, at every
       phase of a core-side access: the refused response within its edges,
       a normal end only in the last ``clk_reg`` cycle, ``STATUS`` bit 1
       set again and the next access performed. It fails on a port without
       the refusal in ``PORT_CROSS``, which hangs
     - RTL of ``blff_top``
   * - ``check-scan-harmonic``, ``check-scan-top``
     - ``scripts/scan_chains.py``, ``tests/scan/blff_scan_tb.sv``
     - a pattern through every chain of a level, out after the chain length
     - placed netlist of the level
   * - ``check-utilization``
     - ``scripts/check_top_utilization.tcl``
     - the top's utilization at the floorplan against 46%
     - top floorplan DEF
   * - ``harmonic-check-bad``
     - ``tests/utilization/make_floorplan_copy.tcl``,
       ``scripts/check_partition_layout.tcl``
     - the partition's layout check fails on floorplan copies at 50.01% and
       46.99% and passes their utilization at 49.99% and 47.01%
     - partition floorplan and placed DEF
   * - ``check-flat-timing``
     - ``scripts/flat_timing.tcl``, ``scripts/flat_design.tcl``
     - setup at ss_100C_1v60 and hold at ss_100C_1v60 and ff_n40C_1v95, in
       ``func``, ``func_fast``, ``scan_shift`` and ``scan_capture``, across
       both levels
     - routed netlists and SPEF of the top and the partition
   * - ``check-clock-tree``
     - ``scripts/flat_clock_tree.tcl``
     - insertion and skew of ``clk_core`` from ``u_pll/clk_out`` to every
       flop and SRAM clock pin, the insertion to each partition's clock pin
       against the top's 3.0 ns share, and the forwarded clocks
     - routed netlists and SPEF of the top and the partition
   * - ``check-flat-kit``
     - ``scripts/extract_level.tcl``, then the two scripts above
     - ``check-flat-timing`` and ``check-clock-tree`` on both levels
       extracted with the kit's maximum and minimum RC rules, as sign-off
       extracts them
     - routed DEF of the top and the partition
   * - ``check-pll-layout``
     - ``scripts/check_pll_layout.tcl``
     - the whole PLL halo inside the die, no cell and no met1 to met4 shape
       in it, no core grid over the PLL, and ``VDD_PLL`` and ``VSS_PLL`` on
       met5 from the north edge
     - routed top DEF
   * - ``check-scan-capture``
     - ``scripts/prove_scan_capture.py``
     - with SCE at 1 every scan flop cell of the kit takes SCD whatever D
       is, and every scan flop's SCE reaches ``scan_en`` through buffers
       only
     - the kit's Liberty at three corners, routed top netlist
   * - ``check-capture-sdc``
     - ``scripts/check_capture_sdc.py``,
       ``tests/capture_sdc/make_bad_sdc.py``
     - in ``scan_capture`` the test clock alone at 50 ns, the case analysis
       of capture and no other, no exception between registers, every
       other data port at 20 ns on the test clock; fails on ``scan_en`` at
       1 in either level's constraints
     - capture constraints of both levels as the timer writes them, routed
       DEF of each level
   * - ``check-capture-bounds``
     - ``flow/top/capture_hold.tcl``, run twice
     - the capture repair keeps ``func``'s bounds when they are loaded, and
       its stage stops on a missed bound when they are not
     - shift-repaired top (``build/top/5_shift.odb``)
   * - ``check-spares``, ``check-spares-placed``
     - ``scripts/check_spares.py``
     - complete spare groups with tied inputs, open outputs and spare flops
       in the scan chains, each spare flop below a spare clock gate held on
       its tie, and a complete group near every cell of the function
     - routed or placed DEF of each level
   * - ``sram-read-times``
     - ``scripts/sram_read_times.tcl``, ``scripts/sram_read_table.py``
     - every read port of the five SRAMs reaches its registers, with the
       latest read time at which each path holds, in ``func_fast`` and
       ``func`` (a report, not judged)
     - routed netlists of both levels, extracted afresh
   * - ``ir-drop``, ``ir-drop-fast``
     - ``scripts/ir_drop.tcl``
     - static drop of every supply net of both levels at the power of the
       75 MHz or the 100 MHz breakdown (a report, not judged)
     - routed DEF of each level, the breakdown's instance reports
   * - ``check-view-gate-area``, ``check-view-gate-area-bad``
     - ``scripts/check_view_gate_area.py``
     - each input pin of the partition's abstract states, as its largest
       ``ANTENNAGATEAREA``, the gate area of the cell pins on its net in the
       partition's layout by the platform's cell LEF, within 0.001 um2;
       a diode adds none (Antenna gate areas, below)
     - the partition's abstract and the DEF of its view stage
   * - ``check-lef-antenna``, ``check-lef-antenna-bad``
     - ``scripts/lef_antenna.py --check``
     - every signal input pin of the SRAM's run-time LEF copy, the PLL's
       LEF and the partition's abstract states an ``ANTENNAGATEAREA``
     - the LEFs that the top's flow and sign-off read

Run them all with ``make checks``, or one at a time by its target.
``make checks`` runs the table's targets but five: ``check-spares-placed``,
which CI runs on the placed levels, ``ir-drop`` and ``ir-drop-fast``,
which need a power breakdown first (Reports of the 100 MHz grade), and
``check-window-256``, ``check-seq-status`` and ``check-core-reset`` with
their bad inputs, which CI runs. Of the two antenna gate area checks it runs
the good inputs, and CI runs both.
``make signoff`` runs ``make -k checks`` and then ``make -k checks-256``
once the three levels are signed off (The derivative, below). The targets that hold the testbench and the RTL to earlier releases
in CI, ``make bench-ratio-misses``, ``make equiv-release-1-4``, ``make
equiv-release-1-6`` and ``make equiv-release-1-7``, are described in
:doc:`verification`. The
netlist checks depend on the flow's outputs, so make builds those first when
they are out of date. The routed checks have no such prerequisites, because
their inputs come at the end of both flows, except the two capture checks,
which depend on the constraint views of the routed levels and on the
shift-repaired top, and which make builds first like the netlists. The
routed checks read the files that the
flows leave in ``build/top/final`` and ``build/harmonic/final`` and fail when
one is missing, so build both levels first. Logs are written under
``build/checks``, and a routed check that runs longer than 15 minutes is
stopped and fails.

Antenna gate areas
------------------

The top's antenna check knows the gates behind a macro's pin only from the
macro's LEF. A pin that states no gate area leaves its net unmeasured, and
one that states too much lets a net pass whose metal is too long for its
real gates. The partition's abstract is written from its layout's DEF with
the platform's technology and cell LEF, which sign-off reads; the kit's
cell LEF gives the antenna diode's pin a gate area equal to its diffusion,
and an abstract written with it states every input's diode as gate.
``make check-view-gate-area`` sums, for each input pin, the
``ANTENNAGATEAREA`` of the cell pins on its net in the DEF and compares the
sum with the largest value the abstract states. A pin missing from the
layout, a net that names an unknown instance, a master or pin missing from
the cell LEF, or an abstract with no input pin fails it.
``make check-view-gate-area-bad`` writes the abstract from the stage's
database, whose cells came from the kit's cell LEF, and passes only when
the check fails on all 128 inputs, ``sched_bp_data[12]`` among them with
0.6312 um2 stated and 0.1965 um2 of gates.

The kit's SRAM LEF and the PLL's data sheet state no gate area. The tops
read a run-time copy of the SRAM's LEF (``build/top/kit``) in which
``scripts/lef_antenna.py`` gives each signal input pin 0.06 um2, and
sign-off's ``[[macro]]`` entry names that copy. The PLL's LEF states the
same value on its inputs. ``make check-lef-antenna`` fails when any signal
input pin of these LEFs or of the partition's abstract has no gate area, and
``make check-lef-antenna-bad`` passes only when the check fails on the
kit's SRAM LEF. ``make handoff`` runs the same check on the hand-off's LEFs
of both levels. The cell LEF's input pins without a gate area are the
diodes' and the decap cells' body pins, which have no gate.

The derivative
--------------

The derivative with 256-word schedules (``blff_top_256``) is checked by the
same targets, each with ``-256`` appended (``make checks-256``, ``make
power-breakdown-256``, ``make handoff-256``). Such a target runs the base's
target with ``TOP_LEVEL=blff_top_256``, so that the flow gives the
derivative's build folder and SRAM, and the checks read the derivative's
design description, limits, settings and sign-off report. Every folder that
a check writes carries the suffix ``_256``, so you can run the checks of both
tops side by side. The partition is the one build in ``build/harmonic``, and
its checks run again into each top's folders.

.. list-table::
   :header-rows: 1

   * - Item
     - ``blff_top``
     - ``blff_top_256``
   * - routed and placed top read
     - ``build/top``
     - ``build/top_256``
   * - SRAM macro
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - layout settings read by the check scripts
     - ``flow/top/settings.tcl``
     - ``flow/top/settings_256.tcl``
   * - check logs and reports
     - ``build/checks``
     - ``build/checks_256``
   * - power breakdown at 75 and at 100 MHz
     - ``build/power``, ``build/power_fast``
     - ``build/power_256``, ``build/power_fast_256``
   * - sign-off report and goals that the power breakdown shows
     - ``build/signoff/blff_top``, ``signoff/blff_top.toml``
     - ``build/signoff/blff_top_256``, ``signoff/blff_top_256.toml``
   * - fixed macro figures of the power breakdown and the IR drop
     - ``signoff/blff_top.limits.toml``
     - ``signoff/blff_top_256.limits.toml``
   * - testbench cases of the power workload
     - ``tests/cases``
     - ``tests/cases_256``
   * - spare gate trial
     - ``build/spare_gate_trial``
     - ``build/spare_gate_trial_256``
   * - hand-off
     - ``build/handoff``
     - ``build/handoff_256``

A target of the derivative stops before it runs when the flow does not give
``build/top_256``, the 32x256 SRAM and ``designs/blff_top_256.json`` for
``TOP_LEVEL=blff_top_256``, so that it never reads the base's layout or
sources.

The derivative's top module is named ``blff_top``, as the base's is, so that
the locked testbench instantiates it unchanged, and so are its GDS top cell,
LEF macro, Liberty cell and SPEF design. Its hand-off therefore holds
``blff_top/blff_top_256_notes.rst``, which says so.
``scripts/handoff_notes.py`` reads the design name in the GDS (its top
cell), in both netlists, the LEF, the three Liberty files and both SPEF
files, and writes the notes only when each of them names ``blff_top`` alone.
``make handoff-notes-bad-256`` gives the script a copy of the LEF whose macro
is renamed, and passes only when the script fails on it and writes no notes.

CI runs the derivative's register count, SRAM pin check, four-state reset
run and placed spare check (``check-registers-256``, ``check-sram-pins-256``,
``check-reset-x-256`` and ``check-spares-placed-256``) beside the base's. The
bad inputs of those checks test the scripts, which are the same at both
levels, so CI runs them on the base alone.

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

The summer's clip counter and flags (``u_summer.clip_count``, ``clip_high``
and ``clip_low``) take the summed word but do not lie on the drive path. The
script takes them as side registers
(``--side-register '^u_summer\.clip_(count|high|low)$'``). They are left out
of the stages and traced forward on their own, and the run fails if one
reaches an end bit. Without the option the trace follows them through the
status read path into the register port and stops on a loop, which counts
as a failure. To count a routed netlist, add ``--held-pin SCD --held-pin
SCE``, so that the trace does not enter a flop through its scan pins and the
chain links do not count as stages.

The filter and decimator are not counted. The count into a partition ends at
the demodulator's output register ``u_demod.demod_i`` and ``demod_q``, which
is the CIC input register that the first integrator reads, so that the
demodulated value enters the filter in cycle *n* + 5. The count out of a
partition starts behind the registers that the rotator reads: the vector
and gain, held as ``u_frame_mac.vector_sum``, ``vector_q``, ``gain_i`` and
``gain_sum``, and the cross term ``u_frame_mac.cross_q``, the rotator's
product k2 that the frame MAC forms on its own multiplier and writes with
the vector. These are the last registers outside the filter's loops on
either side.

.. list-table::
   :header-rows: 1

   * - Stretch
     - Registers
   * - ``adc_data`` to each partition's ``smp_data`` (top)
     - 2: ``adc_data_q``, ``smp_data``
   * - ``smp_data`` to the CIC input register (partition)
     - 3: ``sample``, ``u_demod.sample_used``, ``u_demod.demod_*``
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

Port 0 of each SRAM must come from its own station, each pin from the
matching bit of the station's request or enable register (``addr0`` from
``request_address``, ``din0`` from ``request_data``, ``web0`` from
``request_write``, ``csb0`` from ``sram_en``), and port 1 from the
sequencer. The script also traces the reset pins of both flops of every
station's and the summer's reset synchronizer: through buffers or inverter
pairs they must reach one cell that passes ``u_core_reset_sync.stage2``
while ``test_mode`` is low, so that one synchronizer decides whether the
core resets. It failed on the old two-ring netlist, on a netlist with two
address bits swapped, and on the netlist before that reset rule, whose
synchronizers took the asynchronous reset.

Each macro's clock pins are gated from release 1.6 on. Through buffers,
``clk0`` and ``clk1`` must each reach the output of a clock gate whose
enable comes from the same flop as the port's select (``csb0`` or
``csb1``), which carries its complement. The gate's test enable must be the
``scan_en`` port, and its clock must be the clock of that flop. A pin
reached through an inverter fails, as does any other driver. ``make
check-sram-pins-bad`` writes three copies of the synthesized top and passes
only when the check fails on each for its own reason: ``clk1`` of
``u_sram_gain2`` on the free-running core clock, as release 1.5 wired it,
port 0's gate of ``u_sram_gain2`` opened by the sequencer's ``bp_read_en``,
and the test enable of port 1's gate of ``u_sram_freq`` tied low.

Scan capture
------------

In ``scan_shift`` the constraints hold ``scan_en`` at 1, but the kit's scan
flops carry setup and hold arcs at D with no condition on SCE, so those arcs
stay timed although the flop takes SCD. The hold checks at D are therefore
taken out of ``scan_shift`` in ``constraints/blff_top.sdc``, and this script
proves the basis of that exception. For each ``sdf*`` cell in the ss, tt and
ff Liberty it builds the cell's next-state function and has the formal
checker prove that, with SCE at 1 and the resets inactive, the next state
equals SCD for every D, with a cover that the state can change at all. It
then traces the SCE pin of every scan flop in the routed top netlist back to
``scan_en`` through buffers and inverter pairs only. It failed on a cell
whose next state leaks D and on a netlist whose SCE passes an AND gate
(``tests/scan_capture``).

Capture constraints
-------------------

The capture cycle (``scan_capture``, :doc:`integration`, Test) is timed only
as well as its constraints state it, and sign-off does not judge their
content as such. With ``scan_en`` left at 1 in the partition's capture
constraints, which makes the mode a second shift, every sign-off check of
the partition still passed (``sdc``, ``constrained``, ``exceptions``,
``slack`` and ``crossings``). At the top the same slip failed only
``crossings``, because sign-off then took the mode as a shift mode, did not
search it, and found nothing for the lock synchronizer's entry in
``scan_capture`` to match (``runs/release_1_3.rst``). This check is not
``check-scan-capture`` above, which serves ``scan_shift``.

``scripts/check_capture_sdc.py`` reads the capture constraints of one level
as the timer writes them after the clock tree
(``build/top/views/blff_top_scan_capture.sdc`` and
``build/harmonic/views/blff_harmonic_scan_capture.sdc``, the files of the
hand-off) and that level's routed DEF for its ports. Every command of the
file must be one it knows, and an unknown command or an unreadable line
fails. The file passes when all of the following hold.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - clocks
     - ``clk_scan`` is the only clock, at 50 ns on ``test_clk`` at the top
       and on ``clk`` in the partition, and every generated clock has it as
       master
   * - case analysis
     - ``test_mode`` is 1, ``scan_en`` 0, and ``core_rst_n`` and
       ``reg_rst_n`` 1 at the top or ``rst_n`` 1 in the partition, and no
       other port is held
   * - exceptions
     - no false path, multicycle path, clock group, disabled arc, minimum
       delay or sense, and a maximum delay only from ``u_pll/locked``
   * - budgets
     - every other data port has a maximum delay of at least 20 ns and a
       minimum delay, both on ``clk_scan``, apart from ``reg_clk``,
       ``pll_ref_clk`` and the forwarded clocks at the top

``make check-capture-sdc`` checks both levels and then its bad inputs.
``tests/capture_sdc/make_bad_sdc.py`` copies each level's constraint file
with the line that holds ``scan_en`` low in ``scan_capture`` set to 1, and
fails unless exactly one line changes. The timer writes each copy in a
folder of its own under ``build/checks/capture_sdc`` from the routed
database, as for the hand-off, and the target passes only when the check
fails on both with ``case analysis: scan_en is 1, capture needs 0``. In run
``release_1_3`` both levels pass (161 ports at the top, 151 in the
partition) and both bad inputs fail on that line.

Capture repair and func bounds
------------------------------

The capture stages of the top repair hold with ``func`` loaded beside
``scan_capture`` and stop when a ``func`` bound is missed (:doc:`floorplan`,
Capture cycle). On the real crossings the repair added at most 0.80 ns
against a bound of 10 ns (run ``release_1_3``), so neither the loaded bounds
nor the stop is exercised there. ``make check-capture-bounds`` therefore sets a hold target
that a crossing can only meet by breaking its bound. It runs
``flow/top/capture_hold.tcl`` twice on the shift-repaired top
(``build/top/5_shift.odb``, which make builds first when it is out of date),
each run in a folder of its own under ``build/checks/capture_bounds``, with
a 6 ns minimum delay in ``scan_capture`` from ``u_regs.hold_wdata[18]`` to
``u_regs.bp_last[3]`` (``CAPTURE_DEMO_MIN_DELAY``), the crossing of RL-1
with its 10 ns bound in ``func``. The first run loads the bounds, and the
second takes them out of the repair (``CAPTURE_FUNC_BOUNDS=0``, so that the
repair may break setup). The target passes only when the first run saves
its stage and the second stops on a missed ``func`` bound.

.. list-table::
   :header-rows: 1

   * - Run ``release_1_3``
     - With ``func``'s bounds
     - Without them
   * - delay cells added
     - 51
     - 62
   * - delay added on the crossing at ss_100C_1v60
     - 5.026 ns
     - 15.681 ns
   * - capture hold on the crossing at ff_n40C_1v95
     - −3.679 ns, left unmet
     - +0.166 ns
   * - ``func`` setup at ss_100C_1v60, worst
     - +0.109 ns
     - −12.273 ns, on the crossing
   * - stage
     - saved
     - stopped, two crossings into ``bp_last`` over their bound

With the bounds loaded the repair pads the crossing only as far as ``func``
allows and leaves the capture miss for sign-off to report, as the plain
stage would. Each run takes well under a minute.

Both capture checks run in ``make checks``, and so in ``make signoff``, but
not in CI, because they need the routed levels.

Four-state reset run
--------------------

``tests/reset_x/blff_reset_x_tb.sv`` is a small testbench of its own, written
from :doc:`interface`. It starts the simulator from an all-unknown state with
``core_rst_n`` and ``reg_rst_n`` low, the PLL model
(``views/pll/blff_pll_model.sv``), the kit's SRAM model and all three clocks
running. It releases ``reg_rst_n``, makes a core access that is refused, and
releases ``core_rst_n``. It then polls ``STATUS`` until the core is ready,
reads ``STATUS``, ``CTRL``, ``HARMONIC`` and ``DRIVE_STATUS``, writes and
reads back ``CTRL``, and runs 400 core cycles of valid samples without a
trigger. A last read of ``DRIVE_STATUS`` must still give 0, so an unknown
left in the clip counter or flags fails the run.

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

Drive status hold
-----------------

The top testbench's runs are far too short to clip 2^24 drive words, and it
may not set a value inside the design, so it never sees ``CLIP_COUNT`` at
its maximum. ``make check-drive-status`` runs the summer alone
(``rtl/blff_pkg.sv``, ``rtl/blff_reset_sync.sv``,
``rtl/blff_drive_summer.sv``) under ``tests/drive_status/blff_drive_status_tb.sv``
in the four-state simulator. The testbench puts four contributions of 16384
on the summer in every cycle, so every word clips above, and checks
``DRIVE_STATUS`` four times:

.. list-table::
   :header-rows: 1

   * - When
     - ``DRIVE_STATUS``
   * - after reset
     - 0
   * - after 16,777,315 clipped words
     - 0x01FF_FFFF, ``CLIP_COUNT`` held at 0xFF_FFFF with ``CLIP_HIGH``
   * - after a clear of ``CLIP_COUNT`` that meets a clipped word
     - 0x0100_0001
   * - 9 clipped words later
     - 0x0100_000A

The log is ``build/checks/drive_status/sim.log``. CI runs the check on
every landing, and ``make checks`` runs it too.

Release 1.1 ran the same testbench on its patched copy of the summer
(run ``eco_drive_saturation``, ``runs/eco_drive_saturation.rst``), and there
it failed on a copy of the summer that wraps instead of holding.
It passes on the RTL of this release and fails in the same way on a copy
of it that wraps (Results).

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

The top's four chains of its own (16 to 19) are stitched after its first
global placement, so its synthesized netlist has none. The top's run reads
``build/checks/netlists/blff_top_place.v`` instead, which
``scripts/write_top_netlist.tcl`` writes from the placed top's DEF without
taps, fill, decap and diodes. The partitions enter as the netlist in
``SCAN_PARTITION`` (the placed partition by default), and the chain tracer
follows chains 0 to 15 through them. For the routed levels, set
``SCAN_NETLIST_top=build/top/final/blff_top.v`` and
``SCAN_PARTITION=build/harmonic/final/blff_harmonic.v``.

Utilization
-----------

Utilization is taken at the floorplan as standard-cell area, taps included
and fill excluded (Floorplan). For the partition,
``scripts/check_partition_layout.tcl`` in ``make harmonic-check`` already
computes it this way from the floorplan DEF, so no second script does it. It
divides the synthesized cells and taps by the core (259,178.6 um2) and fails
unless the result lies within 47.0% to 50.0%. The figure is compared
unrounded, so 50.01% fails although it prints as 50.0% at one decimal.

``make harmonic-check-bad`` shows both edges of the band.
``tests/utilization/make_floorplan_copy.tcl`` writes copies of the
partition's floorplan DEF at a given utilization. It removes cells of the
function until the area is at or below the figure, then adds unplaced taps
up to it, so each copy lies within one tap's area (0.0005 points) below its
figure. The target runs the layout check on copies at 50.01%, 46.99%, 49.99%
and 47.01%, with ``CHECK_FLOORPLAN_DEF`` pointing at each, and passes only
when the first two fail the utilization and the other two pass it. For the top,
``scripts/check_top_utilization.tcl`` adds the area of the top's own cells,
taps, SRAMs and PLL and divides it by the core less the partitions'
outlines. It compares the result with 46% within 2 points. Fill and decap
cells are left out. The top's layout check reads the placed DEF instead, in
which repair has added cells, so its figure is higher.

Flat timing
-----------

Each level is signed off on its own, and the top sees a partition only
through its timing view. ``scripts/flat_timing.tcl`` times the paths that
cross the boundary on the real cells and wires of both sides. It reads the
routed netlist of the top and of the partition, links the top with the four
copies as hierarchical instances, and reads the top's SPEF and the
partition's SPEF once for each copy, by its instance path. The partition's
timing views are never read. The libraries are the kit's ss_100C_1v60 and
ff_n40C_1v95 cells, the SRAM's typical view at both corners and the PLL's
view of each corner.

The constraints are the top's, read once for the mode in ``MODE`` with the
built tree's clock arrivals, so that the port budgets count from the mean
arrival at the port registers. They carry the 5% derates, 10% on the SRAMs,
and the uncertainty of the specification (0.4 ns setup, 0.05 ns hold).
``make check-flat-timing`` runs ``func``, ``func_fast``, ``scan_shift`` and
``scan_capture`` in a session each, and ``check-flat-timing-MODE`` runs one
of them. ``func_fast``, the mode of the 100 MHz grade from release 1.7, uses
the constraints of ``func`` with ``clk_core`` at 10.0 ns, so
``check-flat-timing-func_fast`` holds the paths that cross the boundary to
the 10 ns period.

Every driver whose net has a load must carry parasitics from one of the two
SPEF files, and a net that crosses the boundary needs both. A driver with
none fails the run. An output with no load, such as the spare pin of a tie
cell, is left out and counted. The run passes when the worst setup slack at
ss_100C_1v60 and the worst hold slack at both corners are not negative, and
it fails when a corner has no constrained path at all. The 20 worst paths of
each check are written to ``build/checks/flat/MODE_KIND_CORNER.rpt``.

By default the flat checks read the SPEF that each flow writes for both
corners, the top's extracted with the kit's maximum RC rules and the
partition's with the router's own rules. The sign-off command extracts afresh
with the kit's maximum RC rules at the slow corner and its minimum RC rules
at the fast one. To time the flat design the same way, give make
``FLAT_RC=kit``. The target ``flat-spef`` then extracts both routed levels
from their final DEF with ``scripts/extract_level.tcl`` into
``build/checks/flat/spef``, and the flat checks read those files by corner.
The hand-off's flat timing and clock tree read the same extraction.

``scripts/extract_level.tcl`` runs OpenROAD's extractor, for which the kit's
rules are written, and takes each via's resistance from the kit's technology
LEF, because the platform's technology LEF that both levels are routed with
gives none. Its SPEF equal sign-off's own, net for net. The flows' SPEF come
from the router's extractor, which counts the vias as shorts and reads about
13% more wire capacitance from the same rules. The default check therefore
reads the partition's worst paths slower than sign-off does (0.11 ns on
``u_frame_mac.vector_q`` to ``u_rotator.scaled_i``) and the clock skew
smaller (run ``flat_gap``).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``FLAT_TOP_NETLIST``, ``FLAT_TOP_SPEF``
     - ``build/top/final/blff_top.v``, ``.spef``
   * - ``FLAT_PARTITION_NETLIST``, ``FLAT_PARTITION_SPEF``
     - ``build/harmonic/final/blff_harmonic.v``, ``.spef``
   * - ``FLAT_TOP_SPEF_CORNER``, ``FLAT_PARTITION_SPEF_CORNER``
     - unset, a SPEF for one corner alone, as in
       ``FLAT_TOP_SPEF_ss_100C_1v60``
   * - ``FLAT_REPORTS``
     - ``build/checks/flat``

On the routed levels of run ``release_1_3`` the three modes read as follows
with the default SPEF files.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss_100C_1v60
     - Hold at ss_100C_1v60
     - Hold at ff_n40C_1v95
   * - ``func``
     - +0.650 ns
     - +0.391 ns
     - +0.121 ns
   * - ``scan_shift``
     - +7.413 ns
     - +0.606 ns
     - +0.121 ns
   * - ``scan_capture``
     - +9.389 ns
     - +0.367 ns
     - +0.042 ns

In ``scan_capture`` the worst setup path is the 10 ns bound on the PLL's
lock output, and the worst hold path at both corners runs from a
``u_regs.reg_rdata`` register to its port (``reg_rdata[1]`` at
ff_n40C_1v95). The port's budget counts from the mean test clock arrival
over both domains and the partitions, and the ``clk_reg`` flops are clocked
early in that spread. The hand-off's flat timing, with the kit's minimum RC
at ff_n40C_1v95, reads +0.076 ns on that path.

On the routed levels of release 1.7 (partition DEF 6e6357a2f4a7, top DEF
a180ac799085, commit a751795, run ``release_1_7``) the four modes read as
follows with the default SPEF files.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at ss_100C_1v60
     - Hold at ss_100C_1v60
     - Hold at ff_n40C_1v95
   * - ``func``
     - +1.322 ns
     - +0.566 ns
     - +0.101 ns
   * - ``func_fast``
     - +0.148 ns
     - +0.566 ns
     - +0.101 ns
   * - ``scan_shift``
     - +7.721 ns
     - +0.220 ns
     - +0.091 ns
   * - ``scan_capture``
     - +9.380 ns
     - +0.220 ns
     - +0.070 ns

The worst ``func_fast`` setup path lies inside ``u_harm0``, from a filter
state of the frame MAC (``u_frame_mac.state[1][0][1]``) to the multiplier's
operand (``operand[23]``). In ``func`` the worst path is the register
port's read crossing from ``u_regs.hold_addr[0]`` to ``core_rdata[2]``,
which its 10 ns bound times alike in both modes. Hold reads the same in both
modes. The worst capture hold at
ff_n40C_1v95 is now the crossing from ``u_regs.hold_addr[5]`` to
``request_address[5]`` (:doc:`floorplan`, Capture cycle).

Clock insertion and skew
------------------------

``scripts/flat_clock_tree.tcl`` loads both levels in the same way at
ss_100C_1v60 in ``func`` and removes the derates, so that the figures are the
propagated arrivals of ``clk_core`` from the PLL's output pin
(:doc:`floorplan`, Clock tree). The sinks are the clock pins of every flop on
``clk_core`` in both levels and the ``clk0`` and ``clk1`` pins of the five
SRAMs, and only rising edges count. The run lists every arrival in
``build/checks/flat/clock_arrivals.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Kind
   * - Insertion, latest sink
     - 5.4 ns
     - limit
   * - Skew across both levels, latest less earliest sink
     - 0.8 ns
     - limit
   * - Skew inside each partition copy
     - 0.25 ns
     - share of the skew limit, fails the run
   * - Skew among the top's flops and SRAM pins
     - 0.40 ns
     - share of the skew limit, fails the run
   * - Insertion to each partition's ``clk`` pin
     - 3.0 ns
     - plan, reported as OK or OVER
   * - ``clk_out_west`` and ``clk_out_east`` at the pin, less the mean
       arrival at the port registers of their edge
     - ±0.5 ns
     - limit (:doc:`interface`, Converter clocks)

The port registers of the west edge are the flops that ``adc_data``,
``adc_valid`` and ``adc_cycle_start`` reach through logic alone, and those of
the east edge are the flops from which ``dac_data`` and ``dac_valid`` are
driven.

PLL halo and supply
-------------------

The top's layout check (``make top-check``) already holds the halo's
blockages on the placed top, and counts cells, rows and met1 to met4 supply
shapes inside the halo there. On the placed top no signal is routed yet, and
given the routed DEF the layout check stops with an error at the first
signal wire, because it asks the database for wire shapes in a way that its
Tcl interface does not offer.
``scripts/check_pll_layout.tcl`` reads the routed top's DEF
(``build/top/final/blff_top.def``, or ``CHECK_DEF``) and checks the PLL as
the hand-over needs it.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - halo inside the die
     - the PLL's outline widened by 20 um on every side lies within the die
   * - cells in the halo
     - no instance but the PLL overlaps the PLL's outline widened by 20 um
   * - met1 to met4 in the halo
     - no wire, via or patch of any net of the top on met1 to met4
       overlaps that area, the PLL included
   * - ``VDD`` and ``VSS`` over the PLL
     - no shape of the core grid, on any layer, overlaps the PLL
   * - pins of ``VDD_PLL`` and ``VSS_PLL``
     - every pin is on met5 at the north edge
   * - loads of ``VDD_PLL`` and ``VSS_PLL``
     - the net reaches the PLL's own supply pin and no other pin
   * - ``VDD_PLL`` and ``VSS_PLL`` on met5
     - the net's met5 shapes join every edge pin to the PLL's pin, and the
       net has no shape on another layer

The halo is the whole widened outline, never cut at the die edge, so a
PLL placed closer than 20 um to an edge fails the first check, and the other
checks search the whole halo. Routed wires are decoded segment by segment and widened by half their
layer's width. A via counts on both its layers with its whole extent, and a
patch with its own rectangle. Shapes inside the partitions and SRAMs are not
in the top's DEF and are not searched.

``make check-pll-layout-bad PLL_BAD_DEF=FILE`` runs the check on release
1.9's routed top, whose halo was cut at the die edge, and passes only when
the check fails on ``halo inside the die`` and on nothing else. The target
builds no layout and compares the first 12 hex digits of the file's SHA-256
with ``7040f685cac6`` (``f6ad6978dc6c`` for ``check-pll-layout-bad-256``), so
you route the top of commit ``6bf12a7`` in a checkout of its own and give its
``build/top/final/blff_top.def``. Without ``PLL_BAD_DEF``, or with another
file, the target fails. CI does not run it, since CI builds no routed layout
of release 1.9.

The static drop of the PLL rail needs no script of its own. The sign-off
command's ``ir`` check judges every supply net, ``VDD_PLL`` among them,
against the top's limit of 2%, which is also the PLL rail's limit, with the
PLL counted at 5.4 mW (3 mA at 1.8 V).

Reports of the 100 MHz grade
----------------------------

Sign-off judges power and static drop in ``func`` alone, at 75 MHz. Three
targets report the same figures at the 100 MHz grade on the same layouts,
together with the SRAM read time that the grade rests on. No limit is
applied to their figures, but each of them fails when an input, a path or a
figure is missing. ``sram-read-times`` is part of ``make checks``, and so of
``make signoff``. The power breakdown and the drop are not, and you run them
by hand.

``make power-breakdown-fast`` first runs ``make power-breakdown`` in
``build/power`` and then the same breakdown in ``build/power_fast`` with the
workload at ``+period_of=core +period_ns=10.0`` and the level reports in
``func_fast``. The workload case never writes ``PLL_CTRL``, so the testbench
cannot run it at divider 4 from the 25 MHz reference. With these settings
the reference runs at 30 ns and the PLL at its reset divider of 3, which
gives ``clk_core`` at 10.0 ns, while ``reg_clk`` stays at 40 ns, the grade's
4:1 ratio. The reference input buffer takes the rate of ``clk_ref`` in the
constraints (40 ns), so the breakdown counts it as the chip runs it. The
script reads the simulated ``clk_core`` period from the SAIF and stops when it
differs from the mode's by more than 1%. Every table of the 100 MHz breakdown
stands beside the 75 MHz one, and no sign-off report is read for it. While
no sign-off report of this build exists, give ``POWER_SIGNOFF_HARMONIC=`` and
``POWER_SIGNOFF_TOP=`` empty.

``make ir-drop`` and ``make ir-drop-fast`` analyse the static drop of
``VDD``, ``VSS``, ``VDD_PLL`` and ``VSS_PLL`` on the routed top and of
``VDD`` and ``VSS`` in the routed partition, from the breakdown in
``build/power`` or ``build/power_fast``, so run the breakdown first. Every
instance carries the power that the breakdown reported for it. Each SRAM
adds the limits' 5 mW, the PLL its 5.4 mW and each partition copy its own
run's power, as sign-off counts them, and the partition level takes
``u_harm0``. Each net is fed at its block pins, the sheet and via
resistances are the kit's, and the worst drop is read at the instance pins.
The run stops when the breakdown was made on another layout, when a cell of
the layout is missing from it or when the instances do not add up to its
total. Results are in ``build/checks/ir_drop/MODE/LEVEL/ir_drop.tsv``.

``make sram-read-times`` extracts both levels with the kit's maximum RC rules
(``make flat-spef``), reads them flat as the flat timing does and times every
read data pin of the five SRAMs at ss_100C_1v60, with the constraints'
derates. For each SRAM and port it gives the endpoints by unit, the worst
slack, the SRAM's clock-to-read-data delay on that path and the latest read
time after the falling edge at which the path still holds (that delay plus
the slack), also divided by the 10% derate on the SRAM's typical view. It
fails when a port has no timed path, when a read data pin starts none or
when a path is launched on the rising edge. The table is
``build/checks/sram_read/sram_read_times.rst``.

.. list-table:: Bad inputs
   :header-rows: 1

   * - Target
     - Bad input
     - Outcome
   * - ``power-breakdown-fast-bad``
     - the 100 MHz reports and SAIF taken as ``func``
     - FAIL, ``clk_core ran at 10.000 ns, where func times it at 13.333 ns``
   * - ``ir-drop-bad``
     - the 100 MHz top report without the summer's cells
     - FAIL, the first cell of ``u_summer`` is not in the report
   * - ``sram-read-times-bad``
     - the top's netlist with ``u_sram_gain2``'s ``dout1`` cut
     - FAIL, ``no timed path from u_sram_gain2.u_macro/dout1``

The figures of these targets on the layouts of run ``power_100mhz``, built
before the RTL changes of run ``rtl_10ns``, are in ``runs/power_100mhz.rst``.
On the signed-off layouts of release 1.7 (commit a751795, run
``release_1_7``) ``sram-read-times`` gives the least latest read before the
derate as 2.017 ns at 100 MHz (2.218 ns derated) and 3.532 ns at 75 MHz,
both on port 1 of ``u_sram_gain2`` into ``u_harm2``'s breakpoint registers.
The power and drop figures at 100 MHz have not been taken again on these
layouts.

Area breakdown
--------------

``scripts/area_breakdown.py`` splits the partition's cell area by unit and
by kind, on the synthesized netlist and on the routed layout, so that you
can see which units and which kinds of logic hold the area. It applies no
limit, but it fails when its table does not add up to the level's total.

A register or clock gate belongs to the unit in its name (the sine and
cosine tables are a row of their own, by their output registers
``u_sincos.table_sine`` and ``table_cosine``). A combinational cell belongs
to the unit that holds more than half of the registers and output ports
that it reaches first through logic, and otherwise to the shared row. Clock
buffers are followed through the clock gates to the registers they clock.
Spare cells, antenna diodes, taps and fill are rows of their own. Kinds are
registers and clock gates, products, adders and comparators, selects,
buffers and inverters, and other logic. Products are found as
partial-product arrays, which are cells that combine widely read signals,
joined by those signals, in which every multiplicand bit meets many
recoded rows and whose outputs feed sum cells. The product includes its
recode, compression and final adder. A separate column gives each cell's
area above the smallest drive of its family, and it overlaps the kinds.
The script prints its rules with every table.

The synthesized netlist is held to the ``area`` and ``cells`` lines of the
synthesis report to 0.1 um2, and the floorplan's core and taps give its
utilization and the area left at 50%. The routed netlist is read with the
routed DEF, whose every component must be a netlist cell, a tap, a fill, a
decap or an antenna diode. The table is held to the Liberty area of the
DEF's components to 0.1 um2 and, with the taps, to the design area that the
final timing step reports in whole um2. A cell without a Liberty area, a
component of another kind, a netlist cell that is not placed and a netlist
statement that the reader does not know all stop the run.

``make area-breakdown`` writes ``build/area/head_synthesis`` and
``build/area/head_routed`` (``.txt`` and ``.json``), and ``make
area-breakdown-synthesis`` the first alone. ``make area-release-1-6`` takes
release 1.6's RTL from its commit into ``build/area/release_1_6/src`` and
builds it with this checkout's synthesis script, constraints and partition
flow in ``build/area/release_1_6_func`` (13.333 ns) and
``build/area/release_1_6_func_fast`` (10 ns), one after the other, and
breaks both down. ``make area-tables`` runs all three and writes
``runs/area_breakdown_tables.rst``.

.. list-table:: Bad inputs of ``make area-breakdown-bad``
   :header-rows: 1

   * - Copy
     - Bad input
     - Outcome
   * - ``dropped_cell``
     - the synthesized netlist with its first ``nand2_1`` left out
     - FAIL, the table sums to 3.752 um2 less than the synthesis report,
       and the cell counts differ
   * - ``unparsed_line``
     - one wire declaration turned into a statement of no known form
     - FAIL, ``unparsed statement``
   * - ``no_area``
     - a copy of the Liberty without the area of that ``nand2_1``
     - FAIL, ``which has no area in the Liberty``

``tests/area/make_bad_inputs.py`` writes the copies into
``build/area/bad``, and the target passes only when each run fails with its
own message. CI runs ``area-breakdown-synthesis`` and ``area-breakdown-bad``,
which take about 10 s together.

Spare cells
-----------

Both levels carry groups of spare cells for later metal-only changes. A
group is placed as one block of fixed cells on the logic rows, and its cells
are named ``spare_gNN_CELL_I`` after the group number, the cell without the
library prefix and an index from 0 (``spare_g03_nand2_2_1``). Its tie cell
is ``spare_gNN_tie``. The spare flops of a region of groups hang below a
spare clock gate, an ``sdlclkp_2`` named ``spare_gate_REGION_CLOCK``
(``spare_gate_west_reg``), whose GATE stays on a group's tie-low until a
metal-only change uses one of its flops. A region that is split along its
length has a gate for each part (``spare_gate_east_north_core``).

.. list-table::
   :header-rows: 1

   * - Cells of one group
     - Count
     - Pins
   * - ``sdfrtp_1``
     - 2
     - D on a tie net, RESET_B on the tie's HI net, SCE on the scan enable
       tree, CLK below its region's spare clock gate, SCD and Q in a scan
       chain
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
     - every input on a tie net, output open
   * - ``and2_2``, ``or2_2``, ``xor2_1``, ``mux2_2``, ``a21oi_2``,
       ``o21ai_2``, ``buf_4``
     - 1 each
     - every input on a tie net, output open
   * - ``conb_1``
     - 1
     - HI and LO drive the group's own tie nets

``scripts/check_spares.py`` reads one level's DEF and the platform's cell
LEF (``platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef`` under
``FLOW_HOME``) for pin directions and cell sizes. At the top it also reads
the LEF of the SRAM, the PLL and the partition, which are blocks there. A
missing file, a DEF without its components, pins or nets, a section that
holds fewer statements than it declares, a statement it cannot read, a
master found in no LEF, a level without any spare cell and a spare that is
not placed each stop the check with a FAIL line.

The check also reads the region table that the spare stage of the same
build writes (``--regions``, ``build/harmonic/reports/spare_regions.txt``
and ``build/top/reports/spare_regions.txt``). The stage takes each group's
region from the region rules of ``flow/harmonic/spares.tcl`` or
``flow/top/spares.tcl`` and its clock domain from its nearest register, and
wires the flops to their gates from the same result, so the check holds the
layout to the rules that built it rather than to a second copy of them. A
``group`` line gives a group, the place of its tie cell in database units,
its region, its clock domain and its spare clock gate. A ``domain`` line
gives a clock domain and the pin that drives its free clock (the clock mux
output at the top, the ``clk`` port in the partition). A missing table, a
line that cannot be read, a group listed twice, a group whose domain has no
``domain`` line and a gate listed with two regions or domains each stop the
check.

.. list-table::
   :header-rows: 1

   * - Level
     - Regions
     - Spare clock gates
     - Clock domains
   * - partition
     - ``core``
     - ``spare_gate_core_clk``
     - ``clk`` on port ``clk``
   * - top
     - ``west``, ``north_strip``, ``north_channel``, ``south_channel``,
       ``south_gaps``, ``south_strip`` (three parts), ``east`` (two parts)
     - one for each region or part of ``core``, and
       ``spare_gate_west_reg`` for ``reg``
     - ``core`` on ``u_core_clock_mux.u_cell/X``, ``reg`` on
       ``u_reg_clock_mux.u_cell/X``

The top's rules also name ``north_gaps`` and ``center_channel``, which get
a gate only when the cover puts a group there.

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - groups
     - every group holds the whole mix and its tie cell, every ``spare_``
       name belongs to a group and carries the master that its name gives,
       and the level has at least the expected number of complete groups
   * - tied inputs
     - each input of a spare gate, and D and RESET_B of a spare flop, is on
       a net driven by HI or LO of its own group's tie cell, RESET_B on HI
   * - tie nets
     - the tie cell's nets reach spare cells of its own group only, and the
       GATE pins of spare clock gates
   * - open outputs
     - each output of a spare gate has no net, or a net with no other pin,
       and no net has a spare among two drivers
   * - scan enable
     - SCE reaches the ``scan_en`` port through buffers and an even number
       of inverters
   * - spare gates
     - each spare clock gate has GATE on HI or LO of a group's tie cell,
       SCE on the ``scan_en`` port as above, and CLK on a free clock, which
       is the clock port or a clock mux that also clocks registers of the
       function, never a clock gate. Its GCLK reaches spare flops' clock
       pins alone, at least one. GATE is on LO, and after a metal-only
       change on HI where a used flop hangs below the gate.
   * - flop clocks
     - CLK reaches, through buffers and an even number of inverters, the
       GCLK of a spare clock gate
   * - region table
     - the table lists every group and every spare clock gate of the DEF
       and nothing else, with each tie cell where the DEF places it
   * - regions
     - every spare flop hangs below the gate that the table gives its
       group, which is its own region's gate, or its part's in a split
       region
   * - clock domains
     - each spare clock gate's CLK reaches the free clock of exactly the
       domain of the groups whose flops hang below it, so that a gate on
       ``clk_core``'s free clock feeds no ``clk_reg`` spare flop and the
       other way round
   * - scan chain
     - SCD comes from a scan flop's Q, a ``scan_in`` port or a partition's
       ``scan_out`` pin, and Q reaches exactly one scan flop's SCD, a
       ``scan_out`` port or a partition's ``scan_in`` pin and nothing else
   * - distance
     - no cell of the function lies farther than the level's limit from the
       nearest complete group

Tie nets are found by their driver, because the router can rename nets.
Chains are followed through buffers, delay cells and inverters, since hold
repair can add them between two flops. Antenna diodes are ignored wherever
pins are counted.

The distance is taken from the center of a cell to the center of a complete
group, which is the middle of the bounding box of its 16 cells, and is the
sum of the x and y distances. Every placed standard cell of the level counts
as a cell of the function, except the cells below.

- spare cells and tie cells (``conb_1``)
- taps, fill, decap and antenna diodes
- buffers and delay cells (``buf``, ``bufbuf``, ``clkbuf``, ``dlygate``,
  ``clkdlybuf``, ``dlymetal``)
- the buffers and inverters between a clock root and any clock pin, which
  form the clock tree
- inverters in chains of buffers and inverters, which are inverters driven
  by a buffer or an inverter or whose every load is one, because the timing
  repair inserts them as repeaters
- blocks (SRAMs, the PLL and, at the top, the partitions)

Clock gates and clock muxes count, since they are cells of the function.
Because the partitions are blocks at the top, the top measures its own logic
only. A cell that is not placed stops the check.

.. list-table::
   :header-rows: 1

   * - Level
     - Largest distance
     - Complete groups, at least
   * - partition
     - 150 um
     - 12
   * - top
     - 250 um
     - 24

On the routed levels of release 1.7 (run ``release_1_7``) the check finds
17 complete groups in the partition, with the farthest cell of the function
132.7 um from a group, and 53 at the top, with the farthest 242.8 um from
one. The partition's one spare clock gate holds 34 flops and the top's 11
gates hold 106, every gate on LO. The spare cells take 1.69% of the
partition's standard-cell area and 4.75% of the top's (:doc:`floorplan`,
Spare cells, gives the groups' places). Release 1.6 read 16 groups and
129.2 um, and 54 groups and 238.4 um.

The script lists the groups with their cell count, center, extent and
whether they are complete. It then prints a PASS or FAIL line for the groups
and for the distance, with the worst cell and its nearest group, and a FAIL
line for every failure under the name of its check, or one PASS line for the
pins when none fails, and one PASS line for the regions and clock domains
when none of their rows fails. Each spare clock gate is listed with its tie
output, its flops, the used ones among them, the tree cells between GCLK and
the flops, its region, the domain of its clock root and the root. It ends
with ``spare cells: PASS`` or ``spare cells: FAIL``. Its FIGURE lines give
the complete groups, the spare clock gates, the regions and clock domains
of the table, the gates on HI and the tree cells below them, the spare
cells by kind, their area in um2 and as a share of the level's
standard-cell area (taps and diodes included, fill and decap left out), and
the largest distance.

``make check-spares`` reads ``build/harmonic/final/blff_harmonic.def`` and
``build/top/final/blff_top.def`` and builds nothing, as the other routed
checks do. ``make check-spares-placed`` reads the placed levels
(``build/harmonic/6_place.def`` and ``build/top/3_place.def``) and builds
them first when they are out of date. Each level also has targets of its
own, such as ``check-spares-routed-top`` or ``check-spares-placed-harmonic``,
so that ``make -k`` checks the second level when the first fails. To check
another DEF, set
``SPARES_ROUTED_harmonic``, ``SPARES_ROUTED_top``, ``SPARES_PLACED_harmonic``
or ``SPARES_PLACED_top``, and set ``SPARES_REGIONS_harmonic`` or
``SPARES_REGIONS_top`` to the region table of the build that made it. A
layout built before the spare stage wrote this table cannot be checked, and
the check fails on the missing file. Logs are written to
``build/checks/spares``.

``make check-spares-bad`` shows the check failing. It first checks the
placed partition, which must pass. ``tests/spares/make_bad_inputs.py`` then
writes the copies below into ``build/checks/spares/bad_harmonic``, and the
target passes only when each fails or passes as the table says. The removed
group's flops leave a gap in their chain, which the check reports too when
the flop that follows is a spare, and the group is then missing from the
DEF but not from the region table.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Expected
   * - ``group_removed``
     - the group whose loss leaves some cell farthest from the others is
       removed
     - FAIL on the distance
   * - ``input_floating``
     - the first input of a spare gate of the lowest group is taken off its
       tie net
     - FAIL on that input, which has no net
   * - ``flop_clock_free``
     - a spare flop's CLK is moved from its gate's GCLK to the free clock
       ahead of the gate
     - FAIL on the flop's clock
   * - ``used_flop_gate_low``
     - a spare flop's D is moved to a register's Q and the mapping names it,
       while its gate stays on the tie-low
     - FAIL on the gate, which must be on HI
   * - ``used_flop_gate_high``
     - as ``used_flop_gate_low``, with the gate moved to its tie's HI and
       named in the mapping
     - PASS

To make the bad inputs from another DEF, set ``SPARES_BAD_DEF`` to it and
``SPARES_BAD_LEVEL`` to its level (``top``, for the routed top).

The partition has one region and one domain, so the region rules are shown
failing on the top. ``make check-spares-bad`` first runs
``check-spares-bad-regions``, which checks the placed top (it must pass)
and then the copies below, written by
``tests/spares/make_bad_region_inputs.py`` into
``build/checks/spares/bad_regions_top``. To make them from another top DEF,
set ``SPARES_REGIONS_BAD_DEF`` to it and ``SPARES_REGIONS_top`` to its
region table.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Expected
   * - ``flop_neighbour_gate``
     - of the ``core`` spare flops, the one nearest to the gate of another
       region of its domain is moved onto that gate's GCLK
     - FAIL on the regions, naming the flop, the gate it hangs below and
       its own gate
   * - ``gate_other_domain``
     - the CLK of ``spare_gate_west_reg``, the gate of the domain with the
       fewest groups, is moved onto the free clock of ``core``
     - FAIL on the clock domains, naming the gate and its ``reg`` flops
   * - ``regions_stale``
     - the unedited DEF, checked with a copy of the table in which every
       tie cell stands one site (0.46 um) east, as a table of another
       layout would place it
     - FAIL on the region table

The check reads connectivity and places only. It does not simulate the
spare flops in their chains (the scan shift run does), nor does it check
that a spare flop shares the clock domain of the chain that it joins. The
regions and domains are those that the spare stage assigned, so a fault in
the region rules themselves, or a region that differs from the floorplan's
table of groups (:doc:`floorplan`, Spare cells), passes. A gate's GATE may
be on the tie of any group, not only of a group of its own region. It
finds groups by name, so a spare cell under another name is counted as a
cell of the function. An inverter of the function that the repair has put
behind a buffer is set aside as a repeater. A group's extent is printed but not bounded. Once a
metal-only change uses a spare cell, that cell no longer passes the pin
checks, so the check of such a layout reads the change's list of
connections (below).

Spare cells after a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/check_spares.py --used-mapping FILE`` reads the list of
connections of a metal-only change, whose lines are ``net NAME`` and
``connect INSTANCE PIN NET``. Every spare cell that a ``connect`` line names
is used. The script then checks the items below, in addition to the checks
above on every free spare.

- Every connection of the list stands in the DEF, and every new net exists.
  Names are compared without the DEF's backslash escapes.
- A used cell is no longer tied and open like a free one.
- An input of a used gate that the list does not name stays on its group's
  tie, and an output that it does not name stays open.
- A used flop keeps its clock, scan enable and chain place. Its Q may drive
  cells of the function, but it must still reach the next scan input.
- A tie net holds only its own group's spare inputs, or a pin that the list
  puts there.
- Every spare clock gate with a used flop below has GATE on its tie's HI,
  and every other spare clock gate stays on LO. The list moves a gate with
  a line such as ``connect spare_gate_east_south_core GATE spare_g23_one``.

The coverage that the free cells leave is reported and does not fail the
check, because a change must take cells from the groups nearest to it. For
each kind of cell the script gives the cell of the function farthest from a
group that still holds a free cell of that kind, and in the row ``set`` the
one farthest from a group that holds a free cell of every kind. A line starts
with ``OK`` within the level's limit and with ``OVER`` beyond it.
``--free-list FILE`` writes the spare cells that stay free, tie cells
included. ``tests/spares/make_bad_used_inputs.py`` writes two bad inputs
from a changed layout and its list: a free gate's input taken off its tie,
which must fail with ``tied inputs: ... has no net``, and a list that names
one more free gate, which must fail with ``used spares: ... is named in the
mapping but still tied``.

``make spare-gate-trial`` runs ``--used-mapping`` on a trial change of the
routed top and on a copy of it with the opened gate put back on its
tie-low (``tests/spares/make_gate_left_low.py``), which must fail on the
gate (:doc:`integration`, Opening a spare clock gate). No make target runs
``make_bad_used_inputs.py``, which was last run on the changed top of
release 1.4, at commit ``5eaf457``.

Results
-------

The figures below are those of the RTL freeze (run ``top_routed``), kept to
show what each check reads. Every one of these checks passes on release
1.0.1 (``runs/release_1_0_1.rst``), whose figures are on
:doc:`release_figures`. They come from one ``make -k checks`` run on the flows' outputs
of the same checkout, with the netlists and floorplans held as built
(``make -o``). The routed partition netlist
``build/harmonic/final/blff_harmonic.v`` was also run through the scan check
with ``SCAN_NETLIST_harmonic`` set. The routed checks come from
``make -k check-flat-timing check-clock-tree check-pll-layout`` on the routed
top of run ``top_routed`` and the routed partition, repeated for the flat timing with
``FLAT_RC=kit`` (``FLAT=build/checks/flat_kit``), and the top's scan check was run again
on both routed netlists with ``SCAN_NETLIST_top`` and ``SCAN_PARTITION`` set.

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
     - PASS
     - chains 16 to 19 of 347, 345, 344 and 99 flops, chains 0 to 15 as in
       the partition (7,387 flops in all), 3,033 bits compared, on the placed
       and on the routed netlists
   * - ``check-utilization``
     - PASS
     - 47.5% against 46% within 2 points
   * - partition utilization (``harmonic-check``)
     - PASS
     - 48.751% (126,352.4 um2 of 259,178.6 um2, 3,465 taps) against 47.0%
       to 50.0%, on release 1.8's floorplan (run ``rtl_area``); FAIL at
       52.161% (135,190.9 um2) on release 1.7's (run ``release_1_7``)
   * - ``check-flat-timing-func``
     - PASS
     - setup 0.361 ns at ss_100C_1v60 (SRAM read data), hold 0.311 ns at
       ss_100C_1v60 and 0.040 ns at ff_n40C_1v95 (``contrib_data`` into the
       summer's landing registers), every loaded driver annotated
   * - ``check-flat-timing-func`` with ``FLAT_RC=kit``
     - PASS
     - setup 0.096 ns at ss_100C_1v60 (SRAM read data into ``u_harm0``, an
       estimate on the SRAM's typical view), hold 0.314 ns at ss_100C_1v60
       and 0.026 ns at ff_n40C_1v95
   * - ``check-flat-timing-scan_shift``
     - FAIL
     - setup 7.122 ns, hold −3.574 ns at ss_100C_1v60 and −1.509 ns at
       ff_n40C_1v95
   * - ``check-clock-tree``
     - FAIL
     - insertion 6.103 ns at ``u_accum.frac_q[5]`` (limit 5.4 ns), skew
       0.731 ns across both levels (limit 0.8 ns) and 0.731 ns at the top
       (limit 0.25 ns), 0.103 ns in each partition, 3.818 to 4.123 ns to the
       partitions' ``clk`` pins (plan 3.0 ns), ``clk_out_west`` +0.160 ns
       and ``clk_out_east`` +0.333 ns
   * - ``check-pll-layout``
     - PASS
     - no cell and no met1 to met4 shape of 13,257 routed nets in the halo,
       no core grid over the PLL, each PLL supply one met5 strap from its
       north pin to the PLL's pin

The worst hold misses in ``scan_shift`` lie at the top, on the functional D
pins of the register port's core-side registers (``u_regs.table_wdata``,
``table_addr`` and the request synchronizer's first stage). Their drivers are ``clk_reg`` registers, whose tree reaches
them at about 2 ns, and in ``scan_shift`` both clock muxes pass
``test_clk``, so the crossing becomes one clock with the core tree's 6 to
8 ns on the capture side. The top's constraints leave ``scan_en`` free in
``scan_shift``, so these D pins are timed although shifting takes the scan
input. The clock misses lie at the top as well. Its trunk reaches the
partitions' clock pins 0.8 to 1.1 ns beyond the plan, and the top's own
flops and SRAM pins spread over 0.73 ns, from an SRAM clock pin at 5.372 ns
to the accumulator at 6.103 ns.

Each check was seen to fail on a bad input, made by editing a copy of a
netlist, floorplan, layout or SPEF under ``build/checks/bad``, or for the
drive status hold a copy of the summer's RTL. The two capture checks make
their own bad inputs on every run, in ``build/checks/capture_sdc`` and
``build/checks/capture_bounds``, and pass only when the check fails on them
(run ``release_1_3``).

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
   * - ``check-drive-status``
     - ``rtl/blff_drive_summer.sv`` of this release with the hold at
       0xFF_FFFF taken out of the counter's enable, so that it wraps
     - FAIL, 1 of 4 checks, ``DRIVE_STATUS`` reads 0x0100_0063 after
       16,777,315 clipped words where 0x01FF_FFFF is expected
   * - ``check-scan-harmonic``
     - the partition's reset synchronizer mux select tied to 0, so it is not
       bypassed in ``test_mode``
     - FAIL, 521 of 521 bits wrong
   * - ``check-utilization``
     - three copies of every tap added to the floorplan
     - FAIL at 50.1%
   * - partition utilization (``harmonic-check-bad``)
     - copies of release 1.7's floorplan at 50.01% and 46.99%, cells removed
       and taps added
     - FAIL at 50.010% and 46.990%, and the copies at 49.99% and 47.01% pass
       the utilization; release 1.7's band of 3 points passes the copy at
       50.01%
   * - ``check-scan-top``
     - the select of the top's core reset synchronizer mux tied to 1, so it
       is not bypassed in ``test_mode``
     - FAIL, 527 of 3,033 bits wrong
   * - ``check-flat-timing``
     - the partition's SPEF with the capacitance of one net on the worst path
       (``_00415_``, fanout 18) multiplied by 30
     - FAIL, setup −5.292 ns at ss_100C_1v60
   * - ``check-flat-timing``
     - the same net's parasitics taken out of the partition's SPEF
     - FAIL, 4 loaded drivers without parasitics, one in each copy
   * - ``check-clock-tree``
     - the resistance of the partition's leaf clock net ``clknet_leaf_0_clk``
       multiplied by 400
     - FAIL, skew 0.701 ns in each partition and 1.073 ns across both
       levels, which passes at 0.731 ns without the edit
   * - ``check-clock-tree``
     - a top SPEF that does not exist
     - FAIL, the run stops at the missing file
   * - ``check-clock-tree``
     - release 1.8's top SPEF (routed DEF ``7040f685cac6``) with the
       resistance of the trunk net ``clock_partition_west_net`` multiplied
       by 400
     - FAIL, 4.864 and 4.936 ns to ``u_harm0/clk`` and ``u_harm2/clk``
       against the 3.0 ns share, 7.691 ns of insertion, where the unedited
       SPEF gives 2.807 to 2.881 ns
   * - ``check-clock-tree``, ``sram-read-times``
     - the 32x256 SRAM's view given for release 1.8's top, which places the
       32x512
     - FAIL, the run stops: the SRAM master is not in the view read
   * - ``check-pll-layout``
     - the placed top's DEF with a buffer moved into the halo, a met3 wire
       and a met2 patch of two signal nets in it, a met5 ``VDD`` strap over
       the PLL and the ``VDD_PLL`` strap cut short of the PLL's pin
     - FAIL on the cells, the met1 to met4 shapes, ``VDD`` over the PLL and
       ``VDD_PLL`` on met5, which reaches the PLL pin no more
   * - ``check-pll-layout-bad``
     - release 1.9's routed ``blff_top`` (DEF ``7040f685cac6``), whose PLL
       stands 10.20 um from the west edge and 13.00 um from the north edge
     - FAIL on the halo alone, 9.80 um outside the west edge and 7.00 um
       outside the north edge, every other item passing (run ``pll_halo``)
   * - ``check-capture-sdc``
     - each level's constraints with ``scan_en`` held at 1 in
       ``scan_capture``, written by the timer
     - FAIL at both levels, ``case analysis: scan_en is 1, capture needs 0``
   * - ``check-capture-bounds``
     - a 6 ns hold target on ``u_regs.hold_wdata[18]`` to
       ``u_regs.bp_last[3]``, repaired without ``func``'s bounds
     - the stage stops, ``func`` setup −12.273 ns at ss_100C_1v60 on that
       crossing

Release 1.1 added ``DRIVE_STATUS`` to the routed top of release 1.0.1 by an
ECO and checked the changed top with targets of its own, which this release
no longer has. Those targets, their results and their bad inputs are
described in this document at commit ``44e49dd``, from which
``make signoff`` rebuilds and checks release 1.1.

Release 1.4 made the trigger an edge of ``adc_cycle_start`` by a metal-only
change of release 1.3's routed top, and checked the changed top with targets
of its own: the checks above on the patched sources and the changed layout
(``make checks-trigger-edge``), the spare check with the change's list of
connections, and the changed top's hand-off. The sources of this release
hold the change, so those targets are gone and the checks above cover the
edge trigger. The targets, their results and their bad inputs are
described in this document at commit ``5eaf457``, from which
``make signoff`` rebuilds and checks release 1.4.


Limits
------

The simulations run without timing, so they show connectivity and reset
behaviour but not hold or setup, which sign-off checks. The reset run covers
one reset sequence and no trigger, because the tables are not written and a
ramp would read unknown words by design. The register count reads the
synthesized netlists only, and takes the filter boundary from register names,
so a renamed register makes it fail rather than pass.
The drive status hold clips above only, so ``CLIP_COUNT`` is held at its
maximum by words clipped above and never by words clipped below, and it
reads the counter at the summer's pins, not through the register port.

The capture constraint check reads the commands that the timer wrote, not
the timing graph, so it does not see which paths a case analysis turns off.
The capture bounds check shows the stage stopping only with an artificial
hold target, since the real crossings need about 0.3 ns at ff_n40C_1v95 and
can't reach their 10 ns bound. It runs the stage on global routes, and the
routed stage's own check of the bounds is not run on a bad input.

By default the flat checks read one extraction of each level, the one that
its flow writes, at both corners: the partition's with the router's own
rules and the top's with the kit's maximum RC rules, so hold at
ff_n40C_1v95 is read on maximum RC. On the routed top of run ``top_routed``,
extracted then with the router's rules, that gave 0.265 ns more setup slack
than the kit's maximum RC rules, so run them with ``FLAT_RC=kit`` before you
compare them with sign-off. Neither extraction sees the coupling between the top's wires and
the partition's, because each level is extracted with the other as an
abstract or not at all. Paths from the SRAMs rest on their typical view
and are estimates. The partition's routed netlist leaves out its antenna diodes, whose
pins the SPEF still names, so their small input capacitance is missing from
the flat run. The clock figures count rising edges only, so the falling edge
on which an SRAM launches its read data is not in the skew. The forwarded
clocks are checked at ss_100C_1v60 alone.
