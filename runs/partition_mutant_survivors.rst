Survivors in the partition's logic
==================================

The extra mutant draws of the patched top (run
``trigger_edge_mutant_draws``) left 24 survivors in the partition's logic:
the rotation, the remodulator, the sine generator, the frame MAC, the CIC,
``blff_harmonic``'s own registers and clock gates, and the partitions' reset
synchronizers. The partition's own draws with seeds 2 to 9 had not been run.
This run drew them, gave the testbench two new checks and decided every
survivor in that logic with a test or with a reason, each shown on a copy of
the RTL that carries it.

What was run
------------

- Draws of ``blff_top`` before the change, with ``signoff run
  signoff/blff_top.toml --only design,bench,mutants --seed N`` on an
  export of commit ``37f5540`` (folders ``build/draw_top_head_seedN``,
  seeds 3, 7, 8, 12, 15 and 17). Each drew exactly the mutants of the
  record's draw with the same seed, at the same numbers and with the same
  verdicts, since the sources are the same. The record's draws therefore
  stand as the draws before the change for every seed.
- Draws of ``blff_harmonic`` before the change, with ``signoff run
  signoff/blff_harmonic.toml --only lock,design,bench,mutants --seed N``
  at ``37f5540`` (``build/draw_harmonic_seedN``, seeds 2 to 9).
- The same draws after the change, ``build/draw_top_seedN`` for seeds 2 to
  17 at commit ``c02be98`` and ``build/draw_harmonic_after_seedN`` for
  seeds 2 to 9 at ``9f964d8``. The top's cases did not change between the
  two commits.
- ``make partition-mutant-copies``: 37 patches under
  ``tests/mutants/partition`` in 51 entries of patch, testbench and runs,
  all as listed, in 469 s on a loaded machine.

Cause and fix
-------------

Most survivors in the rotation, the remodulator and the sine generator are
bits of a saturation limit. The saturation run drives every limit far past
its edge and clips the drive, so a limit moved by a few thousand counts, or
a saturated value changed in one bit, does not reach ``dac_data``. The new
run ``limits`` follows ``harmonics`` in the same simulation. Partitions 1
and 3 take the negated gains of partitions 0 and 2, so the drive stays
within a few counts of 0 and shows an error of one count in any one
partition. Still phases at which the sine or cosine sums to one count inside
its clamp, or beyond it, move each rotated component across both edges a
count at a time, and turning phases saturate every contribution both ways.
It also puts a trigger on the first sample of a ramp with every partition
enabled, which leaves 47 cycles without a frame strobe. ``schedule`` has
that case, but with ``u_harm0`` disabled, where the mutant of ``busy`` lay.

In the partition testbench, ``partition_edges`` gained a third part: two
ramps cut by resets with ``cfg_enable`` high, frame strobes in the two
cycles after the first whose pins are not taken, and frames without a
restart after the
second. It catches registers of the rotation and the CIC that keep a value
through a reset. Both runs pass in Verilator and in four-state simulation.

The other survivors change nothing at the pins. The reason for each is in
Verification, section Surviving mutants (Partition logic in the extra
draws), and each has a copy that passes every run of the testbench that its
draw ran. Several are equivalent in every state that the design reaches,
which sign-off's proof from a start of zeros did not settle within its
minute. Their reasons rest on facts from elsewhere in the design, such as
the range of the sine sum or the values the slot counter can hold.

Draws of the top
----------------

Every draw after the change drew the same mutants as before, by number
and change. Survivors in the partition's logic are given by number, and
those outside it are counted.

.. list-table:: Draws of ``blff_top``, before (the record) and after
   :header-rows: 1

   * - Seed
     - All caught
     - Control caught
     - Partition survivors before
     - Partition survivors after
     - Other survivors
   * - 2
     - 26 → 26 of 30
     - 18 → 18 of 20
     - 8
     - 8 (not visible)
     - 5
   * - 3
     - 28 → 29 of 30
     - 20 → 20 of 20
     - 11, 16
     - 16 (not visible)
     - 0
   * - 4
     - 29 → 30 of 30
     - 17 → 17 of 20
     - 20, 95
     - 95 (not visible)
     - 2
   * - 5
     - 28 → 28 of 30
     - 18 → 18 of 20
     - 2, 92
     - 2, 92 (not visible)
     - 2
   * - 6
     - 28 → 28 of 30
     - 18 → 18 of 20
     - 7, 109
     - 7, 109 (not visible)
     - 2
   * - 7
     - 27 → 28 of 30
     - 20 → 20 of 20
     - 9
     - none
     - 2
   * - 8
     - 26 → 27 of 30
     - 17 → 17 of 20
     - 9
     - none
     - 6
   * - 9
     - 26 → 27 of 30
     - 20 → 20 of 20
     - 0, 11
     - 11 (not visible)
     - 2
   * - 10
     - 29 → 29 of 30
     - 19 → 19 of 20
     - none
     - none
     - 2
   * - 11
     - 28 → 28 of 30
     - 19 → 19 of 20
     - 10, 98
     - 10, 98 (not visible)
     - 1
   * - 12
     - 28 → 29 of 30
     - 19 → 19 of 20
     - 7, 106
     - 106 (not visible)
     - 1
   * - 13
     - 28 → 28 of 30
     - 19 → 19 of 20
     - none
     - none
     - 3
   * - 14
     - 26 → 26 of 30
     - 18 → 18 of 20
     - 6, 100, 113
     - 6, 100, 113 (not visible)
     - 3
   * - 15
     - 24 → 24 of 30 (under the bar)
     - 19 → 19 of 20
     - 0, 29, 30
     - 0, 29, 30 (not visible)
     - 4
   * - 16
     - 29 → 29 of 30
     - 18 → 18 of 20
     - none
     - none
     - 3
   * - 17
     - 28 → 29 of 30
     - 17 → 17 of 20
     - 25
     - none
     - 4

Seven of the 24 survivors are now caught, all by run ``limits``: the
rotation limits (seeds 3, 8 and 17), the contribution limits (7 and 12),
the cosine clamp (9) and ``busy`` (4). The other 17 are not visible at the
top's pins. Seed 15 still catches 24 of 30. Its three survivors in the
partition's logic are among those not visible, so its bar rests on the
other four.

With the bench of the draw before the change and the new cases, the first
failing lines of ``test=harmonics,then=limits`` for four of the caught
mutants were:

.. code-block:: none

   seed 3 #11:  ERROR cycle 6247 sample 354: expected drive fffd valid 1, got fa85 valid 1
   seed 8 #9:   ERROR cycle 7653 sample 98: expected drive fffc valid 1, got ffcd valid 1
   seed 17 #25: ERROR cycle 6055 sample 162: expected drive fffe valid 1, got cb32 valid 1
   seed 12 #7:  ERROR cycle 5975 sample 82: expected drive fffe valid 1, got dffe valid 1

The drive near 0 shows how the negated partner cancels the partition's own
contribution, so that the saturated or clamped word stands out.

Draws of the partition
----------------------

.. list-table:: Draws of ``blff_harmonic``, before and after
   :header-rows: 1

   * - Seed
     - All caught
     - Control caught
     - Survivors before
     - Survivors after
   * - 2
     - 30 → 30 of 30
     - 19 → 19 of 20
     - 106
     - 106
   * - 3
     - 29 → 30 of 30
     - 18 → 18 of 20
     - 27, 97, 106
     - 97, 106
   * - 4
     - 27 → 27 of 30
     - 17 → 17 of 20
     - 1, 10, 15, 92, 107, 110
     - the same
   * - 5
     - 29 → 30 of 30
     - 18 → 18 of 20
     - 2, 98, 112
     - 98, 112
   * - 6
     - 26 → 27 of 30
     - 20 → 20 of 20
     - 9, 15, 18, 24
     - 9, 15, 18
   * - 7
     - 28 → 28 of 30
     - 17 → 17 of 20
     - 7, 18, 90, 94, 98
     - the same
   * - 8
     - 28 → 28 of 30
     - 19 → 19 of 20
     - 20, 29, 94
     - the same
   * - 9
     - 28 → 28 of 30
     - 20 → 20 of 20
     - 10, 21
     - the same

Every draw passes both bars before and after. Three survivors are now
caught by ``partition_edges``: ``comb2_previous`` never reset (seed 3 #27),
the inverted output of ``comb1_previous`` (seed 5 #2) and ``rotated_i``
never reset (seed 6 #24). The others are not visible at the partition's
pins. ``make function-harmonic-draws`` runs seeds 3, 5 and 6, which hold
those three, in 140 s (``build/signoff/function_harmonic_seedN``).

Copies of the RTL
-----------------

``make partition-mutant-copies`` ends with ``51 passed, 0 failed``. The
patches change a whole module, so a copy carries the mutant in all four
partitions, or in both CIC channels. Where the draw's mutant sits in one
instance, the draw is the run that shows the outcome. A few lines of the
log:

.. code-block:: none

   ok   rotator_limit_low_bit7                   caught   expected caught   top bench, 1 runs, failing: test=harmonics,then=limits (30 s)
   ok   frame_mac_busy_always                    caught   expected caught   top bench, 1 runs, failing: test=harmonics,then=limits (14 s)
   ok   frame_mac_gain_pending_i_bit7            survives expected survives top bench, 12 runs, all pass (45 s)
   ok   rotator_scaled_q_no_reset                caught   expected caught   partition bench, 1 runs, failing: test=partition_edges (5 s)
   ok   sincos_high_compare_bit12_low            survives expected survives partition bench, 2 runs, all pass (8 s)

The target was seen to fail on a list with one entry flipped each way
(``rotator_limit_low_bit12`` listed as surviving, ``harmonic_enable_no_reset``
as caught): both lines read ``MISS``, it printed ``0 passed, 2 failed`` and
exited 1.

Three copies were wrong at first and were corrected to match the draw's
mutant, which each draw's verdict showed. A module-wide copy of
``comb1_previous[16]`` that inverts only the value read was caught at once,
while the draw's inverted register output is also written back on the hold
edge, which makes it harmless after the first frame. The copy of bit 7 of
``gain_pending_i`` inverts the select's output, hold included, for the same
reason. The copy of ``busy`` was first listed as not visible, and
``schedule`` caught it, which led to the last period of ``limits``.

Function sign-off
-----------------

Both levels were signed off for function again at ``9f964d8``
(``build/signoff/function_top`` and ``build/signoff/function_harmonic``).
``test=harmonics,then=limits`` simulates 415 us, within the watchdog of
2 ms, in 0.75 s of Verilator.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``make function-top``
     - ``make function-harmonic``
   * - bench
     - 17 of 17 items
     - 15 of 15 items
   * - lines
     - 905 of 905
     - 478 of 478
   * - branches
     - 498 of 500
     - 335 of 337
   * - mutants, all
     - 29 of 30
     - 30 of 30
   * - mutants, control
     - 18 of 20
     - 15 of 20
   * - time
     - 98 s
     - 70 s

The figures are those of release 1.4's fold, since the default draw has no
survivor that the new checks reach. Its survivors in the partition's logic
(``fraction[2]`` in the multiplier select, ``restart_clear`` in its slot
term, the rotation clock enable, ``advance`` and ``comb2_previous``) are
among those listed as not visible.

Left open
---------

- Seed 15 of the top catches 24 of 30, under the bar of 26. Its survivors
  in the partition's logic cannot be caught at the top's pins, so the bar
  needs two of the other four (the PLL feedback divider, ``SEG_SHIFT`` and
  a table station's reset).
- The unsaturated contribution in ``limits`` reaches ±131043, so a
  contribution limit moved by fewer than 28 counts is not shown at the
  top. The rotation edges are reached count by count, and the sine and
  cosine sums one count inside and just beyond both clamps.
- The specification does not say which coefficient a partition uses in a
  frame without a restart after a reset, nor that the first frame after a
  reset must be a restart frame. The model keeps the coefficient of the
  last restart, since the specification's list of what a reset clears
  leaves it out, and ``partition_edges`` relies on that.
- The not-visible reasons rest on runs with module-wide copies and on
  reasoning, not on a proof. An equivalence proof of each copy against
  ``rtl/`` was not run.
- Only the survivors in the partition's logic were treated. Those in the
  top's own logic stand in the tables as counts.

Release 1.7
-----------

Release 1.7 changed the sine generator, the frame MAC and the rotator for
the 10 ns clock (run ``rtl_10ns``). The partition's default draw ran in the
sign-off of commit ``a751795`` (``build/signoff/blff_harmonic``, run
``release_1_7``) and caught 30 of 30 and 16 of 20 in control logic, 15 of
20 by the top testbench alone. Its four survivors lie in lines that the
release left as they were, and each is listed as not visible in
``doc/verification.rst`` (Surviving mutants):

.. code-block:: none

   #90   control  rtl/blff_cic.sv:76: u_frame_mac.comb_last inverted as the condition of 'end else if (comb_last) begin', in the logic of u_cic_i.comb2_previous
   #95   control  rtl/blff_rotator.sv:38: u_rotator.update_delayed1 stuck at 1 in 'update_delayed1 | update_delayed2'
   #100  control  rtl/blff_harmonic.sv:78: advance is never reset
   #102  control  rtl/blff_cic.sv:76: u_frame_mac.comb_last inverted as the condition of 'end else if (comb_last) begin', in the logic of u_cic_q.comb2_previous

``comb_last`` now comes from a register of the frame MAC, loaded from the
next slot, where it was a decode of the slot before. It is high in the same
cycles, so the reason given for ``comb2_previous`` stands. The top's draw
left one survivor in the partition's logic, the ``fraction`` bit of
``u_harm1`` at ``blff_frame_mac.sv`` line 173, which run
``top_mutant_survivors`` (section Release 1.7) treats.

Nine patches under ``tests/mutants/partition`` were made again with the
RTL changes (commits ``87ad252`` to ``4a639d0``), where their context had
moved, and ``make partition-mutant-copies`` gave all 51 entries their listed
outcome at ``4a639d0`` (run ``rtl_10ns``). The partition's extra draws (seeds 2 to 9, and
``make function-harmonic-draws`` with seeds 3, 5 and 6) were not run on
release 1.7's RTL for this record.
