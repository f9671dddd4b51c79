PLL views
=========

The PLL ``blff_pll`` (instance ``u_pll``) is a black box from the analog
team. It multiplies the 25 MHz reference on ``ref_clk`` by its feedback
divider and drives ``clk_out``, from which ``clk_core`` is created. The
project holds its abstract (``views/pll/blff_pll.lef``) and one timing view
for each corner of the kit (``views/pll/blff_pll_<corner>.lib``). Both are
written by hand from the data sheet's figures below. The simulation model
is ``views/pll/blff_pll_model.sv``.

Data sheet figures
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Size
     - 180 x 140 um
   * - Signal pins
     - east and south faces
   * - Supply
     - own 1.8 V supply and ground, 3 mA
   * - Output frequency
     - reference frequency times the feedback divider
   * - Reference pin to output
     - 1.2 ns
   * - Lock output
     - asynchronous
   * - Divider and enable
     - static while the PLL runs
   * - Scan shift
     - the PLL is bypassed

Abstract
--------

The macro is 180 x 140 um with its origin at the south-west corner. It is
placed unrotated in the north-west corner of the die, so its north and west
faces look at the die edges and its east and south faces at the logic.

.. list-table::
   :header-rows: 1

   * - Pin
     - Direction
     - Face
     - Layer
     - Place in the macro (um)
   * - ``ref_clk``
     - input, clock
     - east
     - met5
     - y 130.1 to 131.7
   * - ``clk_out``
     - output, clock
     - east
     - met5
     - y 116.5 to 118.1
   * - ``locked``
     - output
     - east
     - met5
     - y 102.9 to 104.5
   * - ``enable``
     - input
     - south
     - met5
     - x 160.7 to 162.3
   * - ``fb_div[0]`` to ``fb_div[5]``
     - input
     - south
     - met5
     - x 153.9 down to 119.9, every 6.8 um
   * - ``VDD_PLL``
     - supply
     - north
     - met5
     - x 20 to 40, y 130 to 140
   * - ``VSS_PLL``
     - ground
     - north
     - met5
     - x 60 to 80, y 130 to 140

Every pin is on met5, because the 20 um halo around the PLL carries no met1
to met4, so wires reach the pins on met5 across the halo. The signal pins are
1.6 um wide, the least met5 width, and lie on the met5 track pitch of 3.4 um
when the macro's origin is on that pitch, which the floorplan ensures. The
clock and lock pins sit high on the east face, close to the clock mux and the
register port beside the PLL. The static controls sit at the east end of the
south face.

The body is obstructed on met1 to met4 in full. On met5 it is obstructed
everywhere except within 1.6 um of each pin, so the top's grid and signals
stay off the PLL while the supply feeds and the signal wires can land on
their pins.

Timing views
------------

The three files differ only in their corner name and operating conditions
(ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95). The PLL runs from its own 1.8 V
rail at every corner, which the views state in their voltage map.

.. list-table::
   :header-rows: 1

   * - Pin
     - What the view gives
   * - ``ref_clk``
     - clock input, 2.4 fF
   * - ``clk_out``
     - output with a combinational arc from ``ref_clk`` of 1.2 ns at every
       load and every corner
   * - ``locked``
     - output with no arc, so it is not timed from any clock
   * - ``enable``, ``fb_div``
     - inputs of 2.4 fF with no timing check

The data sheet gives no pin capacitance and no output slew, so the views
assume them. The inputs take 2.4 fF, the input of a 4x buffer of the kit. The
output slew of ``clk_out`` and ``locked`` grows with the load as that of a 4x
buffer of the kit does at the same corner: 4.2 ns/pF at ss_100C_1v60,
2.7 ns/pF at tt_025C_1v80 and 2.0 ns/pF at ff_n40C_1v95, on top of 30, 20 and
15 ps. The 1.2 ns delay is taken as independent of load and corner, since the
output is phase-locked to the reference.

Constraints
-----------

``clk_core`` is created on ``u_pll/clk_out`` with the 13.333 ns period, so
the insertion delay of the core tree counts from the PLL's output pin. The
constraints stop ``clk_ref`` at that pin, because the arc from ``ref_clk``
would otherwise carry it into every core register. ``locked`` is bounded by
a maximum delay of 10 ns from the pin, ignoring clock latency, since it
reaches the core reset asynchronously and the status register through a
synchronizer. ``enable`` and ``fb_div`` come from ``PLL_CTRL`` in the
``clk_reg`` domain and are static, so their paths end at the PLL without a
check. In ``scan_shift`` the clock muxes select ``test_clk`` and the PLL's
output is not used.

Power
-----

``VDD_PLL`` and ``VSS_PLL`` enter as met5 pins on the north edge of the die,
directly above the PLL's supply pins, and run straight down on met5 to them
(20 um wide). The core grid stays off the PLL and its halo. Sign-off counts
the PLL as 5.4 mW (3 mA at 1.8 V) on its own rail.
