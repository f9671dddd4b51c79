Partition clock tree built for power
====================================

This run rebuilt the partition's clock tree with leaves aimed at a slower
clock edge, routed the partition to the end and signed it off. It decided the
tree's slew aim (``clock_sink_slew`` in ``flow/harmonic/settings.tcl``) and
set the other ideas aside. The partition's ``power_mw`` fell from 7.142 to
6.794 mW, all of it in the clock tree, with every timing limit met.

Commands
--------

.. code-block:: none

   make harmonic
   signoff run signoff/blff_harmonic.toml --out build/signoff/ptree

The flow ran at commit ``bb664fe`` from synthesis (unchanged) through fill,
views and the layout checks, in about 2 min, and sign-off read that layout.
Run again at commit ``1ad0a2c``, whose settings differ only in a comment, the flow
gave the same DEF (SHA-256 ``c87733bb6304...``) and GDS (``c3e10cf646c0...``).
The placed layout is the same as release 1.5's (``6_place.def``
``e6ed6326fde0...`` in both).

Where the tree spent
--------------------

Release 1.5's tree had 136 buffers (73 ``clkbuf_16``, 63 ``clkbuf_8``) on six
levels. Its 105 leaf nets carry up to 26 flops, most of them 10 to 22, well
under the 64 that a leaf may drive. The tree builder bounded them by a slew
of 162.8 ps at the flops at ss_100C_1v60, which it takes from the library
when the flow gives none. That reads 106.7 ps at tt_025C_1v80 at sign-off,
where the specification allows 150 ps, so the leaves were held to a slew that
the limit did not ask for.

The workload's breakdown of the routed release 1.5 partition
(:doc:`power_breakdown`, Partition by group) puts 1.40 mW in the leaf buffers (0.58 mW internal,
0.82 mW switching) and 0.55 mW in the 31 buffers above them. On the placed
estimate the leaf nets carry 3,074 fF of pins and 2,322 fF of wire, and the
upper nets 715 fF and 1,002 fF. The flop clock pins cannot be cut by the
tree. A buffer's internal energy grows with its drive in the kit's typical
Liberty (0.022, 0.044 and 0.089 pJ at the first point of the tables of
``clkbuf_4``, ``_8`` and ``_16``), so smaller buffers on smaller loads draw
about the same. The buffer count, set by how much load each leaf may carry,
is what moves the internal part.

How the ideas were judged
-------------------------

Each idea ran the clock tree stage alone (``flow/harmonic/cts.tcl``) on the
release 1.5 placement, in a scratch folder of its own, and some went on
through global routing (``flow/harmonic/global_route.tcl``). The estimate is
``report_power`` in ``func`` at tt_025C_1v80, with the clock propagated
through the built tree, the parasitics of ``estimate_parasitics -placement``
or ``-global_routing``, and the activity of
``build/power/gate/workload.saif`` read at scope ``blff_tb/dut/u_harm0``, as
``scripts/power_level.tcl`` reads it. The tt slew is the worst rise or fall
slew at a flop clock pin on the same parasitics. On release 1.5's own CTS
database this estimate gave 1.992 mW of clock and 7.220 mW in all, against
sign-off's 1.932 and 7.142 mW, and its slew of 106.4 ps matched sign-off's
106.7 ps. On global routes it reads about 10 to 17 ps of slew higher than
sign-off. The cells of a new tree reuse names that the simulated netlist
gave to other tree cells, so the branches behind clock gates may take
another branch's activity, and the figures are used only against each
other.

.. list-table:: Clock tree stage, placed estimate (ss for the tree, tt for power)
   :header-rows: 1

   * - Idea
     - Buffers
     - Insertion, ss
     - Skew
     - Slew, tt
     - Clock
     - Total
   * - Release 1.5 (slew aim 162.8 ps)
     - 136
     - 1.881 to 1.920 ns
     - 40 ps
     - 106 ps
     - 1.992 mW
     - 7.220 mW
   * - Slew aim 200 ps
     - 78
     - 1.699 to 1.754 ns
     - 55 ps
     - 129 ps
     - 1.650 mW
     - 6.878 mW
   * - Slew aim 215 ps
     - 75
     - 1.690 to 1.761 ns
     - 71 ps
     - 141 ps
     - 1.596 mW
     - 6.845 mW
   * - Slew aim 240 ps
     - 64
     - 1.668 to 1.748 ns
     - 80 ps
     - 161 ps
     - 1.491 mW
     - 6.724 mW
   * - 200 ps, ``clkbuf_4`` added
     - 85
     - 1.730 to 1.796 ns
     - 65 ps
     - 129 ps
     - 1.656 mW
     - 6.884 mW
   * - 215 ps, ``clkbuf_2`` and ``_4`` added
     - 124
     - 1.791 to 1.824 ns
     - 33 ps
     - 128 ps
     - 1.633 mW
     - 6.877 mW
   * - 200 ps, clock inverters only
     - 137
     - 1.685 to 1.753 ns
     - 68 ps
     - 124 ps
     - 1.640 mW
     - 6.868 mW
   * - 200 ps, cluster diameter 80 um
     - 201
     - 1.976 to 2.067 ns
     - 92 ps
     -
     - 2.184 mW
     - 7.406 mW
   * - 200 ps, cluster diameter 250 um
     - 75
     - 1.632 to 1.710 ns
     - 78 ps
     - 134 ps
     - 1.607 mW
     - 6.834 mW

.. list-table:: Global route, routed estimate
   :header-rows: 1

   * - Idea
     - Setup, ss
     - Slew, tt
     - Clock
     - Total
   * - Release 1.5
     - +0.76 ns
     - 117 ps
     - 2.049 mW
     - 7.381 mW
   * - Slew aim 200 ps
     - +0.72 ns
     - 139 ps
     - 1.704 mW
     - 7.034 mW
   * - 200 ps, no non-default rule on the tree
     - +0.71 ns
     - 139 ps
     - 1.711 mW
     - 7.044 mW
   * - 200 ps, cluster diameter 250 um
     - +0.60 ns
     - 144 ps
     - 1.660 mW
     - 6.992 mW
   * - Slew aim 215 ps
     - +0.63 ns
     - 147 ps
     - 1.657 mW
     - 7.010 mW
   * - 200 ps, flops taken back in size (margin only)
     - +0.55 ns
     - 138 ps
     - 1.703 mW
     - 7.041 mW
   * - 200 ps, flops taken back where slack and slew allow
     - +0.68 ns
     - 137 ps
     - 1.705 mW
     - 7.034 mW

The slew aim carries the whole gain. At 200 ps the 61 leaf nets carry up to
37 flops, most of them 21 to 33. The tree has five levels instead of six,
and its insertion is 0.17 ns shorter. Buffers that drive a single load, a clock gate
or one buffer of the next level, fell from 12 to 5, and the branches behind
the eight clock gates are still balanced against the free ones. 200 ps was kept
because it reads about 122 to 130 ps at tt against the 150 ps limit, which
leaves room for routing. At 215 ps the global-route estimate reached 147 ps,
and the 0.024 mW more that it saved cost 0.09 ns of setup. At 240 ps the
placed tree already broke the limit.

The other ideas gave nothing that held:

* ``clkbuf_4`` in the buffer list sized leaves to smaller loads (70 of 106
  leaves at 215 ps) but added buffers, and the tree drew the same or more, as
  the Liberty's energies foretold. ``clkbuf_2`` was never picked. The buffer
  list stays ``clkbuf_8`` and ``clkbuf_16``.
* A tree of clock inverters saved 0.010 mW on the placed estimate, within the
  spread of repair, with eight levels and 137 cells. It was not taken.
* The cluster diameter sets the size to which clusters are filled, not only a
  bound. 80 um doubled the buffers, and 250 um saved 0.042 mW at global route
  but gave away 0.12 ns of setup and 5 ps of slew margin, so the builder's own
  diameter stays.
* The tree's non-default rule costs nothing measurable, and stays.
* Flops that repair upsized (222 of 1,595) draw no more at their clock pins,
  since ``sdfxtp`` and ``sdfrtp`` of every size carry the same clock-pin
  energy in the typical Liberty. Taking all 222 back to size 1 above the
  0.10 ns margin cut the worst setup slack after the tree from +0.89 to
  +0.20 ns, and the repair at global route then added 0.085 mW of logic
  for 0.078 mW less in the flops. Holding each flop to the worst slack before
  the step and to a 0.5 ns output slew took back only 50 of them and gained
  nothing. The step is not in the flow.

Result
------

Sign-off on the routed partition (``build/signoff/ptree/report.json``) against
release 1.5's (run ``release_1_5``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - This run
     - Limit or goal
   * - ``power_mw``
     - 7.142
     - 6.794
     - 6.75 (goal, with the spare gates)
   * - Clock, sequential, combinational
     - 1.932, 3.429, 1.781 mW
     - 1.586, 3.431, 1.777 mW
     -
   * - Setup, func, ss_100C_1v60
     - +0.819 ns
     - +0.856 ns
     - 0
   * - Hold, func, ff_n40C_1v95
     - +0.118 ns
     - +0.143 ns
     - 0
   * - Recovery, scan_shift, ss_100C_1v60
     - +5.967 ns
     - +4.724 ns
     - 0
   * - Clock arrival, ss (``clock_latency_ns``)
     - 1.909 ns
     - 1.743 ns
     - 2.0 ns (share)
   * - Skew
     - 0.069 ns
     - 0.067 ns
     - 0.25 ns (share)
   * - Clock slew at flops, tt
     - 106.7 ps
     - 122.1 ps
     - 150 ps
   * - Port skew
     - 0.041 ns
     - 0.029 ns
     -
   * - Cell area
     - 146,073 um2
     - 145,951 um2
     -
   * - Wire length
     - 471,831 um
     - 467,220 um
     -

Sign-off's clock and power lines::

   clocks slew/func/tt_025C_1v80 pass 122.06 ps (at most 150), u_frame_mac.gain_pending_i[15]$_DFFE_PP_/CLK; 0 of 1595 pins over
   clocks port_skew/func/ss_100C_1v60/clk_core pass 0.029269 ns (at most 0.3), fraction[5]$_DFF_P_/CLK at 1.773, mean 1.743; 0 of 142 port registers over
   power pass 6.794 mW on the run test=workload,period_of=core, mode func, corner tt_025C_1v80

The flow's routed tree report (``build/harmonic/reports/clock_tree_final.txt``,
ss_100C_1v60 without derate)::

   1.638         network latency u_cic_q.integrator3[27]$_DFF_PP0_/CLK
           1.721 network latency u_frame_mac.gain_q[8]$_DFFE_PP0P_/CLK
   ---------------
   1.638   1.721 latency
           0.083 skew

Release 1.5's read 1.826 to 1.904 ns with 0.078 ns of skew.

The first global route left 8 gcells one track over capacity (release 1.5:
5). Detailed routing ended with 0 violations and 0 antenna violations, and
both layout checks passed. The flow's own routed timing
(``build/harmonic/reports/final_timing.txt``) reads a setup slack of
+0.753 ns (release 1.5: +0.650) and hold of +0.408 and +0.157 ns at the slow
and fast corners (+0.391 and +0.121).

The scan-shift recovery slack is worse by 1.24 ns. Its worst path is ``rst_n`` to the
reset pins under the 10 ns ``set_max_delay`` of the reset port, through the
repair's buffers on the reset net. Repair buffered that net again after the
new tree and put 13 cells on the path where release 1.5 had 11. The clock
tree is not on that path, and 4.724 ns of the 10 ns are left.

Every check of sign-off passed but ``record``, which fails because
``power_mw`` lies 4.9% below the 7.1425 mW of ``runs/signoff.csv`` (it allows
2%). The figure there belongs to release 1.5 and moves when this release's
figures are recorded.

What was not run
----------------

The top was not rebuilt with this partition's views. Its tree pads each
partition clock pin to the partition's tree path, which is now 0.17 ns
shorter, so the top's insertion, its skew across both levels and its flat
timing are not known for this partition. The spare gates of this release are
not in this layout, and the 6.75 mW goal is reached only with them (about
0.17 mW). The activity of the estimates comes from release 1.5's netlists,
and only sign-off's figures rest on a simulation of this netlist.
