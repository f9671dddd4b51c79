PLL views
=========

The PLL ``blff_pll`` (instance ``u_pll``) is a black box from the analog
team. It multiplies the 25 MHz reference on ``ref_clk`` by its feedback
divider and drives ``clk_out``, from which ``clk_core`` is created. The
project holds its abstract (``views/pll/blff_pll.lef``), one timing view for
each corner of the kit (``views/pll/blff_pll_<corner>.lib``) and a simulation
model (``views/pll/blff_pll_model.sv``, described in :doc:`pll_model`). All
three are written by hand. The hand-off carries them with this page.

Figures and their sources
-------------------------

The data sheet gives only some of the figures that the views need. The table
lists every figure in the views and the model, and where it comes from:

* data sheet: the analog team's data sheet, as the requirements quote it;
* project: chosen by this project, the pin places to fit the floorplan
  (:doc:`floorplan`);
* kit: taken from the sky130_fd_sc_hd library of the PDK;
* assumed: chosen by this project where the data sheet is silent, or given
  by the analog team outside the data sheet and not yet confirmed by it.

.. list-table::
   :header-rows: 1
   :widths: 26 24 14 36

   * - Figure
     - Value
     - Source
     - In
   * - Size
     - 180 x 140 um
     - data sheet
     - LEF ``SIZE``; Liberty ``area`` 25,200 um2
   * - Faces of the signal pins
     - east and south
     - data sheet
     - LEF pins
   * - Supply
     - own 1.8 V supply and ground, 3 mA
     - data sheet
     - LEF supply pins; Liberty ``voltage_map`` 1.8 V at every corner;
       sign-off's power of 5.4 mW (``signoff/blff_top.limits.toml``)
   * - Supply feed
     - met5, from the north edge
     - data sheet
     - LEF supply pins on the north face, 20 x 10 um each
   * - Output frequency
     - reference frequency times the feedback divider
     - data sheet
     - model
   * - Operating point of the default grade
     - 75 MHz at divider 3 from the 25 MHz reference
     - data sheet
     - constraints, ``func`` (``clk_core`` at 13.333 ns)
   * - Operating point of the 100 MHz grade
     - 100 MHz at divider 4 from the 25 MHz reference
     - assumed: the analog team's figure, which the data sheet does not
       give
     - constraints, ``func_fast`` (``clk_core`` at 10.0 ns); model
   * - Reference pin to output
     - 1.2 ns
     - data sheet
     - Liberty arc ``ref_clk`` to ``clk_out``; model
   * - Lock output
     - asynchronous
     - data sheet
     - Liberty: no arc to ``locked``
   * - Divider and enable
     - static while the PLL runs
     - data sheet
     - Liberty: no timing check on ``enable`` and ``fb_div``
   * - Lock on a change of enable or divider
     - falls at once, with the output stopped
     - assumed: the analog team's figure, which the data sheet does not
       give
     - model only; the core reset on a ``PLL_CTRL`` change, and so the
       outcome of ``reg_rst_n`` in the 100 MHz grade, rests on it
   * - Scan shift
     - the PLL is bypassed
     - data sheet
     - the top's clock mux, not the views
   * - Pin names and the 6-bit divider
     - ``ref_clk``, ``enable``, ``fb_div[5:0]``, ``clk_out``, ``locked``
     - project
     - the stub ``rtl/blff_pll.sv``, LEF, Liberty, model
   * - Pin places
     - see Abstract
     - project
     - LEF
   * - Pin layer and width
     - met5, 1.6 um (the least met5 width of the kit)
     - project, kit
     - LEF
   * - Input pin capacitance
     - 2.4 fF
     - assumed: the input of ``sky130_fd_sc_hd__buf_4`` at tt_025C_1v80
     - Liberty, every input
   * - Output slew
     - 4.2, 2.7 and 2.0 ns/pF on top of 30, 20 and 15 ps at ss_100C_1v60,
       tt_025C_1v80 and ff_n40C_1v95
     - assumed: ``sky130_fd_sc_hd__buf_4`` at the same corner
     - Liberty, ``clk_out`` only
   * - Delay against load and corner
     - none
     - assumed: the output is phase-locked to the reference
     - Liberty
   * - Input transition limit
     - 1.5 ns
     - kit: the library's ``default_max_transition``
     - Liberty
   * - Output load limit
     - 0.5 pF
     - assumed: just under ``sky130_fd_sc_hd__buf_4`` (0.56 pF at
       tt_025C_1v80), and the last index of the slew table
     - Liberty
   * - Lock time
     - 64 reference periods
     - assumed: the data sheet gives none
     - model only
   * - Loss of reference
     - noticed within 1.75 to 1.875 reference periods
     - assumed
     - model only

The divider's reset value of 3 and the enable's reset value of 1 are the
reset value of ``PLL_CTRL`` (:doc:`interface`), not figures of the PLL.

Abstract
--------

The macro has its origin at the south-west corner. It is placed unrotated in
the north-west corner of the die, so its north and west faces look at the die
edges and its east and south faces at the logic.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Face
     - Place in the macro (um)
   * - ``ref_clk``
     - input, clock
     - east
     - y 130.1 to 131.7
   * - ``clk_out``
     - output, clock
     - east
     - y 116.5 to 118.1
   * - ``locked``
     - output
     - east
     - y 102.9 to 104.5
   * - ``enable``
     - input
     - south
     - x 160.7 to 162.3
   * - ``fb_div[0]`` to ``fb_div[5]``
     - input
     - south
     - x 153.9 down to 119.9, every 6.8 um
   * - ``VDD_PLL``
     - supply
     - north
     - x 20 to 40, y 130 to 140
   * - ``VSS_PLL``
     - ground
     - north
     - x 60 to 80, y 130 to 140

Every pin is on met5, because the 20 um halo around the PLL carries no met1
to met4, so wires reach the pins on met5 across the halo. The signal pins lie
on the met5 track pitch of 3.4 um when the macro's origin is on that pitch,
which the floorplan ensures. The clock and lock pins sit high on the east
face, close to the clock mux and the register port beside the PLL. The static
controls sit at the east end of the south face.

The body is obstructed on met1 to met4 in full. On met5 it is obstructed
everywhere except within 1.6 um of each pin, so the top's grid and signals
stay off the PLL while the supply feeds and the signal wires can land on
their pins.

Timing views
------------

The three files differ only in their corner name, their operating conditions
and the output slew of ``clk_out``. The PLL runs from its own rail at every
corner, which the views state in their voltage map.

.. list-table::
   :header-rows: 1

   * - Pin
     - What the view gives
   * - ``ref_clk``
     - clock input
   * - ``clk_out``
     - output with a combinational arc from ``ref_clk``, the same delay at
       every load and every corner
   * - ``locked``
     - output with no arc, so it is not timed from any clock and has no
       slew of its own
   * - ``enable``, ``fb_div``
     - inputs with no timing check

Because ``locked`` has no arc, the timer gives it no output slew, and its
wire is checked only against the view's load limit.

Constraints
-----------

``clk_core`` is created on ``u_pll/clk_out`` with the 13.333 ns period in
``func`` and the 10.0 ns period in ``func_fast``, so the insertion delay of
the core tree counts from the PLL's output pin. The constraints stop
``clk_ref`` at that pin, because the arc from ``ref_clk`` would otherwise
carry it into every core register. ``locked`` is bounded by a maximum delay
of 10 ns from the pin (7.5 ns in ``func_fast``), ignoring clock latency,
since it reaches the core reset asynchronously and the status register
through a synchronizer. ``enable`` and ``fb_div`` come from ``PLL_CTRL`` in
the ``clk_reg`` domain and are static, so their paths end at the PLL
without a check. In ``scan_shift`` the clock muxes select ``test_clk`` and the PLL's
output is not used.

Power
-----

``VDD_PLL`` and ``VSS_PLL`` enter as met5 pins on the north edge of the die,
directly above the PLL's supply pins, and run straight down on met5 to them
(20 um wide). The core grid stays off the PLL and its halo. Sign-off counts
the PLL on its own rail with the power of the table above, against the PLL
rail's own drop limit of 2%.
