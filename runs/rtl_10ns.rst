Partition RTL for the 10 ns clock
=================================

This run changed the RTL of three partition units so that the partition,
synthesized and laid out at 10 ns (mode ``func_fast``), needs less sizing,
and so that its workload power at 75 MHz falls back under the goal of
6.75 mW. The pins show the same values cycle for cycle, the register count
from ADC pin to DAC pin is still 12, and ``TRIG_WIDTH`` is still 18.

Starting point
--------------

Release 1.6's RTL, synthesized and laid out at 10 ns at commit ``eba9359``,
closed timing by sizing alone: placed worst ``func_fast`` slack +0.54 ns,
sign-off ``func_fast`` setup +0.376 ns at ss_100C_1v60. Synthesis grew the
partition to 16,115 cells and 133,631 um2 (12,956 cells and 125,138 um2 at
13.333 ns), the floorplan check read 53.2% against 50% +-3%, and sign-off's
workload power was 6.881 mW (clock 1.518, sequential 3.287, combinational
2.076 mW), against release 1.6's 6.632 mW. Split by the unit whose registers
each cell feeds, the combinational growth lay in ``u_remod`` (+0.090 mW),
``u_sincos`` (+0.067 mW), ``u_demod`` (+0.057 mW) and ``u_frame_mac``
(+0.041 mW), while ``u_rotator`` grew most in area (24,169 to 29,168 um2
placed) but draws little, because it is clocked two cycles in sixteen.

The worst placed path of each unit (func_fast, ss_100C_1v60, OCV and
uncertainty in) was:

.. code-block:: none

   u_rotator    0.542  32 cells  u_frame_mac.gain_i[1] -> u_rotator.scaled_q[19]
   u_demod      0.586  27 cells  sample[2] -> u_demod.scaled_q[4]
   u_remod      0.593  25 cells  u_rotator.rotated_q[6] -> u_remod.scaled[1]
   u_frame_mac  0.600  26 cells  u_frame_mac.product_scaled[0] -> u_frame_mac.operand[24]
   u_sincos     0.612  27 cells  u_sincos.angle[7] -> u_sincos.cosine_correction[10]
   u_cic        0.655  32 cells  u_cic_i.comb2_previous[3] -> u_cic_i.filtered[17]

Changes
-------

Each change was judged by synthesis, then by the whole partition
(``make harmonic``, about 40 s here) and by sign-off's ``power`` and ``slack``
on its routed layout. Each changed unit was also compared with its release
1.6 source in the simulator on random inputs (sine generator 400,000 phases,
frame MAC 300,000 cycles with frames, restarts, resets and pair changes,
rotator 400,000 vectors with 20,836 saturated words), with no difference at
its outputs.

.. list-table::
   :header-rows: 1
   :widths: 10 26 22 26 16

   * - Unit
     - Path, placed slack
     - What limited it
     - Change (commit)
     - After (placed)
   * - ``u_sincos``
     - ``angle`` to ``cosine_correction``, +0.612 ns
     - the correction multiply, followed by a stage that only added and
       one that only clamped, with 68 registers between them
     - the coarse value joins the product ahead of the 20-bit shift, so the
       add sits in the multiply stage, the clamp one stage earlier and a
       hand-over register feeds both multipliers (``87ad252``); the sums
       take W + 1 bits (``78830f8``)
     - +0.526 ns (``angle`` to ``sine_sum``), 34 fewer registers
   * - ``u_rotator``
     - ``gain_i`` to ``scaled_q``, +0.542 ns
     - four 18 x 16 products and their sums in one stage, the saturation
       alone in the next
     - three products (k1 = gI (vI + vQ), k2 = vI (gQ - gI),
       k3 = vQ (gI + gQ)), with their parts above bit 15 and the carries
       below it held in ``scaled_i`` and ``scaled_q`` and added in front of
       the saturation (``d638137``)
     - +0.537 ns, 26,696 um2 (29,168), 22 more gated registers
   * - ``u_frame_mac``
     - ``product_scaled`` to ``operand``, +0.600 ns, and the slot decode
       (a 48-load select) into ``product_scaled`` and ``difference``
     - the slot decode in front of the multiplier's select and the state
       read
     - ``gain_multiply`` and the state index registered from the next slot,
       the states read in the accumulate slot without the difference and
       accumulator registers, a 16-bit gain base held for the gain slots
       (``bd5f3db``, ``05d39e4``)
     - +0.558 ns (``state`` to ``operand``), 29 fewer registers
   * - ``u_cic``
     - ``u_frame_mac.slot`` to ``u_cic_i.integrator2``, +0.641 ns
     - four slot decodes steering 30-bit loads in both channels
     - ``restart_first``, ``restart_second``, ``frame_dump`` and
       ``comb_last`` registered in the frame MAC from the next slot
       (``4a639d0``)
     - +0.574 ns (from ``restart_second``), 4 more registers

``u_demod`` and ``u_remod`` are unchanged. Their worst placed paths are now
+0.607 and +0.567 ns. The rotator's path stays the partition's worst in
synthesis (+0.010 ns by its estimate).

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Cells, area (um2), registers
     - Placed worst slack
     - Floorplan utilization
     - Power (clock, sequential, combinational), mW
     - Sign-off func_fast setup
   * - ``eba9359``
     - 16,115, 133,631, 1,563
     - +0.54 ns
     - 53.2% (fails)
     - 6.881 (1.518, 3.287, 2.076)
     - +0.376 ns
   * - sine generator stages (``87ad252``)
     - 16,194, 133,708, 1,531
     - +0.51 ns
     - 53.3% (fails)
     - 6.774 (1.482, 3.189, 2.104)
     - +0.351 ns
   * - frame MAC selects (``bd5f3db``)
     - 15,976, 133,318, 1,510
     - +0.54 ns
     - 53.1% (fails)
     - 6.776 (1.500, 3.141, 2.135)
     - +0.431 ns
   * - rotator (``d638137``)
     - 16,136, 132,746, 1,532
     - +0.55 ns
     - 52.9%
     - 6.749 (1.450, 3.168, 2.131)
     - +0.376 ns
   * - sum width (``78830f8``)
     - 15,973, 132,186, 1,530
     - +0.58 ns
     - 52.7%
     - 6.805 (1.505, 3.148, 2.152)
     - +0.407 ns
   * - frame MAC state read (``05d39e4``)
     - 16,151, 132,063, 1,522
     - +0.56 ns
     - 52.6%
     - 6.754 (1.502, 3.123, 2.129)
     - +0.549 ns
   * - CIC steps (``4a639d0``)
     - 15,239, 130,855, 1,526
     - +0.53 ns
     - 52.2%
     - 6.658 (1.421, 3.120, 2.117)
     - +0.290 ns

At ``4a639d0`` the partition routes with no router violation (an overflow
of 24 at global routing, cleared by rerouting). Sign-off's worst hold slack
is +0.099 ns, and its setup slack is +3.078 ns in ``func``, +4.821 ns in
``scan_shift`` and +27.326 ns in ``scan_capture``. ``make check-registers``
passes (2 + 3 + 5 + 2 = 12, and 1 register from the accumulator to every
partition), ``make equiv-harmonic`` proves the placed netlist equal to the
RTL, and ``make function-harmonic`` and ``make function-top`` pass with the
locked bench: lines 100.0% and branches 99.7% in the partition, the
partition's mutant draw at 100.0% (control 75.0%) and the top's draw
passing. The six partition mutant patches whose context moved are made
again on the new sources, and ``make partition-mutant-copies`` gives all 51
copies their listed outcome.

The clock tree moves the power more than most single changes do. The
number of tree buffers is set by where placement puts the free-running
registers, and between steps it went from 86 to 130 buffers on 5 to 7
levels at about the same 714 free-running sinks, which moved the clock part
between 1.42 and 1.64 mW. The sum width and the state read each lowered the
sequential part and the area, yet each measured more power alone, through a
tree of 111 and 117 buffers. The 0.092 mW left under the goal can therefore
move by about 0.1 mW either way with any later change of the partition's
netlist or flow.

Tried and not kept
------------------

.. list-table::
   :header-rows: 1

   * - Idea
     - Measured
     - Why not kept
   * - sine table built from its first quarter (mirror and sign)
     - whole partition 134,395 um2 (+764), the generator alone 100 um2 less
     - synthesis already shares the full table as well
   * - rotator gains split into high and low bytes across the two stages
     - rotator alone 27,256 um2 against 24,427
     - four half products lose the merged sums, and 56 registers more
   * - the frame MAC's early decode without the state read change
     - 132,727 um2, 52.9%, 7.005 mW, func_fast +0.291 ns
     - its placement led to 130 tree buffers on 7 levels
   * - the remodulator's operands swapped
     - the same netlist
     - synthesis already recodes the rotated vector, which holds still for
       a frame

Not done
--------

The whole sign-off was not run, only its ``power`` and ``slack`` checks and
the function checks. The top was not laid out again with the new partition.
The remodulator and demodulator keep their growth (0.405 and 0.359 mW of
combinational power against release 1.6's 0.291 and 0.299 mW): splitting
their multiplies across their two stages needs at least 21 more free-running
registers, which cost more than the sizing saves.

Weaknesses
----------

The top's mutant draw left one survivor in changed code:
``rtl/blff_frame_mac.sv`` line 173, ``fraction[2]`` stuck at 0 in the
multiplier's select. It is the mutant that release 1.5's draw left at line
136, moved with the code. The sequencer hands the fraction on every 16
cycles with bits 3 to 0 at 0, so no input of the top can make it visible;
the partition testbench catches it on a copy of this RTL (417 and 878
errors in its two runs), and ``runs/top_mutant_survivors.rst``, section
Release 1.7, records it. The other survivors lie in unchanged logic. The proof that compares registers by name with release 1.4 cannot
cover ``u_sincos``, ``u_frame_mac`` and ``u_rotator`` any more, whose
registers moved, so these units rest on the locked bench and on sign-off's
netlist proofs.
