Equivalence of the fold with release 1.4
========================================

The head's ``rtl/`` holds release 1.4's edge trigger and ``START_HELD``,
which release 1.4 itself built by applying ``eco/trigger_edge.patch`` to a
copy of release 1.3's sources in the build. This run proves the head's top
RTL, the 21 files of ``designs/blff_top.json``, equal to those patched
sources, and shows the same proof failing on release 1.3's sources. It was
made with ``make equiv-release-1-4`` and then ``make equiv-release-1-4-bad``
in a clean clone of commit ``2351a29`` with an empty build folder (folder
``build/fold``).

Form of the proof
-----------------

The equivalence checker does not take a second RTL, read as a reference, as
the candidate of a proof, so the two RTL sets are not compared directly.
Release 1.4's sources are synthesized instead, with the project's synthesis
call and the head's constraints, and that netlist is proved equal to the
head's top RTL, using the stages of that synthesis as hints.
``tools/README.rst`` (Equivalence) gives the job and the checker's own lines.

.. list-table:: What the proof compares
   :header-rows: 1

   * - Item
     - Treatment
   * - Release 1.4's sources
     - ``rtl/``, ``tb/``, ``model/`` and ``tests/`` of commit ``5eaf457``
       with that commit's ``eco/trigger_edge.patch``, taken with ``git
       archive`` and patched forward, with no offset, fuzz or rejected hunk
   * - Head's top RTL
     - the files of ``designs/blff_top.json``, read as written
   * - ``blff_harmonic``
     - black box, compared at its pins in all four instances
   * - SRAMs and PLL
     - compared at their pins through their Liberty views
   * - Clocks
     - ``pll_ref_clk``, ``reg_clk`` and ``test_clk``, the clock ports of the
       design description
   * - Scan
     - ``scan_en`` and ``test_mode`` held at 0; the scan outputs are compared,
       since no chain is stitched in either design
   * - Registers
     - free: every start state of the synthesized sources must behave as
       some start state of the head's RTL

Because the proof sees the partition only at its pins, the target also
compares the 12 partition files of ``designs/blff_harmonic.json`` with the
commit's, byte for byte.

Results
-------

.. list-table:: Both targets from an empty build
   :header-rows: 1

   * - Target
     - Sources against the head's top RTL
     - Registers
     - Outcome
     - Time, whole target and proof
   * - ``equiv-release-1-4``
     - ``5eaf457`` with the patch
     - 1,263
     - equivalent (exit 0), 941 compare points, among them 72 outputs and
       815 pins of the ten boxes
     - 3.7 s, 1.5 s
   * - ``equiv-release-1-4-bad``
     - ``c6946f9``, release 1.3, no patch
     - 1,261
     - not equivalent (exit 1), first difference at ``u_harm0.sched_frame``
       in step 38 of the counterexample
     - 10.9 s, 9.1 s

The times were taken while other jobs shared the machine. A first run at
commit ``1accc54`` took 3.0 s and 8.8 s. The good target ends with these
lines:

.. code-block:: none

   sources of 5eaf457448ce4f0618473e481edb7f23f7475abc with eco/trigger_edge.patch in build/fold/release_1_4/src
   synthesized: build/fold/release_1_4/synth/blff_top.v
   equivalent (exit 0)
   partition sources, seen by the proof only at their pins: equal to release 1.4's
   head's top RTL against release 1.4's sources: PASS

On release 1.3's sources the checker names two places where one change would
remove every difference: the register ``adc_cycle_start_q``, which would have
to become the head's ``trigger``, and the NAND of ``adc_valid_q`` and
``adc_cycle_start_q`` (release 1.3's trigger, inverted), which would have to
become the head's ``trigger`` inverted. That is the level trigger, and the
target passes only on such a failure:

.. code-block:: none

   not equivalent (exit 1), mended at trigger, as expected
   head's top RTL against release 1.3's sources, failing at the trigger as it must: PASS

The first difference is the frame strobe of ``u_harm0``, as expected where a
level held on ``adc_cycle_start`` restarts the frame in release 1.3 and not
in the head. Release 1.3's netlist has two registers fewer, ``cs_last`` and
``START_HELD``.

The targets were also seen to fail on four bad settings, each given as a
make variable on the command line: with the patch left
out of the good target (not equivalent, exit 1), with a commit that the
checkout lacks (the message that a clone with the whole history is needed),
with a commit that has no patch file, and with the head's own sources in the
bad target, whose proof then passes and which stops because the proof did
not fail at the trigger.

Not checked
-----------

- The logic inside the partition. Only its pins are compared, and its
  sources are equal to the commit's byte for byte.
- Scan mode. ``scan_en`` and ``test_mode`` are held at 0.
- Glitches on clocks and resets, and the crossings between the three clocks,
  which the checker leaves unchecked when several clocks are listed.
- A proof with the registers paired one to one, which ended with no answer
  (exit 2), because 19 register bits of the RTL have no partner in the
  netlist, such as the eight lowest bits of ``u_accum.product_low``.

A byte comparison, outside the target, also found every file of the patched
``rtl/`` equal to the head's. The target does not rely on this, so that it
still passes on a rewrite of the head's top RTL that keeps its function.

SRAM clock gating
-----------------

Release 1.6 feeds each clock pin of the five SRAM macros through a clock
gate in ``blff_sram_512x32``, opened by the port's enable, with its test
enable on ``scan_en``, which the top now connects to each wrapper. On the
proof above the head then failed, as it must, at the ten macro clock pins
(exit 1, first difference at ``u_sram_freq.u_macro.clk0``, where the head's
pin stays low in an idle cycle and release 1.4's follows the clock). The
targets were changed as follows:

#. ``tests/fold/sram_clock_gating.patch`` holds the change of release 1.6 to
   the wrapper and the top's five ``scan_en`` connections. The targets
   apply it to each release's sources after that release's own patch, so
   that the proof of the top compares everything outside the wrapper with
   the release. The top's hunks move by 17 lines on release 1.3's sources,
   which is allowed, but a hunk that needs fuzz or is rejected stops the
   target.
#. ``make equiv-release-1-4`` then proves the wrapper alone. The reference
   is the head's ``blff_sram_512x32`` with ``scan_en`` held at 1. The
   candidate is release 1.4's wrapper, synthesized with
   ``tests/fold/blff_sram_512x32.sdc`` after
   ``tests/fold/sram_scan_en_port.patch`` has given it the ``scan_en`` port
   alone, unused, because the checker refuses a port that one side lacks.
   Every macro pin, the clock pins included, and every wrapper output must
   be equal. The pins count from the second clock edge, because a gate's
   latch loads its test enable in the first low phase of the clock. Without
   that tick the checker gave no answer (exit 2). ``tools/README.rst``
   (Equivalence) gives the job.
#. ``make equiv-release-1-4-bad`` reads the checker's suspects from its
   report, which lists all of them, where the log prints only the first
   five. With the gating on both sides, release 1.3's sources now differ in
   four groups of suspects. Two of them name the complement of the head's
   ``trigger``, and one names the complement of ``u_seq.start``, which is
   ``trigger`` and not ``loading``.

.. list-table:: Targets at the head of branch ``rtl``, in the working build
   :header-rows: 1

   * - Proof
     - Compare points
     - Outcome
     - Time, whole target
   * - Head's top against release 1.4's sources with the gating patch
     - 971: 72 outputs, 815 pins of the ten boxes, 84 others
     - equivalent (exit 0), 1.4 s in the checker
     - 12.1 s, both proofs
   * - Head's wrapper against release 1.4's, ``scan_en`` at 1
     - 129: 64 outputs, 59 macro pins, 6 others
     - equivalent (exit 0), 5.5 s in the checker
     -
   * - Head's top against release 1.3's sources with the gating patch
     - 971
     - not equivalent (exit 1), first difference at ``u_harm0.sched_frame``
       in frame 38, suspects at ``trigger``
     - 13.6 s

.. code-block:: none

   SRAM clock gating of tests/fold/sram_clock_gating.patch applied in build/fold/release_1_4/src
   equivalent (exit 0)
   partition sources, seen by the proof only at their pins: equal to release 1.4's
   equivalent (exit 0)
   head's SRAM wrapper against release 1.4's, scan_en: 1: PASS
   head's top RTL against release 1.4's sources: PASS
   not equivalent (exit 1), mended at trigger, as expected
   head's top RTL against release 1.3's sources, failing at the trigger as it must: PASS

Each target was also seen to fail on a bad setting given on the command
line. With ``FOLD_SRAM_GATING=`` the proof of the top fails at the ten
macro clock pins (exit 1). With ``FOLD_WRAPPER_HELD='scan_en: 0'`` the
wrapper's proof fails at ``u_macro.clk0`` and ``u_macro.clk1`` (exit 1).
With ``RELEASE_1_3`` set to release 1.5's commit ``bf60750``, whose top
holds the edge trigger, the bad target's proof passes and the target stops
because it did not fail at the trigger.

What the proofs cover
~~~~~~~~~~~~~~~~~~~~~

The two proofs together show that the head's top differs from release 1.4
only inside the wrapper, and that the wrapper gives every macro pin the
value of release 1.4's while ``scan_en`` is high. In the head's wrapper
``scan_en`` reaches only the two gates' test enables, so the select,
write, mask, address and data pins are the same functions of the wrapper's
inputs in every mode. ``make check-sram-pins`` holds the synthesized top to
the same wiring: each clock pin on a gate whose enable comes from the flop
of the port's select and whose test enable is ``scan_en``.

Not covered by a proof:

- The clock pins while ``scan_en`` is low. The head's pin rises at an edge
  only when the port's enable is high before it, which is exactly when the
  select that the macro samples at that edge is low, and the macro does
  nothing at an edge with its select high. That the macro's read data holds
  while its clock stops rests on the macro's model. The top's testbench
  passes on this RTL, and the held read word of ``u_sram_freq`` lets the
  mutant of ``u_seq.acc_load`` stuck at 1 survive (run
  ``top_mutant_survivors``, section Release 1.6).
- The wrapper's first clock edge after power-up, which the wrapper's proof
  lets pass.
- Everything listed under Not checked above.

Bad input under load
--------------------

CI of commit ``c0be10c`` from a clean clone failed at
``equiv-release-1-4-bad``: the proof of release 1.3's sources failed (exit 1)
with its first difference at ``u_harm0.sched_frame``, as before, but no
suspect of the checker's diagnosis had to become the reference's
``trigger``, and the target then passed only on such a suspect. The
checker looks for suspects for a share of wall time after the first
difference and lists what it had no time to decide, so the suspects depend
on the machine's load. In the working build at commit ``c0be10c``:

.. list-table:: The bad input's proof, same inputs, in the working build
   :header-rows: 1

   * - Run
     - Wall time of the checker
     - Suspects
     - Suspect at ``trigger``
     - First difference
   * - ``make equiv-release-1-4-bad``, three times
     - about 22 s
     - 15
     - yes
     - ``u_harm0.sched_frame``
   * - the same job pinned to one core
     - 22 s
     - 15
     - yes
     - ``u_harm0.sched_frame``
   * - the same job pinned to one core beside three busy loops on it
     - 88 s
     - 3
     - no
     - ``u_harm0.sched_frame``

The target now passes on exit 1 with a refuted difference where every
difference of the report lies at a compare point matching
``FOLD_TRIGGER_DIFFERENCE`` (``u_harm[0-3][.]sched_frame``), the partitions'
frame strobe, which release 1.3's level on ``adc_cycle_start`` restarts and
the head's edge trigger does not. The suspects are printed and no longer
judged. The loaded job above passes under the new rule. The target was seen
to fail on two bad settings: with ``FOLD_TRIGGER_DIFFERENCE='reg_rdata.*'``
(the difference at ``u_harm0.sched_frame`` does not match) and with
``RELEASE_1_3`` set to release 1.5's commit ``bf60750``, whose proof passes
(exit 0, no difference). Both stop with "the proof did not fail at ...".
The rule says less than the suspect did about where the fault lies: any
change that alters the frame strobe first would pass it.

Mend of the register port and sequencer
---------------------------------------

Commit ``6bee9b4`` put a ``clk_reg`` flop, ``core_ready``, between the
ready flag's synchronizer ``u_ready_sync`` and the register port's
handshake, and made the sequencer's ``status_running`` and
``status_loading`` wait for ``first_frame``. Both units changed their
function on purpose, so on that commit every proof against an earlier
release failed, as it had to. The targets were run one at a time in the
working build, pinned to four cores:

.. list-table:: The targets on commit ``6bee9b4``, before the fix
   :header-rows: 1

   * - Target
     - Outcome
     - Time
   * - ``equiv-release-1-4``
     - not equivalent (exit 1), first difference at ``reg_ack``
     - 10 s
   * - ``equiv-release-1-4-bad``
     - fails: the difference lies at ``reg_ack``, not at a frame strobe
     - 10 s
   * - ``equiv-release-1-6``, ``-1-7``
     - 10 proved, 3 failed each: ``blff_sequencer``, ``blff_reg_port`` and
       whole ``blff_top``
     - 25 s, 22 s
   * - ``equiv-release-1-8``
     - 9 proved, the same 3 failed
     - 21 s
   * - ``equiv-release-1-6-bad``, ``-1-7-bad``, ``-1-8-bad``
     - pass
     - 4 s, 4 s, 3 s

The proof of ``blff_top`` alone passed, since it takes both units as black
boxes. Against release 1.8 the sequencer's proof differed at
``status_loading`` in the first frame. The register port's proof and the
whole top's differed at ``reg_ack`` in frame 25, and their registers did not
pair one to one, because the head's ``core_ready`` has no partner in the
release. The checker named the synchronizer's flop ``u_ready_sync.q`` as the
suspect.

The two files are equal in releases 1.6, 1.7 and 1.8, and in release 1.4
once its ``eco/trigger_edge.patch`` is applied. The mend was written against
them as ``tests/fold/ready_status_mend.patch``. Every target now applies it
to the release's sources before synthesis, last, after the release's own
patch or a bad patch, and stops on an offset, fuzz or rejected hunk. On
release 1.3's sources that patch moves the register port's hunks by one line
and rejects the sequencer's, whose context holds ``START_HELD``, so the bad
input of the proof against release 1.4 takes
``tests/fold/ready_status_mend_1_3.patch``, which makes the same change
there. Two byte comparisons were made by hand outside the targets. Release
1.8's two files with the mend and then the 256-word parametrization of
commit ``6bf12a7`` are the head's files. Release 1.3's register port with its
patch and then ``eco/trigger_edge.patch`` is release 1.8's with the mend. The
same comparison of the sequencer could not be made, because a hunk of
``eco/trigger_edge.patch`` touches the mended lines.

A bad input of the mend itself was added. ``make
equiv-release-1-8-unmended-bad`` proves the sequencer and the register port
on release 1.8's sources without the mend. The sequencer must differ only at
its two status outputs, and the register port only where core ready is read
(``state``, ``reg_ack``, ``refused``, ``xfer_req``, ``ready_at_start`` and
``reg_rdata``), with ``core_ready`` the one register without a partner. For
this the expected difference of a paired proof became a regular expression,
and a register that the checker's report names without a partner must match
it too. Under that rule release 1.8's bad input with the 256-word
``BP_LAST`` reset fails without the mend (``bp_last[8]``,
``core_ready$_DFF_PN0_`` without partner), and passes with it.

.. list-table:: The targets at commit ``62fc044``, ``build/fold`` emptied first, one at a time on four cores beside other jobs (load about 6)
   :header-rows: 1

   * - Target
     - Outcome
     - Time
   * - ``equiv-release-1-4``
     - equivalent (exit 0), 971 compare points (72 outputs, 815 box pins);
       the wrapper's proof equivalent
     - 8.4 s
   * - ``equiv-release-1-4-bad``
     - not equivalent (exit 1), refuted at ``u_harm0.sched_frame`` in frame
       38
     - 9.3 s
   * - ``equiv-release-1-6``
     - 13 proved, 7 left out
     - 23.8 s
   * - ``equiv-release-1-6-bad``
     - differs at ``clip_low`` alone
     - 4.1 s
   * - ``equiv-release-1-7``
     - 13 proved, 7 left out
     - 25.2 s
   * - ``equiv-release-1-7-bad``
     - differs at ``clip_low`` alone
     - 4.3 s
   * - ``equiv-release-1-8``
     - 12 proved, 1 left out
     - 23.5 s
   * - ``equiv-release-1-8-bad``
     - differs at ``bp_last`` alone (``bp_last[8]``)
     - 2.9 s
   * - ``equiv-release-1-8-unmended-bad``
     - the sequencer differs at ``status_loading`` and ``status_running``,
       the register port at ``reg_ack`` with ``core_ready`` without partner
     - 5.2 s

The mended units' lines against release 1.8 read:

.. code-block:: none

   mend of tests/fold/ready_status_mend.patch applied in build/fold/release_1_8/src
   blff_sequencer: pass: 207 registers paired by name, 131 outputs and 0 box pins compared, 0.4 s
   blff_reg_port: pass: 276 registers paired by name, 173 outputs and 0 box pins compared, 0.5 s
   blff_top_whole: pass: 1292 registers paired by name (24 and 24 unread bits left out), 72 outputs and 815 box pins compared, 5.3 s
   blff_sequencer: pass: differs at status_(loading|running) alone, as it must (status_loading, status_running; exit 1)
   blff_reg_port: pass: differs at core_ready|state|reg_ack|refused|xfer_req|ready_at_start|reg_rdata alone, as it must (reg_ack, core_ready$_DFF_PN0_ without partner; exit 1)

Each new check was seen to fail on a bad setting given on the command line.
With ``FOLD_MEND_PATCH=`` the proofs against release 1.8 fail at the
sequencer and the register port as on ``6bee9b4``. A copy of the register
port's hunks of the release 1.3 patch, given as ``FOLD_MEND_PATCH``, moves
by one line on release 1.8's sources and stops the target, and the release
1.4 patch given to the bad target stops it on the rejected hunk. The
unmended target stops before any proof when it is given the mend, fails with
``status_loading`` alone as the sequencer's expected point, fails with
``core_ready`` left out of the port's, and fails with the head's commit as
release 1.8, where both proofs pass.

Not checked, and weaknesses:

- Each proof now holds the head against a release with the mend, not
  against the release. The mend's own function rests on the testbench, which
  was not run in this work.
- Release 1.3's patch was written by hand for its sequencer, and only its
  register port half was compared with the other patch byte for byte.
- The checker reports only the first difference of the unmended register
  port (``reg_ack``), so the other points that differ there are not judged.
  The register without a partner is read from the checker's diagnosis,
  which is cut short on a loaded machine (Bad input under load, above). A
  report that names no such register passes on the differences alone.
- A release folder built by naming it to make directly takes no mend,
  because ``FOLD_MEND_PATCH`` is set for the targets.
- No unmended input is run for releases 1.4, 1.6 and 1.7, whose two files
  are release 1.8's.
