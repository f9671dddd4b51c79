# Haapsalu-BLFF

Haapsalu-BLFF is the multiharmonic beam-loading feedforward block of one LLRF
cavity controller of a rapid-cycling synchrotron. Every cycle of its 75 MHz
core clock it takes a 14-bit wall-current sample, demodulates it at four
programmable harmonics (1 to 15) of the revolution frequency, filters and
decimates each by 16, applies a scheduled complex gain, remodulates, and sums
the four contributions into one 16-bit drive word. It is built in sky130
(sky130_fd_sc_hd) with five 512x32 SRAMs, a black-box PLL and four copies of
one hardened harmonic partition.

![Placed top: PLL north-west, SRAM rows north and south, the four partitions in the middle](doc/images/blff_top_placed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
floorplan is in [doc/floorplan.rst](doc/floorplan.rst).

**Status.** This release is not signed off. The partition `blff_harmonic`
passes the whole sign-off (SIGNOFF PASS, run `harmonic_routed`). The top
`blff_top` is placed, with its global route still overflowing, and has not
yet been through its clock tree, routing or sign-off. The figures below come
from commit `ebc9538` and later, as each run names.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, partition | 13.333 ns, 0.4 ns uncertainty, 5% OCV | +0.815 ns after routing | `harmonic_routed` (sign-off) |
| Core clock, setup at ss_100C_1v60, top | as above | +0.680 ns placed, ideal clocks | `top_channel_feeds` |
| Hold at ss_100C_1v60 and ff_n40C_1v95, partition | 0.05 ns uncertainty | +0.532 ns and +0.137 ns | `harmonic_routed` (sign-off) |
| Clock insertion inside a partition | at most 2.0 ns of the 5.4 ns | 1.557 to 1.676 ns | `harmonic_routed` |
| Clock skew inside a partition | at most 0.25 ns of the 0.8 ns | 0.118 ns | `harmonic_routed` |
| Insertion from the PLL pin, skew across both levels | 5.4 ns, 0.8 ns | not measured yet (no top tree) | |
| Latency from ADC pin to DAC pin, outside the filter | at most 16 cycles | exactly 12 registers | testbench, `make check-registers` |
| Same register count from the accumulator to every partition | equal | 1 to each | `make check-registers` |
| Drive words per 1,000 cycles | 1,000 | 1,000 | testbench run `workload` |
| Gain updates per harmonic per 1,000 cycles | 62.5 | 62.5 | testbench run `workload` |
| Rejection of a harmonic 0.4 MHz away, of the image | at least 40 dB | 49.3 dB, 70.4 dB | testbench run `filter` |
| Outline | about 1.6:1 | 1.61:1, 2,674.90 x 1,659.20 um | `top_channel_feeds` |
| Starting utilization, partition and top | 50%, 46% | 50.0%, 46.7% | `harmonic_routed`, `make check-utilization` |
| Plain channels between partitions | at most 25 um | 24.48 um and 24.84 um | `make top-check` |
| Routing layers | met1-met4 partition, met1-met5 top | as limited | sign-off `routing` (partition), `make top-check` |
| Static IR drop, partition share of the core rail | 1% of the 3% | 0.007% | `harmonic_routed` (sign-off) |
| Static IR drop, top share and PLL rail | 2%, 2% | not measured yet | |
| Cells per partition, top's own | about 17,000, 11,000 | 12,956, 3,988 | `cell_count` |
| Coverage, lines and branches | at least 90% | 99.3% and 99.2% (top), 100% and 99.4% (partition) | `signoff --only coverage` |

## Using the repository

You need the machine's tools: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs a level off), the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout and Verilator, and the sky130A kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the test cases and compares them with the committed ones, runs
the sign-off of the function at both levels (testbench, design descriptions,
mutants), takes the partition and the top through placement with their layout
checks and early sign-off, proves the placed partition equal to its RTL, and
runs the project's own checks ([doc/checks.rst](doc/checks.rst)). It takes
about five minutes.

Other targets:

| Target | Result |
|---|---|
| `make harmonic` | the partition from synthesis to GDS and its views |
| `make top` | the top to placement, with its timing, congestion and layout check |
| `make cases` | the testbench cases, from the reference model |
| `make checks` | the project's own checks |
| `signoff run signoff/blff_harmonic.toml` | the whole sign-off of the partition |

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
