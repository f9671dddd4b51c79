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

The core was sized so that the synthesized cells and the tap cells of the
partition at 13.333 ns fill 50% of it. Utilization counts standard-cell area with the taps and
without fill, over the core. The height comes from the top's outline, and the
width follows from the area.

The top's north SRAM row (three SRAMs of 683.1 um, with 60 um for side pins
between them and beyond each end, 2,289 um) sets the width of the die between a west region of about 250 um and
an east region of about 100 um, so the die is about 2,640 um wide. At the
specification's 1.6:1 it is then about 1,650 um tall. Down the die that height
holds two port-0 strips of 50 um, two SRAM rows of 416.54 um, two SRAM
channels of 40 um, the 25 um center channel and two partitions. That leaves
about 306 um for the partition's die, and a core of about 295 um inside the
margins.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Synthesis at 13.333 ns, run ``harmonic_routed`` to release 1.6
     - Synthesis at 10.0 ns, release 1.7
     - Synthesis at 10.0 ns, highest effort, release 1.8 (run ``rtl_area``)
   * - Synthesized cells, flops (``TRIG_WIDTH`` 18)
     - 12,956, 1,563
     - 15,239, 1,526
     - 14,086, 1,527
   * - Synthesized cell area
     - 125,137.5 um2
     - 130,855.5 um2
     - 122,017.0 um2
   * - Tap cells (3,465 of ``tapvpwrvgnd_1``, 1.25 um2 each, every 14 um)
     - 4,335.4 um2
     - 4,335.4 um2
     - 4,335.4 um2
   * - Cell area at the floorplan
     - 129,472.9 um2
     - 135,190.9 um2
     - 126,352.4 um2
   * - Core needed at 50%
     - 258,946 um2
     - 270,382 um2
     - 252,705 um2
   * - Core height (108 rows of 2.72 um)
     - 293.76 um
     - 293.76 um
     - 293.76 um
   * - Core width (1,918 sites of 0.46 um)
     - 882.28 um
     - 882.28 um
     - 882.28 um
   * - Core area, utilization at the floorplan
     - 259,179 um2, 50.0%
     - 259,179 um2, 52.2%
     - 259,179 um2, 48.751%
   * - Die, with 4.14 um at the sides and 5.44 um at the ends
     - 890.56 x 304.64 um
     - 890.56 x 304.64 um
     - 890.56 x 304.64 um

The core was derived with ``make harmonic-floorplan`` on the synthesis of
run ``harmonic_routed``, which the partition's RTL gave unchanged up to
release 1.6. From release 1.7 the partition is synthesized for the 10 ns
clock of ``func_fast``, which takes more and larger cells, and the core is
kept. Release 1.7's synthesis filled 52.2% of it at the floorplan against
the 50% target (run ``release_1_7``, commit a751795), which its layout
check accepted within 3 points of 50%. The layout check
(``build/harmonic/reports/layout_check.txt``) now holds the partition to
47.0% to 50.0%, so release 1.7's floorplan fails it. Release 1.8 comes back
within the band by structure, still at 10 ns. It changes five units for
area and synthesizes the partition at the highest effort, and its
122,017.0 um2 of synthesized cells fill 48.751% of the core, 3,237 um2
under the 125,254 um2 that 50.0% leaves beside the taps (run ``rtl_area``).

The core stays as it is because a core at 50% of release 1.7's netlist
would need 2,001 sites, a die 928.74 um wide, and the two partitions with
the middle channel would span 1,882 um. That still fits under the north
SRAM row, but it would move the partitions and their pins at the top, take
about 38 um from the spare width on either side, and move the trunk's taps
to the partitions, all of which releases 1.7 and 1.8 keep as release 1.6
has them.

Two partitions side by side with the 25 um channel span 1,806 um, less than
the SRAM row, so the SRAM row and not the partition sets the die's width.
With a partition die of 304.64 um the top's height is 1,647.4 um. When the
RTL changes, you compare the new synthesis with the core and derive it again
from ``build/harmonic/synth/results.txt`` only when the floorplan leaves the
layout check's band, by setting ``core_width`` and ``core_rows`` in the
settings. Scan flops, port buffers, the clock tree and repair come after the
floorplan. In the routed partition of release 1.8 sign-off reads 147,994 um2
of cells, 57.1% of the core (run ``release_1_8``), against 155,226 um2 and
59.9% in release 1.7 and 147,822 um2 and 57.0% in release 1.6. With the
taps counted, sign-off's utilization reads 58.77%.

Pins
~~~~

The interface edge is the south edge, which faces the center channel at the
top. The breakpoint edge is the north edge, which faces the partition's gain
SRAM. Pins on both edges are on met2, so that the top reaches them from its
channels. Each stretch below holds one group of pins, placed in the order of
the table and, within a bus, with the bits ascending from west to east. Every
copy is the same macro, and FS keeps the x positions, so a bus that the top
broadcasts (``smp_data``, ``nco_phase``, the ``cfg_*`` and ``sched_*``
ports) meets every copy at the same x and in the same order. The placer
chooses where a group lies within its stretch.

.. list-table::
   :header-rows: 1

   * - Ports, in order
     - Edge
     - Stretch (share of the die width)
   * - ``smp_data``, ``smp_valid``, ``nco_phase``
     - south
     - 0.03 to 0.30
   * - ``sched_bp_load``, ``sched_advance``, ``sched_frac``, ``sched_frame``,
       ``sched_restart``
     - south
     - 0.31 to 0.47
   * - ``clk``
     - south
     - the middle
   * - ``rst_n``
     - south
     - 0.53 to 0.56
   * - ``contrib_data``, ``contrib_valid``
     - south
     - 0.70 to 0.97
   * - ``cfg_harmonic``, ``cfg_enable``, ``cfg_lpf_coef``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - 0.03 to 0.20
   * - ``sched_bp_data``
     - north
     - 0.25 to 0.75

The sample and phase enter at the west part of the interface edge, because
they come from the west region of the die. The contribution leaves at its
east part, towards the summer at the east of the die. The configuration,
which is static through a ramp, and the scan pins face the gain SRAM. At the
top the SRAM channel has rows, so repair can repeat those nets there, and the
center channel, which has none, keeps its tracks for the sample, phase,
schedule and contribution (run ``top_routed``).

Every data port has a buffer of its own next to its pin, so that the top
loads one small cell at each input, and each output is driven by a ``buf_8``
that timing repair may not resize. Without that, repair sized the output
buffers down to ``clkbuf_1`` for the 20 fF of the constraints, and the
contributions reached the top's landing registers at up to 2.1 ns of slew. Every data input also has an
antenna diode next to its pin, which protects the top's long wires into it.
The abstract states, for each pin, the gate area of the cells behind it and
the diode's diffusion, so the top's antenna check measures those wires against
the real gates (:doc:`checks`, Antenna gate areas).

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
its ``scan_out`` through a buffer of its own. Hold repair later puts delay
buffers into some shift paths, which the chains keep.

Spare cells
~~~~~~~~~~~

The partition carries 17 groups of spare cells for later changes in the
metal layers alone. A group holds 2 ``sdfrtp_1`` scan flops, 2 each of
``nand2_2``, ``nor2_2`` and ``inv_2``, 1 each of ``and2_2``, ``or2_2``,
``xor2_1``, ``mux2_2``, ``a21oi_2``, ``o21ai_2`` and ``buf_4``, and one
``conb_1`` tie cell of its own, 16 cells in two rows. The stage
``4_spare`` (``flow/harmonic/spares.tcl``, procedures in
``flow/common/spares.tcl``) places them after the first global placement,
as fixed cells on free sites, and before scan stitching and the clock tree.

Every gate input is tied to the group's tie cell and every gate output is
left open. The spare flops are full members of the scan design: D is tied
low, RESET_B high, SCE is on ``scan_en``, and the stitching puts them into
the nearest chain. Their clock is stopped. All 34 spare flops hang below
one spare clock gate, an ``sdlclkp_2`` named ``spare_gate_core_clk``, which
the spare stage places amid them. Its CLK is on ``clk``, the net that the
tree starts from, its SCE on ``scan_en``, so that the flops shift in their
chains, and its GATE on the tie-low of its nearest group. A metal-only
change that uses one of the flops moves GATE to that tie's HI net
(:doc:`integration`). The tree stage builds through the spare gate as
through the function's, and gives it a subtree that is balanced with the
rest of the tree (9 buffers in run ``spare_gate_trial``). A gate for each
quarter of the core was tried first and left the tree 20 clock cells and 0.19 mW more (run
``spare_gate_trial``). The constraints take GATE as 1, so that
the subtrees and the shift paths through the spare flops are timed as
they will run once opened, because the timer otherwise takes the tie-low
through the gate as a stopped clock in every mode. The
gates, the tie cells and their two nets are ``dont_touch``, so no repair
sizes, removes or uses them. The flops and the spare clock gates are left
free for the tree builder, which stops on a ``dont_touch`` cell. The fill stage compares every spare
cell's master, place and orientation with the spare stage's record
(``build/harmonic/reports/spares.txt``) and stops the build on any change.

The places are derived from the placed logic. Each group should lie within
150 um of every register and gate of the function (repeaters and the clock
tree aside), measured from cell center to group center along x plus y. Cells
moved up to 90 um after the spare stage, as legalization after the clock tree
pushed them into corners that global placement had left empty, so the groups
cover every site of the core within a planning radius of 130 um, not only the
cells where they stand at the spare stage. The core's 294 um height needs
four rows of groups at that radius, so the cover is a staggered lattice of
16 groups rather than the 12 that one group per 150 x 150 um of logic would
give. The spare stage then adds a group wherever a cell of the placed logic
lies out of the lattice's reach. In release 1.7 one cell near the south
edge, between the lattice's groups at 504.9 and 756.2 um, was out of reach,
and group 03 was added for it, so the partition has 17 groups. The table
gives the group centers as the spare check reads them on the routed
partition of release 1.7 (``build/checks/spares/harmonic_routed.log``). The
spare stage writes the groups' places to ``build/harmonic/logs/4_spare.log``
and the cells' places to ``build/harmonic/reports/spares.txt``.

.. list-table::
   :header-rows: 1

   * - Groups
     - x of the group centers (um)
     - y (um)
   * - 00 to 04
     - 19.5, 255.3, 504.9, 625.6, 756.2
     - 16.3
   * - 05 to 08
     - 130.6, 380.4, 630.0, 870.3
     - 141.4
   * - 09 to 12
     - 19.5, 255.3, 504.9, 756.2
     - 266.6
   * - 13 to 16
     - 129.9, 380.4, 631.6, 870.1
     - 296.5

The 17 groups and the spare clock gate cost 273 cells and 2,700.1 um2, 1.69%
of the partition's standard-cell area (taps and diodes included), of which
the gate takes 20.0 um2 (run ``spare_gate_trial``). The 34 spare flops stand
in the four chains of 390, 391, 390 and 389 flops. With the spare flops'
clock stopped, the partition's sign-off power fell from 7.142 to 6.738 mW in
run ``spare_gate_trial``, whose tree kept release 1.5's slew aim. On the
routed partition of release 1.7 the farthest register or gate, an
``xor2_1`` at the east end of the south edge, lies 132.7 um from its nearest
group, group 04 (``make check-spares``, :doc:`checks`, run ``release_1_7``).
Release 1.6 read 129.2 um with 16 groups and release 1.2 126.0 um. The
routed picture above, of release 1.2, marks the groups.

Clock tree
~~~~~~~~~~

The tree is built by ``flow/harmonic/cts.tcl`` from the clock pin, with a
``clkbuf_16`` root and ``clkbuf_8`` and ``clkbuf_16`` buffers, and with its
skew bounded to 0.20 ns. That leaves 0.05 ns of the partition's 0.25 ns skew
budget to routing. The eight clock gates of the function and the spare clock
gate sit inside the tree, and the branches behind them are balanced against
the free ones.

The leaves aim at a clock slew of 200 ps at ss_100C_1v60
(``clock_sink_slew`` in ``flow/harmonic/settings.tcl``, which the router hook
of the tree step passes to the builder). Without an aim the builder takes
162.8 ps from the library, which reads 106.7 ps at tt_025C_1v80 against the
specification's 150 ps there, so the leaves were held to a slew that no
limit asked for. At 200 ps a leaf drives about 30 flops instead of 15, and
the tree has five levels and 78 buffers instead of six levels and 136. The
aim reads about 122 to 130 ps at tt_025C_1v80 on the placed estimate and
122.1 ps at sign-off, within the 150 ps limit. An aim of 215 ps saved 0.024 mW more on the routed estimate and
reached 147 ps, and 240 ps broke the limit already on the placed tree (run
``partition_clock_power``).

The buffer list stays as it is. With ``clkbuf_4`` added the builder sized
leaves to smaller loads but needed more buffers, and the tree drew as much
or more, because a buffer's internal energy grows with its drive. A tree of
clock inverters, a smaller or larger cluster diameter and a tree without its
non-default routing rule gave nothing that held. Flops that repair sized up
are not taken back in the partition. Every size of the scan flops carries
the same clock pin energy in the typical Liberty, and taking all 222 back to
size 1 saved 0.078 mW in the flops, while the repair at global route added
0.085 mW of logic to win back the slack (run ``partition_clock_power``).

After the tree the constraints are read again with ``clock_tree_built`` set,
so that the port budgets count from the mean clock arrival of the built tree.
Setup and hold are then repaired at both corners, ss_100C_1v60 and
ff_n40C_1v95, with 0.30 ns of setup margin (``setup_margin_after_tree``)
and 0.10 ns of hold margin. Up to release 1.7 the setup margin was
0.10 ns, and the flat run on the kit's maximum RC then read 0.27 ns less
than the partition's sign-off on the rotator's input path. The 0.30 ns
margin covers that gap, and the partition's sign-off configuration holds
``func_fast`` setup at ss_100C_1v60 to at least 0.30 ns as a goal. The gap
was the router's extraction, and the flat checks with ``FLAT_RC=kit`` and
the hand-off now extract as sign-off does (run ``flat_gap``). The margin
cost 2,954 um2 of routed cells on release 1.7's RTL and does not change
the utilization at the floorplan.

Insertion is read at ss_100C_1v60 from propagated arrivals, without derate,
in ``build/harmonic/reports/clock_tree_final.txt``, and sign-off gives the
mean arrival at the port registers, the skew and the slew. The slew aim and
the single spare clock gate were first built in separate runs, each column
of those runs holding one of the two changes, and run ``release_1_6`` holds
both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or share
     - Release 1.5 (run ``release_1_5``)
     - Slew aim 200 ps (run ``partition_clock_power``)
     - One spare clock gate, no slew aim (run ``spare_gate_trial``)
     - Both, release 1.6 (run ``release_1_6``)
   * - Insertion, clock pin to any flop (flow's report)
     - 2.0 ns
     - 1.826 to 1.904 ns
     - 1.638 to 1.721 ns
     - 1.792 to 1.958 ns
     - 1.751 to 1.831 ns
   * - Mean arrival at the port registers (sign-off)
     - 2.0 ns
     - 1.909 ns
     - 1.743 ns
     - 1.991 ns
     - 1.856 ns
   * - Skew (sign-off)
     - 0.25 ns
     - 0.069 ns
     - 0.067 ns
     - 0.056 ns
     - 0.072 ns
   * - Clock slew at the flops, tt_025C_1v80 (sign-off)
     - 150 ps
     - 106.7 ps
     - 122.1 ps
     - 98.0 ps
     - 130.6 ps
   * - Clock power on the workload (sign-off)
     -
     - 1.932 mW
     - 1.586 mW
     - 1.644 mW
     - 1.502 mW

With the spare gate alone the partition's tree comes within 0.01 ns of its
2.0 ns share at sign-off, and its latest port register reads 2.022 ns. The
slew aim took about 0.17 ns off the insertion in its own run, and with both
changes the mean arrival is 1.856 ns (run ``release_1_6``).

Routing and layout
~~~~~~~~~~~~~~~~~~

``flow/harmonic/global_route.tcl`` routes globally with 50%, 40%, 25% and 20%
of the capacity of met1 to met4 kept back for pin access, repairs timing on
the routed estimate, and repairs antennas with a margin of 30% below the
ratios. ``flow/harmonic/detailed_route.tcl`` routes in detail on met1 to
met4, and ``flow/harmonic/fill.tcl`` fills the rows and writes the final DEF.
``flow/harmonic/gds.py`` streams the GDS with the kit's cell layouts and
copies every pin shape from datatype 16 (pin) to 20 (drawing), so that the
top's wires join the pins as metal. ``make harmonic-gds`` runs the whole
chain, and leaves ``build/harmonic/final/blff_harmonic.def`` and ``.gds``.

.. figure:: images/blff_harmonic_routed.png

   The routed partition of run ``release_1_2``, drawn by ``make
   harmonic-image`` (``flow/harmonic/image.tcl``). The interface pins are
   the markers on the south edge, the breakpoint pins those on the north
   edge. The spare cell groups are highlighted (yellow bars).

Some of the kit's cells can't stand next to some others, because their NPC
shapes then come closer than the kit's 0.27 um. A tie cell keeps a free site
on both sides in every placement. For the other cells,
``flow/harmonic/npc_pairs.py`` places the kit's cell layouts as the globally
routed partition stands, finds every NPC gap and notch under 0.27 um, and
names the cell east of it. The detailed route stage keeps each named cell one
site from its west neighbour before it routes. Each stage also saves a
database and a DEF.

Views
~~~~~

``make harmonic-views`` writes the abstract and one Liberty file per corner
from the filled layout, each corner in a session of its own with only that
corner's library loaded. The Liberty views are timed on extracted wires with
the propagated tree, from the constraints without the driving cells, so that
no driver's delay goes into the arcs. With several corners loaded in one
session, the fast view would take the slow corner's clock-to-output and hide
hold misses at the top. In run ``release_1_9`` the rising clock-to-output of
``contrib_valid`` at the clock pin's smallest slew and the smallest load is
1.130 ns at ff_n40C_1v95, 1.680 ns at tt_025C_1v80 and 3.025 ns at
ss_100C_1v60 (``build/harmonic/views/blff_harmonic_<corner>.lib``), against
1.117, 1.659 and 3.002 ns in run ``release_1_3``. The
abstract blocks met1 to met4 over the die. Before the partition was routed, the top read views of the placed
partition, which you can make again with ``HARMONIC_VIEW_STAGE=6_place``.

Checks
~~~~~~

``make harmonic-check`` runs ``scripts/check_partition_layout.tcl`` on the
placed partition, and ``make harmonic-check-final`` on the final DEF. It
fails unless the floorplan's utilization lies within 47.0% to 50.0%
(unrounded), each pin lies on its
edge and stretch in its group's order, the clock pin lies within 20 um of the
middle of the south edge, no shape or routed wire lies above met4, the supply
pins are on met4 alone, and the four chains hold every flop, all of them scan
flops, with none ending on a synchronizer's first stage.

Top
---

The top ``blff_top`` places the four partitions as a 2x2 block in the middle
of the die, the five SRAMs in a north row of three and a south row of two,
and the PLL in the north-west corner. Its own logic lives in a west region
(register port, accumulator, sequencer, input registers), in the spare width
on either side of the partitions (broadcast and landing registers) and in an
east region (summer and output registers). The floorplan is built by
``flow/top/floorplan.tcl`` from the settings in ``flow/top/settings.tcl``,
and you can rebuild it with ``make top-floorplan``. The script reads the
sizes of the macros from their abstracts, so the die follows the partition
when its size changes. Coordinates are in um from the die's south-west
corner.

.. figure:: images/blff_top_placed.png

   The placed top of run ``top_channel_feeds``, drawn by ``make top-image``
   (``flow/top/image.tcl``). The PLL and its halo are at the top left, the
   grey dots are the top's own cells.

Size
~~~~

The north SRAM row is the widest thing on the die. Three SRAMs of
683.10 um with 60 um between them span 2,169.30 um, while two partitions and
the middle channel span 1,805.96 um. The columns, west to east, are therefore
the west region, the north SRAM row with the partitions centred under it,
and the east region. The partitions leave about 182 um of spare width on
each side under the SRAM rows.

The rows, south to north, are an edge strip, the south SRAM row, an SRAM
channel, ``u_harm2`` and ``u_harm3``, the center channel, ``u_harm0`` and
``u_harm1``, an SRAM channel, the north SRAM row and an edge strip. Each SRAM
row is moved outwards until its port-0 edge, which faces the die edge, lies
0.8 um above a multiple of 6.9 um, where the router reaches the pins from
the rows in front of them, and the partitions are put on the row grid.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - Partition (its abstract)
     -
     - 890.56 x 304.64
   * - SRAM, PLL
     -
     - 683.10 x 416.54, 180 x 140
   * - Core margin
     - 22 sites at the sides, 4 rows at the ends
     - 10.12, 10.88
   * - West region
     - PLL with its halo, register port, accumulator, sequencer
     - 380.42
   * - North SRAM row
     - three SRAMs, 60 um gaps
     - 2,169.30
   * - Spare width beside the partitions
     - half the SRAM row less two partitions and the middle channel
     - 181.24 west, 182.10 east
   * - Middle channel
     - 54 sites, at most 25 um
     - 24.84
   * - East region
     - output registers
     - 125.18
   * - Edge strip
     - at least 50 um, rows for the port-0 stations
     - 56.00 south, 50.30 north
   * - SRAM channel
     - at least 54 um, for the breakpoint buses, the partitions'
       configuration and scan, and the east-end feeds
     - 55.14 south, 58.12 north
   * - Center channel
     - 9 row heights, at most 25 um
     - 24.48
   * - Die
     - sum of the columns and of the rows
     - 2,674.90 x 1,686.40 (1.59:1)
   * - Utilization
     - own cells, taps, SRAMs and PLL over the core less the partitions
     - 46.0% (1,532,780 um2 over 3,333,852 um2, release 1.7)

The height is fixed by the rows: 56.00 + 416.54 + 55.14 + 304.64 + 24.48 +
304.64 + 58.12 + 416.54 + 50.30 = 1,686.40 um. The south SRAMs stand at
56.00 um, the first place on their grid at least 50 um from the die edge,
and the north SRAM channel gave up the 2.72 um that this cost (run
``top_station_trial``). The SRAM channels were 40 um
at first. Once the partitions' configuration and scan pins faced them, the
north one overflowed at its west end, and 54 um took the global route from
348 to 159 tracks of overflow (run ``top_routed``). At 1.6:1 the height asks
for a die of about 2,700 um, which leaves about 465 um for the west and east regions
beside the SRAM row. The top's own area is almost all SRAM and PLL
(1,447,900 um2 of the 1,522,602 um2), so its utilization hardly moves with
its own cell count. At 46% it needs about 3.31 mm2 of core less the
partitions, and the regions were set at 380 um and 125 um, which gives
3.33 mm2 and 45.7%. The PLL and its halo reach 220.40 um from the die's west
edge, which leaves 160 um of width beside the halo for the register port's
pins and its logic. Scan flops,
buffers and repair then add about 79,000 um2, so the placed top of release
1.7 stands at 48.3% (``build/top/reports/layout_check.txt``, run
``release_1_7``).

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Place (south-west corner)
     - Why
   * - ``u_harm0``, ``u_harm1``
     - N
     - 561.66 856.80, 1,477.06 856.80
     - interface edge (south) faces the center channel
   * - ``u_harm2``, ``u_harm3``
     - FS
     - 561.66 527.68, 1,477.06 527.68
     - interface edge faces the center channel
   * - ``u_sram_gain0``, ``u_sram_freq``, ``u_sram_gain1``
     - FS
     - 380.42, 1,123.52 and 1,866.62 at 1,219.56
     - port 1 faces the partitions, ``u_sram_freq`` across the join of
       ``u_harm0`` and ``u_harm1``, 60 um between SRAMs
   * - ``u_sram_gain2``, ``u_sram_gain3``
     - N
     - 380.42 and 1,866.62 at 56.00
     - port 1 faces the partitions, under ``u_sram_gain0`` and
       ``u_sram_gain1``
   * - ``u_pll``
     - N
     - 20.40 1,523.20
     - north-west corner, with its whole halo inside the die, origin on the
       met5 pitch of 3.4 um

Each SRAM's port 0 faces the die edge, where its port-0 station stands in
the edge strip. The macros are found by instance name and master, and
placed at exact positions with the status FIRM.

PLL halo
~~~~~~~~

A 20 um halo around the PLL holds a hard placement blockage and routing
blockages on met1 to met4, and no rows are left in it, so it gets no cell,
tap or rail. Wires reach the PLL's met5 pins across it on met5. The core
clock mux is fixed at the PLL's ``clk_out`` pin 4 um east of the halo
(224.48, 1,637.44), where the trunk of ``clk_core`` starts.

The whole halo lies inside the die, so the PLL stands at least 20 um from
the west and north die edges, with its origin on the met5 pitch of 3.4 um.
On the west the first such place is six pitches, 20.40 um. On the north the
origin is the last pitch at or below the die height less the halo and the
PLL's 140 um: 1,686.40 - 20 - 140 = 1,526.40 um, rounded down to 1,523.20 um
(448 pitches). The PLL's north edge then stands 23.20 um from the die edge,
and the halo spans 0.40 to 220.40 um and 1,503.20 to 1,683.20 um. The
floorplan stops if any part of the halo leaves the die.

The die keeps its size. The core margins lie inside the halo at both edges,
so the halo takes no row that it did not take before, and the west region
still holds the register port beside it: 160 um of width up to
``u_sram_gain0`` and 150 um of north edge for its pins (225.40 to 375.42 um),
10.2 um less of each than with the halo cut at the die edge.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``pll_ref_clk``, ``core_rst_n``, ``reg_clk``, ``reg_rst_n``
     - north
     - first 6% between the PLL halo and the north SRAM row
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_ack``
     - north
     - next 24%
   * - ``reg_wdata``, ``reg_rdata``
     - north
     - the rest, up to the north SRAM row
   * - ``adc_data``, ``adc_valid``, ``adc_cycle_start``, ``clk_out_west``
     - west
     - 44% to 56% of the height, beside the center channel
   * - ``dac_data``, ``dac_valid``, ``clk_out_east``
     - east
     - 44% to 56% of the height
   * - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - the west region, up to the south SRAM row
   * - ``VDD``, ``VSS``
     - west and east
     - met5, at both ends of every met5 strap
   * - ``VDD_PLL``, ``VSS_PLL``
     - north
     - met5, above the PLL's supply pins

Signal pins are on met2 at the north and south edges and on met3 at the west
and east edges. The placer orders the pins within each stretch.

Power grid
~~~~~~~~~~

``flow/top/pdn.tcl`` builds the grid. The core grid has met1 rails along the
rows, met4 straps north-south (1.6 um, a pair every 54.28 um) wherever no
macro is, and met5 straps west-east (3.2 um, a pair every 54.4 um, the two
straps of a pair 8 um apart) over everything, out to the die's west and east
edges. The rows in the edge strips reach the grid only through met5 straps
inside the strip, so the script chooses the met5 offset for each die such
that each strip holds a strap of ``VDD`` and one of ``VSS``, and it fails if
a strip lacks a supply after the grid is built (run ``top_station_trial``).
Both tops take the settings' offset of 13.60 um. The PLL's south pins are
reached on met5 across the 15 um band south of the halo, and with a ``VSS``
strap 2 um south of the halo the router left shorts among three of those
nets. While the grid is built, met5 is therefore kept off the PLL, its halo
and that band, from the die's west edge to the halo's east edge, so the
core grid stays off the PLL and the straps in the band stop east of the
halo. The band was once kept free of straps across the whole die, but with
the PLL 20 um from the edges no offset then met the strips as well (run
``pll_halo``). Met4 is kept out of the center and middle channels, which
have no rows to feed. ``VDD`` and ``VSS`` enter as met5 pins, 10 um long, at
each end of a strap that reaches the die edge (58 of each in ``blff_top``),
so the drop analysis feeds the grid there. The SRAMs join the met5 straps
through a macro grid on their met4 rings (``vccd1``, ``vssd1``), and the
partitions through a macro grid on their met4 straps. ``VDD_PLL`` and
``VSS_PLL`` run as 20 um wide met5 straps from the PLL's supply pins straight
up to their pins on the north edge (40.40 to 60.40 um and 80.40 to
100.40 um).

Channels and strips
~~~~~~~~~~~~~~~~~~~

The center and middle channels between the partitions are plain: they have
no rows, so they hold no cells and no rails, and carry only wires.

The edge strips have rows for the port-0 stations, one row clear of the
SRAMs for the router's access to their pins. Each station's registers, and
every logic cell whose loads are all that station's, are held in the strip
in front of its SRAM, from the SRAM's west edge to the first multiple of
5 um that lies at least 10 um east of the last ``dout0`` pin of the SRAM's
abstract. On the 32x512 that pin ends at 530.10 um, so the station spans
545 um and covers ``addr0``, ``wmask0``, ``din0`` and ``dout0``. The rest of each strip
lies under a soft blockage, so only repair's buffers of the stations' ring
go there. With the stations, one ring of 48 nets runs along each strip, where
the register port's five port-0 buses ran before. Without the logic cells in
the group, the placer put a station's read data multiplexers 200 um east of
it and the north strip overflowed by 646 tracks; with them it takes none
(run ``top_station_trial``). In run ``top_outline`` the register port's own
logic had filled rows in the north strip; it now stays in the west region.

Met1 to met4 are blocked over the partitions, and met5 runs only west to
east, so every net to a partition's interface pins enters the center channel
at one of its ends or through the middle channel. The interface pins of the
partitions lie in three groups along each interface edge: the sample and
phase at 86 to 128 um of the partition's width, the schedule at 381 to
418 um, and the contribution at 738 to 755 um. The configuration and scan
pins lie on the breakpoint edge, and reach the SRAM channels. The
center channel holds 72 met1, 36 met3 and 7 met5 tracks, about 115 in all.
Its busiest parts are its west end, where every bus into the west
partitions enters, and the stretch between the contribution pins of
``u_harm0`` and ``u_harm2`` and the middle channel. The channels' buses are
therefore fed as follows. Fed from the west end, the sample and phase of
``u_harm1`` and ``u_harm3`` crossed more than 1 mm of the center channel and
were 67 of the 76 slew misses of run ``top_routed``, so they enter the
middle channel beside their pins, the phase from the south and the sample
from the north, since each half of the middle channel already carries 19
contributions.

.. list-table::
   :header-rows: 1

   * - Buses
     - Driven from
     - Path
   * - every interface input of ``u_harm0`` and ``u_harm2``
     - one ``buf_16`` per net at the center channel's west end
     - along the center channel from the west
   * - sample of ``u_harm1`` and ``u_harm3``
     - one ``buf_16`` per net in the landing region of ``u_harm0``, fed by
       repair along the north SRAM channel
     - down the middle channel
   * - phase of ``u_harm1`` and ``u_harm3``
     - one ``buf_16`` per net in the landing region of ``u_harm2``, fed
       through the south SRAM channel like the schedule below
     - up the middle channel
   * - schedule of ``u_harm1`` and ``u_harm3``
     - one ``buf_16`` per net at the center channel's east end, fed through
       the south SRAM channel with a ``buf_8`` at each of six stations
       (about 400 um apart)
     - along the center channel from the east
   * - configuration, ``test_mode``, ``scan_en`` and ``scan_in`` of every
       partition
     - the broadcast registers and scan ports, repeated by repair
     - along the SRAM channels to the breakpoint edge
   * - contributions of ``u_harm0`` and ``u_harm2``
     - the partitions' pins
     - up and down the middle channel to their landing registers in the SRAM
       channels
   * - contributions of ``u_harm1`` and ``u_harm3``
     - the partitions' pins
     - along the center channel to their landing registers at its east end

A channel can't take a repeater, so the buffers at its ends drive the whole
net, and repair leaves these nets alone. Left to repair, the feeds to the
east end got repeaters on a straight line over the partitions, which were
legalized into the north SRAM channel and crowded the configuration pins of
``u_harm0`` and ``u_harm1`` there. The flow therefore places their repeaters
itself, evenly along the south SRAM channel, which carries less. Across the
busiest stretch of the center channel this leaves the 47 nets of the sample
and phase and the 38 contributions of ``u_harm0`` and ``u_harm2``, well
within its capacity. A partition's data output is a ``buf_8``, and
the contributions of the west partitions land within about 450 um of their
pins.

Placement
~~~~~~~~~

The top's registers are held in regions, by instance name. Synthesis keeps a
unit's name only on its registers, and the logic between them follows by
wire length. A region takes its sites from every cell that is not its
member, so regions on one side are kept apart and the spare width beside the
partitions is a side of its own. The sides are found from the outer edges
of the SRAM rows and the partitions together: the west and east regions lie
beyond both, and the spare widths lie between the partitions and the outer
edges. A region may take a share of its side's width. A region that holds
cells but lies on no row stops the placement stage with an error.

.. list-table::
   :header-rows: 1

   * - Region
     - Box
     - Registers
   * - broadcast
     - west spare width, 42% to 58% of the height
     - ``smp_*``, ``u_accum.nco_phase``, ``u_seq.sched_*``, ``u_seq.cfg_*``
       and the buffers at the center channel's west end
   * - landing
     - east spare width, 42% to 58% of the height
     - landing registers of ``u_harm1`` and ``u_harm3`` and the buffers at
       the center channel's east end
   * - ``u_harm0`` and ``u_harm2`` landing
     - 120 um of the north and south SRAM channels, centred on the middle
       channel; the south one also takes 80 um of the bay between the south
       SRAMs
     - landing registers of ``u_harm0`` and ``u_harm2``, and the feeds of
       the sample and phase into the middle channel
   * - port-0 stations
     - the edge strip in front of each SRAM, from its west edge over the
       station span (545 um)
     - ``u_station_*``, and every logic cell whose loads are all in the
       station
   * - accumulator
     - west region, 45% to 72% of the height
     - ``u_accum``
   * - core
     - west region, 35% to 65% of the height
     - ``u_seq``, input registers, core reset synchronizer
   * - summer
     - east region, 40% to 60% of the height
     - the rest of ``u_summer``

The accumulator sits between the center channel, where the partitions take
the phase, and the north SRAM channel, along which ``u_sram_freq`` sends its
breakpoints west. The register port has no region. A region for all of
``u_regs`` once pushed its logic out of the west region and overflowed the
global route by 16,499 tracks, and one at 73% to 100% of the height kept its
80 port buffers off the sites beside their pins, so they were legalized into
one row of the north strip (run ``top_station_trial``). The register port's
ring to the stations starts and ends in the west region, at the north strip's
west end and at the south one's.

The bay between the south SRAMs (about 800 x 416 um) and the east region
hold few cells. The flow uses the bay's top 80 um for the one thing that the
data flow puts there: the south mouth of the middle channel, where the phase
feeds of ``u_harm1`` and ``u_harm3`` and the landing registers of
``u_harm2`` met in 120 x 52 um of the SRAM channel. With the bay, setup at
placement rose from +2.27 to +2.72 ns at the same overflow (run
``top_station_trial``). The east region carries the summer and the DAC port
registers, and nothing else in the data flow lies near it.

The core reset reaches the units outside the west region along two planned
lines of repeaters, which placement lays out before global placement.
Release 1.5 left the reset to repair, and the asynchronous net crossed the
die through 35 buffers in series. Its path from ``core_rst_n`` was then
the top's worst setup, at +1.179 ns against its 10 ns bound. Two nets leave the west region. The synchronized net, from
``u_core_reset_sync``, reaches the stations' and the summer's own
synchronizers. The asynchronous net, ``core_rst_n`` with the lock term,
reaches their test bypass muxes, because synthesis folds the top
synchronizer's bypass into them. Both nets run side by side along each line
on ``buf_8`` repeaters, at least one every 450 um (``reset_feeds`` in
``flow/top/settings.tcl``).

.. list-table::
   :header-rows: 1

   * - Line
     - Path
     - Units served
   * - north
     - up the west region and east along the north edge strip
     - ``u_station_gain0``, ``u_station_freq``, ``u_station_gain1``
   * - south
     - down the west region, east along the south edge strip and up the
       east region
     - ``u_station_gain2``, ``u_station_gain3``, ``u_summer``

A unit's reset loads hang on the repeater in its region. The repeaters are
held in place through global placement, and repair leaves them and their
nets alone. The west region's own loads and the partitions' ``rst_n`` pins
stay on the nets for repair. In run
``top_clock_power`` the lines hold 38 repeaters, and the worst path from
``core_rst_n`` reads +4.584 ns at sign-off. A layout that planned only the
synchronized net still read +1.628 ns there, through 31 repair buffers in
series on the asynchronous net.

The regions steer global placement only. The clock tree stage releases them,
because the cells that the tree, repair and antenna repair add would join
their groups and break them. The placer aims at a density of 40%. Soft blockages cover the gaps between
the north SRAMs and both SRAM channels, but for the landing regions, so the
global placer leaves them to buffers and repair.

Scan
~~~~

The top has four chains of its own on ``scan_in[19:16]`` and
``scan_out[19:16]``. Synthesis uses plain flops only. Before placement every
flop is swapped for its mux-D scan twin with ``scan_en`` on its scan enable.
After the first global placement each flop's clock is traced back through
clock gates and buffers to its clock mux. The ``clk_core`` flops are split
west to east into three strips of equal count, for chains 16 to 18, and the
``clk_reg`` flops make chain 19. Each chain runs up the west half of its
strip and down the east half, snaking within bands of four rows. The second
stage of every synchronizer follows its first stage in the same chain, so
no chain ends on a first stage. Each chain's last flop drives its
``scan_out`` through a buffer of its own.

The counts are those of run ``release_1_2`` and include the 100 spare flops
(below).

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Domain
   * - 16
     - 420
     - ``clk_core``, west
   * - 17
     - 419
     - ``clk_core``, middle
   * - 18
     - 421
     - ``clk_core``, east (with the summer)
   * - 19
     - 101
     - ``clk_reg``

Repair builds a tree on ``scan_en``, of 265 buffers with at most 19 loads a
net in run ``top_release``. Placement may put a buffer between the two
stages of a synchronizer, so the stitching finds the second stage through
buffers.

Spare cells
~~~~~~~~~~~

The top carries 53 groups of spare cells, of the partition's mix (16 cells
with the tie cell), built by ``flow/top/spares.tcl`` inside the placement
stage, after the first global placement and the port registers' moves and
before scan stitching. Their pins, their exclusion from repair and the fill
stage's comparison with the spare stage's record are as in the partition.
The constraints take the GATE of every spare clock gate as 1, as the
partition's do, and find the gates through the hierarchy, so that flat
timing across both levels also times the partitions' spare gates open. A
group takes the free clock of its nearest register, and each clock gets one
group at least, the one nearest to one of its registers, so that the
register port keeps a ``clk_reg`` spare. Its flops join a chain of that
domain.

The spare flops of each region of groups and each clock in it hang below one
spare clock gate, ``spare_gate_REGION_CLOCK``, with GATE on the tie-low of
the group nearest to it, SCE on ``scan_en`` and CLK on the domain's free
clock, the clock mux output that the tree starts from. The regions follow
the table below. Both edge strips and the north SRAM channel are split into
three parts and the east region into two along their length, set by
``spare_gate_parts`` in ``flow/top/settings.tcl``. A single gate across the
south strip gave a branch 0.44 ns later than the function's latest, and the
pads that balance every branch to the latest then ran on all the others.
Single gates across the north strip and the north channel drove trees over
1.9 and 1.5 mm of wire, whose flops came 0.09 ns after every other sink on
the kit's extraction (run ``top_skew_share``). The tree stage gives each
spare gate a ``clkbuf_8`` feed of its own beside it, on the trunk segment
that passes nearest, and builds a subtree below the gate. On the shared feed
of its nearest node a gate halfway between two nodes stretched that feed's
net to 0.56 ns of slew. The spare stage writes
each group's region, clock domain and gate to
``build/top/reports/spare_regions.txt`` (the partition's to
``build/harmonic/reports/spare_regions.txt``), and the spare check holds
the layout to that table (:doc:`checks`, Spare cells). The figures below
are those of run ``spare_gate_trial``.

.. list-table::
   :header-rows: 1

   * - Spare clock gate
     - Flops
     - Tree cells below
   * - ``spare_gate_west_core``
     - 32
     - 19
   * - ``spare_gate_west_reg``
     - 2
     - 1
   * - ``spare_gate_north_strip_core``
     - 14
     - 17
   * - ``spare_gate_north_channel_core``
     - 10
     - 8
   * - ``spare_gate_south_channel_core``
     - 10
     - 13
   * - ``spare_gate_south_gaps_core``
     - 10
     - 15
   * - ``spare_gate_south_strip_west_core``, ``_middle_core``,
       ``_east_core``
     - 4, 2, 4
     - 3, 1, 3
   * - ``spare_gate_east_south_core``, ``spare_gate_east_north_core``
     - 8, 8
     - 5, 7

Each spare branch arrives earlier than the latest branch of the function
and is padded. Run ``spare_gate_trial`` was made before the pad step could
put pads behind a gate, and its 23 pads stand ahead of the 11 spare gates,
where they run with the clock. On the workload at tt_025C_1v80, estimated on
the placed tree (``scripts/clock_power_estimate.tcl``), the spare clock
network of that top draws 0.127 mW (pads 0.102, gates 0.022, stopped
subtrees 0.003), against 0.889 mW for the spare flops' clock pins and the
tree cells that fed spares alone in release 1.5. The pad step now puts a
gated branch's pads behind its gate where the gate's enable keeps 1.5 ns of
setup slack (Clock tree, below). A spare gate's GATE has no timed path,
since the constraints take it as 1, so the spare branches' pads stand behind
their gates and stop with them. In run ``release_1_6`` the spare clock
network of the top draws 0.050 mW on the workload (run
``power_breakdown_1_6``).

Each register and gate of the top's logic, repeaters and the clock tree
aside, should lie within 250 um of a group, from cell center to group center
along x plus y. Groups are placed in this order:

#. one in each landing region of the SRAM channels;
#. along both SRAM channels, at most 450 um apart and half a step from the
   channels' ends, 4 more in each channel;
#. over the top's logic and every site of the west and east regions and the
   edge strips, chosen greedily within a planning radius of 235 um and
   thinned where a group reaches no cell that another does not;
#. in each port-0 station that the cover left without one.

The west and east regions and the strips are covered whole because the
accumulator's registers moved up to 130 um after the spare stage, once the
tree was built and the regions released, and came 357 um from a group when
only the cells as first placed were covered. Each station is 545 um wide, so
one group does not cover it, and the repeaters and inverters that repair puts
into the south SRAM row drew 3 groups there.

.. list-table::
   :header-rows: 1

   * - Place
     - Groups
   * - west region (accumulator 4, core 2, broadcast 1, the rest 10)
     - 17
   * - east region and the spare width east of the partitions (summer 1,
       landing 2, the rest 6)
     - 9
   * - north and south SRAM channels, landing regions included
     - 10
   * - north and south edge strips (port-0 stations 6, the rest 8)
     - 14
   * - between the south SRAMs
     - 3

The table gives the groups of release 1.7, by the region that the spare
stage names for each (``build/top/logs/3_place.log``). The plan expected
about 24 groups. The 53 groups and the 11 spare clock gates cost 859 cells
and 8,575.7 um2, 4.75% of the top's standard-cell area (taps and diodes
included), against the partition's 1.69%: covering whole regions, which
keeps cells that move later within reach, takes more groups than covering
the cells where they first stand. On the routed top of release 1.7 the
farthest register or gate, an ``xor2_1`` in the spare width east of the
partitions, lies 242.8 um from its nearest group, group 25 of the summer
(``make check-spares``, run ``release_1_7``). Release 1.6 read 238.4 um
with 54 groups and release 1.2 235.0 um with 50. The exact places
of every spare cell of both levels are in the hand-off,
``blff_harmonic_spares.txt`` and ``blff_top_spares.txt``
(:doc:`integration`).

Checks
~~~~~~

``make top-check`` runs ``scripts/check_top_layout.tcl`` on the placed top. It
fails unless the outline is between 1.5:1 and 1.7:1 (the limits' aspect goal), the utilization is
within 4 points of 46%, each macro has its orientation, the SRAM port-0 edges
are on their grid, the center and middle channels are at most 25 um, the SRAM
channels at least 40 um, the edge strips at least 50 um, the SRAM gaps at
least 60 um, the frequency SRAM spans the join of ``u_harm0`` and ``u_harm1``,
the center and middle channels have no rows, the PLL sits in the north-west
corner with no cell, row or met1 to met4 shape in its halo and with its
blockages, every signal pin lies on its edge and every supply pin on met5 at
its edge, and the flow's layers are met1 to met5. For scan it fails unless
every top flop is a scan flop in exactly one of the four chains, each chain
runs from its ``scan_in`` to its ``scan_out`` through flops of one clock
domain without an odd count of inverters between two flops, exactly one
chain holds the ``clk_reg`` flops, no chain ends on a synchronizer's first
stage, and ``scan_en`` reaches every scan enable pin through buffers, with
at most 48 loads on any net of the tree. That bound only tells a tree from a
single net to the 1,250 enable pins, and the slew on the tree is left to
sign-off's electrical check. The utilization is taken on the
placed top, with repair's buffers, so it is stricter than the
specification's figure at the floorplan.

``make top-congestion`` routes the placed top globally, with a tenth of the
capacity of met1 to met4 held back, and sums the overflow by area of 100 um
in ``build/top/reports/congestion.txt``. In run ``top_routed`` it overflows
by 193 tracks on 174 gcell edges, spread over the west region and the north
SRAM channel's west end, and the center channel is clear. The detailed
router closes that overflow without a violation.

Clock tree
~~~~~~~~~~

The core clock reaches the top's sinks through a trunk that
``flow/top/cts.tcl`` lays out itself, and the tree builder builds only the
small trees below the trunk's taps. The trunk starts at the core clock mux,
which the placement fixes at the PLL's ``clk_out`` pin, and its buffers
(``clkbuf_16``) stand at nodes that the script derives from the floorplan.
The columns come from the outer edges of the SRAM rows and the partitions
together: the west column stands 12 um west of the outer west edge
(``trunk_column_setback``), the east column halfway across the spare width
east of the partitions and at least 12 um east of them, and the strips'
columns in front of the outer SRAMs. The heights are those of the SRAM
channels, the center channel and the edge strips. The mux drives six roots
beside it, each at the head of one line. No segment between two nodes runs
much over 1.1 mm, and no node drives more than one long segment: longer
segments, 1.9 to 2.1 mm, reached 0.54 to 0.67 ns of slew at sign-off (run
``top_clock_trunk``).

.. list-table::
   :header-rows: 1

   * - Line
     - Nodes, from the mux
     - Sinks near it
   * - north
     - west region at the north SRAM channel, middle and east end of that
       channel
     - register port, accumulator, ``u_harm0``'s landing registers, port 1
       of the north SRAMs
   * - south
     - west region at the center channel's height and at the south SRAM
       channel, middle and east end of that channel
     - sequencer, ``u_harm2``'s landing registers, port 1 of the south SRAMs
   * - south strip
     - west region at the center channel's height, beside the south line's
       node, then the south edge strip at the west region, the middle and
       in front of ``u_sram_gain3``
     - stations of the south SRAMs
   * - north strip
     - north edge strip at the middle and in front of ``u_sram_gain1``
     - stations of the north SRAMs (the mux's own node takes
       ``u_sram_gain0``'s)
   * - center
     - center channel's west end
     - broadcast registers, sequencer and input registers
   * - east (on the north line)
     - spare width east of the partitions, 350 um below the north line's east
       node; the center channel has no rows for a buffer on the way
     - summer, landing and output registers
   * - partitions
     - two taps at the center channel's west end, one for each column of
       partitions, whose nets run along the channel to the clock pins
     - the four partitions' clock pins

Only the nodes that lead to a sink are built. A node of a line with sinks
that lies on no row stops the stage with an error, since its buffer would be
legalized far from its place. The stage lists every planned node, whether a
row lies under it, its taps and gates and whether it is built in
``build/top/reports/clock_trunk_nodes.txt``. Every flop joins the tap of
its nearest node, and every clock gate but the spare gates the gate feed of
its nearest node.
The builder builds a tree on each tap and on the net behind each clock gate
but the SRAM gates' (below), with its skew bounded to 0.20 ns. Each node's
clock gates hang together on a feed buffer beside the node, on the net that
drives the node, so that their branches start early. A feed drives one to
five gates, so it is a ``clkbuf_8`` (``clock_feed_cell``), which took the
clock group from 4.536 to 4.381 mW in the tree stage's estimate against
``clkbuf_16`` (run ``top_clock_power``). The trunk nets have twice the width
and spacing on met1 to met4, and twice the spacing on met5, whose own width
of 1.6 um they keep. With met5 at its minimum spacing the long runs went on
met5 beside other wires, and the north strip's first segment (1.2 mm) and
the east partitions' feed (1.4 mm) reached 0.53 and 0.52 ns of slew at
sign-off, over the 0.5 ns limit (run ``spares_top``). With the spacing the
router takes them on wide met3 and met4, the east partitions' feed 1.38 mm
on met3, at 0.42 and 0.41 ns (run ``release_1_2``). In an earlier layout the
same spacing took the partitions' nets along the center channel on met1.

The leaves aim at 0.19 ns of clock slew at ss_100C_1v60, an option of the
top's tree step (``tools/hooks/cts_top.tcl``). The builder's own aim,
0.163 ns from the library, made leaves of about a dozen flops. An aim of
0.30 ns halved the tree buffers but broke sign-off's clock pin slew of
150 ps at tt_025C_1v80 on the routed top (181.4 ps, 371 of 1,373 pins over).
The stage's estimate reads about 10% above the routed slew, so the aim was
lowered until the estimate stayed below 150 ps. At 0.19 ns the tree keeps
156 buffers against 229 at the library's aim, and the routed top reads
125.2 ps (run ``top_clock_power``).

From release 1.6 each SRAM clock pin lies behind a clock gate of its own,
``u_port0_gate`` for ``clk0`` and ``u_port1_gate`` for ``clk1`` in every
``blff_sram_512x32``, ten gates in all. The stage stands each of them two
rows outside its macro, beside the clock pin that it drives, and hangs it on
the gate feed of the node nearest its SRAM, which may add a feed to the
trunk. The placer sees an SRAM gate only through its enable, and port 1's
enable is shared by all five SRAMs. It had put two port 1 gates 1.5 mm from
their macros, where their branches came last, set the padding target of
all 47 branches and drove the macro pins at 0.40 ns of slew. The gated net
of an SRAM gate has one pin and gets no tree, but it keeps one clock
buffer. Without it a ``clkbuf_2`` pad behind the gate drove the macro pin
at 166 ps at tt_025C_1v80. The gates stand early in the tree, so their
delay (about 0.3 ns at ss_100C_1v60) takes no part of the insertion split
(:doc:`budgets`, Clock insertion). In run ``top_clock_power`` the gates
delay the clock by 0.256 to 0.390 ns, their CLK pins see it at 1.589 to
3.062 ns, and the macros' clock pins at 4.375 to 4.498 ns with at most
0.082 ns of slew, at ss_100C_1v60 without derate.

The builder balances each tree it builds but not the trees against each
other, and a gated branch comes a gate later than a free one. The stage
therefore pads the branches. It routes the design globally, estimates the
wires with the kit's slow extraction rules, and times each branch's middle
arrival at ss_100C_1v60 without derate. A partition's branch counts the
clock tree path of its timing view at the pin's slew. Every branch earlier
than the latest gets a chain of delay cells in front of its root
(``clkdlybuf4s50_2``, ``clkdlybuf4s25_2``, ``clkdlybuf4s18_2``,
``clkbuf_2``), and each tap buffer and delay cell then takes the size that
brings its branch closest to the latest. A clock gate's branch takes its
chain behind the gate instead, where the pads switch only while the gate is
open, if the gate's enable keeps 1.5 ns of setup slack once the gate's own
clock comes earlier by the chain's delay (``gate_pad_reserve``). Standing
beside their macros, the SRAM branches come early and need the most padding
of all. With their pads behind the gates, the pads' estimate fell from 0.717
to 0.331 mW, and 25 of the 27 gated branches took their pads behind the gate
(run ``top_clock_power``). The register clock is padded the same way, with
its one gate against its tap. The stage pads once after the trees are built
and again after setup and hold repair, which moved some branches by up to
0.24 ns. With the flow's own wire values the estimates missed the routed
arrivals by up to 0.24 ns; with the kit's rules
(``tools/hooks/cts_tree.tcl``) by up to 0.12 ns. The saved database keeps no
global routes.

The estimates fall short on the trunk's long met3 runs. The router steps
them between tracks through 50 to 84 single-cut vias each, and the kit's
extraction of the routed wires, which sign-off takes, reads 15 to 24% more
capacitance on them than the estimate on global routes. The branches down
the edge strips and the north SRAM channel came up to 0.24 ns later than the
west region's, so that branches padded to within 0.15 ns of each other
spread over 0.36 ns on the routed top (run ``top_skew_share``). A clock
balance stage (``flow/top/clock_balance.tcl``) therefore follows the
detailed route. It reads the routed top with its DEF extracted as sign-off
extracts it, by OpenROAD's extractor with the kit's maximum rules and cut
resistances (``scripts/extract_level.tcl``), and trims each branch of
``clk_core`` by swapping its pad cells and its tap for other sizes. Each
move swaps one cell, or two where no single swap helps, and is the move that
brings the branch's middle arrival closest to the target. The pads may take
every delay cell of the kit and the three smallest clock buffers, in steps
of 0.01 to 0.05 ns, at no more than 0.30 ns of slew at their loads, and a
tap keeps the leaves' aim of 0.19 ns. Slew repair leaves clock nets alone,
so before the trim a cell whose loads see more than 0.45 ns of slew on the
routed wires (``clock_balance_slew_ceiling``, 0.05 ns below the limit) takes,
of its masters that bring them under that, the one that keeps its branch
latest, and the trim balances the branch around it; the stage stops if no
master does. A cell whose input lies on the trunk
keeps its size, so the trunk's wires stay as routed. Each branch is first
trimmed as early and as late as its cells allow and put back, and the
target is the latest of the earliest middles, or halfway between that and
the earliest of the latest ones where these cross. The stage then brings
the register clock's delay line back to the core's mean arrival, since the
trim moves the core later. It legalizes the swapped cells with only the
cells on the trunk held, so that their neighbours give way, and routes the
nets of the swapped and moved cells again without the trunk's wide spacing,
which the pads had taken with their nets. The hold ECO follows on this
database. ``build/top/reports/clock_balance_before.txt`` and
``clock_balance_trimmed.txt`` give the arrivals before and after the trim on
the extracted top. In run ``top_skew_share`` the top's own skew on the
kit's extraction reads 0.127 ns, against 0.360 ns without the stage, and
0.165 ns on a second placement.

Around the trunk the stage keeps its other steps. It releases the placement
regions, gives ``reg_clk``, ``pll_ref_clk`` and ``test_clk`` a buffer each,
and takes the forwarded clocks off the tree before the trunk is built. It
delays the register clock's tree to the core's for scan shift, with the
same delay cells, the longest that fits each time, until the two domains'
mean arrivals lie within 0.11 ns. It taps ``clk_out_west`` and
``clk_out_east`` with a ``clkbuf_8`` each on the leaf net of one of their
edge's port registers. The constraints are then read again with
``clock_tree_built`` set.

Before its repair the stage removes placement's repair buffer strings by
name. A string is every ``buf`` cell named ``rebuffer*``, ``load_slew*``,
``max_cap*`` or ``wire*`` (``repair_buffer_patterns``) that drives or is
driven by another such cell. Placement's repair buffered the long nets for
its ideal clock, and the later repair only sizes what it finds. The names
are passed to ``remove_buffers`` only when the list holds any, because the
command without instances strips every buffer, the clock tree included.
Setup and hold are then repaired at both corners with margins of 0.10 and
0.20 ns. Release 1.5 aimed the repair at 2.0 ns of setup instead, only to
make it run its buffering pass, which took out 1,074 of placement's buffers
and put in 734. In run ``top_clock_power`` 815 of placement's 1,999 repair
buffers stood in strings and 801 were removed, 14 being refused as port or
constrained buffers. The slew repair then put 992 buffers on 502 of the
opened nets, and the setup repair took out 959 and put in 679.
Combinational power at sign-off moved only from 1.485 to 1.478 mW.

After the repair, flops that repair sized up are taken back to size 1 where
the output keeps 1.0 ns of setup slack (``flop_size_reserve``) and drives
its net within the slew limit less repair's margin. Repair sized them up for
slack that the built tree no longer needs. The reserve, ten times the
repair's setup margin, keeps the step off the paths that repair works on. On
a trial placement it took 109 of 309 flops back with the worst setup slack
unchanged, and in run ``top_clock_power`` 105 flops, about 0.02 mW in the
stage's estimate. The partition does not take this step (Partition, Clock
tree).

``build/top/reports/clock_trunk_built.txt``, ``clock_trunk_padded.txt`` and
``clock_trunk_cts.txt`` give the arrivals after the builder, after the first
padding and at the end of the stage, on the global routes with the kit's
rules. The project's flat clock check (``make check-clock-tree``) reads the
routed top. In run ``top_release`` they read as follows at
ss_100C_1v60, without derate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or share
     - End of the tree stage
     - Routed
   * - Insertion to the partitions' clock pins
     - 3.0 ns
     - 2.513 to 2.539 ns
     - 2.552 to 2.568 ns
   * - Insertion to any flop or SRAM
     - 5.4 ns
     - 4.256 ns
     - 4.387 ns
   * - Skew across the top's own flops and SRAMs
     - 0.40 ns
     - 0.180 ns
     - 0.287 ns
   * - Skew across both levels
     - 0.8 ns
     - 0.204 ns
     - 0.287 ns
   * - Skew inside each partition
     - 0.25 ns
     -
     - 0.108 ns
   * - ``clk_out_west``, ``clk_out_east`` after their port registers' mean
     - 0.5 ns
     -
     - +0.300 ns, +0.323 ns

The figures hold on other placements. With the placer's seed at 2 and with
its density at 0.45 (``TOP_PLACE_SEED=2`` and ``TOP_PLACE_DENSITY=0.45`` in a
build folder of their own), the routed top reads 4.432 and 4.402 ns of
insertion, 0.303 and 0.329 ns of skew across the top's own flops, 0.322 and
0.371 ns across both levels, and ``clk_out_west`` 0.288 and 0.289 ns after
its port registers (run ``top_release``). The builder's own tree had read
6.256 and 5.863 ns of insertion on such placements (run
``top_clock_trunk``). The top's skew share is 0.40 ns, derived in
:doc:`specification` (Clock insertion and skew).

Release 1.6's changes to the tree were built in two runs, each on its own
part of the release. Run ``top_clock_power`` holds the SRAM gates beside
their pins, the pads behind the gates, the leaf slew aim, the repair step
and the flop sizing, with release 1.3's partition and the spare flops on
the free clock. Run ``spare_gate_trial`` holds the spare clock gates of both
levels and the SRAM gates as the placer had put them, with release 1.5's
tree stage otherwise. Both are routed and read by the flat clock check at
ss_100C_1v60 without derate. Run ``release_1_6`` builds the whole flow: its
tree stage puts the latest sink at 4.722 ns, and the flat check reads
4.897 ns at a spare flop of the south strip and 0.339 ns of skew, with the
spare subtrees timed open.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit or share
     - Release 1.5 (run ``release_1_5``)
     - Run ``top_clock_power``
     - Run ``spare_gate_trial``
   * - Insertion to the partitions' clock pins
     - 3.0 ns
     -
     - 2.448 to 2.552 ns
     -
   * - Insertion to any flop or SRAM, across both levels
     - 5.4 ns
     - 4.490 ns
     - 4.523 ns
     - 4.617 ns
   * - Skew across both levels
     - 0.8 ns
     - 0.257 ns
     - 0.207 ns
     - 0.275 ns
   * - Clock pin slew at tt_025C_1v80 (sign-off)
     - 150 ps
     - 118.1 ps
     - 125.2 ps
     - 108.6 ps
   * - Clock power of the top's own cells (sign-off)
     -
     - 4.821 mW
     - 4.120 mW
     - 3.887 mW

In run ``top_clock_power`` the latest branch is the gated tree of
``u_station_gain3``'s data gate, which comes about 0.5 ns after every other
branch before padding and sets the padding target. Its feed hangs on the
south strip line, and moving an existing gate's feed would change the
trunk's route, which release 1.6 keeps.

The ADC input registers stand beside their pins on the west edge: the flow
moves them there after global placement. From 200 um or more inside the west
region, ``clk_out_west``, tapped beside one of them, reached its pin up to
0.506 ns after their mean arrival, over its 0.5 ns window.

Routing and layout
~~~~~~~~~~~~~~~~~~

``flow/top/global_route.tcl`` routes globally with a tenth of met1 to met4
held back, repairs timing on the routed estimate at both corners, and
repairs antennas with a margin of 50%. ``flow/top/shift_hold.tcl`` then
repairs hold once more with the constraints of ``scan_shift``, which the
functional mode can't show, and ``flow/top/capture_hold.tcl`` (stage
``5_capture``) repairs the capture cycle's hold with the bounds of ``func``
loaded (Capture cycle, below). ``flow/top/detailed_route.tcl`` keeps each cell
that ``flow/harmonic/npc_pairs.py`` names one site from its west neighbour,
routes in detail on met1 to met5, and repairs antennas on the routed wires
in up to four rounds, each followed by another detailed route. The first
detailed route left over 500 nets above the antenna ratios that the repair
at global route had met.

Four stages then close hold on the routed wires. ``flow/top/eco.tcl``
repairs hold at ff_n40C_1v95 alone on the extracted wires, since sessions
with both corners loaded time the forwarded clocks with mixed delays.
``flow/top/eco_route.tcl`` routes the new cells and repairs slew and
capacitance at both corners. Its repair sizes buffers without regard to
timing, so the stage also repairs setup at ss_100C_1v60 on the routed wires
whenever a path misses, aiming at 0.05 ns, and routes and extracts again
after each round, in at most three rounds. In the derivative of run
``pll_halo`` the slew repair had left the register port's read paths from
``u_regs.hold_addr`` to ``u_regs.core_rdata`` 0.160 ns short of their 10 ns
bound, and one round closed them. ``flow/top/eco_hold_final.tcl`` repairs the
hold misses that the slew repair left, again at ff_n40C_1v95 alone, with
every routed cell locked but those that the NPC check names on the slew
repair's layout, and reroutes only the nets of the new and moved cells. On
the top with ``DRIVE_STATUS`` the slew repair had put a new port buffer in
front of ``reg_wdata[3]``'s register and left that path 0.059 ns short of
hold. ``flow/top/eco_capture.tcl`` (stage ``6_eco_capture``) repairs
whatever capture hold misses are left in the same way (Capture cycle).
``flow/top/fill.tcl`` fills the rows and writes
``build/top/final/blff_top.def``.

Repair keeps 40% of each slew limit and 20% of each capacitance limit in
hand, and hold repair 0.20 ns, because sign-off's slow extraction read 1,073
pins over the slew limit where the flow's estimate read 263. The top reads
the platform's technology and cell LEF, which sign-off reads too: with the
kit's cell LEF the antenna check passed 25 of the 29 nets that sign-off
failed. It reads the partition's abstract, which states the gates behind each
pin, and a run-time copy of the SRAM's LEF and the PLL's LEF with 0.06 um2 of
gate on each input pin, which the kit's SRAM LEF and the PLL's data sheet do
not give, so that the antenna check measures every net into a macro
(:doc:`checks`, Antenna gate areas). The final timing extracts the routed wires with the kit's slow and
fast rules, as sign-off does. ``flow/top/gds.py`` streams the
GDS with the kit's cell layouts and merges the partition's GDS
(``build/harmonic/final/blff_harmonic.gds``) and the SRAM's GDS from the kit
into ``build/top/final/blff_top.gds``. The PLL is a black box and stays an
empty cell, and the top's pin shapes are copied from datatype 16 to 20.
``make top-gds`` runs the whole chain.

.. figure:: images/blff_top_routed.png

   The routed top of run ``release_1_11``, drawn by ``make top-image-routed``
   (``flow/top/image_routed.tcl``). Power is left out, and the spare cell
   groups are highlighted (yellow bars).

``make top-final-timing`` extracts the routed top, times it at both corners
and writes the routed netlist and SPEF of both levels for flat timing:
``build/top/final/blff_top.v``, ``blff_top.spef`` (slow rules) and
``blff_top_fast.spef`` (fast rules), and
``build/harmonic/final/blff_harmonic.v`` and ``.spef``. The endpoints that no
constraint reaches (the partitions' ``rst_n`` and ``scan_in``, which their
views don't time, the forwarded clocks, and scan data inputs behind
``scan_en`` in ``func``) are listed in
``build/top/reports/final_unconstrained.txt``.

Capture cycle
~~~~~~~~~~~~~

In ``scan_capture`` one ``test_clk`` pulse clocks the ``clk_core`` flops
through the core clock mux and the trunk, and the ``clk_reg`` flops through
the register clock mux and its delay line. The tree stage pads the two
domains so that their mean arrivals meet for scan shift (Clock tree), but
single registers still see the pulse at different times. The register port's
crossings into ``clk_core`` have no logic between the launching and the
capturing register, and in ``func`` they are bounded to 10 ns with no hold
check, so no earlier stage had looked at their hold. Sign-off of the routed
top of run ``release_1_2`` with the constraints of release 1.3
(``runs/release_1_3.rst``) found 32 of 3,392 hold endpoints missing in
``scan_capture`` at ff_n40C_1v95, by 2.729 ns in all, 24 at tt_025C_1v80
(worst −0.157 ns) and 21 at ss_100C_1v60 (worst −0.136 ns). Every miss was a
crossing from ``clk_reg`` into ``clk_core``: ``u_regs.hold_addr``,
``hold_wdata`` and ``hold_we`` into ``u_regs.request_address``,
``request_data`` and ``request_write``, and ``u_regs.xfer_req`` into
``u_regs.u_req_sync.stage1``. Setup in capture passed by +9.387 ns at
ss_100C_1v60, on the PLL lock's 10 ns bound. The worst path at ff_n40C_1v95,
−0.144 ns, ran as follows.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Through
     - At ff_n40C_1v95
   * - launch clock at ``u_regs.hold_addr[6]``
     - ``u_reg_clock_mux``, three ``clkdlybuf4s50`` of the register clock's
       delay line, the hold gate, two ``clkbuf``
     - 1.72 ns
   * - capture clock at ``u_regs.request_address[6]``
     - ``u_core_clock_mux``, the trunk's root, the gate feed, the padding
       cells of the branch, the request gate, four ``clkbuf`` levels
     - 2.09 ns
   * - data
     - clock-to-Q of ``u_regs.hold_addr[6]``, no logic
     - 0.21 ns

The capture clock comes 0.37 ns after the launch clock, and the data only
0.21 ns after it. The two domains' mean arrivals lie closer, 0.25 ns apart
at ss_100C_1v60 and 0.09 ns at ff_n40C_1v95 (run ``release_1_2``), so a
repair of tenths of a nanosecond was expected on these paths, and a larger
one would point at a fault. The repair below stays in that range.

The flow's hold repair sees only the checks of the modes that its session
has loaded. A repair with ``scan_capture`` alone may pad a crossing past its
``func`` bound, as an earlier repair in test mode did: it put 6 ns of delay
cells on ``u_regs.hold_wdata[18]`` to ``u_regs.bp_last[3]``, and ``func``
setup failed by 2.610 ns (run ``top_read_data_bands``, :doc:`design_review`,
RL-1). Both capture stages therefore load ``func`` and ``scan_capture``
together, each at ss_100C_1v60 and ff_n40C_1v95, as four scenes of one
session (``flow/top/capture.tcl``). The repair then keeps ``func``'s setup
checks on the same paths while it pads them for capture.

.. list-table::
   :header-rows: 1

   * - Stage
     - Runs on
     - Hold margin
     - Reason for the margin
   * - ``5_capture`` (``flow/top/capture_hold.tcl``)
     - the shift-repaired top, on global routes with estimated wires
     - 0.10 ns
     - The worst crossing reads −0.123 ns on global routes and read
       −0.144 ns at sign-off on the routed top of release 1.2, and detailed
       routing also moves the clock arrivals. ``func`` hold at ff_n40C_1v95
       stands at +0.173 ns on this stage, above the margin, so only capture
       ends are padded.
   * - ``6_eco_capture`` (``flow/top/eco_capture.tcl``)
     - the routed top after ``6_eco_final``, extracted with the kit's
       maximum and minimum RC rules
     - 0, ends that miss only
     - The flow's session reads capture's port hold up to 0.15 ns below
       sign-off (``reg_rdata[1]``: +0.045 ns against +0.198 ns at
       ff_n40C_1v95). In trials on the routed top (``runs/release_1_3.rst``)
       a margin of 0.05 ns padded 195 port and register paths that sign-off
       finds met, and a margin of 0 without the router's option for missing
       ends only padded 143.

Where the level's settings name ports under ``capture_output_hold_ports``,
the routed stage first gives them a minimum output delay of −t against the
test clock's reference, for a hold target of t ns (``capture_output_hold``).
Flat timing counts the capture outputs' budget from the mean arrival over
both levels' flops, which the partitions' flops set 0.28 ns after the top's
own reference at ff_n40C_1v95, so the derivative's register port outputs
read 0.15 ns less hold flat than in the top's session; ``blff_top_256``
holds ``reg_ack`` and ``reg_rdata[*]`` to 0.20 ns, which put one hold cell
on each of its 33 outputs (run ``release_1_11``). ``blff_top`` names no
port.

The routed stage locks every routed cell, places only the new delay cells
and reroutes only the nets of new and moved cells, as ``6_eco_final`` does,
and stops on an antenna violation. Each stage writes every crossing path between the two
domains within 0.30 ns of capture hold slack at either corner, with
capture hold at ss_100C_1v60 and ff_n40C_1v95 before and after the repair,
the delay added at both corners and ``func`` setup slack at both corners
before and after (``build/top/reports/capture_crossings_grt.txt`` and
``capture_crossings_routed.txt``). The stage stops with an error when
``func`` setup slack is negative on any crossing or anywhere at either
corner. It does not stop on a capture hold miss that it leaves, which
sign-off judges. ``make check-capture-bounds`` shows the stage stopping
(:doc:`checks`, Capture repair and func bounds).

In run ``release_1_3`` the first stage added 46 delay cells and took the
worst capture hold from −0.123 ns to +0.126 ns at ff_n40C_1v95, on the
flow's estimate, with ``func`` setup unchanged at +1.785 ns. Its report
holds 143 paths, for example the following, in ns.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Capture hold, ss and ff, before
     - After
     - Delay added, ss and ff
     - ``func`` setup, ss and ff, before
     - After
   * - ``hold_addr[6]`` to ``request_address[6]``
     - −0.019, −0.123
     - 0.660, 0.172
     - 0.679, 0.255
     - 8.851, 9.645
     - 8.100, 9.355
   * - ``hold_addr[5]`` to ``request_address[5]``
     - −0.029, −0.117
     - 0.647, 0.166
     - 0.684, 0.246
     - 8.861, 9.649
     - 8.093, 9.358
   * - ``xfer_req`` to ``u_req_sync.stage1``
     - 0.055, −0.082
     - 0.822, 0.220
     - 0.799, 0.308
     - 8.499, 9.564
     - 7.753, 9.276
   * - ``hold_wdata[19]`` to ``bp_last[3]``, beside the crossing of RL-1
     - 0.701, 0.215
     - unchanged
     - 0, 0
     - 5.843, 8.756
     - 5.843, 8.755

Of the 143 crossings, 45 stood below the margin at ff_n40C_1v95. Each of
them gained 0.37 to 0.80 ns at ss_100C_1v60 and 0.12 to 0.31 ns at
ff_n40C_1v95, and a few that share a delay cell with one of them gained
less. No crossing gained more than 0.80 ns, and every padded crossing kept
at least 6.88 ns of ``func`` setup slack at ss_100C_1v60 against its 10 ns
bound. The crossings into ``u_regs.bp_last``, beside that of RL-1, keep the
least ``func`` slack, +5.33 ns at ss_100C_1v60, and gained at most 0.012 ns. The
routed stage read +0.045 ns as the worst capture hold, on ``reg_rdata[1]``'s
port path, and added no cell.

``make top-capture-report``, part of ``make top``, writes the worst setup
and hold path each way between the two domains at both corners on the filled
top to ``build/top/reports/capture_paths.rpt`` (``flow/top/capture_report.tcl``),
on wires extracted with the kit's maximum and minimum RC rules. In run
``release_1_3`` it reads as follows.

.. list-table::
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - ff_n40C_1v95
     - Worst path
   * - setup, ``clk_reg`` to ``clk_core``
     - +41.442 ns
     - +46.964 ns
     - ``hold_addr[10]`` to ``core_rdata[25]``
   * - setup, ``clk_core`` to ``clk_reg``
     - +46.737 ns
     - +48.717 ns
     - ``core_rdata[31]`` to ``reg_rdata[31]``
   * - hold, ``clk_reg`` to ``clk_core``
     - +0.509 ns
     - +0.097 ns
     - ``hold_wdata[19]`` to ``bp_last[3]`` at ss, ``hold_wdata[31]`` to
       ``phase_start[31]`` at ff
   * - hold, ``clk_core`` to ``clk_reg``
     - +0.876 ns
     - +0.235 ns
     - ``armed`` to ``u_ready_sync.stage1``

Sign-off of the repaired top reads capture hold +0.504 ns at ss_100C_1v60,
+0.200 ns at tt_025C_1v80 and +0.098 ns at ff_n40C_1v95
(``u_regs.hold_wdata[1]`` to ``u_regs.request_data[1]``), output hold +0.198
ns on ``reg_rdata[1]`` at ff_n40C_1v95, and capture setup +9.386 ns at
ss_100C_1v60. The delay cells and the rerouting around them moved ``func``
little: setup +1.762 ns (release 1.2: +1.746 ns), recovery +2.246 ns at
ss_100C_1v60 (+2.276 ns), and the top's cell area grew from 139,874 to
140,313 um2 (run ``release_1_3``).

The partition needs no capture stage. Its layout is that of release 1.2
(DEF checksum 478a2254bdd2), and it passes ``scan_capture`` as built, with
setup +27.734 ns at ss_100C_1v60 from ``sched_bp_load`` to a clock gate's
enable and hold +0.118 ns at ff_n40C_1v95 on the same path as in ``func``
(run ``release_1_3``).

Drive status read path
~~~~~~~~~~~~~~~~~~~~~~

``DRIVE_STATUS`` is read from the summer's clip count and flags in the east
region into the register port's ``core_rdata`` in the west region, about
2.2 mm, in one ``clk_core`` cycle and with no register on the way. The flow
places and buffers these 26 nets like the other west-east buses. Release 1.1
added the function to the routed top of release 1.0.1 as a layout ECO, whose
scripts stay at commit 44e49dd and whose layout is recorded in
``runs/eco_drive_saturation.rst``. From release 1.2 the RTL holds it and
the whole flow builds it.

Views and hand-off
~~~~~~~~~~~~~~~~~~

``make handoff`` collects the views of both levels and of the PLL in
``build/handoff``, with a ``SHA256SUMS`` file.

.. list-table::
   :header-rows: 1

   * - View
     - ``blff_harmonic``
     - ``blff_top``
   * - GDS
     - from ``make harmonic-gds``
     - partitions and SRAMs merged, PLL empty
   * - Abstract (LEF)
     - met1 to met4 blocked over the die
     - every routing layer blocked over the die
   * - Liberty
     - ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95, each from a session with
       only that corner loaded, on extracted wires
     - the same
   * - Netlist, SPEF
     - routed, without physical cells
     - routed, without physical cells
   * - Constraints
     - ``func``, ``func_fast``, ``scan_shift`` and ``scan_capture``, as the
       timer reads them after the tree
     - the same

Derivative with 256-word schedules
----------------------------------

The derivative ``blff_top_256`` places the four partitions of release 1.8 and
the PLL as the top does, with the five schedules in the kit's 32x256 SRAM
(479.78 x 397.50 um). Its module is ``blff_top`` too. The same scripts build
it in ``build/top_256`` from ``flow/top/settings_256.tcl``, which reads
release 1.8's settings and changes the few named below. You select the level
with ``TOP_LEVEL=blff_top_256``, and the derivative's targets end in ``-256``
(``make top-256`` builds every stage, ``make top-256-place`` stops at
placement). Every coordinate below comes from the scripts' queries of the
macros' abstracts, in um from the die's south-west corner.

.. figure:: images/blff_top_256_placed.png

   The placed derivative of run ``top_256_routed``, drawn by
   ``make top-256-image``. The PLL and its halo are at the top left.

Size
~~~~

The rows, south to north, are release 1.8's, with SRAM rows 397.50 um tall.
Each SRAM row's port-0 edge lies 0.8 um above a multiple of 6.9 um, as in
the base, which gives the heights below and a die 1,645.60 um tall.

.. list-table::
   :header-rows: 1

   * - Row
     - Height
   * - south edge strip (the south SRAMs stand at 56.00)
     - 56.00
   * - south SRAM row, SRAM channel
     - 397.50, 55.14
   * - ``u_harm2`` and ``u_harm3``, center channel, ``u_harm0`` and ``u_harm1``
     - 304.64, 24.48, 304.64
   * - SRAM channel, north SRAM row
     - 54.80, 397.50
   * - north edge strip
     - 50.90

Two partitions and the middle channel span 1,805.96 um, and the north SRAM
row (three SRAMs and two 60 um gaps) 1,559.34 um, so here the partitions set
the span and every SRAM stands within it. The die's width is the west
region, the span and the east region. The utilization counts the SRAMs
(953,563 um2), the PLL (25,200 um2), the synthesized cells and the taps over
the core less the partitions (1,085,201 um2), and the two regions together
set it. The specification's derivation gives 310 um for both, 185 um west
and 125 um east. Every wire that runs the die's height west of the
partitions passes the west region, which the SRAM rows leave no spare width
beside, so the west region takes 15 um of the east region's, which holds
only the summer, the landing registers of the east partitions and the output
registers. The die is 2,116.46 x 1,645.60 um (3,482,847 um2, 1.29:1). Its
synthesized cells (54,476 um2) and taps (20,851 um2) are about 10,000 um2
below the specification's estimate, so the floorplan reads 45.4599%
(1,054,090 um2 over 2,318,725 um2, run ``top_256_floorplan``). A die about
17 um narrower would reach 46.0%, and the width is kept for the west
region's wires. The limits allow at most 3,530,000 um2, which the rows reach
at 45.0%, and an aspect of 1.2 to 1.4.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Value
   * - West region
     - 200 um, on the site grid
     - 200.10 (die edge to the partitions)
   * - Span
     - two partitions and the middle channel
     - 1,805.96
   * - East region
     - 110 um, on the site grid
     - 110.40 (partitions to the die edge)
   * - SRAM rows in the span
     - ``sram_west_share`` 0.8 of the 246.62 um that the partitions leave
     - west edge at 396.98, 49.74 um short of the partitions' east edge
   * - Port-0 station span
     - first multiple of 5 um at least 10 um east of the last ``dout0`` pin
       (334.26 um)
     - 345.00
   * - Die
     - sum of the columns and of the rows
     - 2,116.46 x 1,645.60 (1.29:1)

Macros and pins
~~~~~~~~~~~~~~~

The PLL and its 20 um halo stand in the north-west corner by the base's rule,
with the origin at 20.40, 1,482.40 (1,645.60 - 20 - 140 = 1,485.60 um,
rounded down to 436 pitches of 3.4 um), so the halo lies 0.40 um inside the
west edge and 3.20 um inside the north edge. The halo reaches 220.40 um,
wider than the west region, so it stands over the west end of ``u_harm0`` in
the band of the north SRAM row. Centred in the span, the SRAM rows would
leave the register port 103 um between the halo and ``u_sram_gain0``, and its
83 north pins 93 um, against 160 um and 150 um in the base. The rows
therefore stand at a share of 0.8 of the spare span west of them, so that
``u_sram_gain0`` starts at 396.98 um and the register port keeps 176.58 um
beside the halo. Its pins take the north edge from 225.40 to 391.98 um in
the base's three stretches (``pll_ref_clk`` and the resets 225.40 to 235.39,
the request and address 235.39 to 275.37, the data 275.37 to 391.98). ``u_sram_freq``
(936.76 to 1,416.54) lies across the join of the partitions (1,090.66 to
1,115.50), ``u_sram_gain0`` and ``u_sram_gain2`` over ``u_harm0`` and
``u_harm2``, ``u_sram_gain1`` and ``u_sram_gain3`` (1,476.54 to 1,956.28)
over ``u_harm1`` and ``u_harm3``, and the gap between the north SRAM row and
the partitions' east edge keeps the SRAM's met3 side pins clear of the east
region's cells. The south pins take the west region up to ``u_sram_gain2``
(29.21 to 372.89 um), the west and east pins 44% to 56% of the height.

The 32x256 has ``clk0`` and ``addr1[4]`` to ``addr1[7]`` on met4 at its
port-0 edge, so 20 port-1 address nets reach the edge strips, where the
32x512 sends 10. The port-1 address pins east of the stations (413 to
416 um of each SRAM) lie in the strips' soft-blocked parts, and ``clk0``
(29.24 um) lies within the station span, where the tree stage stands each
SRAM clock gate beside its pin. Each station spans 345 um, so neighbouring
stations are 194.78 um apart, where release 1.8's span of 545 um would have
overlapped them by 5.22 um.

Placement regions
~~~~~~~~~~~~~~~~~

The partitions leave no spare width beside them, so the regions that the
base puts there move into the west and east regions, by shares of their
width. A region takes its sites from every other cell, and the legalizer
gives the sites where two regions overlap to one of them alone, so the
derivative's regions do not overlap. With the core and accumulator regions
of the base overlapping in a 79 um column, legalization failed 3,093 sites
short (run ``top_256_floorplan``). The column along the partitions' west
edge above and below the broadcast region carries the wires that run the
west region's length, and the regions leave it free: with the accumulator
across it, the slew repair on the routed wires did not converge (run
``top_256_routed``).

.. list-table::
   :header-rows: 1

   * - Region
     - Box
     - Registers
   * - broadcast
     - east 30% of the west region, 42% to 58% of the height
     - 103, with the feed buffers at the center channel's west end
   * - core
     - west 60% of the west region, 30% to 58% of the height
     - sequencer, input registers, core reset synchronizer
   * - accumulator
     - west 70% of the west region, 58% to 72% of the height
     - ``u_accum``
   * - landing
     - west half of the east region, 42% to 58% of the height
     - 36 landing registers of ``u_harm1`` and ``u_harm3``
   * - summer
     - east half of the east region, 40% to 60% of the height
     - the rest of ``u_summer``
   * - ``u_harm0`` and ``u_harm2`` landing
     - 120 um of the SRAM channels at the middle channel, the south one with
       80 um of the bay between the south SRAMs
     - 19 and 18
   * - port-0 stations
     - the edge strip over each SRAM's 345 um station span
     - 93 to 98 each

Clock trunk
~~~~~~~~~~~

The trunk's columns follow from the outer edges: the west column at
188.10 um, 12 um west of the partitions, and the east column at 2,018.06 um,
12 um east of them, since the SRAM rows end within the partitions' span.
The strip lines end in front of ``u_sram_gain1`` and ``u_sram_gain3``
(1,716.43 um). With release 1.8's rule, 12 um west of the SRAM row and
halfway between the partitions' and the SRAM row's east edges, the columns
would have stood over the partitions (384.98 and 1,981.17 um), and the
center line's nodes over the center channel, which has no rows. Every node
of the derivative lies on rows, so the stage builds the same lines as the
base. The tree stage lists them in
``build/top_256/reports/clock_trunk_nodes.txt``, and the table gives that
report of run ``top_256_routed``.

.. list-table::
   :header-rows: 1

   * - Line
     - Nodes (x, y in um), with the taps and gates of each
   * - north
     - west_north (188.10, 1,169.80; 178 taps), north_middle (1,103.08; 19),
       north_east (2,018.06; 1 gate)
   * - south
     - west_center (188.10, 825.52; 1), west_south (188.10, 481.07; 65),
       south_middle (1,103.08; 20), south_east (2,018.06; 1 gate)
   * - south strip
     - south_strip_center (164.10, 825.52; 136), south_strip_west (188.10,
       33.44; 1 gate), south_strip_middle (1,103.08; 7), south_strip_east
       (1,716.43; 7)
   * - north strip
     - north_strip_middle (1,103.08, 1,614.71; 7), north_strip_east
       (1,716.43; 7)
   * - center
     - center_west (170.10, 825.52; 20)
   * - east (on the north line)
     - east (2,018.06, 825.52; 82)

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

The figures below are those of run ``release_1_11``, whose routed DEF
starts ``2829424c3341``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - placed utilization, layout check
     - 48.6%, 59 passed
   * - setup at placement, ss_100C_1v60
     - +0.695 ns
   * - global route overflow at placement; congested gcell edges in the
       global route stage's report after the tree
     - 697 tracks; 29 edges (release 1.10's build: 41)
   * - detailed route violations, antennas
     - 0, 0
   * - insertion, top skew, skew of both levels
     - 4.557 ns, 0.191 ns, 0.352 ns
   * - sign-off setup and hold, worst of the four modes
     - +0.151 ns (``func_fast`` at ss_100C_1v60; ``func`` +0.164 ns),
       +0.091 ns (``scan_capture`` at ff_n40C_1v95)
   * - sign-off IR drop, supply rail
     - 0.200%

At placement the middle channel carries most of the overflow. The phase feeds
of ``u_harm1`` and ``u_harm3`` and the contributions of ``u_harm2`` enter it
from the south, as in release 1.8, and without spare width east of the
partitions, repair's nets of the stations' ring between ``u_station_gain1``
and ``u_station_gain3`` and of ``u_harm1``'s scan pins take it too. After
the tree 26 of the 29 congested edges lie along the west region (x 100 to
200 um, y 500 to 1,500 um), where the register port's read paths run, and
3 near x 1,000 um at y 500 um. The detailed router closes both without a
violation.

.. figure:: images/blff_top_256_routed.png

   The routed derivative of run ``release_1_11``, drawn by
   ``make top-256-image-routed``.

Checks
~~~~~~

``make top-256-check`` runs the top's layout check on the placed derivative
with the derivative's targets: an outline of 1.2:1 to 1.4:1, every SRAM but
``u_sram_freq`` within its partition's span, and the PLL halo west of
``u_sram_gain0``, beside the base's checks. ``make check-utilization-256``
holds the floorplan's utilization between 45.0% and 46.0%, compared
unrounded. ``make check-utilization-256-bad`` makes floorplan copies at
46.001%, 44.999%, 45.999% and 45.001% (each within one tap's area below its
figure) and passes only when the check fails the first two and passes the
others. ``make top-256-trunk-bad`` runs the tree stage on the placed
derivative with a settings copy that moves the trunk's columns 100 um inside
the partitions' outer edges, and passes only when the stage stops on nodes
off the rows (``west_center`` and ``south_strip_center`` over the center
channel). ``make top-256-region-bad`` runs the placement stage with the
broadcast region in the spare width west of the partitions, which the
derivative does not have, and passes only when the stage stops on a region
off the rows. ``make early-top-256`` runs the early sign-off on the placed
derivative. All six are in ``make ci``.
