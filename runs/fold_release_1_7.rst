Register-name proof against release 1.7
=======================================

Release 1.8 may change the partition's RTL for area, with the pins
unchanged. The proof that pairs registers by name, which run
``fold_release_1_6`` set up against release 1.6, is carried to release 1.7
(commit ``a751795``, the signed-off release) by ``make equiv-release-1-7``
and ``make equiv-release-1-7-bad``. Both share the recipes of the release
1.6 pair. Only the commit, the unit list and the clock period differ, and
each target sets its own. The head's ``rtl/`` equals that commit's, so every
listed unit must prove.

Each target was run in a clean clone of commit ``d04ace9`` with no build
folder, while other jobs loaded the machine (load average 7 to 12 of 15
cores). The form of each proof and the treatment of boxes, macros, inputs,
clocks and resets are those of run ``fold_release_1_6``.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6 pair
     - Release 1.7 pair
   * - Commit
     - ``534a57f``
     - ``a751795``
   * - Unit list
     - ``tests/fold/release_1_6_units.txt``
     - ``tests/fold/release_1_7_units.txt``
   * - Units taken off
     - sine generator, frame MAC, rotator, whole partition
     - none
   * - Clock period of the candidate's synthesis
     - 13.333 ns
     - 10.0 ns
   * - Bad input
     - ``tests/fold/clip_low_gate.patch``
     - the same patch

The period is the one that each release is built at. It shapes the
candidate netlist and not what is proved. The summer is the same in
releases 1.6 and 1.7, so the bad patch applies to release 1.7's sources
without offset or fuzz.

Results
-------

Every one of the 20 proofs passed. ``make equiv-release-1-7`` took 67.3 s,
and ``make equiv-release-1-7-bad`` took 3.6 s. The checker's share of each
proof is in the table, and the rest is synthesis, two runs of each unit.

.. list-table:: ``make equiv-release-1-7`` in a clean clone
   :header-rows: 1

   * - Proof
     - Registers paired by name
     - Outputs, box pins compared
     - Checker time
   * - ``blff_sincos``
     - 183
     - 36, 0
     - 6.4 s
   * - ``blff_demod``
     - 72
     - 36, 0
     - 5.0 s
   * - ``blff_cic``
     - 198
     - 18, 0
     - 0.4 s
   * - ``blff_frame_mac``
     - 375
     - 75, 0
     - 1.1 s
   * - ``blff_rotator``
     - 101
     - 36, 0
     - 5.3 s
   * - ``blff_remod``
     - 182
     - 18, 0
     - 6.8 s
   * - ``blff_harmonic``
     - 225
     - 23, 423
     - 0.3 s
   * - whole ``blff_harmonic``
     - 1,534
     - 23, 0
     - 7.9 s
   * - ``blff_phase_accum``
     - 380 (9 unread bits left out on each side)
     - 32, 0
     - 4.1 s
   * - ``blff_sequencer``
     - 207
     - 131, 0
     - 0.4 s
   * - ``blff_drive_summer``
     - 118
     - 43, 0
     - 0.3 s
   * - ``blff_table_station``, each of ``TABLE`` 0 to 4
     - 56
     - 91, 0
     - 0.2 s
   * - ``blff_reg_port``
     - 275
     - 173, 0
     - 0.4 s
   * - ``blff_sram_512x32``
     - 2 (the gates' latches)
     - 64, 59
     - 0.2 s
   * - ``blff_top``
     - 36
     - 72, 1,602
     - 0.2 s
   * - whole ``blff_top``
     - 1,291 (24 unread bits left out on each side)
     - 72, 815
     - 3.6 s

The sine generator, frame MAC, rotator and whole partition pair 183, 375,
101 and 1,534 registers, against 217, 400, 79 and 1,571 in release 1.6,
because release 1.7 moved their registers for the 10 ns clock (run
``rtl_10ns``). The other units pair as many registers as in run
``fold_release_1_6``.

.. code-block:: none

   units: 20 proved, 0 failed, 0 left out
   head's units against release 1.7, registers paired by name: PASS
   blff_drive_summer: pass: differs at clip_low alone, as it must (clip_low$_DFF_PP0_:data; exit 1)
   blff_drive_summer of release 1.7 with tests/fold/clip_low_gate.patch against the head, failing at clip_low as it must: PASS

The release 1.6 pair, now run through the shared recipes, gave its earlier
results in the same clone: 16 proved, 4 left out with their reasons, and
the summer's proof failing at ``clip_low`` alone, in 45.9 s for both.

Seen to fail
------------

These runs were made in the branch's working build at commit ``1e45fa9``,
whose Makefile and lists are those of ``d04ace9``.

With ``RELEASE_1_7`` set to release 1.6's commit on the command line, the
target failed at exactly the four proofs that the release 1.6 list takes
off. Each ended with exit 2, since its registers do not pair one to one, and
the other 16 passed. This is the outcome that a change moving a unit's
registers will give until the unit is taken off the list.

The targets also failed on these settings: ``FOLD_BAD_PATCH=`` (the summer's
proof passes, exit 0) and ``FOLD_BAD_REGISTER=clip_high`` (the difference is
at ``clip_low``). A copy of the list with the rotator taken off gave ``left
out (1)`` with its reason and 19 proofs passing, and the whole partition
then took the rotator as a box (1,433 registers, 72 box pins).

Time in CI
----------

``make ci`` runs both pairs. In the clean clone the release 1.7 pair took
70.9 s and the release 1.6 pair 45.9 s, so CI grows by about 71 s over the
791 s of run ``release_1_7``. The whole ``make ci`` was not run with the new
targets.

Not covered
-----------

The proofs leave out what run ``fold_release_1_6`` lists: units taken off
(none today), recoding that the checker cannot decide, the unread register
bits that synthesis leaves out, pulses on clocks and resets of the units
marked ``muxed``, crossings between clocks, the logic inside the SRAM and
PLL macros, and both levels flattened in one proof.
