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

**Status.** This is release 1.7, signed off. It is release 1.6's function,
floorplan, outline, pins and SRAMs in two speed grades on one layout per
level: the 75 MHz grade (`func`, the PLL's feedback divider at 3, the
default) and a 100 MHz grade (`func_fast`, divider 4 from the same 25 MHz
reference, entered with the PLL stopped as
[doc/integration.rst](doc/integration.rst) gives). Both levels are built at
10 ns, with the partition's sine generator, frame MAC and rotator
restructured so that the 75 MHz power goals still hold (partition DEF
`6e6357a2f4a7`, top DEF `a180ac799085`). `make signoff` from a clean clone
of commit `a751795`, beside the locked limits, gives SIGNOFF PASS for
`blff_harmonic` and `blff_top` in all four modes with the power goals and
records compared, `--release` passes at both levels, and every project
check passes (run `release_1_7`, [runs/release_1_7.rst](runs/release_1_7.rst),
with the figures against release 1.6; the commits after it change
documents, run records, generated pages and the power breakdown's default
comparison). The SRAM read paths at 100 MHz, the PLL at 100 MHz and the
lock's fall on a change of its control are assumptions, listed in the
integration notes. Release notes are in
[doc/release_notes.rst](doc/release_notes.rst), and the hand-over notes for
chip integration in [doc/integration.rst](doc/integration.rst). Known
weaknesses are listed in the release notes.

Earlier releases are rebuilt from their own commits, in a clean clone beside
the locked limits, with `make signoff`:

| Release | Commit | What it is |
|---|---|---|
| 1.6 | `534a57f` (signed off), landed at `dab1cf1` | release 1.5 with the SRAM clocks gated, spare flops on stopped clocks and clock trees built for power, 75 MHz only (run `release_1_6`) |
| 1.5 | `32892e6` (signed off), landed at `bf60750` | release 1.4's trigger edge and `START_HELD` in the RTL, the top laid out again, a power breakdown (run `release_1_5`) |
| 1.4 | `5eaf457` (signed off), landed at `408e1ec` | trigger on the rising edge of `adc_cycle_start` and `START_HELD`, as a change in the metal layers of release 1.3's routed top, level `blff_top_trigger_edge` (run `release_1_4`) |
| 1.3 | `c6946f9` | capture cycle of scan test timed at both levels; rebuilt in this release's work with its DEF unchanged (runs `release_1_3`, `release_1_5`) |
| 1.2 | `d966528` | `DRIVE_STATUS` in the RTL and spare cells at both levels, capture not timed (run `release_1_2`) |
| 1.1 | `44e49dd` | release 1.0.1 with `DRIVE_STATUS` added by a layout ECO (run `release_1_1`) |
| 1.0.1 | `4040ea5` | release 1.0 with the corrected aspect goal (run `release_1_0_1`) |

## Targets

Figures from run `release_1_7`, and for the mutants from runs
`top_mutant_survivors` and `partition_mutant_survivors`.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV: 75 MHz (`func`) and 100 MHz (`func_fast`) | no negative slack | `func` partition +3.078 ns, top +1.280 ns; `func_fast` partition +0.290 ns, top +0.707 ns | sign-off `slack` |
| Setup, flat across both levels with extracted parasitics | no negative slack | +1.322 ns func, +0.148 ns func_fast (+0.019 ns on the kit's maximum RC in the hand-off), +7.721 ns scan shift, +9.380 ns scan capture | `make check-flat-timing`, `make handoff` |
| Hold at ss_100C_1v60, tt and ff_n40C_1v95, 0.05 ns uncertainty, all four modes | no negative slack | partition +0.099 ns (ff_n40C_1v95), top +0.092 ns (scan modes at ff_n40C_1v95), flat +0.070 ns (scan capture) | sign-off `slack`, `make check-flat-timing` |
| Scan shift at 20 MHz | no negative slack | setup +7.745 ns at the top | sign-off `slack` |
| Scan capture at 20 MHz, both clock domains in one cycle | no negative slack, no domain mask | setup +9.378 ns, hold +0.092 ns at the top; +27.326 ns, +0.099 ns in the partition; flat +9.380 ns, +0.070 ns | sign-off `slack`, `make check-flat-timing` |
| Capture hold repair within the functional bounds | no `func_fast` bound missed | 88 delay cells, no bound missed | stages `5_capture`, `6_eco_capture`, `make check-capture-bounds` |
| Converter budgets from `clk_out_west` and `clk_out_east` at their pins | 6.0 ns in, 5.3 ns out | met at every corner | sign-off `slack` (`against = "pin"`) |
| Clock insertion from the PLL output pin to any flop or SRAM | at most 5.4 ns | 4.699 ns | `make check-clock-tree` |
| Clock skew across both levels, the top's own share | at most 0.8 ns, 0.40 ns | 0.329 ns, 0.288 ns | `make check-clock-tree` |
| Latency from ADC pin to DAC pin, outside the filter | at most 16 cycles | exactly 12 registers | testbench, `make check-registers` |
| Same register count from the accumulator to every partition | equal | 1 to each | `make check-registers` |
| Drive words per 1,000 cycles | 1,000 | 1,000 | testbench run `workload` |
| Gain updates per harmonic per 1,000 cycles | 62.5 | 62.5 | testbench run `workload` |
| Rejection of a harmonic 0.4 MHz away, of the image | at least 40 dB | 49.3 dB, 70.4 dB | testbench run `filter` |
| `DRIVE_STATUS` count held at 0xFF_FFFF | holds, clears by write of 1 | holds | `make check-drive-status` |
| Equivalence of the top's RTL with release 1.4's patched sources, the SRAM gating applied to both | proved | proved, and the wrapper alone with `scan_en` at 1; the partition sources changed for 10 ns left out of the byte comparison; release 1.3's sources fail at the trigger | `make equiv-release-1-4 equiv-release-1-4-bad` (run `fold_equivalence`) |
| Equivalence of each unit and each level of the RTL with release 1.6, registers paired by name | proved for every unit listed | 16 proofs, 4 taken off with their reasons (sine generator, frame MAC, rotator and the flattened partition, whose registers moved); the summer with one changed gate fails at `clip_low` | `make equiv-release-1-6 equiv-release-1-6-bad` (run `fold_release_1_6`) |
| Trigger and `SEQ_STATUS` bit 18 read, `func_fast` setup at ss_100C_1v60 | no negative slack | +2.211 ns, +1.431 ns | `build/top/reports/edge_paths.txt` |
| Outline | about 1.6:1 (goal 1.5 to 1.7) | 1.59:1, 2,674.90 x 1,686.40 um | sign-off `goals`, `make top-check` |
| Die area | partition at most 274,000 um2, top at most 4,556,000 um2 | 271,300 um2, 4,510,951 um2 | sign-off `goals` |
| Starting utilization, partition and top | 50%, 46% | 52.2% (the 10 ns synthesis in release 1.6's core), 46.0% | floorplans, `make harmonic-check check-utilization` |
| Spare cell groups, farthest register or gate from a group | partition 150 um, top 250 um | 17 groups, 132.7 um; 53 groups, 242.8 um | `make check-spares` |
| Plain channels between partitions | at most 25 um | 24.48 um and 24.84 um | `make top-check` |
| Routing layers | met1-met4 partition, met1-met5 top | as limited | sign-off `routing` |
| Static IR drop, core rail | 1% partition + 2% top | 0.007% + 0.187% at 75 MHz; 0.010% + 0.208% at 100 MHz (own run) | sign-off `ir`, `make ir-drop-fast` |
| Static IR drop, PLL rail | at most 2% | 0.003% | sign-off `ir` |
| PLL halo and supply on the routed top | no cell or met1-met4 shape in the halo, rail on met5 from the north | met | `make check-pll-layout` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | no miss at either level | sign-off `electrical` |
| Cells per partition, top's own | about 17,000, 11,000 | 15,239, 4,639 | sign-off `size` |
| Coverage, lines and branches | at least 90% | 100% and 99.8% (top), 100% and 99.7% (partition) | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 96.7% and 95% (top), 100% and 80% (partition); extra draws in CI: top seeds 2, 15 and 17, partition seeds 3, 5 and 6 | sign-off `mutants`, `make function-top-draws function-harmonic-draws` |
| Power on the workload at 75 MHz | partition at most 6.75 mW, top's own cells 7.90 mW, top 65.5 mW (goals) | partition 6.658 mW, top's own cells 7.103 mW, top 64.29 mW (release 1.6: 6.632, 6.976, 64.06 mW) | sign-off `power` and `goals` |
| Power and IR drop at 100 MHz (reported, not a goal) | none | partition 8.438 mW, top's own cells 9.138 mW, top 74.0 mW (estimate) | `make power-breakdown-fast ir-drop-fast` (run `power_100mhz`) |
| SRAM read time after the falling edge at which every read path holds at ss | estimate, to be confirmed | 2.017 ns at 100 MHz, 3.532 ns at 75 MHz (view's figure, before the 10% derate) | `make sram-read-times` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |

The SRAM paths rest on the kit's typical-only SRAM view and are estimates.

## Using the repository

You need the machine's tools: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs a level off), the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout and Verilator, and the sky130A kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the test cases (`speed_grade` from its own generator) and compares them with the committed ones, runs the two locked runs that fail at the 100 MHz grade's 4:1 clock ratio as listed misses, runs
the sign-off of the function at both levels (testbench, design descriptions,
coverage, mutants), takes the partition through placement and the top through placement
with their layout checks and early sign-off, proves the placed partition equal
to its RTL, and runs the project's netlist, four-state, scan, utilization and
spare cell checks ([doc/checks.rst](doc/checks.rst)), with the clip counter's
hold at its maximum in a run of the summer alone and the spare cell check on
two bad inputs. It then proves the top's RTL equal to release 1.4's patched
sources and sees that proof fail on release 1.3's, proves each unit equal to
release 1.6's and sees one unit's proof fail on a changed gate, and draws the
mutants of the top with seeds 2, 15 and 17 and of the partition with seeds 3, 5 and 6,
which reach the tests written for the survivors of earlier draws. On this
machine it took 791 s from a clean clone of `f04cc98` with an empty HOME,
and ended with 69 checks passing (run `release_1_7`).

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
| `make partition-mutant-copies` | the testbenches on copies of the RTL that carry one partition mutant each, every copy caught or passing as `tests/mutants/partition/mutants.txt` lists |
| `make function-harmonic-draws` | mutant draws of the partition with the seeds in `HARMONIC_MUTANT_SEEDS` (3, 5 and 6, about 2.5 min) |
| `make function-top-draws` | mutant draws of the top with the seeds in `TOP_MUTANT_SEEDS` (2, 15 and 17) |
| `make mutants-top mutants-top-bad` | the top testbench on copies of the RTL that carry one mutant of the top's own logic each, against the outcomes in `tests/mutants/top/outcomes.txt`, and once on a list with a wrong outcome, which must fail |
| `make mutant-copies` | every patched copy of both levels (about 20 minutes) |
| `make equiv-release-1-4 equiv-release-1-4-bad` | release 1.4's patched sources of commit `5eaf457` with release 1.6's SRAM clock gating applied, synthesized and proved equivalent to the top's RTL, the SRAM wrapper proved equal to release 1.4's with `scan_en` high, and the same proof of the top failing at the trigger on release 1.3's sources (needs the clone's whole history) |
| `make bench-ratio-misses` | the two locked runs that fail at the 4:1 ratio of the 100 MHz grade, each required to fail with its listed message (`tests/speed_grade/misses.rst`) |
| `make power-breakdown-fast ir-drop ir-drop-fast` | the power breakdown with `clk_core` at 10 ns beside 75 MHz, and the static IR drop of both levels at either power (run `power_100mhz`) |
| `make sram-read-times` | the latest SRAM read time at which every read path holds at ss, at 100 and 75 MHz |
| `make equiv-release-1-6 equiv-release-1-6-bad` | each unit of `tests/fold/release_1_6_units.txt` and each level whole, synthesized from commit `534a57f` and proved equal to the RTL with registers paired by name, listing the units proved and those taken off with their reasons, and the summer's proof failing at `clip_low` on one changed gate (needs the clone's whole history) |
| `make check-sram-pins-bad` | the SRAM pin check on three copies of the synthesized top with one SRAM clock pin wired wrong, each of which must fail |
| `make checks` | the project's own checks |
| `make power-breakdown power-breakdown-bad` | power of both routed levels on the workload by group and unit, clock gate open fractions and SRAM access rates, in `build/power` (run `power_breakdown`), and its sum check on a breakdown with the registers left out |
| `make signoff` | both levels from a clean checkout to GDS and their hand-off, the sign-off command at both levels, partition first, and the own checks |
| `signoff run signoff/blff_harmonic.toml` | the whole sign-off of the partition, then `signoff/blff_top.toml` for the top |

Build results go to `build/`, which you can make a link to a cache folder.
A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | bit-accurate reference model and the sine table generator |
| `tb/`, `tests/` | testbench, generated cases, own check benches |
| `constraints/` | SDC of each level, four modes |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree and routing scripts by level |
| `views/pll/` | the PLL's abstract, Liberty and simulation model |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, floorplan, verification, review, integration |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
