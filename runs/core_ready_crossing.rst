Core ready flag into the register port's handshake
===================================================

Release 1.9's register port took the core-ready flag from the two-flop
synchronizer ``u_regs.u_ready_sync``, which the raw core reset
(``core_rst_n`` joined with the PLL's lock) clears at once. Its output fed
``state``, ``reg_ack``, ``refused``, ``xfer_req``, ``ready_at_start`` and the
``STATUS`` read value directly. A reset that asserts near a ``clk_reg``
edge reaches these flops with no timing relation to that edge, so they can
take different branches of the handshake. Two outcomes hang the port:
``PORT_RESPOND`` with ``reg_ack`` low, which the four-phase host waits on
for ever, and ``xfer_req`` left high, which keeps ``armed`` low after the
reset, so ``STATUS`` bit 1 never rises again until ``reg_rst_n``. A
zero-delay simulation settles every flop the same way, so no bench run shows
this.

Sign-off's ``reset`` crossing entry named ``core_rst_n``, ``reg_rst_n`` and
``u_pll.locked`` with no ``to``, so it also took the crossing into
``u_ready_sync``, with a reason that is true only of the reset
synchronizers.

Fix
---

``u_ready_sync`` now drives ``ready_sync``, and one flop of ``clk_reg``,
``u_regs.core_ready``, reset by ``reg_rst_n`` and not by the core reset,
samples it. Every register of the handshake and ``STATUS`` read that flop.
The flag stays low for at least two ``clk_reg`` edges after any core reset
pulse (the core side re-arms only ten ``clk_core`` edges after the reset
ends), so the flop always sees the fall. The reset entry of
``signoff/blff_top.toml`` and ``signoff/blff_top_256.toml`` now names
``u_core_reset_sync`` and ``u_reg_reset_sync`` alone. The ready flag has a
``reset`` entry of its own with ``stages = 3``, which requires
``u_ready_sync.q`` to feed one flop of its own clock and nothing else, and
the lock's way into ``STATUS`` (``u_regs.u_lock_sync``) a ``synchroniser``
entry.

The extra flop moves the last moment at which a core reset can still refuse
an access by one ``clk_reg`` cycle (doc/interface.rst, Where requests
meet), and core ready reaches ``STATUS`` one cycle later after a reset.

Runs
----

Both runs are ``signoff run signoff/blff_top.toml --only crossings`` with the
configuration of commit ``374594c``.

.. list-table::
   :header-rows: 1

   * - Routed top
     - RTL
     - Result
   * - release 1.9, commit ``6bf12a7``, DEF ``7040f685cac6``
     - ``u_ready_sync.q`` into the handshake
     - FAIL, 14 of 15 items
   * - commit ``374594c``, DEF ``bebf36a7cd67`` (a layout before the PLL
       placement of this release)
     - ``core_ready`` behind ``u_ready_sync``
     - PASS, 15 of 15 items

The failing item on release 1.9::

   fail reset/core_rst_n#2: u_pll.locked to u_regs.u_ready_sync.stage1: stage 2 of 3
   (u_regs.u_ready_sync.q) must feed one flip-flop of its own clock and nothing else,
   and feeds u_regs.ready_at_start, u_regs.refused, u_regs.reg_ack and 35 more

With the reset entry narrowed and no entry for the ready flag, both layouts
fail with unlisted crossings from ``core_rst_n`` and ``u_pll.locked`` into
``u_regs.u_ready_sync.stage1`` and ``.q``, since the core reset still clears
that synchronizer after the fix. The check of three stages is what tells the
two designs apart.

Other flags of the same kind
----------------------------

The RTL was read for every flag that a reset of one domain clears and
registers of another domain read. ``xfer_ack`` (cleared by the core reset)
reaches ``clk_reg`` only through ``u_ack_sync``, ``xfer_req`` (cleared by
``reg_rst_n``) reaches ``clk_core`` only through ``u_req_sync``, and
``armed`` only through ``u_ready_sync.stage1``. The port-0 stations, the
summer and the partitions release the core reset through synchronizers of
``clk_core``, the domain of every register they reset. No other flag of this
kind was found. The crossings check of the routed top lists every crossing
(3,515 rows in ``crossings.tsv``) and found no other unlisted one.

Not covered: the derivative's crossings check runs in its whole sign-off
only, on its final layout. The structural check proves the stage count, not
the flop's resolution time, which the bench cannot show either.
