Core reset during a register access, testbench of the mended register port
============================================================================

This run measures how ``blff_top`` ends a core-side access that a core reset
meets, on the RTL of commit ``6bee9b4``, whose register port takes the core
ready flag through a ``clk_reg`` flop of its own before the handshake and
``STATUS`` read it. The mended port completes the access normally when the
reset asserts in the last ``clk_reg`` cycle before ``reg_ack`` rises
(:doc:`../doc/interface`, Where requests meet), and this run measures that
window, the time to the refusal and the time until ``STATUS`` bit 1 is set
again.

The testbench ``tests/core_reset/blff_core_reset_tb.sv`` runs a 25 MHz
reference, so the core runs at 75 MHz, and ``reg_clk`` at 40.022 ns, 0.022 ns
a period slower than three core periods, so that the two clocks' phase
moves through a core period every 600 ``clk_reg`` cycles. Each trial stores a
word (``CTRL`` or a table word, across all five tables), runs one access of
that word (a ``CTRL`` read, a table read or a table write) and asserts
``core_rst_n`` at a set time after ``reg_req`` rises. The time steps through
the access and past ``reg_ack`` in sevenths of a ``clk_reg`` period, moved by
a further 1/42 of a period from pass to pass, and each of six passes pairs
every step with another pulse length, 1.5, 5, 12, 40, 150 or 1,000 ns. That
gives 378 ``CTRL`` reads and 462 each of table reads and writes.

For every access the testbench checks that ``reg_ack`` rises within 64
``clk_reg`` cycles (a time-out is a hang and fails), that it falls only after
``reg_req`` falls and within four edges, and that ``reg_rdata`` is 0 while
``reg_ack`` is low. A refused access must read 0 and set ``STATUS`` bit 2,
which the testbench then clears. An access that is not refused must return
the stored word, and it may come only with the reset asserted in the last
``clk_reg`` cycle before the edge at which ``reg_ack`` rose. A refusal may
not come with the reset in that cycle. After the reset the testbench polls
``STATUS`` until bit 1 is set, checks that the next core-side access is
performed (``CTRL`` reads its reset value, a table word reads the stored word,
and after a write the word reads the old or the new word and its neighbour
is unchanged). A separate sweep releases ``core_rst_n`` at 14 phases of
``clk_reg`` and reads ``STATUS`` once, 0 to 11 edges later, to find when bit 1
reads 1, and then raises a ``CTRL`` read in the first ``clk_reg`` cycle after
a release. Two more trials stop the reference three ``clk_reg`` cycles into a
table read and a table write, so that the PLL model drops its lock, and
restart it 1 us later.

Commands
--------

.. code-block:: none

   make check-core-reset
   make check-core-reset-bad

Each runs in about 4 s. The bad input is a copy of ``rtl/blff_reg_port.sv``
patched with ``tests/core_reset/no_cross_refusal.patch``, which takes the
refusal out of the crossing state ``PORT_CROSS``. Release 1.9's register
port (``git show 6bf12a7:rtl/blff_reg_port.sv``) was run by hand through the
same file list with that file in place of the patched copy.

Results
-------

.. list-table:: Accesses met by a core reset, commit ``6bee9b4``
   :header-rows: 1

   * - Access
     - Resets
     - Refused
     - Performed, reset before ``reg_ack``
     - Reset after ``reg_ack``
   * - ``CTRL`` read
     - 378
     - 209
     - 42
     - 127
   * - table read
     - 462
     - 335
     - 42
     - 85
   * - table write
     - 462
     - 335
     - 42
     - 85

.. list-table:: Figures, commit ``6bee9b4``
   :header-rows: 1

   * - Figure
     - Value
   * - latest reset that still gave the refused response
     - 1.010 ``clk_reg`` cycles before the edge at which ``reg_ack`` rose
   * - earliest reset that gave a normal completion
     - 0.986 ``clk_reg`` cycles before that edge
   * - ``clk_reg`` rising edges from the reset to ``reg_ack`` of a refused
       access
     - at most 2 once the port has taken ``reg_req``, at most 3 with the reset
       between ``reg_req`` rising and the edge that takes it
   * - refused table writes
     - 121 performed whole, 214 dropped, none other
   * - ``STATUS`` bit 1 after ``core_rst_n`` rises
     - reads 0 in a read whose ``reg_ack`` rises up to 6 edges after the rise
       (7 at 2 of 14 phases), and 1 from 7 edges (8 at those 2 phases)
   * - access raised in the first ``clk_reg`` cycle after ``core_rst_n`` rises
     - refused in 2 ``clk_reg`` cycles, at all 14 phases
   * - lock loss by a stopped reference, during a table read and a write
     - refused, ``reg_ack`` 3 ``clk_reg`` edges after the reference stopped,
       ``STATUS`` bits 1:0 read 0b00 while stopped, first read of 0b11
       acknowledged 76 edges after the restart, tables kept (the write was
       dropped)

The same edges apply to all three kinds, since the port decides a refusal in
the ``clk_reg`` domain alone. The boundary lies at one ``clk_reg`` cycle to
within the sweep's 1/42 of a period (0.95 ns). The testbench's log ends:

.. code-block:: none

   table write: latest reset still refused 1.010 clk_reg cycles before reg_ack, earliest performed 0.986
   table write: refused reg_ack at most 2 clk_reg edges after a reset once the port took reg_req
   table write: refused reg_ack at most 3 clk_reg edges after a reset before the port took reg_req
   STATUS bit 1 read 1 from 7 to 8 clk_reg edges after core_rst_n rose, 0 up to 7
   accesses that hung: 0
   core-reset: 95086 checks, PASS

.. list-table:: Register ports compared, same testbench
   :header-rows: 1

   * - Register port
     - Hangs
     - Refused with the reset in the last cycle
     - ``STATUS`` bit 1 reads 1 from
     - Result
   * - commit ``6bee9b4``
     - 0
     - 0
     - 7 or 8 edges
     - PASS
   * - release 1.9 (by hand)
     - 0
     - every such reset, latest 0.010 cycles before ``reg_ack``
     - 6 or 7 edges
     - FAIL, 759 checks
   * - refusal taken out of ``PORT_CROSS`` (bad input)
     - 506 (84 ``CTRL`` reads, 210 each of table reads and writes, and both
       lock losses)
     - none refused in that cycle, 83 of each kind refused in all
     - 7 or 8 edges
     - FAIL, 633 checks

On the bad input the first lines read:

.. code-block:: none

   check 902 ERROR: read of 0xa00: no reg_ack within 64 clk_reg cycles, the port hangs
   check 988 ERROR: read of 0xa00: no reg_ack within 64 clk_reg cycles, the port hangs

Not checked
-----------

* The hang of release 1.9, where a reset near a ``clk_reg`` edge splits the
  handshake's registers, needs a crossing that resolves differently in
  different flops. The simulation is zero-delay and every flop sees the
  reset at once, so release 1.9 fails here only on its refusals in the last
  cycle and its earlier ``STATUS`` bit 1. The structural crossing check of
  sign-off covers the hang.
* A pulse that clears the core-ready flag alone (:doc:`../doc/specification`,
  Core reset distribution) cannot be made in this simulation, because every
  register on ``core_rst_async_n`` clears with it.
* The lock is lost only by stopping the reference, in two trials. Disabling
  the PLL through ``PLL_CTRL`` cannot meet a pending core access on the one
  port.
* ``reg_rst_n`` is not asserted together with a core reset, and the 100 MHz
  grade is not run.
* The polls in the main sweep start after the response has been classified
  and cleared, by when the core is ready again, so only the separate sweep
  measures when ``STATUS`` bit 1 rises.
