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

**Status.** This is release 1.1, signed off. It adds the drive saturation
monitor `DRIVE_STATUS` (0xA06) to the routed top of release 1.0.1 as a
scripted layout ECO, with no port, pin or partition changed. `make signoff`
from a clean clone of commit `44e49dd` gives SIGNOFF PASS for the partition
`blff_harmonic` (29 checks), for the released top `blff_top` of release
1.0.1 (31 checks) and for the changed top `blff_top_drive_saturation` (32
checks, its `frozen` check holding the ports, pins, outline, placement and
clock tree of release 1.0.1), and the project's own checks pass on both tops
(run `release_1_1`, [runs/release_1_1.rst](runs/release_1_1.rst); the ECO
itself in [runs/eco_drive_saturation.rst](runs/eco_drive_saturation.rst),
with the new cells marked in
[doc/images/blff_top_eco.png](doc/images/blff_top_eco.png)). Release 1.0.1
(run `release_1_0_1`) stays buildable with `make signoff-1.0.1`, bit for bit.
Release notes are in [doc/release_notes.rst](doc/release_notes.rst), and
the hand-over notes for chip integration in
[doc/integration.rst](doc/integration.rst).

## Targets

The table gives the partition and the top of release 1.0.1 from run `release_1_1`, which rebuilt
them bit for bit as run `release_1_0_1` and run `top_release` (release 1.0) had built them, so the
figures of that run's other placements still apply. The changed top of release 1.1 follows below it.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at ss_100C_1v60, 75 MHz, 0.4 ns uncertainty, 5% OCV | no negative slack | partition +0.752 ns, top +2.197 ns | sign-off `slack` |
| Setup, flat across both levels with extracted parasitics | no negative slack | +0.627 ns func, +7.487 ns scan shift | `make check-flat-timing` |
| Hold at ss_100C_1v60, tt and ff_n40C_1v95, 0.05 ns uncertainty, both modes | no negative slack | partition +0.137 ns, top +0.145 ns, flat +0.141 ns | sign-off `slack`, `make check-flat-timing` |
| Scan shift at 20 MHz | no negative slack | setup +7.492 ns at the top | sign-off `slack` |
| Converter budgets from `clk_out_west` and `clk_out_east` at their pins | 6.0 ns in, 5.3 ns out | met at every corner | sign-off `slack` (`against = "pin"`) |
| Clock insertion from the PLL output pin to any flop or SRAM | at most 5.4 ns | 4.387 ns (4.40 to 4.43 ns on two other placements) | `make check-clock-tree` |
| Clock skew across both levels | at most 0.8 ns | 0.287 ns (0.32 to 0.37 ns on two other placements) | `make check-clock-tree` |
| Latency from ADC pin to DAC pin, outside the filter | at most 16 cycles | exactly 12 registers | testbench, `make check-registers` |
| Same register count from the accumulator to every partition | equal | 1 to each | `make check-registers` |
| Drive words per 1,000 cycles | 1,000 | 1,000 | testbench run `workload` |
| Gain updates per harmonic per 1,000 cycles | 62.5 | 62.5 | testbench run `workload` |
| Rejection of a harmonic 0.4 MHz away, of the image | at least 40 dB | 49.3 dB, 70.4 dB | testbench run `filter` |
| Outline | about 1.6:1 (goal 1.5 to 1.7) | 1.59:1, 2,674.90 x 1,686.40 um | sign-off `goals`, `make top-check` |
| Die area | partition at most 274,000 um2, top at most 4,556,000 um2 | 271,300 um2, 4,510,951 um2 | sign-off `goals` |
| Starting utilization, partition and top | 50%, 46% | 50.0%, 45.9% | floorplans, `make check-utilization` |
| Plain channels between partitions | at most 25 um | 24.48 um and 24.84 um | `make top-check` |
| Routing layers | met1-met4 partition, met1-met5 top | as limited | sign-off `routing` |
| Static IR drop, core rail | 1% partition + 2% top | 0.006% + 0.327% | sign-off `ir` |
| Static IR drop, PLL rail | at most 2% | 0.003% | sign-off `ir` |
| PLL halo and supply on the routed top | no cell or met1-met4 shape in the halo, rail on met5 from the north | met | `make check-pll-layout` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | no miss at either level | sign-off `electrical` |
| Cells per partition, top's own | about 17,000, 11,000 | 12,956, 4,132 | sign-off `size` |
| Coverage, lines and branches | at least 90% | 100% and 99.6% (top), 100% and 99.4% (partition) | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 96.7% and 85% (top), 100% and 75% (partition) | sign-off `mutants` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |

The changed top of release 1.1 (run `release_1_1`) against the same limits, where it differs, and
against the ECO's own targets:

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at ss_100C_1v60, hold at every corner | no negative slack | +0.116 ns, +0.082 ns | sign-off `slack` |
| Flat timing across both levels, `func` | no negative slack | setup +0.086 ns, hold +0.132 ns at ff_n40C_1v95 | `make check-flat-timing-eco` |
| Clock insertion, skew across both levels, top's own skew | 5.4 ns, 0.8 ns, 0.40 ns | 4.500 ns, 0.378 ns, 0.378 ns | `make check-clock-tree-eco` |
| Scan shift through all 20 chains | every bit | 3,187 bits, chains 16 and 18 longer by 3 and 26 | `make check-scan-top-eco` |
| Released cells moved | none | none | sign-off `frozen`, `goals` |
| Cells added, nets rerouted | at most 1,600 and 3,600 | 1,488 (316 removed), 3,161 | sign-off `goals` |
| Ports, pins, outline, placement, clock tree of release 1.0.1 | unchanged but the new flops | unchanged | sign-off `frozen` |
| Equivalence of the routed netlist with the patched RTL's synthesis | proved | proved | sign-off `equiv` |
| Coverage; mutants caught, all and control | 90%; 85% and 70% | 100% and 99.6%; 96.7% and 90% | sign-off `coverage`, `mutants` |
| Power on the workload | | 84.63 mW | sign-off `power` |

The SRAM paths rest on the kit's typical-only SRAM view and are estimates.

## Using the repository

You need the machine's tools: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs a level off), the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout and Verilator, and the sky130A kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the test cases and compares them with the committed ones, runs
the sign-off of the function at both levels (testbench, design descriptions,
coverage, mutants), takes the partition through placement and the top through placement
with their layout checks and early sign-off, proves the placed partition equal
to its RTL, and runs the project's netlist, four-state, scan and utilization
checks ([doc/checks.rst](doc/checks.rst)). It also runs the function sign-off
of the changed top of release 1.1 on the patched sources, and the clip
counter's hold at its maximum in a run of the summer alone. It takes about
seven minutes.

Other targets:

| Target | Result |
|---|---|
| `make harmonic` | the partition from synthesis to GDS and its views |
| `make top` | the top from synthesis to GDS and its views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels and the PLL's views, in `build/handoff` |
| `make check-flat-timing check-clock-tree check-pll-layout` | flat timing and clock tree across both levels, PLL halo and supply |
| `make cases` | the testbench cases, from the reference model |
| `make checks` | the project's own checks |
| `make signoff` | release 1.1 from a clean checkout: `signoff-1.0.1`, then `signoff-eco` |
| `make signoff-1.0.1` | both released levels to GDS, their hand-off, the sign-off command at each level and the own checks |
| `make eco-src eco-synth eco-layout` | the patched sources, their synthesis and the drive saturation ECO on the routed top of release 1.0.1, in `build/eco` |
| `make signoff-eco` | the ECO, its hand-off (`make handoff-eco`), the sign-off of `signoff/blff_top_drive_saturation.toml` and its own checks (`make checks-eco`) |
| `signoff run signoff/blff_harmonic.toml` | the whole sign-off of the partition, then `signoff/blff_top.toml` for the released top and `signoff/blff_top_drive_saturation.toml` for the changed top |

Build results go to `build/`, which you can make a link to a cache folder.
A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, as released in 1.0.1 |
| `eco/` | the drive saturation change of release 1.1 as a patch to the released sources, and its make rules |
| `model/` | bit-accurate reference model and the sine table generator |
| `tb/`, `tests/` | testbench, generated cases, own check benches |
| `constraints/` | SDC of each level, both modes |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts by level; `flow/eco/` for the layout ECO |
| `views/pll/` | the PLL's abstract, Liberty and simulation model |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, floorplan, verification, review, integration |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
