SEQ_STATUS around a trigger, testbench of the mended sequencer
===============================================================

This run checks ``SEQ_STATUS`` bits 18:16 and the segment field of
``blff_top`` (512 words) at every core-side edge *t* around a trigger, on the
RTL of commit ``6bee9b4``, whose sequencer holds the load-frame and running
flags back by the edge at which sample *n_R* enters the input register. It
also runs the same testbench on release 1.9's sequencer, which must fail.

The testbench ``tests/seq_status/blff_seq_status_tb.sv`` runs the core at
75 MHz from a 25 MHz reference, with ``reg_clk`` 0.006 ns a period slower,
the default configuration and ``SEG_SHIFT`` 4. It plays 240 trials on the
converter port. Each trial holds ``adc_cycle_start`` high over four valid
samples, which is a trigger that starts a ramp and then sets ``START_HELD``,
and 56 samples later gives the trigger under test at sample *n_T*, in
segment 2 of that ramp. The trials are 121 to 151 samples long, drawn
pseudo-randomly, so that the reads move against the trigger from trial to
trial. ``SEQ_STATUS`` is read back to back through all of them, one read
every 27 or 30 core cycles.

You find *t* at the ports as :doc:`../doc/specification`, Drive status,
Finding *t* at the ports, gives it. The testbench numbers the rising edges
of ``clk_out_west`` so that sample *n* is the word at edge *n*, takes the
``reg_clk`` edge two after the one that saw ``reg_req``, and counts three
``clk_out_west`` edges after it. A read whose passing ``reg_clk`` edge falls
within 10 ps of a core edge has no defined order in the simulation, so it is
left out (3 of 1,220 reads). Every read from *n_T* − 30 to *n_T* + 40 (618
reads) is compared whole with the state after sample *t* − 2, the rule that
:doc:`../doc/interface`, Register map, gives for every field of a read.

Commands
--------

.. code-block:: none

   make check-seq-status
   make check-seq-status-bad

Each runs in about a second. The bad input is a copy of
``rtl/blff_sequencer.sv`` patched with ``tests/seq_status/release_1_9_status.patch``,
which gives release 1.9's file byte for byte.

Results
-------

Every *t* from *n_T* − 6 to *n_T* + 24 was read at least twice (*n_T* − 1
twice, the others 3 to 15 times), and so was every *t* from *n_T* − 30 to
*n_T* + 40.

.. list-table::
   :header-rows: 1

   * - Edge *t*
     - Bits 18:16 read
     - Segment read
   * - *n_T* − 30 to *n_T* + 1
     - 0b101 (start held, ramp running)
     - 0, 1 and 2 of the ramp that the level started, 2 from *n_T* − 6
   * - *n_T* + 2 to *n_T* + 17 (16 edges)
     - 0b010 (load frame)
     - 0
   * - *n_T* + 18 to *n_T* + 40
     - 0b001 (ramp running)
     - 0, and 1 from *n_T* + 34

A trigger in a running ramp is therefore seen with bit 16 and the segment at
0 in its load frame, in 141 reads that followed a segment 2. The testbench's
log ends:

.. code-block:: none

   load frame (bit 17) read at 16 values of t, n_T+2 to n_T+17
   ramp running (bit 16) read again from t = n_T+18
   141 reads in load frames started in segment 2 of a running ramp, bit 16 and segment 0 in each
   seq-status: 3112 checks, PASS

On release 1.9's sequencer, 14 reads at *n_T* + 17 returned 0x0001_0000
where 0x0002_0000 was expected, and the summary checks failed:

.. code-block:: none

   check 3110 ERROR: load frame read at 15 values of t, n_T+2 to n_T+16, expected 16, n_T+2 to n_T+17
   check 3111 ERROR: bit 16 read again from t = n_T+17, expected n_T+18

.. list-table::
   :header-rows: 1

   * - Sequencer
     - Edges with bit 17 read
     - First edge with bit 16 read again
     - Result
   * - release 1.9
     - 15, *n_T* + 2 to *n_T* + 16
     - *n_T* + 17
     - FAIL, 16 checks
   * - commit ``6bee9b4``
     - 16, *n_T* + 2 to *n_T* + 17
     - *n_T* + 18
     - PASS, 3,112 checks

Two probes on copies of the sequencer, run by hand and not kept, were also
caught: ``START_HELD`` held at 0 failed 282 checks, and a segment counter not
cleared by the trigger failed 614.

Not checked
-----------

* Reads outside *n_T* − 30 to *n_T* + 40, which include the held level's own
  trigger and the reads before the first trial, are printed and not
  compared.
* Every sample is valid, ``SEG_SHIFT`` is 4 and ``BP_LAST`` is 511, and every
  trigger under test falls in segment 2. A trigger in the hold after the last
  breakpoint, a level broken by invalid samples and ``blff_top_256`` are not
  run here.
* The core clock is 75 MHz only. The 100 MHz grade is not run.
* The extra synchronizer cycle that silicon may add (:doc:`../doc/interface`,
  Access time) does not occur in the simulation, so every *t* is the exact
  one.
