Partition RTL for area at 10 ns
===============================

This run changed the RTL of five partition units so that the partition,
still synthesized at ``func_fast``'s 10 ns clock and 0.4 ns uncertainty,
comes back under 50.0% of its kept core: at most 125,254 um2 of synthesized
cells, 5,601 um2 less than release 1.7's 130,855.5 um2. The pins show
release 1.7's values cycle for cycle, the register count from ADC pin to DAC
pin is still 12 and 1 from the accumulator to every partition, no stage was
added on a counted path, ``TRIG_WIDTH`` is still 18, no value that the
partition's ports carry was narrowed and no multicycle exception was added.

Result
------

The synthesized partition is 124,313.0 um2 (14,415 cells, 1,527 registers,
floorplan utilization 49.6% with taps), 6,542.5 um2 under release 1.7 at the
same synthesis settings. At the highest synthesis effort, which the
partition's synthesis now takes, release 1.7's RTL gives 128,468.2 um2 and
this RTL 122,017.0 um2 (14,086 cells), 3,237 um2 under the bound.

Synthesis draws its cells in an order that a change of text moves, and its
area moves with that draw by about 0.3% either way (standard deviation of
16 seeds: 245 to 522 um2). Each step was therefore judged by the project's
own run (seed 0), by the mean of 16 seeds, and by a synthesis that keeps
every module. Release 1.7's RTL happens to give the smallest of its 16
draws at seed 0, so the cut at seed 0 is the smaller of the two figures.

.. list-table:: Flat synthesis at 10 ns, medium effort (seed 0 is the flow's run)
   :header-rows: 1

   * - Step (commit)
     - Cells, registers
     - Area, seed 0 (um2)
     - Mean of 16 seeds (um2)
     - Highest effort, seed 0 (um2)
   * - release 1.7 (``a751795``)
     - 15,239, 1,526
     - 130,855.5
     - 131,590
     - 128,468.2
   * - k2 on the frame MAC's multiplier (``cccdd92``)
     - 15,370, 1,579
     - 127,519.8
     - 127,648
     - 124,572.0
   * - frame MAC words on clock gates (``bf0a16b``)
     - 14,293, 1,579
     - 125,605.5
     - 126,774
     - 123,898.8
   * - vector and gain held as sums (``003ba35``)
     - 14,504, 1,581
     - 124,323.0
     - 124,367
     - 122,259.8
   * - delays at the narrow points (``da2659e``)
     - 14,415, 1,527
     - 124,313.0
     - 123,910
     - 122,017.0

.. list-table:: Synthesis with every module kept, medium effort (um2)
   :header-rows: 1

   * - Module
     - 1.7
     - k2
     - gates
     - sums
     - delays
   * - rotator
     - 28,345
     - 20,312
     - 20,834
     - 17,169
     - 17,115
   * - frame MAC
     - 26,985
     - 31,018
     - 28,535
     - 30,009
     - 30,023
   * - remodulator
     - 18,241
     - 18,456
     - 18,250
     - 18,364
     - 17,509
   * - sine generator and its two tables
     - 23,389
     - 23,268
     - 23,222
     - 23,309
     - 23,350
   * - demodulator
     - 11,127
     - 11,137
     - 11,074
     - 11,076
     - 10,581
   * - CIC, both channels
     - 20,405
     - 20,333
     - 20,313
     - 20,321
     - 20,293
   * - partition's own registers and reset synchronizer
     - 5,019
     - 4,983
     - 5,000
     - 4,904
     - 4,941
   * - clock gates
     - 8 (160)
     - 8 (160)
     - 19 (380)
     - 19 (380)
     - 19 (380)
   * - total, as synthesis reports it
     - 133,669
     - 129,667
     - 127,609
     - 125,532
     - 124,193

Changes
-------

**k2 on the frame MAC (RA-1).** The rotator was the largest unit (28,345
um2 with its modules kept) and held synthesis's worst path
(``u_frame_mac.gain_i[1]`` to ``u_rotator.scaled_i[13]``, +0.010 ns by its
estimate). Its term k2 = vI (gQ − gI) needs no vQ. vI is the word written to
``state[0][3]`` at the end of slot 17, so the frame MAC loads it as the
operand there, and its multiplier, whose slot-18 product no accumulate used,
multiplies it by the gain difference. The difference is registered
(``gain_difference``), because with the subtraction in front of the
multiplier the frame MAC came out 1,464 um2 larger. The 35-bit product is
held in ``cross_q``, written with the vector on the vector clock and cleared
with it by a restart. The rotator keeps two products. Rotator −8,033 um2,
frame MAC +4,033 um2 (35 cross-term and 17 difference registers, a signed
multiplier select and the low product bits that the accumulate never
needed).

**Frame MAC words on clock gates.** The 192 state flops each had a hold and
clear cell in front (92 ``a22o``, 68 ``o2bb2ai``, 21 ``o22ai``), on a clock
that ran in 15 of 16 cycles. Each state word now has its own gate, opened by
its write or by the restart's clear, and the eight words share one clear of
the sum. The pending gains and the gain's base take the same form. Frame
MAC −2,483 um2.

**Vector and gain as sums.** With k2 in the frame MAC the rotator needs vI
and gQ only as vI + vQ and gI + gQ, and both sums sat on its products'
paths. The frame MAC now holds ``vector_sum`` and ``gain_sum``, formed in
the update slot from the state and the accumulate, and from the pending
gains, which hold from slot 7. Rotator −3,665 um2, frame MAC +1,474 um2.

**Delays at the narrow points (release 1.7's 10 ns registers).** Of the
registers that release 1.7 added or kept for 10 ns, the sine generator's
hand-over (36 flops behind the clamp) carried no logic and no path needed
it. The demodulator's hand-over (36 flops behind its multiply) was alike.
The demodulator's two registers now stand around its multiply
(``u_demod.sample_used``, 14 bits, and ``u_demod.demod``), so the sine and
cosine are needed a cycle later and the remodulator's trig delay falls from
4 to 3 stages of 36 flops. The sine generator's extra cycle is taken on the
harmonic phase in its 20 upper bits. 108 flops leave and 54 come in.
Demodulator −495, remodulator −855, sine generator +41 um2.

The other registers of release 1.7 were kept, each because a path report
still needs it. The frame MAC's selects decoded from the next slot start the
multiply (``cross_multiply`` to ``cross_q[27]``, +0.53 ns placed, and the
state to ``operand``, +0.60 ns placed). The CIC steps registered from the
next slot start the integrators' loads (``restart_second`` to
``u_cic_i.integrator2[29]``, +0.14 ns routed, among the ten worst). The
rotator's split of the products above bit 15 and the carries below it keeps
its first stage within the cycle (``vector_sum`` to ``scaled_i[39]``, +0.52 ns
placed).

Timing and layout
-----------------

``make harmonic`` and ``make -j4 harmonic harmonic-views top`` were run on
``da2659e``, first with the branch's repair margin after the tree
(0.10 ns), then with 0.30 ns in a copy of the settings that was not
committed, as the plan's flat margin asks (RA-3). The sign-off checks
``slack`` and ``electrical`` ran on the second layout only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7
     - 0.10 ns margin
     - 0.30 ns margin
   * - placed worst ``func_fast`` setup, ss (flow)
     - +0.526 ns
     - +0.513 ns
     - +0.513 ns
   * - routed worst ``func_fast`` setup, ss (flow's extraction)
     - +0.148 ns
     - +0.096 ns
     - +0.337 ns
   * - sign-off ``func_fast`` setup at ss
     - +0.290 ns
     - not run
     - +0.474 ns
   * - flat ``func_fast`` setup, flow's extraction
     - +0.148 ns
     - +0.096 ns
     - +0.337 ns
   * - flat ``func_fast`` setup, kit's maximum RC
     - +0.019 ns
     - −0.063 ns (fails)
     - +0.240 ns
   * - routed hold, ss and ff
     - +0.585, +0.101 ns
     - +0.581, +0.111 ns
     - +0.577, +0.117 ns
   * - routed cell area, utilization
     - 155,226 um2, 59.9%
     - 152,306 um2, 58.8%
     - 153,073 um2, 59.1%
   * - partition workload power at 75 MHz (sign-off ``power``)
     - 6.658 mW
     - 6.568 mW
     - not run

The worst flat path at the maximum RC with the 0.10 ns margin is
``u_harm0/u_rotator.rotated_q[8]`` to ``u_remod.scaled[12]`` (−0.063 ns in all
four partitions), a remodulator path that this run did not change. The
repair aims at 0.10 ns after the tree, and the maximum RC takes 0.16 ns
more, as RA-3 found on release 1.7. With 0.30 ns the flat run passes at
+0.240 ns. The sign-off's worst ``func_fast`` path is then
``u_frame_mac.vector_q[10]`` to ``u_rotator.scaled_i[15]`` (+0.474 ns).

.. code-block:: none

   FIGURE flat_setup_func_fast_ss_100C_1v60_ns -0.063    (0.10 ns margin, maximum RC)
   FIGURE flat_setup_func_fast_ss_100C_1v60_ns 0.240     (0.30 ns margin, maximum RC)
   PASS  slack        75 of 75 items passed               (0.30 ns margin)
   PASS  electrical   25 of 25 items passed
   PASS  power        3 of 3 items passed   power_mw=6.5678   (0.10 ns margin)

With the release's settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The same RTL was built again after the branch took in the release's other
changes (commit ``1073db6``): the partition synthesized at the highest
effort and repaired to 0.30 ns after the tree. ``make -j4 harmonic
harmonic-views top``, both flat runs, ``make area-breakdown-synthesis
check-registers harmonic-check-bad`` and sign-off's ``slack``,
``electrical`` and ``power`` on the partition gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, registers, area
     - 14,086, 1,527, 122,017.0 um2
   * - floorplan utilization, taps included (layout check)
     - 48.751% (126,352.4 of 259,178.6 um2)
   * - placed and routed worst ``func_fast`` setup, ss (flow)
     - +0.509 ns, +0.458 ns
   * - sign-off ``func_fast`` setup at ss, tt, ff
     - +0.635, +1.707, +1.881 ns
   * - sign-off ``func`` setup at ss, worst hold
     - +2.968 ns, +0.120 ns
   * - flat ``func_fast`` setup, flow's extraction and kit's maximum RC
     - +0.458 ns, +0.634 ns
   * - routed cell area, utilization
     - 152,330 um2, 58.8%
   * - partition workload power at 75 MHz (sign-off ``power``)
     - 6.373 mW (clock 1.433, sequential 2.735, combinational 2.205)

The sign-off's worst ``func_fast`` path is ``u_frame_mac.gain_multiply`` to
``u_frame_mac.cross_q[34]`` (+0.635 ns), the multiply of k2, and the next is
the remodulator's (``u_rotator.rotated_i[7]`` to ``u_remod.scaled[11]``,
+0.642 ns). The area breakdown holds its sum to the 122,017.0 um2 of the
report, and the layout check passes at 48.751% and fails on its copies at
50.01% and 46.99%.

Function
--------

Every step was checked with sign-off's ``bench`` at the partition (15 of 15
runs), and the last with these, all passing:

.. code-block:: none

   signoff run signoff/blff_harmonic.toml --only lock,design,bench,gatesim,coverage,mutants
   signoff run signoff/blff_top.toml --only lock,design,bench
   make function-harmonic-draws function-top function-top-draws
   make check-registers compare-release-1-7 compare-release-1-7-bad equiv-harmonic
   make partition-mutant-copies

The partition's ``gatesim`` passed 24 of 24, coverage is 100.0% of lines
and 99.7% of branches, and the default mutant draws caught 30 of 30 and 16
of 20 in control logic in the partition (15 of 20 by the top testbench
alone, as in release 1.7) and 30 of 30 and 19 of 20 at the top (29 of 30 in
release 1.7). The extra draws gave 96.7%, 100% and 93.3% of all and 90%,
95% and 100% of control mutants at partition seeds 3, 5 and 6, and 96.7%,
93.3% and 96.7% with 100%, 90% and 90% at top seeds 2, 15 and 17. No
survivor lies in a line that this run changed. The survivors in the
changed units lie in lines that it left as they were and are listed in the
verification guide (``update_delayed1`` stuck at 1 in the rotation
enable, ``slot == SLOT_UPDATE`` stuck at 1 in ``vector_update`` and stuck
at 0 in the slot counter, ``slot <= 19`` in ``state_write``, the
rotator's reset-free ``scaled_q`` and ``update_delayed1``), apart from one
new to the verification guide: bit 2 of ``sine_product`` inverted in the
sine sum (partition seed 3, ``blff_sincos.sv`` line 80). No bit of the
product below bit 20 can carry into the sum's upper bits, since the table
word is added at bit 20, so it changes no output. The sine generator's
comparison, put on a copy that carries it, finds no difference over every
harmonic phase.

``make check-registers`` passes with 105 rotator input flops: 2 + 3 + 5 + 2
= 12, and 1 register from the accumulator to every partition. On a copy
whose rotator takes ``cross_q`` through one more register it fails as it
must ("register counts [5, 6] at the end bits, expected 5", total 13).

The mutant copies were made again on the changed sources. The copy that
inverts bit 7 of ``gain_pending_i`` now inverts it as the register loads,
since the register has no hold select, and ``workload`` and
``partition_traffic`` catch it. Release 1.7's copy inverted it at every
edge of the frame clock, an even number of times before it was read.

What the comparison leaves unproved
-----------------------------------

The register-name proof cannot pair the changed units with release 1.7's:
the sine generator, demodulator, frame MAC, rotator and remodulator, and
the whole partition, whose wiring between frame MAC and rotator changed.
They rest on the locked benches, on sign-off's proofs of each netlist
against its own RTL, and on ``make compare-release-1-7``. That comparison
is exhaustive only over the sine generator's harmonic phase. Elsewhere it
covers the inputs it draws: 900,000 cycles of each bench with frame gaps
from 1 to 40 cycles, restarts, resets, breakpoint changes and full-scale
words, with ``scan_en`` and ``test_mode`` low. Longer gaps, other reset
instants and filter states it does not reach stay unproved. The CIC, the
reset synchronizer, the clock gate and the sine tables did not change.

Tried and not kept
------------------

.. list-table::
   :header-rows: 1

   * - Idea
     - Measured
     - Why not kept
   * - k2 held in the frame MAC's own product register, with its low 16 bits
       added, and the rotator's two stages on clocks of their own
     - mean of 16 seeds 127,723 um2 against 127,648 um2 for ``cross_q``
     - no gain, and the product register lies in the filter's loop, which
       the register count would have had to step over
   * - gain difference subtracted in front of the multiplier
     - frame MAC 31,224 against 29,760 um2 kept; flat 128,809 against
       127,026 um2
     - the subtraction sat on the multiply path
   * - vector registers without the hold select
     - flat mean +819 um2 over 16 seeds
     - the flat result is what the floorplan reads
   * - CIC integrators cleared ahead of their adders
     - CIC +450 um2 each, kept
     - the clear then sat on the integrators' paths
   * - CIC combs on two clock gates in place of one with enables
     - no change in the kept CIC, flat mean −55 um2
     - no gain for one more gate

Not done
--------

No whole sign-off was run at either level, and the top was not signed off
with the new partition. The 0.30 ns repair margin came in from the release's
flat-margin work; with the 0.10 ns margin that these RTL commits were first
built with, the flat run at the maximum RC fails (−0.063 ns). The power at
100 MHz and the IR drop were not measured. Synthesis's draw moves the area
by about 0.3% with any change of text, so a later change elsewhere can move
the 124,313.0 um2 by a few hundred um2 either way.
