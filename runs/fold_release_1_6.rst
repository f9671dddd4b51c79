Register-name proof against release 1.6
=======================================

Release 1.7 may move logic between the registers of a path, restructure
arithmetic, reschedule the frame MAC's slots and duplicate registers for
fanout, with the pins unchanged. This run carries the proof that pairs
registers by name from release 1.4's sources to release 1.6's (commit
``534a57f``, the signed-off release). Each unit of the head's RTL is proved
equal to its release 1.6 version, and so is each level whole. The head's
``rtl/`` still equals that commit's, so every listed unit must prove. The
run was made with ``make equiv-release-1-6`` and then ``make
equiv-release-1-6-bad`` at commit ``a656cc0`` of branch ``fold``, in the
working build with an empty ``build/fold``, while other jobs loaded the
machine (load average about 9 of 15 cores).

Form of the proof
-----------------

The equivalence checker takes no second RTL as the candidate, so release
1.6's unit is synthesized and that netlist is proved against the head's
unit. The golden is the word-level reference that synthesis writes of the
head's unit as read, whose flip-flops carry the names that a netlist of that
text would have. Registers are paired one to one by those names, and a
pairing that the checker would have to guess ends the proof without an
answer. ``tools/README.rst`` (Registers paired by name) gives the job.

.. list-table:: What each proof compares
   :header-rows: 1

   * - Item
     - Treatment
   * - Release 1.6's sources
     - ``rtl/`` and ``designs/`` of commit ``534a57f``, taken with ``git
       archive`` and not patched, the files of that commit's
       ``designs/blff_top.json``
   * - Head's unit
     - the files of ``designs/blff_top.json``, read as written
   * - Units, one proof a line
     - ``tests/fold/release_1_6_units.txt``, with each module's clock ports
       and parameters
   * - Other units inside a unit
     - black boxes, compared at their pins
   * - Whole levels
     - the partition with all its units flattened, and the top level with
       its units flattened and the partition as a black box
   * - Modules of no line
     - ``blff_sync``, ``blff_reset_sync``, ``blff_clock_gate``,
       ``blff_sine_table`` and ``blff_clock_mux``, flattened into each unit
       that holds them
   * - SRAMs and PLL
     - compared at their pins through their Liberty views
   * - Inputs
     - none held, so ``scan_en`` and ``test_mode`` are free and the RTL's
       test-mode paths are compared too
   * - Clocks and resets
     - checked for pulses that the golden lacks, but in the units marked
       ``muxed`` (the partition, the summer, the stations and the top), whose
       reset synchronizer or clock passes a test-mode multiplexer

Results
-------

Every one of the 20 proofs passed. The whole target took 64.3 s, and the
checker's share of each proof is in the table. The rest is synthesis, two
runs of each unit. A clean clone of commit ``7ffb2a9`` with an empty build
folder then ran both targets, with the same results, in 61.8 s.

.. list-table:: ``make equiv-release-1-6`` from an empty ``build/fold``
   :header-rows: 1

   * - Proof
     - Registers paired by name
     - Outputs, box pins compared
     - Checker time
   * - ``blff_sincos``
     - 217
     - 36, 0
     - 6.1 s
   * - ``blff_demod``
     - 72
     - 36, 0
     - 5.0 s
   * - ``blff_cic``
     - 198
     - 18, 0
     - 0.5 s
   * - ``blff_frame_mac``
     - 400
     - 75, 0
     - 1.0 s
   * - ``blff_rotator``
     - 79
     - 36, 0
     - 8.1 s
   * - ``blff_remod``
     - 182
     - 18, 0
     - 6.7 s
   * - ``blff_harmonic``
     - 225
     - 23, 423
     - 0.3 s
   * - whole ``blff_harmonic``
     - 1,571
     - 23, 0
     - 7.4 s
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
     - 0.3 s
   * - ``blff_top``
     - 36
     - 72, 1,602
     - 0.2 s
   * - whole ``blff_top``
     - 1,291 (24 unread bits left out on each side)
     - 72, 815
     - 3.7 s

The target ends with these lines:

.. code-block:: none

   units: 20 proved, 0 failed, 0 left out
   head's units against release 1.6, registers paired by name: PASS

``make equiv-release-1-6-bad`` applies ``tests/fold/clip_low_gate.patch``
to the commit's summer, which turns the OR of the low clip flag into an AND,
and runs the summer's proof. It passes only where the proof fails and every
point that differs is that flag. It took 3.7 s:

.. code-block:: none

   blff_drive_summer: pass: differs at clip_low alone, as it must (clip_low$_DFF_PP0_:data; exit 1)
   blff_drive_summer with tests/fold/clip_low_gate.patch against the head, failing at clip_low as it must: PASS

Seen to fail
------------

With ``RELEASE_1_6`` set to release 1.5's commit ``bf60750``, whose RTL
lacks release 1.6's SRAM clock gating, the target failed. The other 17
proofs passed, which is what that change, in ``blff_sram_512x32`` and five
connections of the top, leads one to expect:

.. list-table:: Against release 1.5's sources
   :header-rows: 1

   * - Proof
     - Outcome
   * - ``blff_sram_512x32``
     - refused (exit 3), ``scan_en`` is no port of the candidate
   * - ``blff_top``
     - refused (exit 3), the boxed wrappers' ``scan_en`` pins are open in the
       candidate
   * - whole ``blff_top``
     - not equivalent (exit 1) at ``u_sram_freq.u_macro.clk0``, registers do
       not pair one to one
   * - the other 17
     - equivalent

The targets also failed on these bad settings, each given on the command
line: a list whose line has an unknown controls word, a unit taken off
without its reason and a list with no proof (each stops before any proof),
a commit that the checkout lacks, the checker or synthesis missing (the unit
fails and so does the target), ``FOLD_BAD_REGISTER=clip_high`` (the
difference is at ``clip_low``), ``FOLD_BAD_PATCH=`` (the proof passes) and
``FOLD_BAD_UNIT`` naming no unit of the list. A list that takes
``blff_demod`` off gave ``left out (1)`` with its reason and 19 proofs
passing. The whole partition then took the demodulator as a box (1,499
registers, 52 box pins, 19.2 s).

Both levels in one proof
------------------------

A proof of the top with the partitions flattened as well, which the list
gives when it has no whole line for the partition, was run twice outside the
target. It was equivalent with 7,554 registers paired, but the checker took
1,772 s and 1,689 s of its 1,800 s budget. The list therefore proves each
level whole, with the partition boxed in the top's proof. Together with the
whole partition this covers the same logic in 11 s.

Release 1.7's changes
---------------------

Two changes of the kind that release 1.7 allows were written into copies
of the head's RTL in the build, outside ``rtl/``, and proved against release
1.6 in the same way:

.. list-table:: Trial changes
   :header-rows: 1

   * - Change
     - Outcome
   * - Summer's four contributions added by two carry-save rows and one
       adder
     - equivalent, 118 registers, under 1 s
   * - Demodulator's I product written as a radix-4 Booth sum of the cosine
     - no answer (exit 2) after the 1,800 s budget, 36 compare points open

Registers duplicated for fanout have no partner of their own in release 1.6,
so a unit that holds such a copy cannot pass a proof that pairs registers one
to one, and it must be taken off. This follows from the form of the proof
and was not run.

Not covered
-----------

- A unit taken off the list. Today none is. Such a unit rests on the
  testbench and on sign-off's netlist proofs against the head's RTL, and the
  whole proofs take it as a box.
- A unit whose arithmetic is recoded so far that the checker gives no
  answer, as with the Booth trial above. That unit fails the target and has
  to be taken off, with that reason.
- The head's text as written. The golden is synthesis's reading of it, and
  the register bits that synthesis leaves out as unread (9 of the
  accumulator's product and 24 at the top level) are taken on trust on both
  sides. Nothing that is compared reads them.
- Pulses on clocks and resets in the units marked ``muxed``, and the
  crossings between clocks in every proof.
- The logic inside the SRAM and PLL macros, which are compared at their pins.
- Both levels flattened in one proof, which was run twice outside the target
  (above).
