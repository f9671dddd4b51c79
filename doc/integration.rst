Integration notes
=================

Haapsalu-BLFF is delivered as one hard macro, ``blff_top``, which you place in
the chip beside the converter interface block on its west edge and the DAC
interface block on its east edge. The host's register port and the PLL's
reference and supply enter at the north edge, and the tester's scan ports at
the south edge. The macro holds its own PLL, four copies of the hardened
partition ``blff_harmonic``, five SRAMs with a port-0 station in front of
each, and makes its core clock itself, at 75 MHz by default or at 100 MHz
in its faster speed grade. From release 1.9 a derivative with 256-word
schedules, ``blff_top_256``, is delivered beside it (Derivative with 256-word
schedules, below). This page tells you how to place it, feed it and
connect it. The ports, the register map and the protocol are in
:doc:`interface`, and every measured figure that this page refers to is in
:doc:`release_figures`. What each release changed at the ports is in
:doc:`release_notes`.

Hand-off views
--------------

``make handoff`` builds every view from the routed databases and collects
them in ``build/handoff``. It stops if any view can't be built or is empty.
``MANIFEST`` lists every file with its size and SHA-256 checksum, after the
commit, the checksums of both routed layouts and of the constraints.
``make handoff-existing`` collects the same views from both levels as they
stand, remaking no stage of either level even where a flow script has changed
since.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``blff_top/blff_top.gds``
     - layout of the top with the partitions' and the SRAMs' layouts merged;
       the PLL is an empty cell, whose layout you merge from the analog team
   * - ``blff_top/blff_top.lef``
     - abstract, with every routing layer blocked over the die, and the
       gate and diffusion areas behind each pin for the antenna rules
   * - ``blff_top/blff_top_<corner>.lib``
     - timing at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
   * - ``blff_top/blff_top.v``
     - routed netlist without supply pins and without taps, decaps, diodes and
       fill, for timing and simulation
   * - ``blff_top/blff_top_supply.v``
     - routed netlist with the supply connection of every cell and macro,
       fill cells left out, for LVS and power-aware simulation
   * - ``blff_top/blff_top_max.spef``, ``blff_top_min.spef``
     - parasitics by the kit's maximum and minimum RC rules, extracted as
       sign-off extracts them, each via's resistance included
   * - ``blff_top/blff_top_func.sdc``, ``blff_top_func_fast.sdc``,
       ``blff_top_scan_shift.sdc``, ``blff_top_scan_capture.sdc``
     - constraints of each mode (Timing modes, below) as the timer reads
       them after the clock tree
   * - ``blff_top/blff_top_scan_chains.txt``
     - length of every scan chain, traced on the routed netlists
   * - ``blff_top/blff_top_pll_layout.log``
     - the PLL halo and supply check on the routed top
   * - ``blff_top/blff_top_spares.txt``
     - every spare cell of the top that no change uses, one a line: name,
       cell, x and y of its lower left corner in um, orientation
   * - ``blff_harmonic/``
     - the same views of the partition with ``blff_harmonic_spares.txt``,
       and ``blff_harmonic_budgets.rst``, its port budgets with the slack
       that the top measured across them (:doc:`budgets`)
   * - ``blff_pll/``
     - the PLL's abstract, its timing at the three corners, its simulation
       model, and :doc:`pll` and :doc:`pll_model`, which give the source of
       every figure in them; the abstract's gate area of 0.06 um2 on each
       input stands in for one that the data sheet does not give
   * - ``flat_timing/``
     - flat timing across both levels in ``func``, ``func_fast``,
       ``scan_shift`` and ``scan_capture``, a log and the worst paths of
       each mode, setup at ss_100C_1v60 and hold at ss_100C_1v60 and
       ff_n40C_1v95, the partition boundary by port group in each mode, and
       the clock tree across both levels

Every input pin of the top's and the partition's LEF states the gate area
of the cells behind it (``ANTENNAGATEAREA``), so that your router's antenna
check measures the nets into the block. The partition's gate areas are
those of its layout's cells by the platform's cell LEF, which leaves the
antenna diodes out (:doc:`checks`, Antenna gate areas). Inside the top, the
nets into the SRAMs were routed and checked against 0.06 um2 of gate on
each SRAM input, which the kit's SRAM LEF does not state.

The flat timing reads both levels' routed netlists with exactly the SPEF
files of the hand-off. A failing flat check does not stop the hand-off. Its
verdict is printed at the end and stands in its log. Each level is extracted
alone, so no file of the hand-off holds the coupling between the top's met5
wires and the partitions' wires below them.

From release 1.8 both levels' SPEF come from OpenROAD's extractor, for which
the kit's rules are written, with each via's resistance from the kit's
technology LEF, and the partition's equal those that its sign-off reads.
Release 1.7's came from the router's extractor, which read about 13% more
wire capacitance from the same rules and took every via as a short (run
``flat_gap``). Release 1.8 changes nothing at the ports of either level, and
the partition's outline and pins are those of release 1.7.

Timing modes
------------

Both levels are signed off in four modes, with one layout for both speed
grades. ``func`` is the main mode, in which sign-off also takes the
workload power and the static IR drop.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Mode
     - Clocks
     - Use
   * - ``func``
     - ``clk_core`` 13.333 ns, ``clk_reg`` and ``clk_ref`` 40 ns
     - the default grade, 75 MHz
   * - ``func_fast``
     - ``clk_core`` 10.0 ns, the rest as in ``func``
     - the 100 MHz grade (100 MHz grade, below)
   * - ``scan_shift``
     - ``clk_scan`` 50 ns on ``test_clk``
     - scan shift
   * - ``scan_capture``
     - ``clk_scan`` 50 ns on ``test_clk``, both domains on it
     - the capture cycle (Test, below)

``func_fast`` uses the constraints of ``func`` with ``clk_core`` at 10.0 ns.
Every port budget, the insertion and skew limits and the hold uncertainty
are the same, and only the bound on ``core_rst_n`` and the PLL's lock is
tighter (Resets, below).

Placement
---------

The outline is the abstract's ``SIZE`` (:doc:`floorplan`, Top). Place the
block unrotated, with the PLL in its north-west corner, so that the converter
ports face the converter blocks and the PLL's supply pins face the north.
Every layer from met1 to met5 is used inside the block, so the chip routes
nothing across it. The PLL stands 20.4 um from the west and 23.2 um from the
north edge, and its whole 20 um halo lies inside the block, so the chip needs
no keep-out beyond the block's edge for it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - west, mid-height
     - ``adc_data``, ``adc_valid``, ``adc_cycle_start``, ``clk_out_west``
     - met3
   * - east, mid-height
     - ``dac_data``, ``dac_valid``, ``clk_out_east``
     - met3
   * - north, east of the PLL
     - ``pll_ref_clk``, ``core_rst_n``, ``reg_*``
     - met2
   * - north, above the PLL
     - ``VDD_PLL``, ``VSS_PLL``
     - met5
   * - south, west region
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - met2
   * - west and east, every met5 strap
     - ``VDD``, ``VSS``
     - met5

The stretch of each pin group along its edge is in :doc:`floorplan` (Top,
Pins), and the exact places in the abstract. Every input expects the drive of
a ``sky130_fd_sc_hd__buf_4`` and every output is timed into 20 fF. A
stronger load or a weaker driver is yours to time.

Supplies and drop
-----------------

``VDD`` and ``VSS`` (1.8 V) enter as met5 pins at both the west and the east
end of every met5 strap. Connect both ends. The drop analysis takes those pins
as its sources, so a block fed from one side only drops more than sign-off
measured.

The specification's static drop limit on the core rail, 3%, is shared out
between the levels, since their drops add. Each partition may drop 1% from
its own supply pins, and the top's grid 2% from the block's pins, so the whole
3% is the block's and none of it is left for the chip. Budget the chip's own
drop from its supply pads to the block's pins outside the 3%. The analysis
counts each SRAM at 5 mW and the PLL at 5.4 mW, since their views give no
power of their own, so the measured drops are estimates.

``VDD_PLL`` and ``VSS_PLL`` (1.8 V, 3 mA) enter as met5 pins on the north
edge directly above the PLL and run only to the PLL. They must come from a
quiet supply of their own. The PLL rail's limit of 2% is likewise counted from
these pins.

PLL
---

Give the block a 25 MHz reference on ``pll_ref_clk``. It need not be in phase
with ``reg_clk``. After ``reg_rst_n`` the PLL runs with ``PLL_CTRL`` at its
reset value, enabled with a feedback divider of 3, which makes the 75 MHz of
the default grade. The block is also signed off at 100 MHz, with divider 4
from the same reference (100 MHz grade, below). A reference or divider that
makes a core clock faster than 100 MHz is not supported. Disabling the PLL
or changing its divider drops lock, and lock low holds the core in reset
until the PLL locks again.

The data sheet gives no lock time. Read ``STATUS`` bit 0 (locked) and bit 1
(core ready) instead of waiting a fixed time. The PLL's views rest partly on
figures that the project assumed where the data sheet is silent, and
:doc:`pll` names each of them. Check them against the analog team's layout
when you merge it.

Converter clocks and budgets
----------------------------

The block forwards ``clk_core`` to both converter blocks on ``clk_out_west``
and ``clk_out_east``. Each is tapped from the core clock's trunk on the leaf
net of one of its edge's port registers, so that its rising edge at the pin
lies within 0.5 ns of the mean clock arrival at those registers. In
``test_mode`` they carry ``test_clk``. Neither toggles while the PLL is
unlocked.

The converter blocks launch ``adc_data`` on ``clk_out_west`` and capture
``dac_data`` on ``clk_out_east``. The constraints make each forwarded clock a
generated clock on its port and count both budgets from its rising edge at
the pin, so every timed path of the two interfaces starts or ends at that
edge, and sign-off times them one corner at a time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock at the pin
     - Budget
     - What your block must meet
   * - ``adc_data``, ``adc_valid``, ``adc_cycle_start``
     - ``clk_out_west``
     - input delay 6.0 ns late, 0.0 ns early
     - the clock wire to your launching flop, its clock-to-output and the
       data wire back take at most 6.0 ns, and the data changes no earlier
       than the clock edge at the pin
   * - ``dac_data``, ``dac_valid``
     - ``clk_out_east``
     - output delay 5.3 ns late, 0.0 ns early
     - the data wire to your capturing flop and its setup, less your clock
       wire from the pin, take at most 5.3 ns, and your hold is met with the
       data changing no earlier than the clock edge at the pin

Because the clock edge is counted at the block's own pin, your side of each
budget includes the wire that takes the forwarded clock to your flops. The
slack that the block leaves inside each interface, per corner, is in
:doc:`interface` (Converter clocks), and the place of each forwarded edge
against its port registers in :doc:`release_figures`.

Register port
-------------

The host drives ``reg_clk`` (25 MHz) and launches ``reg_req``, ``reg_we``,
``reg_addr`` and ``reg_wdata`` on it. Inputs must arrive within 20 ns, and
``reg_ack`` and ``reg_rdata`` are valid 20 ns before the next edge, both
counted from the mean arrival of ``clk_reg`` at the block's registers, which
:doc:`release_figures` gives for each corner. ``clk_reg`` is asynchronous to
``clk_core``. The four-phase handshake and the refused response are in
:doc:`interface`.

An access to ``STATUS`` or ``PLL_CTRL`` stays in the ``clk_reg`` domain and
is fast. Every other access crosses into ``clk_core`` and back, and a table
access also travels the request ring from the register port past the five
stations and back, so it takes several times longer than a register access.
Set the host's acknowledge time-out from the longest access in
:doc:`interface` (Access time), with the margin that it gives for the
synchronizers and for the first access after ``reg_rst_n``. Only one access
is outstanding at a time, as the four-phase handshake already ensures.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each asserts
its reset at once, without a clock, and each is released inside the block, so
your reset needs no timing relation to any clock.

``core_rst_n`` is joined with the PLL's lock in the west region, and the joined
reset asserts in every unit at once. Each unit away from the west region
releases it through a synchronizer of its own, two ``clk_core`` edges after
the reset that reaches it rises: each of the five port-0 stations, the summer
at the east edge and each partition, besides the one that releases the west
region's units. The units do not all leave reset at the same edge, and the
design does not depend on their leaving together (:doc:`specification`, Core
reset distribution). While the core is in reset the register port refuses
core-side accesses, and ``STATUS`` bit 1 (core ready) is set only once every
station has left reset.

``reg_rst_n`` resets the register port's handshake, ``STATUS`` and
``PLL_CTRL``. ``PLL_CTRL`` returns to the default setting, so ``reg_rst_n``
alone leaves the PLL running and the core undisturbed in the default grade
only. In the 100 MHz grade it resets the core and brings it back at 75 MHz
(100 MHz grade, below). An access in flight when it asserts ends without a
response, and the host starts it again after the reset. Each case is in
:doc:`interface` (Where requests meet).

Inside the block the delay from ``core_rst_n`` and from the PLL's lock to
the reset synchronizers is bounded at 10 ns in ``func`` and at 7.5 ns in
``func_fast``. At 100 MHz the 10 ns bound would equal the period, and a
partition could then leave reset two cycles after the west region, one more
than :doc:`specification` allows. These bounds lie inside the block, so
your reset still needs no timing relation to any clock.

Start-up
--------

1. Hold ``core_rst_n`` and ``reg_rst_n`` low until the supplies, ``reg_clk``
   and ``pll_ref_clk`` are stable.
2. Release ``reg_rst_n``, then ``core_rst_n``. The PLL starts at its default
   setting, and the core leaves reset by itself once the PLL has locked.
3. Poll ``STATUS`` until bit 1 is set. A core-side access before that is
   refused.
4. Write the tables and the configuration, then give the first cycle trigger
   on ``adc_cycle_start``.

For the 100 MHz grade, release only ``reg_rst_n`` in step 2, and enter the
grade as below before you release ``core_rst_n``.

100 MHz grade
-------------

The 100 MHz grade runs the same layout with ``clk_core`` at 10.0 ns, from
the same 25 MHz reference with the PLL's feedback divider at 4, for a ring
whose revolution frequency is 0.533 to 2.667 MHz (:doc:`specification`,
Clocks, 100 MHz grade). Sign-off times it in ``func_fast``. The divider and
enable must stay static while the PLL runs, so you enter the grade with the
PLL stopped and the core held in reset:

1. Hold ``core_rst_n`` low.
2. Write ``PLL_CTRL`` 0x0000_0300, then 0x0000_0400, then 0x0000_0401.
3. Poll ``STATUS`` until bit 0 (locked) is set.
4. Release ``core_rst_n``.
5. Poll ``STATUS`` until bit 1 (core ready) is set, then write the tables and
   the configuration.

Never go from 0x0000_0301 to 0x0000_0401 in one write, which changes three
divider bits under a running PLL. To return to 75 MHz, take the same steps
with 0x0000_0400, 0x0000_0300 and 0x0000_0301.

``reg_rst_n`` returns ``PLL_CTRL`` to 0x0000_0301. A ``reg_rst_n`` alone in
this grade therefore changes the divider under the running PLL. The lock
falls and the core is reset while the PLL is unlocked. The PLL locks again
at 75 MHz, and the core leaves reset by itself at 75 MHz with its
configuration at its reset values. Both converter clocks are invalid while
the PLL is unlocked and come back at 13.333 ns. Your host must run the
sequence above again after every ``reg_rst_n``, and the converter blocks
must accept the change of clock. A grade that survives ``reg_rst_n`` would
be a change of function, and is left to a later release.

The grade rests on two assumptions that no data sheet or characterization
in the project confirms:

* The PLL at 100 MHz. The PLL's views come from the analog team's data
  sheet, which gives 75 MHz. That the PLL runs at 100 MHz with divider 4,
  and that its lock falls at once when its enable or divider changes, are
  the analog team's figures and not the data sheet's, and :doc:`pll` lists
  both as assumed. The outcome of ``reg_rst_n`` in the grade rests on the
  second. Confirm both with the analog team.
* The SRAM read time. Each SRAM port drives its read word after the falling
  edge of its clock, and the word is taken at the next rising edge, so a
  read has half a cycle, 6.667 ns at 75 MHz and 5.0 ns at 100 MHz. The
  SRAM's timing view is typical-only. Its read time of 0.38 to 0.53 ns after
  the falling edge is the only characterized figure, and the macro's
  simulation model delays its output by a placeholder 3 ns. The latest read
  time after the falling edge at which every read path still holds at
  ss_100C_1v60 and 100 MHz is 2.224 ns as the timing view gives it, which
  sign-off derates by 10% to 2.447 ns. The path that sets it runs from
  ``dout1`` of ``u_sram_freq`` to ``u_accum.freq_next[22]``. At
  75 MHz the same figure is 3.739 ns (run ``release_1_8``, SRAM read paths,
  and ``make sram-read-times``). Both are estimates on the typical view. Confirm from the
  memory's characterization that the macro reads within that time at
  ss_100C_1v60 before you use the grade.

Test
----

The block has full scan with 20 chains. The tester must:

* hold ``test_mode`` high for the whole test, which makes every clock
  ``test_clk``, bypasses the PLL and passes the resets straight to the flops,
  and change ``test_mode`` only while ``core_rst_n`` and ``reg_rst_n`` are
  low;
* hold ``core_rst_n`` and ``reg_rst_n`` high while shifting and capturing;
* clock ``test_clk`` at 20 MHz (50 ns) at most;
* hold ``scan_en`` high in every shift cycle and low in every capture cycle;
* drive ``scan_in[19:0]`` within 20 ns and strobe ``scan_out[19:0]`` 20 ns
  before the next edge, counted from the mean arrival of ``clk_scan`` at the
  block's registers (:doc:`release_figures`).

Shifting can overwrite any word of the five SRAM tables. Each SRAM port's
clock is gated by the port's enable, but the gate's test enable is on
``scan_en``, so in shift the SRAM clocks run on every ``test_clk`` pulse
while the chains drive the macros' select, write, address and data pins.
After a scan test, reset the core and load every table through the
register port before the first trigger. The SRAM enables are not masked by
``test_mode``: with ``test_mode`` high and ``scan_en`` low the block takes
table accesses and runs ramps on ``test_clk`` as in ``func``.

Chains ``4j`` to ``4j+3`` run through ``u_harmj``, and chains 16 to 19
through the top's own flops, chain 19 holding the ``clk_reg`` flops. The
spare flops of both levels (Spare cells, below) are stitched into the
chains like every other flop, so they count in the chain lengths and take
part in every shift. The length of each chain is in
``blff_top_scan_chains.txt`` and in :doc:`release_figures`. Every chain
shifts without inversion.

In ``scan_shift`` the top's constraints check no hold at the D pin of a scan
flop. With ``scan_en`` high every scan flop takes its scan input whatever D
is, so a functional path can't disturb a shift. ``make check-scan-capture``
proves this for every scan flop of the kit's cell library as its Liberty
describes it at the three corners, and traces the scan enable of every scan
flop in the routed netlist to ``scan_en`` through buffers only. This is why
``scan_en`` must stay high through every shift cycle.
Shifting itself is checked by simulation through every chain of the placed
and the routed netlists (:doc:`checks`, Scan shift).

A capture cycle is one ``test_clk`` pulse with ``scan_en`` low, at up to
20 MHz like a shift cycle. With ``test_mode`` high both clock muxes pass
``test_clk``, so the pulse clocks every ``clk_core`` and every ``clk_reg``
flop, the four partitions and every SRAM port whose enable is set. Every
scan flop takes its functional D, every clock gate takes its functional
enable, the SRAM gates included, and the resets
stay high as in shift. The constraints time this cycle as a mode of its own,
``scan_capture``, at both levels and at the three corners. Every data and
register port keeps the scan ports' budgets in it: drive ``adc_*`` and
``reg_*`` like ``scan_in`` within 20 ns, and strobe ``dac_*``, ``reg_ack``
and ``reg_rdata`` like ``scan_out`` 20 ns before the next edge, both counted
from the mean arrival of ``clk_scan`` at the block's registers.

In ``func`` the paths between the ``clk_reg`` and the ``clk_core`` flops are
asynchronous crossings, bounded to 10 ns and without a hold check. In
``scan_capture`` the two domains share the test clock and no exception
applies between them, so every such path is checked for setup and hold. A
pattern generator may therefore capture both domains in one cycle, and no
domain mask is needed. The only timing exception left at the top in
capture is a 10 ns bound on the PLL's lock output, which no clock launches.
The lock reaches ``STATUS`` through its own two-flop synchronizer, and
``test_mode`` keeps it out of the core reset.

.. list-table:: Capture cycle, worst slack (run ``release_1_6``)
   :header-rows: 1

   * - Timing
     - Setup at ss_100C_1v60
     - Hold at ff_n40C_1v95
   * - ``blff_top``, sign-off
     - +9.383 ns, the PLL lock's 10 ns bound
     - +0.035 ns, ``scan_in[16]`` to the scan input of spare flop
       ``spare_g00_sdfrtp_1_1``
   * - ``blff_harmonic``, sign-off
     - +27.223 ns, ``u_frame_mac.gain_q[10]`` to ``scan_out[3]``
     - +0.104 ns, spare flop ``spare_g00_sdfrtp_1_1`` to the scan input of
       ``phase[31]``
   * - both levels flat (``make check-flat-timing``)
     - +9.385 ns, the PLL lock's 10 ns bound
     - +0.068 ns, ``scan_in[16]`` to ``spare_g00_sdfrtp_1_1``

The flat hold figure is the least margin of the mode. The spare flops'
subtrees are timed as if their gates were open, and the one that takes
``scan_in[16]`` comes about 0.2 ns after the mean arrival that the scan
inputs' budget counts from. In release 1.3's layout the least margin lay on
``reg_rdata``, whose budget counts from the mean test clock
arrival over both domains and the partitions (+0.042 ns on that layout, run
``release_1_4``). Paths into and out of the SRAMs rest on their typical view in
capture as in the other modes, so their slack is an estimate. Take the
capture constraints from ``blff_top_scan_capture.sdc`` and
``blff_harmonic_scan_capture.sdc`` of the hand-off, whose case analysis,
clock and budgets ``make check-capture-sdc`` checks (:doc:`checks`, Capture
constraints). The hand-off holds no
test patterns and no fault coverage.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later change can be made
in the metal layers alone. Every group holds the same 16 cells, placed as
fixed cells on free sites of the logic rows.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - As delivered
   * - ``sdfrtp_1``
     - 2
     - CLK below the spare clock gate of its region, SCE on ``scan_en``,
       SCD and Q in a scan chain, D on the tie's LO net, RESET_B on its HI
       net
   * - ``nand2_2``, ``nor2_2``, ``inv_2``
     - 2 each
     - every input on a tie net, output open
   * - ``and2_2``, ``or2_2``, ``xor2_1``, ``mux2_2``, ``a21oi_2``,
       ``o21ai_2``, ``buf_4``
     - 1 each
     - every input on a tie net, output open
   * - ``conb_1``
     - 1
     - the group's tie cell, HI on ``spare_gNN_one`` and LO on
       ``spare_gNN_zero``

The spare flops of a region of groups hang below a spare clock gate of
their own, one for each clock in the region. The partition is one region,
and the top's regions are those of the floorplan's table of groups
(:doc:`floorplan`, Top, Spare cells).

.. list-table::
   :header-rows: 1

   * - Pin of a spare clock gate (``sdlclkp_2``)
     - As delivered
   * - CLK
     - the domain's free clock, the net that the clock tree starts from
   * - GATE
     - the LO net of a group's tie cell, so the flops below never clock in
       function
   * - SCE
     - ``scan_en``, so the flops below shift in their chains
   * - GCLK
     - the subtree to the region's spare flops, built and balanced by the
       tree stage

A spare cell is named ``spare_gNN_CELL_I``, after the group number, the
cell without the library prefix and an index from 0 (``spare_g07_nor2_2_1``),
and a group's tie cell ``spare_gNN_tie``. A spare clock gate is named
``spare_gate_REGION_CLOCK`` (``spare_gate_west_reg``, ``spare_gate_core_clk``). The hand-off lists every spare
cell of a level that no change uses in ``blff_top_spares.txt`` and
``blff_harmonic_spares.txt``, with its cell, the x and y of its lower left
corner in um and its orientation. :doc:`release_figures` (Spare cell
groups) lists every group of both levels with its place and cell count, and
:doc:`floorplan` (Partition and Top, Spare cells) shows how the places
were chosen and what the groups cost.

A metal-only change connects spares as follows:

* A spare gate's inputs are taken off the tie nets and wired to the new
  drivers, and its output is wired to the new loads.
* A spare flop keeps its clock, its SCD and SCE and its place in the chain.
  D and RESET_B are taken off the tie nets, RESET_B going to the reset net
  of the unit that the flop joins. Q keeps its link in the chain and is
  also wired to the new loads. Full scan is kept and no clock wire is
  added.
* The spare clock gate above a used flop has its GATE moved from the
  tie-low to the HI net of the same tie cell, a signal wire. Its subtree
  then runs with the clock. Every other spare clock gate stays on its
  tie-low.
* Every spare that the change does not use is left as it is, on its tie
  nets.
* The changed nets are routed again by an incremental global and detailed
  route, in which the router may rip up and route again the nets beside
  them, and the level is then signed off again. The clock nets stay fixed
  in that route, because no clock tree stage follows to answer for the skew
  that a moved clock wire changes.

No stage of either level's flow resizes, removes or uses a spare cell. The
spare gates, the tie cells and the tie nets carry ``dont_touch``, which a
change in the metal layers lifts from the cells and tie nets that it uses
while it connects them, and then puts back. The spare flops carry none,
because the clock tree builder must connect their clock pins, but they
are placed as fixed cells. The fill stage of each level compares every
spare cell's cell, place and orientation with the record that the spare
stage wrote and stops the build on any change. ``make check-spares``
checks the groups, their tie nets, the spare flops' scan and clock pins and
the distance from every cell of the function to a group on both routed
levels (:doc:`checks`, Spare cells). It holds every spare flop to its own
region's gate and every gate to the free clock of its flops' domain, as the
spare stage's region table gives them. It expects every spare tied and open
and every spare clock gate on its tie-low. A layout changed by a metal-only
change is checked with the change's list of connections, and then a gate
with a used flop below must be on its tie's HI.

Opening a spare clock gate
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make spare-gate-trial`` makes a trial metal-only change on a copy of the
routed top, so that you can see what opening a gate costs before a real
change needs it. It runs these steps in ``build/spare_gate_trial``.

#. ``flow/spare_trial/route.tcl`` reads the filled top, moves the GATE of
   ``TRIAL_GATE`` (default ``spare_gate_east_south_core``) from its tie-low
   to the HI net of the same tie cell, and lets the spare flop below it that
   stands nearest to a register of the function take that register's Q on
   D. The flop's Q stays in its chain alone, so the function does not
   change. The list of connections is written to ``mapping.txt``.
#. The touched nets lose their wires and are routed again by an
   incremental global route and a detailed route. The step stops on an
   unrouted net, a rule or antenna violation, a cell that was added,
   removed, moved or resized, or a clock net whose wire length or bounding
   box changed.
#. ``flow/spare_trial/timing.tcl`` times the start and the changed top on
   extracted wires in func, scan_shift and scan_capture at ss_100C_1v60 and
   ff_n40C_1v95, with the paths into the gate's flops and their clock
   arrival, and stops on any setup, hold, slew, capacitance or fanout
   miss (``timing_start.txt``, ``timing_trial.txt``).
#. The spare check must pass on the changed top with the list, and fail on
   a copy whose gate is put back on its tie-low.

To run the trial on another routed top, such as a release's, set
``TRIAL_START_DB`` to its filled database and ``TOP_PARTITION_VIEWS`` to the
views of its partition, and ``TRIAL`` to a folder of its own. A real change
follows the same steps with its own list of connections. The results of the
trial are in ``runs/spare_gate_trial.rst``.

Derivative with 256-word schedules
----------------------------------

``blff_top_256`` is the block for rings whose ramps need at most 256
breakpoints. It places the same four partitions, units and PLL as
``blff_top``, with every schedule in the kit's 32x256 SRAM,
``sky130_sram_1kbyte_1rw1r_32x256_8`` (479.78 x 397.50 um), behind the
wrapper ``blff_sram_256x32``, on a die about a quarter smaller. Its
function, ports, pin edges and layers, clocks, modes, budgets, PLL with its
halo and supply, resets, start-up, test and spare cells are those of
``blff_top``. Everything on this page applies to it, except what this
section lists.

``make handoff-256`` builds its views from ``build/top_256`` and collects
them in ``build/handoff_256``, with the same files as ``build/handoff``.
The partition's views there are the same files as in ``build/handoff``,
since both tops place the one partition build. The derivative's top module
is named ``blff_top``, so that the locked testbench instantiates it
unchanged, and so are its GDS top cell, LEF macro, Liberty cell and SPEF
design. Its files therefore keep the names ``blff_top/blff_top.*``, and
``blff_top/blff_top_256_notes.rst`` says which level they belong to.
Keep the two hand-offs in folders of their own and tell them apart by the
routed layout checksums in ``MANIFEST``, because a tool that reads both
takes them for one design. A chip that carries both levels must rename one
of them in every view.

The outline is the derivative's own abstract ``SIZE``, derived from its rows
and the 46% utilization target (:doc:`specification`, Outline, and
:doc:`floorplan`, Derivative with 256-word schedules). Its pins stand on the
same edges and layers as in the table under Placement, at the places that
its abstract gives, since the die is narrower. Place it unrotated with the
PLL in its north-west corner, as the base.

The 32x256's timing view is typical only, as the 32x512's is, so every path
into or out of its SRAMs is an estimate. The 100 MHz grade's assumption on
the SRAM read time (100 MHz grade, above) applies to the 32x256 as well. Its
latest read time at which every read path holds is taken on the
derivative's own layout by ``make sram-read-times-256``: 1.991 ns after
the falling edge at 100 MHz and 3.506 ns at 75 MHz, the view's figures
before the 10% derate (run ``release_1_9``). The drop analysis counts each 32x256 at 5 mW, as it
counts each 32x512.

Software written for ``blff_top`` runs on the derivative with the following
differences in the register map (:doc:`interface`, Schedule depth):

* ``BP_LAST`` keeps ``SCHEDULE`` bits 24:16 and is stored clamped to 1 to
  255. A write of 256 to 511 stores 255, a write of 0 stores 1, bit 24
  reads 0, and the reset value is 255. A schedule written for 512 words
  therefore runs as far as the tables reach, and holds breakpoint 255.
* Each table window keeps its base and its 0x200 words. Words 256 to 511
  of every window read as 0, ignore writes and are acknowledged as an
  unmapped address is, so a write there never reaches word *k* − 256.
* The segment field of ``SEQ_STATUS`` is 8 bits wide, and bit 8 reads 0.

From the same commit ``blff_top`` is built with its function unchanged, and
its routed layouts are release 1.8's, partition ``00ce20133fba`` and top
``7040f685cac6`` (the first 12 hex digits of the SHA-256 of each routed DEF,
compared in run ``release_1_9``), so ``build/handoff`` holds the layouts of
release 1.8.
