SRAM clock gating on the RTL
============================

Commit ``b6d712e`` feeds each clock pin of the five SRAM macros through a
``blff_clock_gate`` of its own, opened by the port's enable and with its test
enable on ``scan_en``. This run checked that change on the RTL and on the
synthesized top, before any layout of it: the function sign-off and the
top's mutant draws, the proofs against release 1.4, and the project's own
checks that read the RTL or the synthesized top. Every target ran in the
working build of branch ``rtl``.

Function and equivalence
------------------------

``make function-top`` passed (bench 17 of 17, coverage 3 of 3, mutants 29 of
30 and 18 of 20), and so did the draws of ``make function-top-draws``. One
mutant that release 1.5 caught now survives, because the gated port holds
its read word. Run ``top_mutant_survivors`` (section Release 1.6) gives the
draws against release 1.5's and the new miss.

The proof of the top against release 1.4's sources failed at the ten macro
clock pins, as it had to. Run ``fold_equivalence`` (section SRAM clock
gating) gives the changed proofs, which pass again and still fail on their
bad inputs, and what they leave out.

Own checks
----------

The checks below read the RTL or the synthesized top. They ran with ``make
check-registers check-sram-pins check-reset-x check-reset-x-netlist
check-drive-status`` after synthesis of the gated top. The reset run on the
netlist took the placed partition netlist of the working build, whose
sources are unchanged.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures
   * - ``check-registers``
     - PASS
     - 2 + 3 + 5 + 2 = 12, one register from ``u_accum.phase`` to every
       ``nco_phase``
   * - ``check-sram-pins``
     - PASS
     - 57 pins per macro from flops without reset or tied, and both clock
       pins of each macro on its port's gate
   * - ``check-reset-x``
     - PASS
     - 1,153 checks, 596 core cycles
   * - ``check-reset-x-netlist``
     - PASS
     - 1,153 checks, 596 core cycles
   * - ``check-drive-status``
     - PASS
     - 4 checks

No check failed on the gating. ``check_sram_pins.py`` had never looked at
the macros' clock pins, though, so it would have passed an ungated pin just
as well. It now also requires, for ``clk0`` and ``clk1`` of every macro, a
clock gate reached through buffers, whose enable comes from the flop of the
port's select, whose test enable is ``scan_en`` and whose clock is that
flop's clock.

.. code-block:: none

   u_sram_gain2.u_macro: clk0 on u_sram_gain2.u_port0_gate.u_cell, opened by u_station_gain2.sram_en
   u_sram_gain2.u_macro: clk1 on u_sram_gain2.u_port1_gate.u_cell, opened by u_seq.bp_read_en
   SRAM pin registers, clock gates and station resets: PASS

``make check-sram-pins-bad``, now in CI, writes three copies of the
synthesized top with one clock pin wired wrong and passes only when the
check fails on each for its own reason.

.. code-block:: none

   bad input:   fail: u_sram_gain2.u_macro/clk1: not on a clock gate, driven by u_core_clock_mux.u_cell (expected)
   bad input:   fail: u_sram_gain2.u_macro/clk0: enable of u_sram_gain2.u_port0_gate.u_cell from u_seq.bp_read_en$_DFF_P_, csb0 from u_station_gain2.sram_en (expected)
   bad input:   fail: u_sram_freq.u_macro/clk1: test enable of u_sram_freq.u_port1_gate.u_cell is not scan_en (const0) (expected)
   SRAM pin check on bad inputs: PASS

CI
--

``make -k ci`` then ran whole in the same working build at commit
``2c4487f``, beside other jobs on the machine. It ended with exit 0 in 1,094 s and 63 lines of PASS, none of
FAIL. It placed the gated top afresh from synthesis: its placed timing at
ss_100C_1v60 with ideal clocks gave +1.723 ns of setup and +0.185 ns of
hold, 35,826 own cells, its early sign-off, floorplan checks and placed
spare check passed, and the draws of seeds 2, 15 and 17 gave the same
figures and survivors as above.

.. code-block:: none

   SRAM pin registers, clock gates and station resets: PASS
   SRAM pin check on bad inputs: PASS
   head's SRAM wrapper against release 1.4's, scan_en: 1: PASS
   head's top RTL against release 1.4's sources: PASS
   head's top RTL against release 1.3's sources, failing at the trigger as it must: PASS
   layout check: 54 passed, 0 failed

``.ci/run`` itself, which starts from an empty build folder, was not run.

Not run
-------

- The own checks that read the placed or routed top (scan shift of the top,
  spares, flat timing, clock tree, PLL layout, scan capture and the capture
  constraints and bounds) and ``make power-breakdown``. They wait for the
  gated top's layout.
- Sign-off's ``gatesim`` and ``equiv`` checks, which read the layout's
  netlists.
- A scan shift with the tables loaded, to see which words shifting
  overwrites.
