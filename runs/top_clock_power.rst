Clock tree and buffers of the top for power
===========================================

This run rebuilt the top from synthesis on the RTL with the SRAM clock gates
(``rtl/blff_sram_512x32.sv``, ``u_port0_gate`` and ``u_port1_gate``) and
changed the top's placement and clock tree stages for the workload power. It
decided where the ten SRAM gates stand and where their pads go, the step that
removes placement's repair buffers, the planned lines of the core reset and
the leaf slew of the tree. The partition is release 1.3's routed partition,
as release 1.5 keeps it, with its views in ``build/harmonic/views``. The
spare cells are placed as in release 1.5: spare flops below stopped spare
gates are not part of this run.

Commands
--------

.. code-block:: none

   make top
   make handoff
   signoff run signoff/blff_harmonic.toml --out build/signoff/blff_harmonic
   signoff run signoff/blff_top.toml --out build/signoff/ttree
   make checks

The partition's sign-off ran again on the unchanged partition, because the
top's ``levels`` check refuses a partition report that is older than the
RTL. Ideas were judged before routing with ``scripts/power_stage.tcl``, which
routes a stage's database globally and reports ``report_power`` in ``func``
at tt_025C_1v80 with the workload activity of release 1.5's netlists
(``build/power/gate/workload.saif``, scope ``blff_tb/dut``). Cells that
synthesis renamed take the propagated rate, so only about half of the new
netlist's pins are annotated. The clock group, whose nets take the clock's
rate or a gate's simulated rate, is compared below, and the combinational
figures of the estimate are not. The SRAM pin figures come from
``scripts/sram_pin_timing.tcl`` on the filled top with the flow's final
parasitics.

SRAM clock gates
----------------

The clock tree stage hangs every cell with a ``GCLK`` pin on a feed of its
nearest trunk node, so the ten SRAM gates joined the existing gate feeds and
the trunk's route is unchanged apart from those feeds. The placer sees an
SRAM gate only through its enable, and port 1's enable is shared by all five
SRAMs. It put the port 1 gates of ``u_sram_freq`` and ``u_sram_gain0`` next
to the east landing region, 1.5 mm from their macros. Their branches then
came last (4.362 ns before padding, against 4.251 ns for the next branch),
set the padding target of all 47 branches, and drove the macro pins at
0.40 ns of slew.

The stage now stands each SRAM gate two rows outside its macro, beside the
clock pin that it drives. Standing there, the SRAM branches came 1.5 to
3.1 ns into the tree and needed the most padding of all branches. Pads in
front of a gate switch on every edge, so a gated branch now takes its pads
behind the gate, where they switch only while it is open, if the gate's
enable keeps 1.5 ns of setup slack after the gap (``gate_pad_reserve``). In
the final top 25 of the 27 gated branches took their pads behind the gate.
The one-pin gated net of an SRAM keeps its clock buffer: without it a
``clkbuf_2`` pad drove the macro pin at 166 ps at tt_025C_1v80.

On the final routed top at ss_100C_1v60, without derate:

.. list-table::
   :header-rows: 1

   * - Figure
     - Final top
   * - Gate delay, ``CLK`` to ``GCLK``
     - 0.256 to 0.390 ns
   * - Arrival at the gates' ``CLK``
     - 1.589 to 3.062 ns
   * - Arrival at the macros' ``clk0`` and ``clk1``
     - 4.375 to 4.498 ns, slew up to 0.082 ns
   * - Top's flops and SRAM pins, flat clock check
     - 4.316 to 4.523 ns, skew 0.207 ns (share 0.40 ns)

The gates stand early in the tree, so their delay takes no part of the
insertion split: the partitions' pins arrive at 2.448 to 2.552 ns (share
3.0 ns) and the latest sink at 4.523 ns (limit 5.4 ns). The SRAM pins' worst
slacks, setup at ss_100C_1v60 and hold at ff_n40C_1v95, all with sign-off's
derates:

.. list-table::
   :header-rows: 1

   * - Pins
     - Setup
     - Hold
   * - ``csb0``, ``csb1``
     - +7.860 ns
     - +0.275 ns
   * - ``web0``
     - +10.990 ns
     - +0.250 ns
   * - ``addr0``, ``addr1``
     - +7.374 ns
     - +0.225 ns
   * - ``din0``
     - +10.483 ns
     - +0.170 ns
   * - Gate enables (``GATE``)
     - +6.305 ns
     - +0.796 ns
   * - Read data (``dout0``, ``dout1``) into their registers
     - +3.449 ns
     - +6.906 ns

The read data rests on the SRAM's typical-only view, so those two figures
are estimates.

Repair buffers
--------------

Release 1.5 set the repair after the tree to aim at 2.0 ns of setup, only to
make it run its buffering pass, which took out 1,074 of placement's buffers
and put in 734. The stage now removes placement's repair buffers by name
before its own repair: every ``buf`` cell named ``rebuffer*``, ``load_slew*``,
``max_cap*`` or ``wire*`` that drives or is driven by another such cell. The
names are passed to ``remove_buffers`` only when the list holds any, since an
empty call strips every buffer, the tree included. The repair then aims at
0.10 ns. In the final top:

.. code-block:: none

   repair buffers of placement: 1999, in strings: 815

The removal took out 801 of them. Fourteen were refused as port or
constrained buffers. The slew repair then put 992 buffers back on 502 of the
opened nets, and the setup repair took out 959 buffers and put in 679,
against 1,074 and 734 in release 1.5. Combinational power at sign-off is
1.478 mW against 1.485 mW, so the step gained little there.

Core reset
----------

The core reset has two nets that cross the die. The synchronized one
(``u_core_reset_sync`` output) reaches the stations' and the summer's own
synchronizers. The asynchronous one (``core_rst_n`` with the lock term)
reaches their test bypass muxes, because synthesis folds the top
synchronizer's bypass into them. Release 1.5's 35 buffers in series lay on
the asynchronous net. Placement now runs both nets along two planned lines
of ``buf_8`` repeaters, side by side, with a repeater at least every 450 um:
the north line up the west region and along the north edge strip to the
three north stations, the south line down to the south strip, along it to
the two south stations and up the east region to the summer. The units' loads
hang on the repeater in their region, 38 repeaters in all. The west region's
loads (671 on the synchronized net) and the partitions' pins stay for
repair.

.. code-block:: none

   reset feed south: u_summer, 1 async loads after 11 repeaters
   reset feed south: u_summer, 2 sync loads after 11 repeaters
   core reset lines: 38 repeaters

At sign-off the worst path from ``core_rst_n`` (10 ns bound) now ends at the
summer's bypass mux with +4.584 ns, against +1.179 ns in release 1.5, where
it was the top's worst setup. An intermediate layout that planned only the
synchronized net still read +1.628 ns there, through 31 repair buffers in series.

Tree for power
--------------

The tree stage's estimate of the clock group (trunk, taps, feeds, gates,
pads and the builder's trees, tt_025C_1v80, global routes) for each idea,
with its reason:

.. list-table::
   :header-rows: 1

   * - Layout
     - Clock group
     - Reason and result
   * - Release 1.5's tree stage
     - 5.370 mW
     - Reference
   * - New RTL, release 1.5's flow
     - 5.458 mW
     - The SRAM gates add five gate feeds' load and their padding
   * - Reset lines, repair buffers removed
     - 5.511 mW
     - A new placement, tree unchanged
   * - Leaf slew aim 0.30 ns in place of the library's 0.163 ns
     - 4.719 mW
     - Leaves as large as the slew allows: 112 tree buffers in place of 232
   * - SRAM gates beside their pins
     - 4.937 mW
     - The SRAM branches come early and take 2 ns of pads each (pads 0.554
       to 0.717 mW)
   * - Pads behind the gates
     - 4.515 mW
     - Pads 0.717 to 0.331 mW
   * - Leaf slew aim 0.38 ns
     - 4.426 mW
     - Not taken, see below
   * - Upsized flops taken back (trial placement)
     - 4.358 mW against 4.375 mW
     - 105 flops to size 1 in the final top, 0.02 mW
   * - Gate feeds ``clkbuf_8`` in place of ``clkbuf_16``
     - 4.381 mW against 4.536 mW
     - Each feeds one to five gates
   * - Leaf slew aim 0.22, 0.25 and 0.19 ns, library's aim
     - 4.706, 4.634, 4.882, 5.197 mW
     - Clock pin slew at tt_025C_1v80: 0.188, 0.178, 0.138, 0.119 ns
   * - Final top
     - 4.763 mW
     - Aim 0.19 ns, slew 0.148 ns in the estimate

The first routed top, with the aim at 0.30 ns, failed sign-off's clock pin
slew of 150 ps at tt_025C_1v80:

.. code-block:: none

   fail slew/func/tt_025C_1v80: 181.36 ps (at most 150), u_accum.product_low[21]$_DFF_PP0_/CLK; 371 of 1373 pins over

The estimate read about 10% above the routed slew there, so the aim was
lowered until the estimate stayed under 150 ps, to 0.19 ns, which keeps 156
tree buffers in the final top against 229 at the library's aim. The trunk
(1.35 mW) keeps its route and sizes. The taps that serve spare flops along
the strips carry long trees for a dozen sinks each. They change with the
spare gates and were left alone.

Results
-------

Sign-off of the final top (``build/signoff/ttree``) passed every check but
``record``, whose figures are release 1.5's:

.. code-block:: none

   fail excepted_endpoints: 2033, recorded as 2029 (within 0.02)
   fail power_mw: 67.315, recorded as 88.653 (within 1.77)
   fail setup_slack_ns: 2.5406, recorded as 1.1786 (within 0.8)
   SIGNOFF FAIL blff_top (not signed off): 30 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Aim 0.30 ns
     - Final top
   * - Top's own cells: clock, sequential, combinational
     - 4.821, 2.580, 1.485 mW
     - 3.978, 2.608, 1.395 mW
     - 4.120, 2.589, 1.478 mW
   * - Top's own cells
     - 8.886 mW
     - 7.981 mW
     - 8.187 mW
   * - ``power_mw``
     - 88.653 mW
     - 67.109 mW
     - 67.315 mW
   * - SRAMs, PLL and partitions by their Liberty (estimate)
     - 20.797 mW
     - 0.158 mW
     - 0.158 mW
   * - Setup, worst of all modes (ss_100C_1v60)
     - +1.179 ns
     - +1.381 ns
     - +2.541 ns
   * - Hold, worst of all modes (``scan_capture``, ff_n40C_1v95)
     - +0.077 ns
     - +0.082 ns
     - +0.085 ns
   * - Clock pin slew at tt_025C_1v80 (limit 150 ps)
     - 118.1 ps
     - 181.4 ps
     - 125.2 ps
   * - Port skew, worst (``scan_capture``, ss_100C_1v60)
     - 0.429 ns
     - 0.450 ns
     - 0.434 ns
   * - Insertion and skew, flat across both levels
     - 4.490, 0.257 ns
     - 4.463, 0.201 ns
     - 4.523, 0.207 ns
   * - Static IR drop
     - 0.329%
     - 0.188%
     - 0.189%
   * - Cell area, wire length
     - 143,458 um2, 1,688,387 um
     - 139,504 um2, 1,649,422 um
     - 145,608 um2, 1,670,944 um

The top's own cells fall by 0.70 mW. With the spare flops below stopped gates
(about 0.75 mW at the top, made elsewhere) they would come to about 7.44 mW
against the goal of 7.90 mW, but that sum is not measured on one layout. The
top's ``power_mw`` counts each partition at release 1.5's 7.142 mW. At the
partition's goal of 6.75 mW it would be 65.75 mW against 65.5 mW, so the
top's goal also rests on the spares.

Figures worse than release 1.5:

* Insertion is 0.033 ns longer. The latest branch is the gated tree of
  ``u_station_gain3``'s data gate, which comes about 0.5 ns after every
  other branch before padding (4.283 ns against 3.769 ns in the final top)
  and sets the padding target. Its feed hangs on the south strip line, and moving an
  existing gate's feed would change the trunk's route.
* Port skew in ``scan_capture`` is 0.005 ns larger. The intermediate layout
  with the aim at 0.19 ns read 0.655 ns, because the second padding after
  repair moved the core's branches later than the register clock's delay
  line had been set for.
* Cell area is 1.5% larger: 38 reset repeaters, the ten SRAM gates, their
  clock buffers and pads, and the slew repair on the opened nets.
* Four more endpoints lie under exceptions (2,033 against 2,029). They were
  not traced one by one.

The own checks (``make checks``) passed on the final top, among them spare
coverage (52 groups, farthest 233.6 um, limit 250 um), the SRAM pin
registers and station resets, scan shift through every chain, the flat clock
check and flat timing in three modes. Flat ``scan_capture`` hold at
ff_n40C_1v95 reads +0.053 ns against +0.068 ns in release 1.5.

Not done
--------

* The power breakdown was not run on the new layout, so the gates' open
  fraction on the netlist and the figures by unit are not measured here.
* The stage estimates annotate about half of the new netlist's pins, so
  only their clock group is compared.
* A leaf slew aim of 0.38 ns read 0.09 mW less in the estimate, but its
  slew at tt_025C_1v80 would break the 150 ps limit, as 0.30 ns did.
* ``record`` fails until the release records the new figures.
