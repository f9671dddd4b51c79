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

**Status.** This is release 1.4, signed off. It takes the trigger from the
rising edge of `adc_cycle_start` over valid samples, so a cycle start held
high no longer restarts the ramp, and reports a held level as `SEQ_STATUS`
bit 18, `START_HELD` ([doc/specification.rst](doc/specification.rst), Held
cycle start). The change is made in the metal layers of release 1.3's routed
top, from 13 of its spare cells, with no cell added, removed, moved or
resized: the changed top is the level `blff_top_trigger_edge`, and the
partition and every view but the top's GDS, netlists, parasitics and Liberty
are those of release 1.3. `make signoff` from a clean clone of commit
`5eaf457`, beside the locked limits, gives SIGNOFF PASS for `blff_harmonic`,
for release 1.3's top `blff_top` (DEF checksum `aadf8ffac9c3`) and for
`blff_top_trigger_edge`, in all three modes with their records compared, and
every project check passes; the commits after it change only documents, run
records and the generator of the release figures page (run `release_1_4`,
[runs/release_1_4.rst](runs/release_1_4.rst), with the figures against
release 1.3). Release notes are in
[doc/release_notes.rst](doc/release_notes.rst), and the hand-over notes for
chip integration in [doc/integration.rst](doc/integration.rst). The spare
cells left after the change no longer stand within 250 um of every register
and gate of the function (286.7 um at worst, beside the input registers),
and the other known weaknesses are listed in the release notes.

Earlier releases are rebuilt from their own commits, in a clean clone beside
the locked limits, with `make signoff`:

| Release | Commit | What it is |
|---|---|---|
| 1.3 | `c6946f9` | capture cycle of scan test timed at both levels; `make signoff` at a later commit also builds it, as `blff_top` (run `release_1_3`) |
| 1.2 | `d966528` | `DRIVE_STATUS` in the RTL and spare cells at both levels, capture not timed (run `release_1_2`) |
| 1.1 | `44e49dd` | release 1.0.1 with `DRIVE_STATUS` added by a layout ECO (run `release_1_1`) |
| 1.0.1 | `4040ea5` | release 1.0 with the corrected aspect goal (run `release_1_0_1`) |

## Targets

Figures from run `release_1_4`. The rows above the line of the changed top
are the partition's and release 1.3's top's, which that run rebuilt with the
same figures as run `release_1_3`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at ss_100C_1v60, 75 MHz, 0.4 ns uncertainty, 5% OCV | no negative slack | partition +0.819 ns, top +1.762 ns | sign-off `slack` |
| Setup, flat across both levels with extracted parasitics | no negative slack | +0.650 ns func, +7.413 ns scan shift, +9.389 ns scan capture | `make check-flat-timing` |
| Hold at ss_100C_1v60, tt and ff_n40C_1v95, 0.05 ns uncertainty, all three modes | no negative slack | partition +0.118 ns, top +0.098 ns, flat +0.042 ns (each in scan capture) | sign-off `slack`, `make check-flat-timing` |
| Scan shift at 20 MHz | no negative slack | setup +7.433 ns at the top | sign-off `slack` |
| Scan capture at 20 MHz, both clock domains in one cycle | no negative slack, no domain mask | setup +9.386 ns, hold +0.098 ns at the top; +27.734 ns, +0.118 ns in the partition; flat +9.389 ns, +0.042 ns | sign-off `slack`, `make check-flat-timing` |
| Capture hold repair within `func` bounds | no `func` bound missed | 46 delay cells, at most 0.80 ns added at ss, `func` slack on the crossings at least 6.9 ns of 10 ns | stages `5_capture`, `6_eco_capture`, `make check-capture-bounds` |
| Converter budgets from `clk_out_west` and `clk_out_east` at their pins | 6.0 ns in, 5.3 ns out | met at every corner | sign-off `slack` (`against = "pin"`) |
| Clock insertion from the PLL output pin to any flop or SRAM | at most 5.4 ns | 4.617 ns | `make check-clock-tree` |
| Clock skew across both levels, the top's own share | at most 0.8 ns, 0.40 ns | 0.295 ns, 0.295 ns | `make check-clock-tree` |
| Latency from ADC pin to DAC pin, outside the filter | at most 16 cycles | exactly 12 registers | testbench, `make check-registers` |
| Same register count from the accumulator to every partition | equal | 1 to each | `make check-registers` |
| Drive words per 1,000 cycles | 1,000 | 1,000 | testbench run `workload` |
| Gain updates per harmonic per 1,000 cycles | 62.5 | 62.5 | testbench run `workload` |
| Rejection of a harmonic 0.4 MHz away, of the image | at least 40 dB | 49.3 dB, 70.4 dB | testbench run `filter` |
| `DRIVE_STATUS` count held at 0xFF_FFFF | holds, clears by write of 1 | holds | `make check-drive-status` |
| Outline | about 1.6:1 (goal 1.5 to 1.7) | 1.59:1, 2,674.90 x 1,686.40 um | sign-off `goals`, `make top-check` |
| Die area | partition at most 274,000 um2, top at most 4,556,000 um2 | 271,300 um2, 4,510,951 um2 | sign-off `goals` |
| Starting utilization, partition and top | 50%, 46% | 50.0%, 45.9% | floorplans, `make check-utilization` |
| Spare cell groups, farthest register or gate from a group | partition 150 um, top 250 um | 16 groups, 126.0 um; 50 groups, 235.0 um | `make check-spares` |
| Plain channels between partitions | at most 25 um | 24.48 um and 24.84 um | `make top-check` |
| Routing layers | met1-met4 partition, met1-met5 top | as limited | sign-off `routing` |
| Static IR drop, core rail | 1% partition + 2% top | 0.006% + 0.331% | sign-off `ir` |
| Static IR drop, PLL rail | at most 2% | 0.003% | sign-off `ir` |
| PLL halo and supply on the routed top | no cell or met1-met4 shape in the halo, rail on met5 from the north | met | `make check-pll-layout` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | no miss at either level | sign-off `electrical` |
| Cells per partition, top's own | about 17,000, 11,000 | 12,956, 4,309 | sign-off `size` |
| Coverage, lines and branches | at least 90% | 100% and 99.6% (top), 100% and 99.4% (partition) | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 96.7% and 90% (top), 100% and 75% (partition) | sign-off `mutants` |
| Power on the workload | | partition 7.14 mW, top 88.94 mW | sign-off `power` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| **Changed top, release 1.4** | | | |
| Cells added, removed, moved or resized by the change | none | 0, 0, 0, 0 | sign-off `goals`, `frozen` on `blff_top_trigger_edge` |
| Base layers, ports, pins, outline and clock tree against release 1.3 | unchanged | 0 changes each | sign-off `frozen` |
| Nets rerouted | at most 948, the study's estimate | 94 (25 of the change, 69 neighbours) | sign-off `goals` |
| Setup and hold, three modes at three corners | no negative slack | as release 1.3's top within 0.001 ns (setup +1.762 ns, hold +0.098 ns) | sign-off `slack` |
| Trigger and `START_HELD` read paths, `func` setup at ss_100C_1v60 | no negative slack | +4.699 ns, +1.773 ns (release 1.3: +5.153 ns, +2.330 ns) | stage `te-timing` |
| Antennas, diodes | no violation, no diode | 3 jumpers, 0 diodes | sign-off `antenna`, stage `te-route` |
| Flat timing, clock tree across both levels | no negative slack; 5.4 ns, 0.8 ns | as release 1.3; insertion 4.617 ns, skew 0.296 ns | `make checks-trigger-edge` |
| Spare cells used, coverage left | reported | 13 used; 47 groups with every kind, farthest 286.7 um | `make check-spares-trigger-edge` |
| Coverage, lines and branches, of the patched RTL | at least 90% | 100% and 99.6% | sign-off `coverage` |
| Mutants caught, all and control, of the patched RTL | 85% and 70% | 96.7% and 90%; in 16 more draws all 16 mutants on the new logic caught, one draw (seed 15) at 80% | sign-off `mutants`, `make function-trigger-edge-draws`, run `trigger_edge_mutant_draws` |
| Equivalence with the patched RTL, DRC and LVS | proved, clean | proved, clean | sign-off `rtl`, `equiv`, `drc`, `lvs` |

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
to its RTL, and runs the project's netlist, four-state, scan, utilization and
spare cell checks ([doc/checks.rst](doc/checks.rst)), with the clip counter's
hold at its maximum in a run of the summer alone and the spare cell check on
two bad inputs. It then regenerates release 1.4's cases from the patched
generator and runs the function sign-off of the patched top, with four more
mutant draws that reach the new trigger logic. On this machine
it took 710 s from a clean clone with an empty HOME.

Other targets:

| Target | Result |
|---|---|
| `make harmonic` | the partition from synthesis to GDS and its views |
| `make top` | the top from synthesis to GDS and its views |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, their spare cell lists and the PLL's views, in `build/handoff` |
| `make check-flat-timing check-clock-tree check-pll-layout` | flat timing and clock tree across both levels, PLL halo and supply |
| `make check-spares check-spares-placed check-spares-bad` | spare cell groups on the routed and the placed levels, and on two bad inputs |
| `make check-capture-sdc check-capture-bounds` | both levels' capture constraints as written, on good and bad inputs, and the capture hold repair with and without `func`'s bounds |
| `make cases` | the testbench cases, from the reference model |
| `make checks` | the project's own checks |
| `make power-breakdown power-breakdown-bad` | power of both routed levels on the workload by group and unit, clock gate open fractions and SRAM access rates, in `build/power` (run `power_breakdown`), and its sum check on a breakdown with the registers left out |
| `make signoff` | both levels of release 1.3 from a clean checkout to GDS and their hand-off, the change of release 1.4 on the routed top, the sign-off command at the three levels and the own checks |
| `signoff run signoff/blff_harmonic.toml` | the whole sign-off of the partition, then `signoff/blff_top.toml` for release 1.3's top and `signoff/blff_top_trigger_edge.toml` for the changed top |
| `make te-src te-synth` | release 1.4's sources, from `eco/trigger_edge.patch` on a copy of the head's, and their synthesis |
| `make te-cases-check function-trigger-edge` | release 1.4's test cases compared with the patched generator's, and the function sign-off of the patched top |
| `make te-study te-study-equiv` | the study of the change on release 1.3's routed top and the proof of its mapping |
| `make te-layout te-image` | the change on the routed top, in the metal layers from its spare cells, timed in three modes at three corners, and its picture |
| `make te-layout-bad` | the change's layout stage on bad mappings, layouts and constraints |
| `make checks-trigger-edge handoff-trigger-edge` | the own checks of the changed top, and its hand-off in `build/handoff/trigger_edge` |
| `make check-spares-trigger-edge check-spares-trigger-edge-bad` | the spares of the changed top against the used-spare mapping, with the coverage left, and on bad inputs |

Build results go to `build/`, which you can make a link to a cache folder.
A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model and the sine table generator |
| `tb/`, `tests/` | testbench, generated cases, own check benches |
| `constraints/` | SDC of each level, three modes |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree and routing scripts by level |
| `views/pll/` | the PLL's abstract, Liberty and simulation model |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, floorplan, verification, review, integration |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
