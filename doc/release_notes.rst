Release notes
=============

Haapsalu-BLFF is the multiharmonic beam-loading feedforward block of one LLRF
cavity controller. Every cycle of its 75 MHz core clock (100 MHz in the faster grade) it takes a 14-bit
wall-current sample, demodulates it at four harmonics of the revolution
frequency, each set by register from 1 to 15, filters and decimates each by
16, applies a gain interpolated from a ramp schedule, remodulates, and sums the
four contributions into one 16-bit drive word, 12 cycles after the sample.
Sine, cosine and the multipliers that take them are 18 bits wide. The block
is built in sky130 (sky130_fd_sc_hd) as one hard macro with five 512x32 SRAMs,
four copies of the hardened partition ``blff_harmonic`` and the analog team's
PLL as a black box. From release 1.9 a derivative, ``blff_top_256``, holds
256-word schedules in five 256x32 SRAMs. The function is specified in :doc:`specification` and
:doc:`interface`, and :doc:`integration` tells you how to place and connect
the block.

Every measured figure of ``blff_harmonic`` and ``blff_top`` is on
:doc:`release_figures`, which is generated from run ``release_1_11``. The
derivative's figures are in the run record of ``release_1_11``
(``runs/release_1_11.rst``). These notes quote
only the figures that explain a change, each with the run that made it.

Release 1.11
------------

Release 1.11 mends the antenna protection of the nets into the macros at
both tops, ``blff_top`` and ``blff_top_256``, and lays both out again from
their floorplans. The RTL is release 1.10's, and the partition's layout is
release 1.8's as signed off (routed DEF ``00ce20133fba``). Pins, clocks,
modes, dies and register map are unchanged.

Antenna rules at the macros' pins
   The top's antenna check knows the gates behind a macro's pin only from
   the macro's LEF. The partition's abstract was written from a database
   whose cells came from the kit's cell LEF, which gives the antenna
   diode's pin a gate area equal to its diffusion, so each input pin of the
   abstract stated its diode as gate, 1.4 to 3.7 times the real gate area.
   The kit's SRAM LEF and the PLL's LEF stated no gate area. A 369 um met5
   wire into ``u_harm2/sched_bp_data[12]`` broke the met5 side-area rule in
   release 1.10's GDS while the check passed. With the views of this
   release, sign-off's antenna check fails release 1.10's routed tops on 11
   and 20 nets, at that pin and at SRAM address and PLL pins (run
   ``antenna_gate_area``). The partition's abstract is now written from its
   layout with the platform's cell LEF, which sign-off reads, and states the
   gates alone. The tops and sign-off read a run-time copy of the SRAM's
   LEF with 0.06 um2 of gate on each input pin, and the PLL's LEF states
   the same. Both tops route with no antenna violation on these views, and
   the hand-off's LEFs of ``blff_top`` and the partition state a gate area
   on every input pin (:doc:`integration`, Hand-off views).
Layout
   The clock balance stage gives a clock cell whose loads see more than
   0.45 ns of slew on the routed wires a stronger master before it trims,
   since slew repair leaves clock nets alone: one pad of the derivative,
   ``clock_pad19423``, drove 0.534 ns after its wire took a detour. The ECO
   route stage repairs setup after every slew repair on the routed wires,
   since the slew repair's buffers lengthened the register port's read
   paths. The derivative's capture ECO holds ``reg_ack`` and
   ``reg_rdata[*]`` to 0.20 ns of hold against the top's reference, since
   flat timing, which counts from the mean arrival over both levels'
   flops, read 0.15 ns less there and missed by 0.007 ns in the first
   release run of this work (:doc:`floorplan`, Capture cycle).
Verification
   ``make check-view-gate-area`` holds each input pin of the partition's
   abstract to the gate area of the cells on its net in the layout, and
   fails on the abstract written the old way. ``make check-lef-antenna``
   fails on any macro LEF of the tops without a gate area on an input pin,
   and on the kit's SRAM LEF. Both run in CI (:doc:`checks`, Antenna gate
   areas).

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``bb86cc1``
gives SIGNOFF PASS at the three levels in all four modes, each held to its
record and to the release bars, and every own check of both tops passes
(run ``release_1_11``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blff_top``, 1.10 and 1.11
     - ``blff_top_256``, 1.10 and 1.11
   * - setup ``func``, ``func_fast`` at ss_100C_1v60
     - +1.099 and +0.649, +0.535 and +0.535 ns
     - +0.145 and +0.145, +0.164 and +0.151 ns
   * - hold, worst mode and corner
     - +0.051, +0.093 ns
     - +0.082, +0.091 ns
   * - power on the workload at 75 MHz
     - 63.175, 63.214 mW
     - 62.693, 62.669 mW
   * - IR drop at the top, sign-off
     - 0.220%, 0.219%
     - 0.202%, 0.200%

Known weaknesses of the release
   * The SRAMs' and the PLL's 0.06 um2 per input is a stand-in: neither
     LEF nor data sheet gives the real gate area. The antenna check of
     nets into them is right only while the real gates are at least that
     large.
   * No check of the project's measures antennas on the merged GDS with
     the metal and gates inside the partition and the SRAMs. Sign-off's
     check reads the macros' LEFs, and ``make check-view-gate-area`` holds
     only the partition's gate areas to its layout, not the partial metal
     areas that its abstract states.
   * ``blff_top``'s ``func_fast`` setup margin fell from +0.649 to
     +0.535 ns, and its ``func`` margin from +1.099 to +0.535 ns. Both now
     lie on the register port's read path from ``u_regs.hold_addr`` to
     ``u_regs.core_rdata`` under its 10 ns bound.
   * The derivative's clock balance leaves the middles of the core clock's
     branches 0.141 ns apart (release 1.10: 0.117 ns), since the mended
     pad's branch cannot be made later with its slew under the ceiling.
   * The derivative's flat ``func_fast`` setup on the router's extraction
     is +0.054 ns (release 1.10: +0.064 ns), on the same read paths, and
     its flat ``scan_capture`` hold +0.054 ns. The capture outputs' hold
     target of 0.20 ns rests on one measured gap of 0.15 ns between the
     top's session and flat timing, and ``blff_top`` has none, since its
     flat hold reads +0.110 ns.
   * The weaknesses of release 1.10 remain.

Release 1.10
------------

Release 1.10 mends three faults of release 1.9 at both tops, ``blff_top`` and
``blff_top_256``, and lays both out again. The partition is release 1.8's as
signed off (routed DEF ``00ce20133fba``). Pins, clocks, modes, dies and
register map are unchanged.

Core reset during a register access
   In release 1.9 the core reset cleared the ready flag's synchronizer in
   the register port, whose output went straight into the handshake's
   state, ``reg_ack``, ``refused`` and ``xfer_req``. A reset near a
   ``clk_reg`` edge could split them, and the port could then hang with
   ``reg_ack`` low, or keep ``STATUS`` bit 1 low until ``reg_rst_n``. One
   ``clk_reg`` flop that the core reset leaves alone now takes the flag for
   every register that reads it. A core reset during a core-side access
   still ends it with the refused response, with ``reg_ack`` at the second
   ``clk_reg`` edge after the reset, except within the last ``clk_reg``
   cycle before ``reg_ack`` rises, where the access ends normally
   (:doc:`interface`, Where requests meet). Core ready reaches ``STATUS``
   one cycle later after a reset. Sign-off's reset crossing entry names
   the two reset synchronizers alone, and the ready flag has an entry of
   three stages, which fails on release 1.9's routed top and passes on
   this one (run ``core_ready_crossing``).
``SEQ_STATUS`` at the load frame
   Bit 17 read as set in 15 snapshots and bit 16 rose one snapshot early.
   Every field of a read now shows the state after sample *t* − 2, with
   the load frame in 16 snapshots (:doc:`interface`, Register map; run
   ``seq_status_bench``).
PLL halo
   The PLL stood at the core margin, 10.2 um from the west and north die
   edges, and the floorplan and the PLL layout check cut its 20 um halo at
   the die edge. The PLL now stands 20.4 um from the west edge and
   23.2 um from the north edge on its met5 pitch, the whole halo lies in
   the die, and the check fails when any part of it does not, as it does on
   release 1.9's routed tops (run ``pll_halo``). Met5 straps are kept out
   of the band south of the halo only as far east as the halo, so
   ``blff_top`` has 58 ``VDD`` and 58 ``VSS`` pins where it had 59.
Layout
   The ECO route stage also repairs setup on the routed wires while a path
   misses, aiming at 0.05 ns, since the derivative's register port read
   paths missed ``func_fast`` after the slew repair (run ``pll_halo``).
Verification
   ``make check-seq-status`` and ``make check-core-reset`` read
   ``SEQ_STATUS`` at every edge around a trigger and meet core-side
   accesses with a core reset at every phase, each with a bad input, in CI.
   The proofs against releases 1.3 to 1.8 take the register port and
   sequencer mend into each release's sources, and release 1.8's sources
   without it fail where it changed them (run ``fold_equivalence``).
Documents
   The interface now gives the edges of a ``SEQ_STATUS`` read, the fall of
   ``reg_ack``, table access times of 7 to 9 and 8 or 9 ``clk_reg`` cycles,
   the supported dividers, the reset release in ``test_mode`` and when
   ``test_mode`` may change, and the specification which writes a
   trigger's working copies take.

``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``8a105a7``
gives SIGNOFF PASS at the three levels in all four modes, each held to its
record and to the release bars, and every own check of both tops passes
(run ``release_1_10``). The new layouts cost margin, most of it at the
derivative's register port read paths:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blff_top``, 1.9 and 1.10
     - ``blff_top_256``, 1.9 and 1.10
   * - setup ``func_fast`` at ss_100C_1v60
     - +0.986, +0.649 ns
     - +0.682, +0.145 ns
   * - hold, worst mode and corner
     - +0.089, +0.051 ns
     - +0.067, +0.082 ns
   * - power on the workload at 75 MHz
     - 63.207, 63.175 mW
     - 62.304, 62.693 mW
   * - IR drop at the top, sign-off
     - 0.186%, 0.220%
     - 0.181%, 0.202%

Known weaknesses of the release
   * The derivative's ``func_fast`` setup margin is +0.145 ns (+0.064 ns
     flat on the router's extraction), on the register port's read paths
     from ``u_regs.hold_addr`` to ``u_regs.core_rdata``, which run the west
     region's length twice. The ECO route's setup repair aims at 0.05 ns
     only, and no placement of the read multiplexer was tried (run
     ``pll_halo``). The base's margin fell from +0.986 to +0.649 ns and its
     worst hold from +0.089 to +0.051 ns.
   * A core reset within the last ``clk_reg`` cycle before ``reg_ack``
     rises no longer refuses the access, which ends normally with the data
     read before the reset (:doc:`interface`, Where requests meet).
   * The hang of release 1.9's register port is shown by sign-off's
     crossings check, which judges structure, not by a simulation, and the
     check's failure on release 1.9 needs that release's routed top, so it
     is a recorded run and not a CI step (run ``core_ready_crossing``). The
     same holds for ``make check-pll-layout-bad``, which needs release 1.9's
     routed DEF (run ``pll_halo``).
   * The proofs against releases 1.3 to 1.8 hold the head against each
     release with this release's mend applied, not against the release
     itself, and the mend rests on the testbenches (run
     ``fold_equivalence``).
   * The ``SEQ_STATUS`` testbench runs only ``blff_top`` at 75 MHz with
     every sample valid, and the core reset testbench neither combines a
     core reset with ``reg_rst_n`` nor runs the 100 MHz grade (runs
     ``seq_status_bench`` and ``core_reset_bench``).
   * The weaknesses of release 1.9 remain, but for the CI time, which on
     this release's machine is about 11.5 minutes.

Release 1.9
-----------

Release 1.9 adds a derivative of the block for rings whose ramps need at
most 256 breakpoints, sign-off level ``blff_top_256``. Every schedule sits in
the kit's 32x256 SRAM, ``sky130_sram_1kbyte_1rw1r_32x256_8``, and the die is
about a quarter smaller. The derivative places four copies of release 1.8's
partition as it was signed off (routed DEF ``00ce20133fba``), built once for
both tops, and its top module is named ``blff_top``, so the locked testbench
instantiates it unchanged. Everything that the derivative does not list
below is release 1.8's: function, pins and their edges, clocks, the four
modes, budgets, the PLL with its halo and supply, the 12 registers from ADC
pin to DAC pin and 1 to every partition, ``TRIG_WIDTH`` 18, the
specification's targets other than the outline, and the power goals.
Release 1.8's top, ``blff_top``, is built from the same commit with its
function unchanged, and its routed DEF is release 1.8's ``7040f685cac6``
(compared in run ``release_1_9``).
``make signoff SIGNOFF_FLAGS=--release`` from a clean clone of ``fccff73``
builds the partition and both tops, partition first, and gives SIGNOFF PASS
at ``blff_harmonic``, ``blff_top`` and ``blff_top_256`` in all four modes,
each held to its record and to the release bars, and every own check of
both tops passes (run ``release_1_9``).

Schedule depth
   The depth is one constant for each level, in a header of the level's
   include folder (``rtl/schedule_512`` or ``rtl/schedule_256``), which the
   level's design description names. Every table address, the ``BP_LAST``
   clamp, the segment count and the window decode follow from it, and no
   other constant has a second copy. A new wrapper, ``blff_sram_256x32``,
   holds the 32x256 as ``blff_sram_512x32`` holds the 32x512, with the same
   instance names. The partition's sources are byte for byte those of
   release 1.8, and release 1.8's top synthesizes from the new sources to a
   byte-identical netlist.
Register map of the derivative
   ``BP_LAST`` keeps ``SCHEDULE`` bits 24:16 and is stored clamped to 1 to
   255, with bit 24 reading 0 and a reset value of 255. Words 256 to 511 of
   every table window read as 0, ignore writes and are acknowledged as an
   unmapped address is. The segment field of ``SEQ_STATUS`` is 8 bits wide,
   with bit 8 reading 0 (:doc:`interface`, Schedule depth, and
   :doc:`integration`, Derivative with 256-word schedules). ``blff_top``'s
   register map is unchanged.
Outline of the derivative
   The derivative's rows fix a height of about 1,646 um, at which 1.6:1 and
   46% cannot both hold, so its outline is a target of its own, derived
   from its rows and the 46% target (:doc:`specification`, Outline). Its
   locked limits are those of ``blff_top`` with 5 mW for each 32x256, a die
   of at most 3,530,000 um2 and an aspect of 1.2 to 1.4
   (``signoff/blff_top_256.limits.toml``).
Floorplan scripts by query
   The top's scripts take the regions' sides and the trunk's columns from
   the outer edges of the SRAM rows and the partitions together, and the
   port-0 station span from the SRAM abstract's last ``dout0`` pin. A trunk
   node of a line with sinks, or a placement region with cells, that lies
   on no row stops its stage with an error, and the tree stage lists every
   planned node in ``build/<level>/reports/clock_trunk_nodes.txt``. The
   derivative's sizes are in ``flow/top/settings_256.tcl``, derived in
   :doc:`floorplan` (Derivative with 256-word schedules), and it builds in
   ``build/top_256`` when ``TOP_LEVEL=blff_top_256``. Release 1.8's top
   comes out of the changed scripts with its routed DEF unchanged
   (:doc:`design_review`, RD-1 and RD-2).
Constraints
   The top's typical-view derate of the SRAMs names the kit's two-port
   SRAMs by pattern, so that it holds the 32x512 and the 32x256 alike. By
   cell name it matched nothing on the derivative, whose SRAMs then took
   the 5% derate of every cell in place of 10% (run ``top_256_routed``).
Verification
   The reference model takes the depth as a parameter, and the base's cases
   still regenerate byte for byte. The derivative's cases come from a
   generator of their own in ``tests/cases_256``, which carries the base's
   top-level cases to 256 words and adds ``bp_last``, ``ramp_end`` and
   ``window_edges`` at the derivative's edges. ``make function-top-256``
   runs the derivative's function sign-off, and ``make
   bench-ratio-misses-256`` holds its two listed misses at 4:1
   (:doc:`verification`, Derivative with 256-word schedules). ``make
   equiv-release-1-8`` proves every top unit and the top whole equal to
   release 1.8 at 512 words with registers paired by name, with the
   partition boxed and its sources compared byte for byte, and fails at
   ``bp_last`` on release 1.8's register port given the 256-word reset
   value.
Checks, hand-off and make
   Every own check of the top reads the level that ``TOP_LEVEL`` names,
   and the derivative's targets end in ``-256`` and write folders of their
   own (``build/checks_256``, ``build/power_256``). The clock check judges
   the four partition clock pins against the top's 3.0 ns share, and
   ``make check-flat-kit`` repeats the flat checks on the kit's
   extraction. ``make handoff-256`` collects the derivative's views in
   ``build/handoff_256`` with notes that say that its module and GDS top
   cell are named ``blff_top`` (:doc:`checks`, The derivative). ``make
   signoff`` builds the partition, both tops and both hand-offs, runs the
   sign-off command at the three levels one at a time without stopping at
   a failed level, then the own checks of both tops, and fails at its end
   if anything failed. CI adds the derivative's function sign-off, its
   placement with the layout check and the early sign-off, and the bad
   inputs of its utilization band, trunk and regions (README, CI).

The figures below set the derivative beside ``blff_top``, both from run
``release_1_9``, in which ``blff_top``'s figures equal release 1.8's. The
derivative's 100 MHz power and own IR drop runs finished in the same clone
after the release was submitted, with the figures that the working build of
the same routed DEF had given. The run record sets every figure of both side
by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``blff_top``
     - ``blff_top_256``
   * - SRAM macro, area of each
     - 32x512, 284,538.47 um2
     - 32x256, 190,712.55 um2
   * - die, area, aspect
     - 2,674.90 x 1,686.40 um, 4,510,951 um2, 1.586:1
     - 2,116.46 x 1,645.60 um, 3,482,847 um2, 1.286:1
   * - utilization at the floorplan
     - 46.0%
     - 45.4599%
   * - setup at ss_100C_1v60, ``func`` and ``func_fast``
     - +1.438 ns, +0.986 ns
     - +1.050 ns, +0.682 ns
   * - hold, worst mode and corner
     - +0.089 ns (``scan_capture`` at ff_n40C_1v95)
     - +0.067 ns (``scan_capture`` at ff_n40C_1v95)
   * - flat ``func_fast`` setup, flows' extraction and kit's maximum RC
     - +0.458 ns, +0.634 ns
     - +0.458 ns, +0.634 ns (the partition's own path in both)
   * - clock insertion, skew, top's share (kit's extraction)
     - 4.716, 0.202, 0.165 ns
     - 4.289, 0.260, 0.189 ns
   * - power at 75 MHz, top's own cells and top (sign-off)
     - 7.156 mW, 63.21 mW
     - 6.301 mW, 62.30 mW
   * - power at 100 MHz, top's own cells and top (estimate)
     - 9.252 mW, 72.75 mW
     - 8.890 mW, 72.31 mW
   * - static IR drop, core rail at 75 and 100 MHz, PLL rail
     - 0.187%, 0.201%, 0.003%
     - 0.182%, 0.200%, 0.003%

After the release run
   Commits after ``fccff73`` change no RTL, constraint or layout setting,
   and the working build at ``bb0f94d`` makes the same routed DEFs again.
   CI from a clean clone of the release commit had passed, but CI of the
   next commit failed at ``equiv-release-1-4-bad``: the equivalence
   checker names its suspects in a share of wall time after the first
   difference, and under load it named no ``trigger``. The bad input now
   passes only where every difference lies at a partition's frame strobe
   (run ``fold_equivalence``, Bad input under load). CI runs in three lanes
   side by side, and its time fell from 2,337 s to 1,243 s (README). A
   testbench of its own holds the derivative's words 256, 300 and 511 of
   every table window to reading 0, leaving words 0, 44 and 255 unchanged
   and the two-cycle answer of an unmapped address, and fails on the base's
   sources (:doc:`verification`, Unmapped window words). The derivative's
   hand-off manifest begins "hand-off of blff_top_256 (module blff_top)".

Known weaknesses of the release
   * ``rtl/blff_pkg.sv``, a partition source, still holds
     ``BP_ADDR_WIDTH = 9``, which no module uses. It is kept because the
     partition's sources stay byte for byte those of release 1.8, and it is
     a stale second statement of the base's depth that the derivative does
     not follow.
   * The derivative has no register-name proof against a reference, since
     the proof against release 1.8 holds the 512-word depth only. Its
     function rests on its own bench, with sign-off's proofs of its
     netlists against its own RTL.
   * At 512 words the derivative's own code (the ``BP_LAST`` upper clamp
     and the window test) is constant, so the base's function sign-off
     neither covers nor mutates it, and its coverage report lists those
     points as code that constants switch off. Only the derivative's
     function sign-off exercises that code.
   * At 256 words the locked testbench does not hold words 256 to 511 to
     the two ``clk_reg`` cycles of an unmapped address, and runs the
     sequencer on a clamped ``BP_LAST`` only at 255 (written 256) and 1
     (written 0). The window testbench (``make check-window-256``) holds
     words 256, 300 and 511 of every window to that answer, on the RTL
     only, and no other word from 257 to 510. The partition's own runs are not repeated on the
     derivative, since the partition is the same build.
   * The same two locked runs as in the base fail at the 4:1 ratio on the
     derivative's cases and are listed misses (``registers``, and
     ``drive_status`` after ``saturation``).
   * Mutants of the derivative that survive are listed in
     :doc:`verification` (Derivative with 256-word schedules): the default
     draw's ``u_station_freq.u_reset_sync.stage2`` never reset, and in the
     draws of seeds 2, 15 and 17 only mutants of logic that both levels
     share, among them the frame MAC's restart flags never reset and
     ``acc_load`` stuck at 1, the latter a listed miss as in the base.
     Their reasons rest on reading the RTL and on patched copies that pass
     every run. No proof was run.
   * The partition's design description gained the include folder of its
     bench, though not a file, so its signed-off function record is that
     of the old description.
   * The derivative's floorplan fills 45.46%, inside its band of 45.0% to
     46.0% and below the 46% target. A die about 17 um narrower would reach
     46.0%, and the width is kept for the wires that run the west region's
     height (:doc:`floorplan`, Derivative with 256-word schedules).
   * The 32x256's timing view is typical only, so the derivative's SRAM
     paths and read times are estimates, as the base's are.
   * The derivative's setup and hold margins are below the base's (table
     above). Its worst ``func_fast`` path runs inside the accumulator, from
     ``u_accum.freq_a[1]`` to ``u_accum.freq_diff[32]`` (run
     ``top_256_routed``).
   * CI passes its 20-minute aim by about 40 s (1,243 s from a clean clone
     of ``d13aafb``), bound by the function sign-offs and mutant draws
     (README, Using the repository).
   * The derivative's 100 MHz power breakdown and the project's own IR drop
     runs finished in the release run's clone only after the release was
     submitted, in a step of their own (runs/release_1_9.rst, After the
     release run).
   * The weaknesses of release 1.8 remain.


Release 1.8
-----------

Release 1.8 is release 1.7's function, pins, speed grades and floorplan,
with the partition brought back within the specification's starting
utilization of 50%. Release 1.7 synthesized the partition at 10 ns into
release 1.6's core and filled it to 52.2% at the floorplan. Release 1.8
changes five partition units for area and synthesizes the partition at the
highest effort, still at 10 ns, and fills the same core to 48.751% (run
``rtl_area``). The outline, macro places, PLL halo, power grid, the trunk's
route, every locked limit and release 1.6's power goals are unchanged. The
testbench and its cases, ``speed_grade`` among them, are those of release
1.7, and the pins show release 1.7's values cycle for cycle at both grades
(run ``release_1_8``, ``runs/release_1_8.rst``). ``make signoff`` from a
clean clone of commit ``7eb6fba`` gives SIGNOFF PASS at both levels
(partition DEF ``00ce20133fba``, top DEF ``7040f685cac6``), and every
project check passes.

Partition RTL for area
   The frame MAC forms the rotator's term k2 = vI (gQ − gI) on its
   multiplier in slot 18, whose product no accumulate used, and holds it in
   ``cross_q`` with the vector, so the rotator keeps two products in place
   of three. The frame MAC's state words, pending gains and gain base each
   load through a clock gate of their own, in place of a hold select in
   front of every flop. The frame MAC also hands the vector and gain over
   as the sums vI + vQ and gI + gQ that the rotator multiplies, so the
   rotator's products start at a register. The demodulator registers its
   14-bit sample ahead of its multiply in place of the 36 flops behind it,
   the sine generator delays the harmonic phase in its 20 upper bits in
   place of the 36 flops behind its clamp, and the remodulator's trig delay
   falls from 4 to 3 stages. The register count is still 12 from ADC pin
   to DAC pin and 1 from the accumulator to every partition,
   ``TRIG_WIDTH`` is 18, no port value is narrowed and no multicycle
   exception is added (run ``rtl_area``, :doc:`design_review`, RA-1 to
   RA-4).
Synthesis
   The partition is synthesized at the highest effort, the top still at
   the medium one. Synthesis keeps ``func_fast``'s 10 ns clock and 0.4 ns
   uncertainty, so the starting utilization describes the netlist that the
   flow places. On release 1.7's RTL the highest effort alone gives
   128,468.2 um2 in place of 130,855.5 um2, mostly in the rotator's buffers
   and sizing and in the adders of the CICs and the remodulator, and not in
   the products (run ``area_breakdown``).
Flat timing and the repair margin
   The flat checks with ``FLAT_RC=kit`` and the hand-off extract both
   levels as sign-off does, with OpenROAD's extractor and each via's
   resistance from the kit's technology LEF. The hand-off's SPEF come from
   the same extraction. The router's extraction that they read before took
   every via as a short and read 13% more capacitance from the same rules,
   and put release 1.7's flat ``func_fast`` setup at +0.019 ns where
   sign-off's extraction gives +0.290 ns (run ``flat_gap``). The
   partition's repair after the tree aims at 0.30 ns of setup margin in
   place of 0.10 ns, and the partition's sign-off configuration holds
   ``func_fast`` setup at ss_100C_1v60 to at least 0.30 ns as a goal. The
   default ``make check-flat-timing`` still reads the flows' own SPEF.
Top's clock tree
   On sign-off's extraction the top's own skew had read 0.491 ns against
   its 0.40 ns share. The latest sinks were the spare flops of the north
   strip and of the north SRAM channel, each group behind one clock gate
   across 1.5 to 1.9 mm, and the trunk's long met3 runs read more
   capacitance on that extraction than in the tree stage's estimate. The
   spare clock gates of both edge strips, the north SRAM channel and the
   east region are split, 15 in place of 11, and each gate is fed by a
   ``clkbuf_8`` of its own from the nearest trunk segment. A clock balance stage, ``6_clock``, follows the detailed route
   of the top, extracts it as sign-off does and trims each branch of
   ``clk_core`` by swapping the sizes of its pad cells and tap, before the
   hold ECO (run ``top_skew_share``). In the release run the top's own
   skew reads 0.165 ns on the kit's extraction and 0.315 ns on the flow's
   (run ``release_1_8``).
Checks and make
   The layout check holds the partition's floorplan utilization, taps
   included and unrounded, within 47.0% to 50.0%, in place of 50% within 3
   points, which had let release 1.7's 52.2% pass. ``make
   harmonic-check-bad`` shows that copies of the floorplan at 50.01% and
   46.99% fail. ``make area-breakdown`` splits the partition's area by unit
   and kind at synthesis and on the routed layout, and ``make
   area-release-1-6`` builds release 1.6's RTL beside it at both clocks
   (run ``area_breakdown``, :doc:`checks`, Area breakdown). ``make
   equiv-release-1-7`` carries the register-name proof to release 1.7, and
   ``make compare-release-1-7`` compares the five changed units with
   release 1.7's in the simulator (:doc:`verification`). Every DEF that a
   stage writes beside its database now has a recipe of its own, so make
   sees its new date and runs again the layout checks and streams that
   read it. Before, a placement rebuilt under ``make -j4`` could leave the
   layout check of the earlier placement in place.

The figures that the release moves are below, against release 1.7 (run
``release_1_7``). Every figure of the release is on :doc:`release_figures`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - Release 1.8
   * - cells, registers and area after synthesis, partition
     - 15,239, 1,526, 130,855.5 um2
     - 14,086, 1,527, 122,017.0 um2
   * - partition utilization at the floorplan, taps included
     - 52.161%
     - 48.751%
   * - routed cell area and share of the core, partition
     - 155,226 um2, 59.9%
     - 147,994 um2, 57.1%
   * - ``func_fast`` setup at ss_100C_1v60, partition and top
     - +0.290 ns, +0.707 ns
     - +0.635 ns, +0.986 ns
   * - ``func`` setup at ss_100C_1v60, partition and top
     - +3.078 ns, +1.280 ns
     - +2.968 ns, +1.438 ns
   * - flat ``func_fast`` setup, flow's extraction and kit's maximum RC
     - +0.148 ns, +0.019 ns (router's extraction)
     - +0.458 ns, +0.634 ns (the latter as sign-off extracts)
   * - hold, worst mode and corner, partition and top
     - +0.099 ns, +0.092 ns
     - +0.120 ns, +0.089 ns
   * - clock insertion and skew across both levels, top's own skew
     - 4.699 ns, 0.329 ns, 0.288 ns (router's extraction)
     - 4.753 ns, 0.315 ns, 0.315 ns (router's extraction); 4.716 ns,
       0.202 ns, 0.165 ns (sign-off's extraction)
   * - power at 75 MHz: partition, top's own cells, top
     - 6.658, 7.103, 64.29 mW
     - 6.373, 7.156, 63.207 mW (goals 6.75, 7.90, 65.5 mW)
   * - power at 100 MHz: partition, top's own cells, top (breakdown, estimate)
     - 8.438, 9.138, 74.0 mW
     - 8.086, 9.252, 72.7 mW
   * - static IR drop of the top's core rail, 75 and 100 MHz
     - 0.187%, 0.208%
     - 0.186%, 0.201%
   * - latest SRAM read at 100 MHz before the derate (estimate)
     - 2.017 ns
     - 2.224 ns
   * - coverage, lines and branches, partition
     - 100.0%, 99.7%
     - 100.0%, 99.7%
   * - mutants caught, all and control, partition and top
     - 100%, 80%; 96.7%, 95%
     - 100%, 80%; 100%, 95%

Known weaknesses of the release
   * The five changed units rest on the locked benches, on sign-off's
     proofs of each netlist against its own RTL and on ``make
     compare-release-1-7``. That comparison is a simulation. It is
     exhaustive only over the sine generator's harmonic phase, and leaves
     unproved the inputs that it does not draw: frame gaps longer than 40
     cycles, resets on other cycles of a frame, filter states that its
     random inputs do not reach, and the clock gates' test enable, since it
     runs with ``scan_en`` and ``test_mode`` low (run ``rtl_area``). The
     register-name proofs against releases 1.6 and 1.7 take off 7 of their
     20 proofs each.
   * Synthesis's area moves with the order in which it draws its cells, by
     about 0.3% either way (a standard deviation of 245 to 522 um2 over 16
     seeds at the medium effort, run ``rtl_area``). A change of text
     elsewhere can therefore move the partition's area by a few hundred
     um2. The margin to 50.0% is 3,237 um2 of synthesized cells.
   * The flows' own final timing and the power scripts still extract with
     the router's extractor and without via resistance. No extraction
     outside the two extractors says which one's capacitance is closer to
     silicon, and the project follows the kit and sign-off (run
     ``flat_gap``).
   * The 0.30 ns repair margin costs routed cell area (2,954 um2 on release
     1.7's RTL, run ``flat_gap``) without changing the starting
     utilization.
   * A function sign-off in CI (a draw of the top's mutants at commit
     ``fb7876c``) stopped once with "Text file busy" on a bench script that
     the sign-off command writes and starts in its own output folder. It is
     a fault of the command and stands as a ``tool:`` row in
     ``signoff/pending``. No check of the project's own can stand in
     for it, since it is a start failure of the command's own bench
     script. Reruns of the same commit passed.
   * The weaknesses of release 1.7 remain: the SRAM read time and the
     PLL's behaviour at 100 MHz are assumptions, ``speed_grade`` waits a
     fixed time for lock, and two locked runs fail at the 4:1 ratio as
     listed misses.
   * Worse than release 1.7 (run ``release_1_8``):

     - The partition's ``func`` setup reads +2.968 ns against +3.078 ns,
       because the netlist of the highest synthesis effort trades away
       ``func`` slack.
     - The top's hold in ``scan_capture`` at ff_n40C_1v95 reads +0.089 ns
       against +0.092 ns.
     - The top's own cells draw 7.156 mW against 7.103 mW at 75 MHz. The
       four added spare clock gates each have a ``clkbuf_8`` feed (run
       ``top_skew_share``).
     - The trigger's ``func_fast`` setup reads +1.837 ns against
       +2.211 ns.
     - The capture hold repair inserts 90 buffers against 88.
     - CI took 1,168 s with 82 checks, where release 1.7's took 791 s with
       69. The release run's builds ran beside it, and release 1.7's CI
       ran alone.

Release 1.7
-----------

Release 1.7 is release 1.6's function, floorplan, outline, pins and SRAMs,
signed off in a second speed grade: ``clk_core`` at 100 MHz (10.0 ns) from
the same 25 MHz reference with the PLL's feedback divider at 4. One layout
per level serves both grades, and the 75 MHz grade stays the default and the
main mode, in which the power goals of release 1.6 are kept. The testbench
and its cases are those of release 1.5, and the pins show release 1.6's
values cycle for cycle (run ``release_1_7``, ``runs/release_1_7.rst``).

The 100 MHz grade
   A fourth timing mode, ``func_fast``, times ``clk_core`` at 10.0 ns in the
   same constraints, with ``core_rst_n`` and the lock bounded at 7.5 ns so
   that the partitions still leave reset on the west region's edge or one
   cycle apart. The partition's port budgets have a ``func_fast`` column
   (:doc:`budgets`). You enter the grade with the PLL stopped and the core
   held in reset (``PLL_CTRL`` 0x0300, 0x0400, 0x0401, wait for lock,
   release ``core_rst_n``). In this grade ``reg_rst_n`` alone returns
   ``PLL_CTRL`` to 0x0301, so the PLL relocks at 75 MHz, the core is reset
   while it is unlocked, and you must run the start-up sequence again
   (:doc:`specification`, 100 MHz grade; :doc:`integration`).
Layout at 10 ns
   Both levels are synthesized, placed, repaired and given their trees in
   ``func_fast`` (``flow/common/mode.mk``). Release 1.6's RTL closed 10 ns
   by sizing alone but cost the partition 0.25 mW and 3 points of
   utilization (run ``trial_10ns``). The sine generator, the frame MAC and
   the rotator were restructured between their own registers, with the
   register count from ADC pin to DAC pin still 12 (run ``rtl_10ns``).
Assumptions
   The PLL at 100 MHz and its lock falling at once on a change of enable or
   divider are the analog team's figures, listed as assumed in :doc:`pll`.
   The SRAM read time after the falling edge is the grade's second
   assumption: every read path holds at ss at 100 MHz up to 2.017 ns by the
   typical view (port 1 of ``u_sram_gain2``), an estimate to be confirmed
   from the memory's characterization.
Tests and checks
   The case ``speed_grade`` (``tests/speed_grade/``) runs the grade as the
   chip runs it and is chained onto the ``pll_lock`` run. An extra bench runs
   the cases at the 4:1 ratio. The spare check now holds each spare flop to
   its own region's gate and each gate to its flops' clock domain. The
   register-name proof is carried to release 1.6's RTL, unit by unit
   (``make equiv-release-1-6``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6
     - Release 1.7
   * - ``func_fast`` setup at ss_100C_1v60, partition and top
     - not timed
     - +0.290 ns, +0.707 ns
   * - ``func`` setup at ss_100C_1v60, partition and top
     - +1.268 ns, +2.416 ns
     - +3.078 ns, +1.280 ns
   * - flat ``func_fast`` setup, flow's extraction and kit's maximum RC
     - not timed
     - +0.148 ns, +0.019 ns
   * - hold, worst mode and corner, partition and top
     - +0.104 ns, +0.035 ns
     - +0.099 ns, +0.092 ns
   * - clock insertion and skew across both levels
     - 4.897 ns, 0.339 ns
     - 4.699 ns, 0.329 ns
   * - power at 75 MHz: partition, top's own cells, top
     - 6.632, 6.976, 64.06 mW
     - 6.658, 7.103, 64.29 mW (goals 6.75, 7.90, 65.5 mW)
   * - power at 100 MHz: partition, top's own cells, top (breakdown, estimate)
     - none
     - 8.438, 9.138, 74.0 mW
   * - static IR drop of the top's core rail, 75 and 100 MHz
     - 0.186%
     - 0.187%, 0.208%
   * - cells after synthesis, partition and top
     - 12,956, 4,338
     - 15,239, 4,639
   * - partition utilization at the floorplan
     - 50.0%
     - 52.2%

Known weaknesses of the release
   * The SRAM read time and the PLL's behaviour at 100 MHz are assumptions.
     No run carries the workload at divider 4 from the 25 MHz reference, so
     the 100 MHz power comes from a run at a 30 ns reference and divider 3
     (run ``power_100mhz``).
   * The locked bench cannot poll the lock bit with the core held in reset,
     so ``speed_grade`` waits a fixed 3.2 us for lock. Two locked runs fail
     at the 4:1 ratio (``registers``, and ``saturation`` then
     ``drive_status``), because their aimed accesses are planned for 3:1;
     they stay in as listed misses (``tests/speed_grade/misses.rst``, ``make
     bench-ratio-misses``).
   * The sine generator, the frame MAC and the rotator rest on the locked
     bench and sign-off's netlist proofs, since their registers no longer
     pair with release 1.6's.
   * The partition's power goal holds by 0.092 mW, and its tree's buffer
     count moved its clock power by up to 0.2 mW between placements (run
     ``rtl_10ns``). The flat ``func_fast`` setup on the kit's maximum RC is
     +0.019 ns, in a partition's rotator.
   * The spare check's regions are the spare stage's own assignment, and
     where a gate's ``GATE`` is tied and a spare flop's chain domain are not
     checked.
   * Worse than release 1.6, within every limit: the top's ``func`` setup
     (+1.280 against +2.416 ns), the partition's hold (+0.099 against +0.104
     ns), the top's clock network (+0.099 mW) and wire (+3%), and the capture
     hold repair (88 delay cells against 81). Run ``release_1_7`` gives their
     causes.

Release 1.6
-----------

Release 1.6 is release 1.5's design at the same function, floorplan, clock
and limits, with the workload power cut where run ``power_breakdown`` showed
it goes. The RTL changes only in the SRAM wrapper, and the testbench and its
cases are those of release 1.5. Both levels are laid out again from
synthesis. Release 1.6 is signed off with its power goals (run
``release_1_6``, ``runs/release_1_6.rst``).

SRAM clocks
   Each of the macro's two clock pins is fed through its own
   ``blff_clock_gate`` in ``blff_sram_512x32`` (``u_port0_gate``,
   ``u_port1_gate``), opened by that port's enable, with the test enable on
   ``scan_en``. The SRAM's typical Liberty charges its clock pins on every
   edge whether the port is selected or not, and each port is selected in
   about 0.3% of the workload's cycles. In shift the SRAM clocks run, so
   shifting can write the tables, and you must load the tables after a scan
   test (:doc:`specification`, SRAM clocks; :doc:`integration`). The enables
   are not masked by ``test_mode``. At the top each gate stands beside the
   macro pin it drives and hangs on the gate feed of its nearest trunk node
   (:doc:`floorplan`, Clock tree). The proofs against release 1.4's sources
   now take the gating as a patch and prove the wrapper apart (run
   ``fold_equivalence``, section SRAM clock gating), and the SRAM pin check
   also judges the macro clock pins (``make check-sram-pins-bad``).
Spare flops on a stopped clock
   In each region of spare groups and for each clock in it, the spare flops
   hang below a spare clock gate whose ``GATE`` is on a group's tie-low,
   whose test enable is on ``scan_en`` and whose clock is the domain's free
   clock: one gate in the partition and eleven at the top. The spares still
   shift in their chains, and no chain ends on a spare flop, since a spare
   keeps its power-up unknown in functional operation. A metal-only change
   that uses a spare flop moves its region's gate to a tie-high, and the
   spare check requires that (:doc:`checks`, Spare cells;
   :doc:`integration`, Spare cells). A trial on a copy of the routed top
   opened one gate and was timed in every mode (run ``spare_gate_trial``,
   ``make spare-gate-trial``). The constraints take the spare gates' ``GATE``
   as 1, so that the stopped subtrees are timed as they run once opened.
Clock trees and buffers
   The partition's tree aims its leaves at 200 ps of clock slew in place of
   the library's 163 ps, which halves its leaf buffers (run
   ``partition_clock_power``). At the top the leaves aim at 0.19 ns, gate
   feeds are ``clkbuf_8``, a gated branch takes its pads behind its gate
   where the enable has 1.5 ns of setup slack, placement's repair buffer
   strings are removed by name before the tree stage's repair, which aims at
   0.10 ns in place of release 1.5's 2.0 ns, and flops that repair sized up
   go back to size 1 where 1.0 ns of setup slack is left. Both core resets
   reach the stations and the summer along two planned lines of repeaters
   (run ``top_clock_power``).
Power
   Sign-off's workload power is 6.632 mW for the partition (release 1.5:
   7.142 mW, goal 6.75 mW), 6.976 mW for the top's own cells (8.886 mW, goal
   7.90 mW) and 64.06 mW for the top (88.65 mW, goal 65.5 mW), with the
   goals held in each level's sign-off configuration. ``make
   power-breakdown`` compares both levels with release 1.5 by group and unit
   (run ``power_breakdown_1_6``, ``runs/power_breakdown_1_6.rst``).

The figures that the release moves are below, against release 1.5 (run
``release_1_5``). Every figure of the release is on :doc:`release_figures`.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.6
   * - power on the workload, partition
     - 7.142 mW
     - 6.632 mW (goal 6.75 mW)
   * - power of the top's own cells (clock, sequential and combinational)
     - 8.886 mW (4.821, 2.580, 1.485)
     - 6.976 mW (3.281, 2.222, 1.473; goal 7.90 mW)
   * - power on the workload, top
     - 88.65 mW
     - 64.06 mW (goal 65.5 mW)
   * - SRAMs by their typical Liberty, an estimate (run ``power_breakdown_1_6``)
     - 20.795 mW
     - 0.157 mW
   * - ``func`` setup at ss_100C_1v60, partition and top
     - +0.819 ns, +1.179 ns
     - +1.268 ns, +2.416 ns
   * - hold, worst mode and corner, partition and top
     - +0.118 ns, +0.077 ns (``scan_capture`` at ff_n40C_1v95)
     - +0.104 ns, +0.035 ns (``scan_shift`` and ``scan_capture`` at ff_n40C_1v95)
   * - ``scan_shift`` setup at ss_100C_1v60, partition
     - +5.967 ns
     - +4.057 ns
   * - clock insertion and skew across both levels, flat
     - 4.490 ns, 0.257 ns
     - 4.897 ns, 0.339 ns
   * - partition's insertion and skew at sign-off, ss_100C_1v60
     - 1.909 ns, 0.069 ns
     - 1.856 ns, 0.072 ns
   * - spare groups and the farthest register or gate of the function from one, partition and top
     - 16, 126.0 um; 51, 233.3 um
     - 16, 129.2 um; 54, 238.4 um
   * - spare clock gates, partition and top
     - none
     - 1, 11
   * - cells after synthesis, top
     - 4,319
     - 4,338
   * - cell area, partition and top
     - 146,073 um2, 143,458 um2
     - 147,822 um2, 144,348 um2
   * - wire length, partition and top
     - 471,831 um, 1,688,387 um
     - 481,714 um, 1,667,391 um
   * - static IR drop of the top's core rail
     - 0.329%
     - 0.186%
   * - mutants caught at the top, all and control
     - 96.7% (29 of 30), 90.0% (18 of 20)
     - 96.7% (29 of 30), 90.0% (18 of 20)

Known weaknesses of the release
   * Top seed 17's mutant #92 (``u_seq.acc_load`` stuck at 1), which release
     1.5's bench caught through the SRAM model's unknown word after an idle
     clock edge, survives now that the gated port holds its outputs. It is
     listed as a miss with a patched copy, and its test is left for the next
     functional release, since the testbench is locked (run
     ``top_mutant_survivors``, section Release 1.6).
   * No proof compares the macro clock pins while ``scan_en`` is low, and the
     wrapper's first clock edge after power-up lies outside the wrapper's
     proof (run ``fold_equivalence``, section SRAM clock gating). No run
     shifts with the tables loaded, so that shifting can write the tables
     rests on the gate's test enable and on reading the RTL.
   * The spare check does not tie a spare flop to its own region's gate or
     match a gate's clock to its flops' chain domain, and no check compares
     the spare regions with the floorplan's table or the trunk's route with
     release 1.5's. The trial's changed top was timed by the project's own
     stage, not signed off (run ``spare_gate_trial``).
   * The constraints take every spare gate's ``GATE`` as 1, so the stopped
     subtrees are timed as if open. Their flops set the flat insertion
     (4.897 ns at a spare flop of the south strip) and the top's skew
     (0.339 ns of its 0.40 ns share), and the top's worst hold (+0.035 ns,
     ``scan_in[16]`` into the first spare flop of its chain, whose subtree
     comes 0.2 ns after the port registers' mean arrival).
   * Worse than release 1.5, within every limit: the partition's hold
     (+0.104 against +0.118 ns), its scan-shift setup (+4.057 against +5.967
     ns, the recovery path from ``rst_n`` through changed repair buffers),
     its cell area (+1.2%) and wire (+2.1%), the top's trigger and bit 18
     read paths (+4.622 and +2.559 ns against +5.872 and +3.196 ns), and the
     capture hold repair (81 delay cells against 49). The run record gives
     their causes (run ``release_1_6``).
   * The power estimates by which each idea was judged before routing took
     release 1.5's workload activity, so only the sign-off figures rest on
     the new netlists' simulation. The repair buffer step and the reset lines
     saved about 0.003 mW, far below the 0.23 mW that the plan allowed (run
     ``power_breakdown_1_6``).
   * Sign-off still counts each SRAM at its Liberty figure plus the limits'
     5 mW, so 25 mW of the top's 64.06 mW is the fixed SRAM figure.
   * The weaknesses of release 1.5 that do not concern the changes above
     (no four-state bench target, the model's answer where the
     specification is silent, no proof of the mutant copies) hold for
     release 1.6 as well.
What was not run
   ``make mutant-copies`` ran in the release clone, outside CI (run
   ``release_1_6``). No test pattern was generated, the power breakdown
   was taken at tt_025C_1v80 alone, and ``make power-breakdown-bad`` was not
   run on the new layouts. What release 1.0 left unrun is still unrun.

Release 1.5
-----------

Release 1.5 builds the top from sources that hold the edge trigger and
``START_HELD`` of release 1.4, so the function of release 1.4 no longer rests
on a change in the metal layers of one routed top. The function, the ports,
the register map and the partition's sources are those of release 1.4. The
top is laid out again from synthesis on the released floorplan: the same
outline, pins, macro places, PLL halo, power grid and clock trunk. Release
1.5 is signed off (run ``release_1_5``, ``runs/release_1_5.rst``).

Sources
   The patch of release 1.4 is applied to ``rtl/``, the reference model, the
   case generator and the testbench. ``tests/cases`` gains run
   ``trigger_edge``, and every other run is generated unchanged. The
   testbench runs ``trigger_edge`` after ``schedule`` in one simulation, as
   ``designs/blff_top.json`` lists it (:doc:`verification`, Run
   trigger_edge). :doc:`specification` and :doc:`interface` give the edge
   trigger alone, and the level trigger of release 1.3 is described under
   Release 1.4, below.
Proof of the fold
   The fold is checked by proof as well as by the testbench. ``make
   equiv-release-1-4`` synthesizes release 1.4's patched sources of commit
   5eaf457 and proves them equivalent to the top's RTL, with the partition,
   the SRAMs and the PLL compared at their pins and the partition's sources
   compared byte for byte. In run ``fold_equivalence``
   (``runs/fold_equivalence.rst``) it passed over 1,263 registers and 941
   compare points, and ``make equiv-release-1-4-bad`` showed the same proof
   failing on release 1.3's sources at the trigger. The proof holds
   ``scan_en`` and ``test_mode`` at 0 and leaves the crossings between the
   clocks to sign-off (:doc:`verification`, Equivalence with release 1.4).
Surviving mutants
   Each mutant that survived the extra draws of release 1.4's patched top
   (seeds 2 to 17, 66 survivors in logic of release 1.3) and of the
   partition (seeds 2 to 9) gets a better test, or a written reason why no
   input at the pins can show it, shown on a copy of the RTL that carries it
   (runs ``top_mutant_survivors`` and ``partition_mutant_survivors``,
   ``runs/top_mutant_survivors.rst`` and
   ``runs/partition_mutant_survivors.rst``). Neither the design nor the draw
   was changed to remove one. Of the 66 survivors of the top's draws, 28 are
   now caught by a bench run and 38 have a reason: 33 cannot show at the
   pins, 3 are caught only by the SRAM wrapper's assertion, which the draws
   leave out, and 2 need the clip counter's 2^24 clipped words, which only
   ``make check-drive-status`` reaches. Of the 29 survivors of the
   partition's draws, 3 are now caught and 26 cannot show at its pins. Every
   draw now passes both bars, seed 15's at 27 of 30. ``make mutant-copies``
   runs every patched copy, and CI draws seeds 2, 15 and 17 of the top and
   3, 5 and 6 of the partition.
Layout
   The top runs again from synthesis to GDS. Its spare groups are placed
   afresh from the new placement, to bring every register and gate of the
   function back within the top's 250 um target, where the change of release
   1.4 had left 286.7 um beside the input registers. The top now has 51
   groups, and the farthest register or gate of the function lies 233.3 um
   from one. The partition's sources do not
   change, so its rebuilt layout must keep the DEF checksum of release 1.3,
   478a2254bdd2. The rebuilt partition has that checksum.
Power breakdown
   A breakdown of both levels' power on the workload comes with the release
   (run ``power_breakdown``, ``runs/power_breakdown.rst``): power by group
   (clock network with its clock gates and the flops' clock pins, registers,
   combinational logic, macros), by unit at the top (sequencer, accumulator,
   summer, register port, each table station, the clock trunk and tree, the
   spare cells), the fraction of cycles in which each clock gate is open,
   the access rate of each SRAM port, and the rise from release 1.0.1 to
   1.2 split between the spare flops' clock pins, their tree leaves and the
   rest. It plans the power recovery that follows and changes no design.
What left the build
   The patch, the make rules, the layout stage, the study scripts and the
   sign-off configuration of release 1.4's change are not part of the head,
   and neither is the level ``blff_top_trigger_edge``. ``make signoff``
   signs off ``blff_harmonic`` and ``blff_top`` only, and CI no longer runs
   a patched copy. The spare check keeps its option for a change's list of
   connections, which no target of this release runs (:doc:`checks`, Spare
   cells after a metal-only change).
Later metal-only changes
   The integration notes now ask a later metal-only change to keep the clock
   nets fixed in its route. Release 1.4's route moved six nets of the clock
   tree in the west region, which ``frozen`` passed because the tree's cells
   and connections were unchanged (:doc:`integration`, Spare cells).
Hand-off
   ``make handoff`` writes both levels as before. Its top replaces release
   1.4's changed top and its hand-off in ``build/handoff/trigger_edge``.
   The top's spare list holds every spare cell again, since none is used.

Releases 1.3 and 1.4 are rebuilt from their own commits. Check out the
commit in a clean clone and run ``make signoff`` beside the locked limits:
c6946f9 for release 1.3, and 5eaf457 for release 1.4, the commit that was
signed off (run ``release_1_4``). Release 1.4 landed at 408e1ec, and the
commits between the two add documents, run records, the release figures
generator and CI's extra mutant draws.

``make signoff`` from a clean clone of the release commit gives SIGNOFF PASS
for ``blff_harmonic`` and ``blff_top`` with their records compared, and every
project check passes. The figures that the rebuild
moves are below, against release 1.4's changed top (run ``release_1_4``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - ``func`` setup at ss_100C_1v60
     - +1.762 ns
     - +1.179 ns
   * - hold, worst mode and corner
     - +0.098 ns
     - +0.077 ns (``scan_capture`` at ff_n40C_1v95)
   * - cells after synthesis
     - 4,319
     - 4,319
   * - timed endpoints
     - 11,287
     - 11,294
   * - cell area
     - 140,313 um2
     - 143,458 um2
   * - wire length
     - 1,659,183 um
     - 1,688,387 um
   * - power on the workload
     - 88.94 mW
     - 88.65 mW
   * - free spare cells at the top
     - 787
     - 816 (51 groups, none used)
   * - groups that hold a free cell of every kind, and the farthest register
       or gate of the function from one
     - 47, 286.7 um
     - 51, 233.3 um
   * - clock insertion and skew across both levels, flat on the hand-off's
       files
     - 4.617 ns, 0.296 ns
     - 4.490 ns, 0.257 ns
   * - line and branch coverage
     - 100.0% (905 of 905), 99.6% (498 of 500)
     - 100.0% (905 of 905), 99.6% (498 of 500)
   * - mutants caught, all and control
     - 96.7% (29 of 30), 90.0% (18 of 20)
     - 96.7% (29 of 30), 90.0% (18 of 20)

Known weaknesses of the release
   * No make target runs the testbench in four-state simulation. Every run,
     ``trigger_edge`` among them, passed there once on the sources of commit
     37f5540, and the four-state reset run reads no ``SEQ_STATUS``
     (:doc:`verification`, Running and Not checked).
   * The spare check's option for a change's list of connections and its
     two bad inputs stay in the project, but no target of this release runs
     them. They were last run at commit 5eaf457.
   * ``func`` setup at ss_100C_1v60 is now set by the 10 ns bound from
     ``core_rst_n`` to a station's test-mode reset bypass, +1.179 ns
     against release 1.4's +1.762 ns on another path. The core reset crosses
     the die through 35 buffers in series (run ``release_1_5``).
   * Hold in ``scan_capture`` at ff_n40C_1v95 is +0.077 ns against +0.098
     ns, and the top has 651 more placed cells, 2.2% more cell area and 1.8%
     more wire than release 1.4's.
   * The clock tree stage's setup repair aims at 2.0 ns so that its
     buffering pass, which takes out placement's surplus buffers, always
     runs. The pass starts only where an end misses the margin, which is how
     the router behaves on this top, not a documented rule.
   * The reasons for the mutants that no pin can show rest on patched copies
     that pass every run, and on reading the RTL. No copy was proved
     equivalent. Three write-hold mutants of the table stations are caught
     only by the SRAM wrapper's assertion, which sign-off's draws leave out,
     and the hold gate's test enable stuck at 1 (top seed 10) has no test.
   * Where :doc:`specification` is silent, the new tests take the model's
     answer: the filter coefficient of a frame without a restart after a
     reset, the ``clk_reg`` edge of ``reg_ack`` after the core side
     acknowledges, the ``PLL_CTRL`` divider values other than 3, and
     ``SEQ_STATUS`` bit 16 in the load frame of a trigger in a running ramp.
   * Sign-off's power counts each SRAM twice, its Liberty's 4.16 mW and the
     limits' 5 mW, so the top's 88.65 mW may hold 20.8 mW too much (run
     ``power_breakdown``).
   * The weaknesses of release 1.4 that belong to its change in the metal
     layers (the layout stage's own timing, the diode count, the spare
     coverage left and the moved clock wires) do not apply to a top laid out
     again. The others hold for release 1.5 as well.
What was not run
   ``make mutant-copies`` runs outside CI, in the release run only. No
   test pattern was generated, the power breakdown was taken at
   tt_025C_1v80 alone, and no equivalence proof covers the mutant copies.
   What release 1.0 left unrun is still unrun.

Release 1.4
-----------

Release 1.4 takes the cycle trigger from the rising edge of
``adc_cycle_start`` over valid samples, and reports a held cycle start in
``SEQ_STATUS`` bit 18. It is a change in the metal layers of the routed top
of release 1.3, made from that top's spare cells. The ports, the pins, the
outline, the floorplan, every cell of the top, those of the clock tree
among them, and the whole partition are those of release 1.3. The make
targets, files and folders named in this section are those of commit
5eaf457, from which release 1.4 is rebuilt.

Trigger on the rising edge
   Release 1.3 takes every valid sample with ``adc_cycle_start`` high as a
   trigger, so a cycle start held high for 17 valid samples or more restarts
   the ramp once per load frame. From release 1.4 the register ``cs_last``
   holds the cycle start of the last valid sample, and a valid sample with
   the cycle start high is a trigger only when ``cs_last`` is low. Invalid
   samples leave ``cs_last`` as it is, so two pulses separated only by
   invalid samples are one held level. A level that is already high at the
   first valid sample after a core reset is a trigger, and a single pulse
   behaves as in release 1.3. What a trigger does is unchanged
   (:doc:`specification`, Held cycle start, and :doc:`interface`, Converter
   interface).
``SEQ_STATUS`` bit 18
   ``START_HELD`` is set by a valid sample that continues a held level, which
   is no trigger, and cleared by the next trigger that starts a load frame.
   It reads as ``SEQ_STATUS`` bit 18, taken in the same snapshot as bits
   17:16, and bits 31:19 still read 0. A core reset clears it, and
   ``reg_rst_n`` alone leaves it as it is (:doc:`interface`, Register map).
Views
   The top's abstract and its constraints of the three modes are the files
   of release 1.3, with the same checksums, and every view of the partition
   and of the PLL is unchanged. The top's GDS, netlists and parasitics are
   new. Its Liberty at each corner is written again from the changed layout
   and differs from that of release 1.3 by less than a picosecond, on the
   arcs of the forwarded clocks and of scan chain 19. The top's spare list
   leaves out the 13 cells that the change uses (:doc:`integration`, Release
   1.4).
Spare cells used
   Thirteen spare cells of three groups carry the change (run
   ``trigger_edge_study``, ``runs/trigger_edge_study.rst``). Nine stand in
   ``spare_g20`` beside the input registers: the two spare flops that hold
   ``cs_last`` and ``START_HELD``, the edge into the trigger NAND, the set and
   clear of ``START_HELD``, and the first buffer of its 840 um run to the
   register port's read path. The buffer of ``spare_g26`` splits that run,
   and three cells of ``spare_g29`` add ``START_HELD`` to bit 18 of the read
   value at 0xA05 behind ``return_valid``, which keeps its priority over the
   address case (:doc:`design_review`, RE-1). Both flops stay on their
   ``clk_core`` leaf, on ``scan_en`` and in their scan chain, and their reset
   is a buffered copy of ``core_rst_sync_n``, the reset of the input
   registers. The change adds 11 nets and moves pins on 9 others. No cell is
   added, removed, moved or resized, and no diode is used.
Layout stage
   ``make te-layout`` connects the mapping (``eco/trigger_edge_mapping.txt``)
   in the routed database of release 1.3 and routes the 25 touched nets
   incrementally. Neighbouring nets may be ripped up and routed again, and
   antennas are repaired by layer hopping alone. The stage then extracts and
   times ``func``, ``scan_shift`` and ``scan_capture`` at the three corners.
   It stops on any timing, slew, capacitance or fanout miss, on an antenna
   violation left, on a diode added and on any cell that differs from release
   1.3. In its reports the router moved 94 nets, the 25 of the change and 69
   neighbours, and cured 3 antenna violations with 3 jumpers to a higher
   layer (:doc:`design_review`, RE-2 and RE-4).
Sources
   The RTL, the reference model, the case generator and the testbench change
   as one patch, ``eco/trigger_edge.patch``, which ``make te-src`` applies to
   a copy in ``build/trigger_edge/src``. The head therefore still builds the
   routed top of release 1.3 with its DEF checksum (``aadf8ffac9c3``). The
   specification and the interface are edited in place, with each rule of
   release 1.4 beside that of release 1.3 (:doc:`design_review`, RE-3).
Checks and sign-off
   The changed top is a level of its own, ``blff_top_trigger_edge``, signed
   off with the top's locked limits (``signoff/blff_top_trigger_edge.toml``).
   Its ``frozen`` check holds ``base_layers``, ``ports``, ``pins``,
   ``outline`` and ``clock_tree`` to the routed top of release 1.3, and its
   goals allow no cell added, removed, moved or resized and at most 948 nets
   rerouted, the study's bound. ``equiv`` proves the routed netlist against
   the patched RTL, synthesized. The testbench gains run ``trigger_edge``:
   levels of 2, 17 and 40 valid samples, pulses across invalid samples, a
   rising edge in the load frame, a level held through each core reset
   release, and ``START_HELD`` set, cleared and read after table reads
   abandoned by ``reg_rst_n``. CI runs the function sign-off of the patched
   sources (``make function-trigger-edge``) and ``make te-cases-check``,
   which regenerates the patched cases and finds every run of release 1.3
   unchanged. ``make checks-trigger-edge`` runs the project's own checks on
   the changed top, the spare check with the mapping among them
   (:doc:`checks`, Trigger edge change), and ``make te-layout-bad`` shows the
   layout stage stopping on bad mappings, on routed layouts with an open, a
   short, a moved cell or an antenna, and on constraints far too tight.
Hand-off
   ``make handoff-trigger-edge`` writes the changed top's hand-off to
   ``build/handoff/trigger_edge``, with the partition and the PLL of release
   1.3. Its ``MANIFEST`` names the routed top that the change started from,
   the mapping and the patch (:doc:`integration`, Release 1.4).

``make signoff`` from a clean clone builds release 1.3 at both levels and
its hand-off, synthesizes the patched top, lays out the change, runs the
sign-off command on ``blff_harmonic``, ``blff_top`` and
``blff_top_trigger_edge`` in that order, and then the own checks and the
hand-off of both tops. From a clean clone of commit 5eaf457 it gave SIGNOFF
PASS at the three levels, with their records compared, and every own check
passed (run ``release_1_4``, ``runs/release_1_4.rst``). The figures that the change moved are
below, from the changed top's sign-off report and own checks in run
``release_1_4``, against run ``release_1_3`` (``runs/release_1_3.rst``). The
partition's layout is that of release 1.3 (DEF checksum 478a2254bdd2), and
so are its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - cells added, removed, moved and resized on the routed top
     - not applicable
     - 0, 0, 0, 0
   * - nets rerouted (goal at most 948)
     - not applicable
     - 94
   * - cells after synthesis
     - 4,309
     - 4,319
   * - timed endpoints
     - 11,279
     - 11,287
   * - wire length
     - 1,657,397 um
     - 1,659,183 um
   * - ``func`` setup at ss_100C_1v60
     - +1.762 ns
     - +1.762 ns
   * - hold, worst mode and corner (``scan_capture`` at ff_n40C_1v95)
     - +0.098 ns
     - +0.098 ns
   * - line and branch coverage
     - 100.0%, 99.6%
     - 100.0% (905 of 905), 99.6% (498 of 500)
   * - mutants caught, all and control
     - 96.7%, 90.0%
     - 96.7% (29 of 30), 90.0% (18 of 20)
   * - free spare cells at the top
     - 800
     - 787
   * - groups that hold a free cell of every kind, and the farthest register
       or gate of the function from one
     - 50, 235.0 um
     - 47, 286.7 um
   * - skew across both levels, flat on the hand-off's files
     - 0.295 ns
     - 0.296 ns

The top's cell area, 140,313 um2, is unchanged, because the spare cells were
counted in it from release 1.2 on. The two new registers, ``cs_last`` and
``START_HELD``, bring the top's own to 1,263. Flat timing on the hand-off's
netlists and parasitics gives the worst slack of release 1.3 in every mode
and corner, and the clock insertion stays at 4.617 ns.

Known weaknesses of the release
   * ``return_valid``'s priority over ``START_HELD`` in bit 18 (RE-1) rests
     on proofs alone. The study checks the mapped cells against the patched
     next state of ``core_rdata[18]`` in all 262,144 cases of the 18 nets at
     its boundary and fails on a mapping without ``return_valid``
     (``make te-mapping-check te-mapping-check-bad``), ``make
     te-study-equiv`` proves the mapped netlist against the patched sources,
     and sign-off's ``equiv`` proves the routed changed top. No test reaches
     the case. Run ``trigger_edge`` reads ``SEQ_STATUS`` after two table
     reads abandoned by ``reg_rst_n``, one that returns bit 18 low while
     ``START_HELD`` is set and one that returns it high while ``START_HELD``
     is clear. In both the abandoned word comes back before the port has
     taken the ``SEQ_STATUS`` request, so the held address is still the
     table's (seen with a monitor outside the testbench). Where the case does
     arise, the core side loads ``core_rdata`` again when it takes the read,
     before it acknowledges, so the value of that cycle never reaches
     ``reg_rdata`` and no sequence at the ports can show a wrong mapping.
   * Extra mutant draws on the patched top, with seeds 2 to 17, left 66
     mutants in logic of release 1.3 that no test catches, and the draw of
     seed 15 catches 24 of 30, under the bar of 26. None of the survivors
     had a better test in release 1.4, and release 1.5 gives each one a test
     or a reason (run ``trigger_edge_mutant_draws``,
     ``runs/trigger_edge_mutant_draws.rst``, lists them). Every mutant that
     those draws put on the new logic, 16 in all, was caught, and CI runs
     the draws of seeds 3, 4, 12 and 16, which reach it. No draw puts one
     on bit 18 of the read value.
   * The layout stage's own timing differs from sign-off's by up to
     0.21 ns. It reads ``func`` setup at ss_100C_1v60 as +1.548 ns against
     sign-off's +1.762 ns (run ``release_1_4``), and ``scan_capture`` hold
     at ss_100C_1v60 0.175 ns lower than sign-off, but ``func`` setup at
     tt_025C_1v80 0.125 ns higher (+4.315 ns against +4.190 ns) and
     ``scan_shift`` hold at ss_100C_1v60 0.026 ns higher. The stage stops
     only on a miss that it sees, so a small miss at those corners would
     reach sign-off unseen.
   * The route stage stops when the number of diode cells grows, but no bad
     input adds a diode alone, so that check has not been seen to fail. The
     antenna case of ``make te-layout-bad`` stops the stage on the
     violation that it leaves, not on a diode.
   * The scan shift simulation shifts through the two used flops and finds
     every chain as in release 1.3, but no run exercises their new D paths,
     and no test pattern was generated.
   * The change takes every ``sdfrtp_1``, ``nor2_2``, ``and2_2``,
     ``mux2_2``, ``a21oi_2`` and ``buf_4`` of ``spare_g20``, the ``buf_4``
     of ``spare_g26``, and the ``or2_2`` and ``and2_2`` of ``spare_g29``.
     The spare check of the changed top reports the coverage that is left
     (run ``release_1_4``). Only 47 of the 50 groups still hold a free cell
     of every kind, and the farthest register or gate of the function from
     such a group is 286.7 um away (``adc_cycle_start_q``, from
     ``spare_g28``), over the top's 250 um target. The nearest free
     ``sdfrtp_1``, ``nor2_2``, ``and2_2``, ``mux2_2`` and ``a21oi_2`` lie up
     to 269.1 um from a cell of the function (the trigger NAND), the nearest
     free ``buf_4`` up to 286.7 um and the nearest free ``or2_2`` up to
     255.9 um, each marked ``OVER``. Free ``nand2_2``, ``inv_2``, ``xor2_1``
     and ``o21ai_2`` stay within 235.0 um of every such cell. A later change
     beside the input registers will need longer wires than this one.
   * Among the neighbours that the router moved are six nets of the clock
     tree in the west region, the trunk's west-north segment among them.
     ``frozen`` passes on ``clock_tree``, and the flat clock tree reads the
     same insertion and 0.001 ns more skew, but the wires of the tree are no
     longer exactly those that release 1.3 balanced.
   * The weaknesses of release 1.3 hold for release 1.4 as well.
What was not run
   No simulation with timing runs the new logic. The study's equivalence
   ran with the pulse rule off, since the top has several clocks, so
   glitches and the crossings between ``clk_reg`` and ``clk_core`` are left
   to sign-off's ``crossings``. What release 1.0 left unrun is still unrun.

Release 1.3
-----------

Release 1.3 times the capture cycle of scan test at both levels. The
function, the RTL, the ports, the outline, the floorplan, the clock trunk
and the partition's layout are those of release 1.2. The top's layout gains
46 delay cells on the register port's crossings between ``clk_reg`` and
``clk_core``.

``scan_capture``
   A third mode joins ``func`` and ``scan_shift`` in the constraints and
   sign-off configurations of both levels: ``test_mode`` high, ``scan_en``
   low, ``clk_scan`` at 50 ns on ``test_clk`` through both clock muxes, the
   resets held inactive, and every data and register port at the scan
   ports' 20 ns budgets. No exception lies between the ``clk_reg`` and
   ``clk_core`` flops, so every path between the two domains is checked for
   setup and hold. At the top the PLL lock's 10 ns bound is the only
   exception left in the mode, and its synchronizer is listed as a crossing
   there. The partition's reset bound is left out, since its reset is held.
   The locked limits' ``clk_scan`` entry at 50 ns, optional since release
   1.2, now binds. A pattern generator may capture both domains in one
   cycle, and :doc:`integration` (Test) no longer asks for a domain mask.
Capture hold repair
   Timed on the routed top of release 1.2, capture missed hold on the
   register port's crossings from ``clk_reg`` into ``clk_core``, on 32 of
   them by up to 0.144 ns at ff_n40C_1v95 and by up to 0.157 ns at
   tt_025C_1v80. On these crossings the test clock reaches the capturing
   register up to 0.37 ns after the launching one, and no logic lies
   between them. Two new
   stages of the top's flow repair it, ``5_capture`` on global routes and
   ``6_eco_capture`` on the routed top. Both load ``func`` beside
   ``scan_capture`` at both corners, so the repair keeps ``func``'s bounds
   on the same paths, write every crossing's hold, added delay and ``func``
   slack before and after, and stop when a ``func`` bound is missed
   (:doc:`floorplan`, Capture cycle).
Checks
   ``make check-capture-sdc`` checks both levels' capture constraints as
   the timer writes them, since a capture mode with ``scan_en`` left at 1
   passed every sign-off check of the partition. ``make
   check-capture-bounds`` shows the capture stage stopping on a missed
   ``func`` bound. ``make check-flat-timing`` times ``scan_capture`` across
   both levels (:doc:`checks`).
Hand-off
   ``blff_top_scan_capture.sdc`` and ``blff_harmonic_scan_capture.sdc``
   join the constraints of each level, and the flat timing holds a log and
   the boundary paths of each of the three modes.

``make signoff`` from a clean clone of commit c6946f9, beside the locked
limits, gives SIGNOFF PASS for ``blff_harmonic`` and ``blff_top`` in the
three modes (run ``release_1_3``, ``runs/release_1_3.rst``). The figures
that the change moved are below, against run ``release_1_2``, and
:doc:`release_figures` has the rest. The ``scan_capture`` figures of release
1.2 come from sign-off of its routed top with the constraints of release
1.3.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - ``blff_top``, ``scan_capture`` hold at ff_n40C_1v95
     - −0.144 ns
     - +0.098 ns
   * - ``blff_top``, ``scan_capture`` hold at tt_025C_1v80 and ss_100C_1v60
     - −0.157 ns, −0.136 ns
     - +0.200 ns, +0.504 ns
   * - ``blff_top``, ``scan_capture`` setup at ss_100C_1v60
     - +9.387 ns
     - +9.386 ns
   * - ``blff_harmonic``, ``scan_capture`` setup at ss_100C_1v60 and hold
       at ff_n40C_1v95
     - not timed
     - +27.734 ns, +0.118 ns
   * - ``blff_top``, ``func`` setup at ss_100C_1v60
     - +1.746 ns
     - +1.762 ns
   * - ``blff_top``, ``func`` recovery at ss_100C_1v60
     - +2.276 ns
     - +2.246 ns
   * - ``blff_top``, ``scan_shift`` setup at ss_100C_1v60
     - +7.436 ns
     - +7.433 ns
   * - ``blff_top``, cell area
     - 139,874 um2
     - 140,313 um2
   * - ``blff_top``, power
     - 88.93 mW
     - 88.94 mW
   * - ``blff_top``, timed endpoints
     - 7,813
     - 11,279
   * - flat (``make check-flat-timing``), ``scan_capture`` setup, hold at
       ss_100C_1v60 and ff_n40C_1v95
     - not timed
     - +9.389 ns, +0.367 ns, +0.042 ns
   * - flat (``make check-flat-timing``), ``func`` setup, hold at
       ss_100C_1v60 and ff_n40C_1v95
     - +0.650 ns, +0.391 ns, +0.121 ns
     - unchanged

The top's recovery margin fell by 0.030 ns on
``u_core_reset_sync.stage2`` to ``u_summer.u_reset_sync.stage2``, where
the nets were routed around the new cells. The partition's layout is
unchanged (DEF checksum 478a2254bdd2), and so are its ``func`` figures.

Known weaknesses of the release
   * On the routed top the flow's timing reads capture's port hold up to
     0.15 ns below sign-off's on ``reg_rdata`` (+0.045 ns against +0.198 ns
     on ``reg_rdata[1]`` at ff_n40C_1v95). A margin there padded paths that
     sign-off finds met, so the routed stage repairs only what misses, and
     a miss that the flow does not see reaches sign-off unrepaired.
   * The capture stages time ss_100C_1v60 and ff_n40C_1v95 only. Sign-off
     also times capture at tt_025C_1v80, where the layout of release 1.2
     missed by the most (−0.157 ns), and reads +0.200 ns there after the
     repair.
   * Flat timing reads the slimmest margin of the mode, +0.042 ns at
     ff_n40C_1v95 on the ``reg_rdata`` outputs, because their budget counts
     from the mean test clock arrival over both domains and the partitions,
     and the ``clk_reg`` flops are clocked early in that spread.
   * The partition's capture budget for ``sched_bp_data`` is 20 ns, but the
     SRAM drives it after the falling edge, about 25 ns into the 50 ns cycle
     plus its access time. The real path is timed at the top and flat, and
     the partition's budget is only its own assumption.
   * The capture stages check ``func`` setup at both corners in their own
     sessions, on the global route's estimate and on the flow's extraction,
     so sign-off remains the judge of the bounds.
   * ``make check-capture-bounds`` shows the stage stopping only with an
     artificial 6 ns hold target, because the real crossings need about
     0.3 ns at ff_n40C_1v95 and can't come near their 10 ns bound.
   * The weaknesses of release 1.2 hold for release 1.3 as well, but for
     the capture cycle, which is now timed.
What was not run
   No simulation with timing runs a capture cycle. The testbench's
   ``test_mode`` run clocks both domains from ``test_clk`` with ``scan_en``
   low, but without timing. What release 1.0 left unrun, below, is still
   unrun.

Release 1.2
-----------

Release 1.2 rebuilds both levels from RTL that holds ``DRIVE_STATUS``, and
gives both levels spare cells for later changes in the metal layers alone.
The function, the ports, the outline, the pins, the macro places, the PLL
halo, the power grid and the clock trunk's plan are those of release 1.1.

``DRIVE_STATUS`` in the RTL
   The change of release 1.1 is in ``rtl/``, the reference model, the case
   generator, the testbench and the committed cases, exactly as
   :doc:`specification` (Drive status) and :doc:`interface` give it. The
   status read path runs from the summer's clip count and flags to the
   register port's ``core_rdata`` in one ``clk_core`` cycle, placed and
   buffered by the flow, with no register added and no timing exception.
   ``make ci`` runs the function sign-off with ``DRIVE_STATUS`` and
   ``make check-drive-status``, the four-state run of the summer alone that
   holds the count at 0xFF_FFFF.
Spare cells
   Each level carries groups of 15 spare cells and a tie cell: 16 groups in
   the partition and 50 at the top, placed from the placed logic, the
   landing regions and both SRAM channels (:doc:`floorplan`, Spare cells).
   The spare flops are scan flops in the nearest chain on the nearest clock
   leaf, and no repair touches a spare cell. ``make check-spares`` measures
   the groups on each level's routed layout, and :doc:`integration` says
   how a change in the metal layers connects them.
Layout
   The whole flow ran again at both levels on the floorplan and clock
   trunk of release 1.0.1. The trunk's routing rule now keeps double
   spacing on met5 as well, after its two longest segments reached 0.52 to
   0.53 ns of slew at sign-off. A last hold repair at ff_n40C_1v95 follows
   the routed top's slew repair, and the south channel's feed repeaters
   keep their planned size.
What moved out of the build
   The ECO's patch, make rules, scripts and sign-off configuration of
   release 1.1 are not part of the head, since its sources now hold the
   change. Release 1.1 is rebuilt from commit 44e49dd and release 1.0.1
   from commit 4040ea5, each with ``make signoff`` in a clean clone of that
   commit.
Hand-off
   ``make handoff`` adds ``blff_harmonic_spares.txt`` and
   ``blff_top_spares.txt``, every spare cell with its master, place and
   orientation. The hand-off of both levels replaces that of release 1.1.

``make signoff`` from a clean clone of the release commit, beside the locked
limits, gives SIGNOFF PASS for ``blff_harmonic`` and ``blff_top`` (run
``release_1_2``, ``runs/release_1_2.rst``, with a table of the figures
against release 1.0.1 and the ECO of release 1.1). The locked limits now
hold an optional ``clk_scan`` entry for a ``scan_capture`` mode, which binds
nothing until release 1.3 adds that mode.

Known weaknesses of the release
   The top has about twice the spare groups that the plan expected, 4.6% of
   its standard-cell area, because whole regions are covered to keep cells
   that move after the spare stage within reach. The spare-cell check sets
   aside every inverter of a chain of buffers and inverters, so a few
   function inverters behind a repair buffer are not measured. The clip
   count's hold at its maximum is shown only in a run of the summer alone.
   Sign-off's equivalence check rests a few percent of its compare points,
   the multipliers' products, on random cycles at each level; the project's
   own equivalence check proves the partition but does not cover the top.
   Capture-cycle timing in test is still not constrained. The weaknesses of
   release 1.0 below hold for release 1.2 as well.

Release 1.1
-----------

Release 1.1 adds the drive saturation monitor. The drive summer has always
clipped the sum of the four contributions to the 16-bit drive word without
telling anyone. ``DRIVE_STATUS`` at 0xA06 now counts the clk_core cycles in
which the drive word was clipped, holds at its maximum, and keeps a sticky
flag for each direction; a write of 1 clears a field (:doc:`interface`,
Registers, and :doc:`specification`). No port, pin or partition changed.

The change was made after release 1.0.1 as an engineering change order on
its routed top, not by a rebuild. The make targets and files named in this
section are those of commit 44e49dd, from which release 1.1 is rebuilt:

* The RTL, testbench, reference model and case generator changes are one
  patch, ``eco/drive_saturation.patch``, that ``make eco-src`` applies to a
  copy of the released sources. The released sources, constraints and flow
  scripts are unchanged, and ``make signoff-1.0.1`` still builds release
  1.0.1 bit for bit.
* ``make eco-layout`` synthesizes the patched RTL, finds the registers whose
  next-state function changed, copies their fan-in cones into the routed
  database of release 1.0.1, sweeps the gates left without a load, places
  only the new cells with every released cell locked, routes incrementally,
  repairs antennas, setup, hold and slew on the extracted wires, fills, and
  writes the GDS and the hand-off views (:doc:`floorplan`, Drive saturation
  ECO).
* The changed top has its own sign-off configuration,
  ``signoff/blff_top_drive_saturation.toml``, whose ``frozen`` check holds
  the ports, pins, outline, placement and clock tree of release 1.0.1, with
  the new flops and the swept gates listed, and whose goals hold the ECO's
  own targets: no released cell moved, at most 1,600 cells added and 3,600
  nets rerouted.

``make signoff`` builds and signs off release 1.0.1 first and then the
changed top. From a clean clone of commit 44e49dd it gives SIGNOFF PASS for
``blff_harmonic``, ``blff_top`` and ``blff_top_drive_saturation``, every
project check passes on both tops, and the release run of the changed top
passes (run ``release_1_1``). The run that signed release 1.1 off, its verdicts and the
changed top's figures are in ``runs/release_1_1.rst``; the ECO's own run
record, with what failed on the way, is ``runs/eco_drive_saturation.rst``.
The figures on :doc:`release_figures` are those of the two released levels,
which the same run rebuilt.

What is new in the hand-off
   ``make handoff-eco`` writes the changed top's GDS, LEF, Liberty at three
   corners, netlists, SPEF and constraints, with a manifest that names the
   patch and the layout of release 1.0.1 that the ECO started from. The
   partition's views are those of release 1.0.1.
Known weaknesses of the change
   The count is taken to its maximum only in a simulation of the summer
   alone (``make eco-check-drive-status``), since the top's runs are far too
   short. The read path's 26 nets cross about 2.2 mm of die and took several
   hundred repeaters, most of the cells the ECO added. Sixty multiplier
   cones that synthesis restructured were judged unchanged on random words
   by the patch step, and only the sign-off's equivalence check of the
   changed top proves them. The weaknesses of release 1.0 below hold for
   release 1.1 as well.

Release 1.0.1
-------------

Release 1.0.1 is signed off. ``make signoff`` from a clean clone of commit
4040ea5 gives SIGNOFF PASS for ``blff_harmonic`` and for ``blff_top``, with
the partitions and the PLL in place, and the release runs pass at both
levels (run ``release_1_0_1``). ``signoff/pending`` is gone, since no item
is open. Every project check passes.

Corrected aspect goal
   The locked limits of the top now compute the aspect goal as
   ``die_width_um / die_height_um``, figures that the sign-off measures,
   so ``goals`` judges it. Its figure ``die_aspect`` is recorded in
   ``runs/signoff.csv``. ``make top-check`` keeps its own hold on the
   placed outline, 1.5:1 to 1.7:1.
What was rebuilt
   Both levels and the hand-off, from a clean clone. The rebuilt layouts
   have the checksums of release 1.0's, so the GDS, LEF, Liberty, netlists,
   SPEF and constraints of the hand-off are those of release 1.0 with a
   manifest that names commit 4040ea5.
What was not rebuilt or run again
   Nothing in the RTL, constraints or flow changed, so no new layout was
   made. The runs of release 1.0 on two other placements were not
   repeated. What release 1.0 left unrun and its known weaknesses, below,
   hold for release 1.0.1 as well.

Release 1.0
-----------

Changes since the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed top of the frozen RTL failed sign-off's electrical check at the
SRAMs' port-0 pins and at the partitions' sample and phase pins, and its
clock tree and converter budgets had faults of their own. The design review
lists each fault with its fix (:doc:`design_review`, ST-1 to ST-10 and SO-1
to SO-9). The block now differs from the frozen design as follows.

Table access
   Each SRAM has a port-0 station in front of it, in the edge strip between
   the SRAM and the die edge, in place of the register port's five port-0
   buses. One registered request ring runs from the register port past the
   five stations and back. The station's registers drive the SRAM's port-0
   pins, and the station holds a write off the cycles in which port 1 reads
   (:doc:`specification`, Table access). A table access now takes longer at
   the register port (:doc:`interface`, Access time).
Core reset release
   The core reset still asserts at once everywhere. One synchronizer in the
   west region decides when it ends; each station and the summer release it
   two cycles later through a synchronizer of their own, and each partition
   through its own (:doc:`specification`, Core reset distribution).
Converter budgets
   The 6.0 ns input and 5.3 ns output budgets count from the edge of
   ``clk_out_west`` and ``clk_out_east`` at their pins, which the constraints
   make generated clocks (:doc:`interface`, Converter clocks).
Scan shift
   The top's ``scan_shift`` constraints check no hold at the D pins of scan
   flops, which take their scan input whenever ``scan_en`` is high.
   ``make check-scan-capture`` proves this on the kit's scan flops and traces
   every scan enable of the routed netlist to ``scan_en``.
Core clock
   ``clk_core`` reaches the top's sinks through a trunk that the clock tree
   stage lays out from the floorplan, with every branch padded to the
   latest, in place of the tree builder's single tree. The top's share of the
   skew limit is 0.40 ns (:doc:`specification`, Clock insertion and skew, and
   :doc:`floorplan`, Clock tree).
Hold ECO
   The flow repairs hold once more on the routed top at ff_n40C_1v95 alone,
   as a stage of its own before fill.

Status
~~~~~~

Release 1.0 is not signed off. Its figures and views come from run
``top_release``, the release run: ``make signoff`` from a clean clone of
commit a3a9f98, whose databases the hand-off is built from.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Sign-off
   * - ``blff_harmonic``
     - SIGNOFF PASS. The release run rebuilt the partition to the same
       layout as run ``harmonic_clock_diode`` (the same checksum), which
       every copy in the top uses.
   * - ``blff_top``
     - SIGNOFF OPEN: 29 checks pass, and ``goals`` can't judge one of the
       locked limits' goals (Open items, below)

Both sign-offs run in both modes, ``func`` and ``scan_shift``, at the three
corners, the top's with the PLL in place. The top's sign-off reads the
partition's views and its passing run. The verdict of every check, each item
that failed or could not be judged, and the pending row that covers it are
on :doc:`release_figures`. The project's own checks are described in
:doc:`checks`. The flat timing and the clock tree across both levels and the
PLL layout check run again on the hand-off's own files, and their results
are on :doc:`release_figures` too.

``record`` compares each figure of a run with the figures recorded in
``runs/signoff.csv``. Both levels' figures were recorded on the layouts that
the release run rebuilt from the clean clone, and the release run's figures
agree with them.

Open items
~~~~~~~~~~

One row stays in ``signoff/pending``, and :doc:`release_figures` quotes it in
full.

``blff_top:goals:die_aspect``
   The locked limits hold the outline to about 1.6:1 with a goal whose
   formula divides figures named ``width_um`` and ``height_um``. No check
   measures figures of those names, and the sign-off measures the die as
   ``die_width_um`` and ``die_height_um``, so ``goals`` can't judge the goal
   and the top can't reach SIGNOFF PASS. The project can't change the locked
   file. ``make top-check`` holds the placed outline to 1.5:1 to 1.7:1 in its
   place, and the die is on :doc:`release_figures`.

What was not run
~~~~~~~~~~~~~~~~

* Coupling between the levels' wires. Each level is extracted alone, and the
  top sees a partition only as its abstract, so the capacitance between the
  top's met5 wires and the partitions' met4 wires below them is in no
  figure, the flat timing included. No crosstalk analysis was run at either
  level.
* Metal fill and density. The flows fill the rows with filler cells only. No
  metal fill was inserted, and no density rule was checked.
* SRAM timing at the slow and fast corners. The SRAM has a typical view only.
  The constraints derate its cells by 10% at every corner, so every path
  into or out of an SRAM (the port-1 read data into the partitions and the
  port-0 read data into the stations among them) is an estimate.
* Test pattern generation and fault coverage.
* The PLL's own layout. It is an empty cell in the GDS, so neither DRC nor LVS
  of the block saw it.
* Dynamic drop. Only the static drop was analysed.

Known weaknesses
~~~~~~~~~~~~~~~~

* The trunk is balanced on global routes, and detailed routing moves its
  branches against each other, most on the lines along the north edge strip.
  The top's own skew therefore comes out larger routed than at the tree
  stage, and it varies with the placement (run ``top_clock_trunk``).
* ``clk_out_west`` lies later after its port registers than
  ``clk_out_east``, with the least margin in the forwarded clocks' window.
* The flow's sessions that load both corners mix the forwarded clocks'
  latency across the corners, so they count the converter budgets from the
  port registers' mean clock arrival instead. Sign-off times the budgets at
  the pins, one corner at a time, and at ff_n40C_1v95 it reads less hold on
  ``dac_*`` than the flow, so a converter hold miss can reach sign-off
  without the flow's repair having seen it (run ``top_forwarded_clocks``).
* The flow's hold repair before detailed routing reads the global route's
  estimate in sessions with both corners loaded, and it passed a port path
  that missed hold once routed. The hold ECO on the routed top, at
  ff_n40C_1v95 alone on extracted wires, catches such misses, so the flow
  depends on that stage for hold.
* The shift mode's hold exception at the scan flops' D pins holds only while
  every scan enable comes from ``scan_en`` through buffers.
  ``make check-scan-capture`` must run again on every new netlist.
* ``bp_read_next`` runs from the sequencer to the far stations in one cycle,
  and the ring's last hop from the south-west station back to the register
  port. Both pass in the routed top because they carry no logic, so any logic
  later added on either needs its own timing (:doc:`design_review`, ST-9).
* The register port's mark of an access abandoned by ``reg_rst_n`` is
  reached by no sequence at the ports with the present ring, so it is
  untested (:doc:`verification`, Not checked). Every mutant that survives
  the top's sign-off is explained in :doc:`verification` (Surviving
  mutants).
* Which of the two allowed outcomes a table write meeting a port-1 read
  produces was seen only with a monitor outside the testbench
  (:doc:`verification`, Not checked).
* The PLL's views rest on figures that the data sheet does not give: pin
  capacitance, output slew, load limit and lock time are assumed
  (:doc:`pll`). The lock output has no timing arc, so its slew is never
  checked. The simulation model has no frequency ramp, jitter or lock-in
  transient (:doc:`pll_model`).
* The margins on the SRAM read data rest on the typical view alone.
* A block fed from only one side of its met5 straps drops more than sign-off
  measured (:doc:`integration`, Supplies and drop).

Hand-off
~~~~~~~~

``make handoff`` builds the views of both levels and the PLL from the routed
databases and lists every file with its size and checksum
(:doc:`integration`). The partition's port budgets and the slack that the top
measured across them are in :doc:`budgets`.
