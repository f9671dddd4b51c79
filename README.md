# Haapsalu-BLFF

Haapsalu-BLFF is the multiharmonic beam-loading feedforward block of one LLRF
cavity controller of a rapid-cycling synchrotron. Every cycle of its 75 MHz
core clock it takes a 14-bit wall-current sample, demodulates it at four
programmable harmonics (1 to 15) of the revolution frequency, filters and
decimates each by 16, applies a scheduled complex gain, remodulates, and sums
the four contributions into one 16-bit drive word. It is built in sky130
(sky130_fd_sc_hd) with five 512x32 SRAMs, a black-box PLL and four copies of
one hardened harmonic partition.

![Routed top: PLL north-west, SRAM rows north and south, the four partitions in the middle](doc/images/blff_top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
floorplan is in [doc/floorplan.rst](doc/floorplan.rst).

**Status.** This release is not signed off. The partition `blff_harmonic`
passes the whole sign-off (SIGNOFF PASS, run `harmonic_clock_diode`). The
routed top `blff_top` passes 29 checks and fails one, `electrical`: SRAM
port-0 read data pins over their capacitance limit and the partitions' sample
and phase pins over the 0.5 ns slew limit, both where the floorplan leaves no
rows for buffers (run `top_routed`, listed in [signoff/pending](signoff/pending)).
Three different attempts to clear it made other checks fail and were not kept
(runs `top_routed` and `top_read_data_bands`), so the hand-off views come from
the routed top of run `top_routed`.
The RTL is frozen at commit `44fe4e8` ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)).
The figures below come from the runs named, on commit `225587e` and the
commits before it that each run record names.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at ss_100C_1v60, 75 MHz, 0.4 ns uncertainty, 5% OCV, partition | no negative slack | +0.752 ns | `harmonic_clock_diode` (sign-off) |
| Setup at ss_100C_1v60, top (partitions by their Liberty) | no negative slack | +1.758 ns | `top_routed` (sign-off) |
| Setup, flat across both levels with extracted parasitics | no negative slack | +0.627 ns func, +7.139 ns scan shift | `top_routed` (`make check-flat-timing`) |
| Hold at ss_100C_1v60 and ff_n40C_1v95, 0.05 ns uncertainty, both modes | no negative slack | partition +0.137 ns, top +0.108 ns, flat +0.134 ns | `harmonic_clock_diode`, `top_routed` |
| Scan shift at 20 MHz | no negative slack | setup +7.178 ns at the top | `top_routed` (sign-off) |
| Clock insertion from the PLL output pin to any flop or SRAM | at most 5.4 ns | 5.186 ns | `top_routed` (`make check-clock-tree`) |
| Clock skew across both levels | at most 0.8 ns | 0.530 ns | `top_routed` (`make check-clock-tree`) |
| Latency from ADC pin to DAC pin, outside the filter | at most 16 cycles | exactly 12 registers | testbench, `make check-registers` |
| Same register count from the accumulator to every partition | equal | 1 to each | `make check-registers` |
| Drive words per 1,000 cycles | 1,000 | 1,000 | testbench run `workload` |
| Gain updates per harmonic per 1,000 cycles | 62.5 | 62.5 | testbench run `workload` |
| Rejection of a harmonic 0.4 MHz away, of the image | at least 40 dB | 49.3 dB, 70.4 dB | testbench run `filter` |
| Outline | about 1.6:1 | 1.59:1, 2,674.90 x 1,686.40 um | `top_routed` |
| Starting utilization, partition and top | 50%, 46% | 50.0%, 45.7% | `harmonic_routed`, `top_routed` |
| Plain channels between partitions | at most 25 um | 24.48 um and 24.84 um | `make top-check` |
| Routing layers | met1-met4 partition, met1-met5 top | as limited | sign-off `routing` at both levels |
| Static IR drop, core rail | 1% partition + 2% top | 0.007% + 0.342% | `harmonic_routed`, `top_routed` (sign-off) |
| Static IR drop, PLL rail | at most 2% | 0.003% | `top_routed` (sign-off) |
| PLL halo and supply on the routed top | no cell or met1-met4 shape in the halo, rail on met5 from the north | met | `top_routed` (`make check-pll-layout`) |
| Slew, capacitance and fanout at the top | Liberty's and the SDC's limits | 158 capacitance and 76 slew misses | `top_routed` (sign-off), pending |
| Cells per partition, top's own | about 17,000, 11,000 | 12,956, 3,971 | `cell_count`, sign-off |
| Coverage, lines and branches | at least 90% | 99.3% and 99.2% (top), 100% and 99.4% (partition) | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 96.7% and 90% (top), 100% and 75% (partition) | sign-off `mutants` |

## Using the repository

You need the machine's tools: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs a level off), the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout and Verilator, and the sky130A kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the test cases and compares them with the committed ones, runs
the sign-off of the function at both levels (testbench, design descriptions,
mutants), takes the partition through placement and the top through placement
with their layout checks and early sign-off, proves the placed partition equal
to its RTL, and runs the project's netlist, four-state, scan and utilization
checks ([doc/checks.rst](doc/checks.rst)). It takes about five minutes.

Other targets:

| Target | Result |
|---|---|
| `make harmonic` | the partition from synthesis to GDS and its views |
| `make top` | the top from synthesis to GDS and its views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the PLL's views, in `build/handoff` |
| `make check-flat-timing check-clock-tree check-pll-layout` | flat timing and clock tree across both levels, PLL halo and supply |
| `make cases` | the testbench cases, from the reference model |
| `make checks` | the project's own checks |
| `signoff run signoff/blff_harmonic.toml` | the whole sign-off of the partition, then `signoff/blff_top.toml` for the top |

Build results go to `build/`, which you can make a link to a cache folder.
A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model and the sine table generator |
| `tb/`, `tests/` | testbench, generated cases, own check benches |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level |
| `views/pll/` | the PLL's abstract, Liberty and simulation model |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, floorplan, verification, review, integration |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
