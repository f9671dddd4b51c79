# Haapsalu-BLFF

Haapsalu-BLFF is the multiharmonic beam-loading feedforward block of one LLRF
cavity controller of a rapid-cycling synchrotron. Every cycle of its 75 MHz
core clock it takes a 14-bit wall-current sample, demodulates it at four
programmable harmonics (1 to 15) of the revolution frequency, filters and
decimates each by 16, applies a scheduled complex gain, remodulates, and sums
the four contributions into one 16-bit drive word. It is built in sky130
(sky130_fd_sc_hd) with five 512x32 SRAMs, a black-box PLL and four copies of
one hardened harmonic partition. A derivative, `blff_top_256`, holds
256-word schedules in five 256x32 SRAMs on a smaller die.

![Routed top: PLL north-west, SRAM rows north and south, the four partitions in the middle](doc/images/blff_top_routed.png)

![Routed derivative blff_top_256: the same rows with 32x256 SRAMs on a die about a quarter smaller](doc/images/blff_top_256_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
floorplan is in [doc/floorplan.rst](doc/floorplan.rst).

**Status.** This is release 1.11. It mends the antenna protection of the
nets into the macros at both tops. The partition's abstract stated each
input's antenna diode as gate, and the SRAMs' and the PLL's LEFs stated no
gate area, so sign-off's antenna check passed nets that break the rule in
the GDS, such as a 369 um met5 wire into `u_harm2/sched_bp_data[12]`. The
abstract now states the gates alone, the SRAM and PLL LEFs give each input
0.06 um2, and on these views sign-off's check fails release 1.10's routed
tops on 11 and 20 nets and passes the new ones (run `antenna_gate_area`).
Both tops are laid out again from their release 1.10 floorplans on release
1.10's RTL (routed DEFs `49f0642b7ba1` and `2829424c3341`). The partition is
release 1.8's as signed off (`00ce20133fba`), and pins, clocks, modes and
register map are unchanged. The derivative `blff_top_256` holds 256-word schedules
in five 256x32 SRAMs on a die about a quarter smaller, and its top module,
like the base's, is named `blff_top`. Both tops run the 75 MHz grade
(`func`, the PLL's feedback divider at 3, the default) and the 100 MHz grade
(`func_fast`, divider 4 from the same 25 MHz reference, entered with the PLL
stopped as [doc/integration.rst](doc/integration.rst) gives) on one layout
per level. `make signoff SIGNOFF_FLAGS=--release` from a
clean clone of commit `bb86cc1`, beside the locked limits, gives SIGNOFF
PASS for `blff_harmonic`, `blff_top` and `blff_top_256` in all four modes,
each held to its record and to the release bars, and every one of the
project's own checks of both tops passes (run `release_1_11`,
[runs/release_1_11.rst](runs/release_1_11.rst)). Commits after `bb86cc1` change
documents only. The SRAM read paths at 100 MHz, the PLL at
100 MHz and the lock's fall on a change of its control are assumptions,
listed in the integration notes. Release notes are in
[doc/release_notes.rst](doc/release_notes.rst), and the hand-over notes for
chip integration in [doc/integration.rst](doc/integration.rst). Known
weaknesses are listed in the release notes.

**Pending.** `signoff/pending` holds one row, `mutants_bench_script_busy`,
a `tool:` row for a fault of the sign-off command. A function sign-off in
CI (commit `fb7876c`, a draw of the top's mutants, with other builds loading
the machine) stopped once with "Text file busy" on a bench script that the
command writes and starts in its own output folder. No other job of
`make ci` writes that folder, and `make ci` runs one target at a time, so no
folder of the project's can avoid it. No check of the project's own can
stand in for it, because it is a start failure of the command's own bench
script. Reruns of the same commit passed. It was tried again in release
1.9's work: three CI runs from clean clones, each with the function
sign-offs and mutant draws of both tops and the partition, and the three
whole sign-offs of run `release_1_9` did not meet it, and nor did the four
CI runs in lanes after the release (commits `e0e60db`, `61f6d82`, `674d927`
and `d13aafb`), in which two function sign-offs or mutant draws ran side by
side beside the placements, with the load at up to 18. In release 1.10's
work the CI runs of commits `43b44dd`, `8a105a7` and `7721605` from clean
clones, one of them beside run `release_1_10`, did not meet it either, nor
did those of commits `205b4a4` and `bb86cc1` in release 1.11's work, each
beside a release run, nor the function sign-offs of the two release runs
of that work. Since it was seen
once under load and its cause lies in the command, the row stays.

Earlier releases are rebuilt from their own commits, in a clean clone beside
the locked limits, with `make signoff`:

| Release | Commit | What it is |
|---|---|---|
| 1.10 | `8a105a7` (signed off), landed at `4da6f73` | release 1.9 with the register port's ready flag behind a `clk_reg` flop, `SEQ_STATUS` from one sample and the PLL's whole halo in the die, both tops laid out again; its partition view overstated the gates behind each input and the SRAM and PLL views stated none, so the antenna check passed nets into them that break the rule (runs `release_1_10`, `antenna_gate_area`) |
| 1.9 | `fccff73` (signed off), landed at `6bf12a7` | release 1.8 with the derivative `blff_top_256`, 256-word schedules in 32x256 SRAMs on its own outline, both tops with the PLL halo cut at the die edge (run `release_1_9`) |
| 1.8 | `7eb6fba` (signed off), landed at `f85d60f` | release 1.7's function and floorplan with the partition back within 50% starting utilization (48.751%), five partition units changed for area (run `release_1_8`) |
| 1.7 | `a751795` (signed off), landed at `270b97d` | release 1.6's design with a second speed grade at 100 MHz on one layout per level built at 10 ns, the partition at 52.2% of its core (run `release_1_7`) |
| 1.6 | `534a57f` (signed off), landed at `dab1cf1` | release 1.5 with the SRAM clocks gated, spare flops on stopped clocks and clock trees built for power, 75 MHz only (run `release_1_6`) |
| 1.5 | `32892e6` (signed off), landed at `bf60750` | release 1.4's trigger edge and `START_HELD` in the RTL, the top laid out again, a power breakdown (run `release_1_5`) |
| 1.4 | `5eaf457` (signed off), landed at `408e1ec` | trigger on the rising edge of `adc_cycle_start` and `START_HELD`, as a change in the metal layers of release 1.3's routed top, level `blff_top_trigger_edge` (run `release_1_4`) |
| 1.3 | `c6946f9` | capture cycle of scan test timed at both levels; rebuilt in this release's work with its DEF unchanged (runs `release_1_3`, `release_1_5`) |
| 1.2 | `d966528` | `DRIVE_STATUS` in the RTL and spare cells at both levels, capture not timed (run `release_1_2`) |
| 1.1 | `44e49dd` | release 1.0.1 with `DRIVE_STATUS` added by a layout ECO (run `release_1_1`) |
| 1.0.1 | `4040ea5` | release 1.0 with the corrected aspect goal (run `release_1_0_1`) |

## Targets

Each top level has a table of its own. The partition's figures stand in
the table of `blff_top`, since both tops place the one partition build.

### blff_top and the partition

Figures from run `release_1_11`, and for the partition's mutants from run
`partition_mutant_survivors`. A figure that names another run comes from
that run. The partition's layout is release 1.8's, and its figures equal
that run's.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV: 75 MHz (`func`) and 100 MHz (`func_fast`) | no negative slack; partition `func_fast` at least 0.30 ns (goal) | `func` partition +2.968 ns, top +0.535 ns; `func_fast` partition +0.635 ns (goal met), top +0.535 ns, both on the register port's 10 ns read bound | sign-off `slack` and `goals` |
| Setup, flat across both levels with extracted parasitics | no negative slack | +0.468 ns func, +0.458 ns func_fast (+0.533 ns on the kit's maximum RC in the hand-off), +7.851 ns scan shift, +9.380 ns scan capture | `make check-flat-timing`, `make handoff` |
| Hold at ss_100C_1v60, tt and ff_n40C_1v95, 0.05 ns uncertainty, all four modes | no negative slack | partition +0.120 ns (every mode at ff_n40C_1v95), top +0.093 ns (scan capture at ff_n40C_1v95), flat +0.110 ns (scan capture) | sign-off `slack`, `make check-flat-timing` |
| Scan shift at 20 MHz | no negative slack | setup +7.870 ns at the top | sign-off `slack` |
| Scan capture at 20 MHz, both clock domains in one cycle | no negative slack, no domain mask | setup +9.378 ns, hold +0.093 ns at the top; +26.727 ns, +0.120 ns in the partition; flat +9.380 ns, +0.110 ns | sign-off `slack`, `make check-flat-timing` |
| Capture hold repair within the functional bounds | no `func_fast` bound missed | 69 hold buffers, no bound missed | stages `5_capture`, `6_eco_capture`, `make check-capture-bounds` |
| Converter budgets from `clk_out_west` and `clk_out_east` at their pins | 6.0 ns in, 5.3 ns out | met | sign-off `slack` (`against = "pin"`) |
| Clock insertion from the PLL output pin to any flop or SRAM | at most 5.4 ns | 4.727 ns (4.737 ns on the kit's extraction) | `make check-clock-tree` |
| Clock skew across both levels, the top's own share | at most 0.8 ns, 0.40 ns | 0.299 ns, 0.245 ns; on the kit's extraction 0.223 ns, 0.126 ns | `make check-clock-tree` |
| Latency from ADC pin to DAC pin, outside the filter | at most 16 cycles | exactly 12 registers (run `rtl_area`) | testbench, `make check-registers` |
| Same register count from the accumulator to every partition | equal | 1 to each (run `rtl_area`) | `make check-registers` |
| Drive words per 1,000 cycles | 1,000 | 1,000 | testbench run `workload` |
| Gain updates per harmonic per 1,000 cycles | 62.5 | 62.5 | testbench run `workload` |
| Rejection of a harmonic 0.4 MHz away, of the image | at least 40 dB | 49.3 dB, 70.4 dB | testbench run `filter` |
| `DRIVE_STATUS` count held at 0xFF_FFFF | holds, clears by write of 1 | holds | `make check-drive-status` |
| Equivalence of the top's RTL with release 1.4's patched sources, the SRAM gating applied to both and the register port and sequencer mend to the release's | proved | proved; the six partition sources changed for 10 ns and for area are left out of the byte comparison, and release 1.3's sources fail at the partitions' frame strobe, which the trigger starts, as they must | `make equiv-release-1-4 equiv-release-1-4-bad` (run `fold_equivalence`) |
| Equivalence of each unit and each level of the RTL with release 1.6 and the register port and sequencer mend, registers paired by name | proved for every unit listed | 13 proofs, 7 taken off with their reasons (sine generator, demodulator, frame MAC, rotator, remodulator, the partition's own proof and the flattened partition, whose registers or ports moved); the summer with one changed gate must fail at `clip_low`, and both targets passed | `make equiv-release-1-6 equiv-release-1-6-bad` (run `fold_release_1_6`) |
| Equivalence of each unit and each level of the RTL with release 1.7 and the mend, registers paired by name | proved for every unit listed | 13 proofs, 7 taken off as for release 1.6; the summer with one changed gate must fail at `clip_low`, and both targets passed | `make equiv-release-1-7 equiv-release-1-7-bad` (run `fold_release_1_7`) |
| Equivalence of each unit and each level of the RTL with release 1.8 and the mend at 512 words, registers paired by name | proved for every unit listed | 12 proofs, the partition boxed and its sources equal to release 1.8's byte for byte; release 1.8's register port with the 256-word `BP_LAST` reset value must fail at `bp_last`, and both targets passed (commits `827a589` and `cf6c696`); with the mend at `62fc044` all nine proof targets passed, and release 1.8's sources without the mend fail at the sequencer's status outputs and the register port's readers of `core_ready`, as they must (run `fold_equivalence`) | `make equiv-release-1-8 equiv-release-1-8-bad equiv-release-1-8-unmended-bad` |
| Changed partition units against release 1.7 in the simulator | equal outputs every cycle | equal over every harmonic phase of the sine generator and on 300,000 cycles at each of 3 seeds of the frame MAC with rotator and of the whole partition; both bad inputs fail (run `rtl_area`) | `make compare-release-1-7 compare-release-1-7-bad` |
| Partition area by unit and kind, held to the synthesis report | sum equal to the report | 122,017.0 um2 (run `rtl_area`); each of three bad inputs fails (run `area_breakdown`) | `make area-breakdown area-breakdown-bad` |
| Trigger and `SEQ_STATUS` bit 18 read, `func_fast` setup at ss_100C_1v60 | no negative slack | +1.447 ns, +2.368 ns | `build/top/reports/edge_paths.txt` |
| Outline | about 1.6:1 (goal 1.5 to 1.7) | 1.586:1, 2,674.90 x 1,686.40 um | sign-off `goals`, `make top-check` |
| Die area | partition at most 274,000 um2, top at most 4,556,000 um2 | 271,300 um2, 4,510,951 um2 | sign-off `goals` |
| Starting utilization, partition and top | 50%, 46% | 48.751% (the 10 ns synthesis at the highest effort in release 1.6's core, run `rtl_area`; release 1.7: 52.2%), 45.977% | floorplans, `make harmonic-check check-utilization` |
| Routed partition cell area and share of the core | not above release 1.7's 155,226 um2 and 59.9% | 147,994 um2, 57.1% (58.77% with the taps, as sign-off reads it; release 1.6: 147,822 um2, 57.0%) | sign-off |
| Spare cell groups, farthest register or gate from a group | partition 150 um, top 250 um | 16 groups, 127.8 um; 51 groups, 232.2 um | `make check-spares` |
| Plain channels between partitions | at most 25 um | 24.48 um and 24.84 um | `make top-check` |
| Routing layers | met1-met4 partition, met1-met5 top | as limited | sign-off `routing` |
| Static IR drop, core rail | 1% partition + 2% top | 0.006% + 0.219% at 75 MHz (sign-off, supply rail; ground 0.190%); own runs 0.006% + 0.221% at 75 MHz and 0.007% + 0.255% at 100 MHz, supply rail | sign-off `ir`, `make ir-drop-fast` |
| Static IR drop, PLL rail | at most 2% | 0.005% | sign-off `ir` |
| PLL halo and supply on the routed top | the whole 20 um halo inside the die with no cell or met1-met4 shape in it, rail on met5 from the north | met, halo 0.40 um inside the west edge and 3.20 um inside the north edge (run `pll_halo`) | `make check-pll-layout` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | no miss at either level (25 of 25 and 37 of 37 items) | sign-off `electrical` |
| Cells per partition, top's own | about 17,000, 11,000 | 14,086, 4,637 | sign-off `size` |
| Coverage, lines and branches | at least 90% | 99.79% and 99.61% (top), 100% and 99.71% (partition) | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 100% and 95% (top, run `release_1_11`), 100% and 80% (partition, run `release_1_8`); extra draws in CI: top seeds 2, 15 and 17, partition seeds 3, 5 and 6 | sign-off `mutants`, `make function-top-draws function-harmonic-draws` |
| Power on the workload at 75 MHz | partition at most 6.75 mW, top's own cells 7.90 mW, top 65.5 mW (goals) | partition 6.373 mW, top's own cells 7.162 mW, top 63.214 mW (release 1.10: 6.373, 7.123, 63.175 mW) | sign-off `power` and `goals` |
| Power and IR drop at 100 MHz (reported, not a goal) | none | partition 8.086 mW, top's own cells 9.271 mW, top 72.765 mW (estimate) | `make power-breakdown-fast ir-drop-fast` |
| SRAM read time after the falling edge at which every read path holds at ss | estimate, to be confirmed | 1.944 ns at 100 MHz, 3.459 ns at 75 MHz (view's figure, before the 10% derate) | `make sram-read-times` |
| DRC and LVS | clean | clean at both levels | sign-off `drc`, `lvs` |
| Antenna ratios, nets into the macros measured against their gates | no violation | none at either level; the partition's abstract states its layout's gates on all 128 inputs, and the SRAM and PLL LEFs 0.06 um2 a pin, a stand-in (run `antenna_gate_area`) | sign-off `antenna`, `make check-view-gate-area check-lef-antenna` |

The SRAM paths rest on the kit's typical-only SRAM view and are estimates.

### blff_top_256

Figures from run `release_1_11`, and for the function sign-off's extra
mutant draws from runs `function_top_256_seed2`, `function_top_256_seed15`
and `function_top_256_seed17` in the working build at commit `8a105a7`. Targets that the partition alone sets are in
the table above.

| Target | Limit | Measured | Where |
|---|---|---|---|
| Setup at ss_100C_1v60, 0.4 ns uncertainty, 5% OCV: 75 MHz (`func`) and 100 MHz (`func_fast`) | no negative slack | +0.164 ns, +0.151 ns | sign-off `slack` |
| Setup, flat across both levels with extracted parasitics | no negative slack | +0.115 ns func, +0.054 ns func_fast, +7.452 ns scan shift, +9.386 ns scan capture; on the kit's maximum RC +0.165, +0.149, +7.490 and +9.385 ns | `make check-flat-timing-256 check-flat-kit-256` |
| Hold at ss_100C_1v60, tt and ff_n40C_1v95, all four modes | no negative slack | +0.091 ns (scan capture at ff_n40C_1v95), flat +0.054 ns (scan capture) | sign-off `slack`, `make check-flat-timing-256` |
| Scan shift and scan capture at 20 MHz | no negative slack | setup +7.488 ns and +9.384 ns | sign-off `slack` |
| Converter budgets from `clk_out_west` and `clk_out_east` at their pins | 6.0 ns in, 5.3 ns out | met | sign-off `slack` (`against = "pin"`) |
| Clock insertion from the PLL output pin to any flop or SRAM | at most 5.4 ns | 4.557 ns (4.616 ns on the kit's extraction) | `make check-clock-tree-256 check-flat-kit-256` |
| Clock skew across both levels, the top's own share | at most 0.8 ns, 0.40 ns | 0.352 ns, 0.191 ns; on the kit's extraction 0.407 ns, 0.129 ns | `make check-clock-tree-256 check-flat-kit-256` |
| Trunk to the four partition clock pins | at most 3.0 ns | 2.609 to 2.666 ns | `make check-clock-tree-256` |
| Latency from ADC pin to DAC pin outside the filter, and from the accumulator to every partition | at most 16 cycles, the same count to every partition | exactly 12 registers, 1 to each partition | testbench, `make check-registers-256` |
| Drive words and gain updates per harmonic per 1,000 cycles | 1,000 and 62.5 | 1,000 and 62.5 | testbench run `workload` |
| Rejection of a harmonic 0.4 MHz away, of the image | at least 40 dB | 49.3 dB, 70.4 dB | testbench run `filter` |
| `BP_LAST` written 0, 255, 256, 300 and 511 | reads 1, 255, 255, 255 and 255 | as required | testbench run `bp_last` |
| Ramp to breakpoint 255 | holds its last value until the next trigger | as required | testbench run `ramp_end` |
| Words 255 and 256 of each table window | 256 reads 0, word 0 keeps its value | as required | testbench run `window_edges` |
| Outline | its own, from its rows and 46%: about 2,116 x 1,646 um, 1.29:1 (`blff_top`: about 1.6:1); aspect 1.2 to 1.4 | 1.286:1, 2,116.46 x 1,645.60 um | sign-off `goals`, `make top-256-check` |
| Die area | at most 3,530,000 um2 | 3,482,847 um2 | sign-off `goals` |
| Starting utilization | 46%, held within 45.0% to 46.0% unrounded | 45.4627%; copies at 46.001% and 44.999% fail, at 45.999% and 45.001% pass | `make check-utilization-256 check-utilization-256-bad` |
| SRAMs within the partitions' span, PLL halo west of `u_sram_gain0`, placed layout | as the floorplan | 59 of 59 items | `make top-256-check` |
| Plain channels between partitions | at most 25 um | 24.48 um and 24.84 um | `make top-256-check` |
| Trunk nodes and placement regions on rows | stage stops otherwise | every node on rows; both bad copies stop | `make top-256-trunk-bad top-256-region-bad` |
| Spare cell groups, farthest register or gate from a group | 250 um | 49 groups, 229.9 um | `make check-spares-256` |
| Slew, capacitance and fanout | Liberty's and the SDC's limits | no miss, 37 of 37 items | sign-off `electrical` |
| Routing layers, DRC and LVS | met1-met5, clean | as limited, clean | sign-off `routing`, `drc`, `lvs` |
| Antenna ratios, nets into the macros measured against their gates | no violation | none, on the same views as `blff_top` (run `antenna_gate_area`) | sign-off `antenna`, `make check-lef-antenna-256` |
| Static IR drop, core rail | 1% partition + 2% top | 0.200% at the top (sign-off, supply rail; ground 0.182%); own runs 0.006% + 0.203% at 75 MHz and 0.007% + 0.230% at 100 MHz, supply rail | sign-off `ir`, `make ir-drop-256 ir-drop-fast-256` |
| Static IR drop, PLL rail | at most 2% | 0.005% | sign-off `ir`, `make ir-drop-256` |
| PLL halo and supply on the routed top | the whole 20 um halo inside the die with no cell or met1-met4 shape in it, rail on met5 from the north | met, halo 0.40 um inside the west edge and 3.20 um inside the north edge (run `pll_halo`) | `make check-pll-layout-256` |
| Power on the workload at 75 MHz | top's own cells 7.90 mW, top 65.5 mW (goals) | 6.666 mW, 62.669 mW | sign-off `power` and `goals` |
| Power at 100 MHz (reported, not a goal) | none | top's own cells 9.418 mW, top 72.847 mW (estimate) | `make power-breakdown-fast-256` |
| SRAM read time after the falling edge at which every read path holds at ss | estimate, to be confirmed | 2.007 ns at 100 MHz, 3.522 ns at 75 MHz (view's figure, before the 10% derate) | `make sram-read-times-256` |
| Cells of the top's own | about 11,000 | 4,625 | sign-off `size` |
| Coverage, lines and branches | at least 90% | 100% and 99.8% | sign-off `coverage` |
| Mutants caught, all and control | 85% and 70% | 100% and 95%; extra draws 96.7% and 100%, 93.3% and 90%, 96.7% and 90%, every survivor one listed before | sign-off `mutants`, `make function-top-256-draws` |
| Hand-off views named `blff_top`, with notes that say so | every view names `blff_top` alone | passed; a renamed LEF fails the notes | `make handoff-256 handoff-notes-bad-256` |

The derivative's SRAM paths rest on the kit's typical-only view of the
32x256 and are estimates.

## Using the repository

You need the machine's tools: the `signoff` command (the project's sign-off;
only its SIGNOFF PASS signs a level off), the synthesis, place-and-route,
simulation and equivalence tools listed in [tools/README.rst](tools/README.rst),
OpenROAD, KLayout and Verilator, and the sky130A kit under `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`, is

    make ci

It regenerates the test cases of both tops (`speed_grade` from its own
generator, the derivative's from theirs) and compares them with the
committed ones, runs the two locked runs that fail at the 100 MHz grade's
4:1 clock ratio as listed misses on each top's cases, runs the derivative's
window testbench and sees it fail on the base's sources, runs the
`SEQ_STATUS` testbench at every edge around a trigger and sees it fail on
release 1.9's sequencer, runs the core reset testbench at every phase of a
core-side access and sees it fail on a register port that hangs, runs the sign-off
of the function at the partition and both tops (testbench, design
descriptions, coverage, mutants), takes the partition and both tops through
placement with their layout checks and early sign-off, proves the placed
partition equal to its RTL, and runs the project's netlist, four-state,
scan, utilization and spare cell checks ([doc/checks.rst](doc/checks.rst)),
with the clip counter's hold at its maximum in a run of the summer alone and
the spare cell check on two bad inputs. It holds the gate area that each
input pin of the partition's abstract states to the gates on its net in the
layout, and sees every macro LEF of both tops state a gate area on each
input, each check failing on its bad input. Before the partition's layout check
it sees that check fail on copies of the floorplan at 50.01% and 46.99% and
pass on copies at 49.99% and 47.01%, and it sees the derivative's
utilization check fail on copies at 46.001% and 44.999% and pass on copies
at 45.999% and 45.001%. It sees the derivative's tree stage stop on trunk
nodes off the rows and its placement stage stop on a region off the rows.
It breaks the synthesized partition's area down by unit and kind and sees
the breakdown fail on its three bad inputs. It then proves the top's RTL
equal to release 1.4's patched sources and sees that proof fail on release
1.3's, proves each unit equal to release 1.6's, 1.7's and 1.8's and sees
the proof fail on a changed gate or register in each, each release's
sources taking the register port and sequencer mend of this release
(`tests/fold`), sees release 1.8's sources without the mend fail where the
mend changed them, compares the
partition units changed for area with release 1.7's in the simulator and
sees that comparison fail on its two bad inputs, and draws the mutants of
`blff_top` with seeds 2, 15 and 17 and of the partition with seeds 3, 5 and
6, which reach the tests written for the survivors of earlier draws.

`make ci` runs its steps in three lanes side by side, each lane one step at
a time (`CI_LANE_BUILD`, `CI_LANE_FUNCTION` and `CI_LANE_DRAWS` in the
Makefile, run by `scripts/ci_lanes.sh`). The first takes the partition and
both tops through placement and runs every check on them, and the other two
run the function sign-offs and mutant draws, each on eight cores
(`CI_SIGNOFF_CORES`). The runs of the tops' configurations wait until the
first lane has written the partition's timing views. A failing step stops
every lane before its next step and fails CI. Each step's time is in the
CI log (`ci step NAME: N s (lane L)`), and each lane's log is printed whole
at the end.

| CI run, clean clone with an empty HOME | Steps | Time | Checks passed |
|---|---|---|---|
| commit `fccff73`, one step at a time, beside run `release_1_9`'s power steps | 48 | 2,337 s | 109 |
| commit `e0e60db`, three lanes, sign-off runs on five cores, beside a few short simulations | 52 | 1,825 s | 109 |
| commit `61f6d82`, three lanes, sign-off runs on eight cores, beside the derivative's power step of run `release_1_9` | 54 | 1,311 s | 110 |
| commit `674d927`, as `61f6d82`, beside nothing | 54 | 1,235 s | 110 |
| commit `d13aafb`, the last top draw moved to the third lane, beside nothing | 54 | 1,243 s | 110 |
| commit `43b44dd`, on this release's machine, beside the layout runs of the tops | 59 | 701 s | 113 |
| commit `8a105a7`, beside run `release_1_10` | 59 | 682 s | 113 |
| commit `7721605`, the release's documents, beside nothing | 59 | 714 s | 113 |
| commit `205b4a4`, beside the first release run of release 1.11's work | 64 | 1,014 s | 124 |
| commit `bb86cc1`, beside run `release_1_11` | 64 | 908 s | 124 |

On this machine CI took between 11 and 12 minutes alone in release 1.10's
work, and 15 to 17 minutes beside a release run in release 1.11's. The
longest steps are the sign-off runs of the function and the mutant draws
(`function-top-draw-15` 262 s, `function-top-256` 245 s and
`function-top-draw-17` 225 s in the run of `bb86cc1`), each on eight cores, and the tops' runs
cannot start before the partition's views exist. On the machine of release
1.9 the same lanes took about 1,240 s (runs above).

Other targets:

| Target | Result |
|---|---|
| `make harmonic` | the partition from synthesis to GDS and its views |
| `make top` | the top from synthesis to GDS and its views |
| `make top-256` | the derivative `blff_top_256` from synthesis to GDS and its views, in `build/top_256` (`make top-256-place` stops at placement) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels, their spare cell lists and the PLL's views, in `build/handoff` |
| `make handoff-256` | the same views of the derivative and the partition, with notes that its views are named `blff_top`, in `build/handoff_256` |
| `make check-flat-timing check-clock-tree check-pll-layout` | flat timing and clock tree across both levels, PLL halo and supply |
| `make check-spares check-spares-placed check-spares-bad` | spare cell groups on the routed and the placed levels, and on two bad inputs |
| `make check-capture-sdc check-capture-bounds` | both levels' capture constraints as written, on good and bad inputs, and the capture hold repair with and without `func`'s bounds |
| `make cases` | the testbench cases, from the reference model |
| `make partition-mutant-copies` | the testbenches on copies of the RTL that carry one partition mutant each, every copy caught or passing as `tests/mutants/partition/mutants.txt` lists |
| `make function-harmonic-draws` | mutant draws of the partition with the seeds in `HARMONIC_MUTANT_SEEDS` (3, 5 and 6), or one draw by `make function-harmonic-draw-SEED` |
| `make function-top-draws` | mutant draws of the top with the seeds in `TOP_MUTANT_SEEDS` (2, 15 and 17), or one draw by `make function-top-draw-SEED` |
| `make mutants-top mutants-top-bad` | the top testbench on copies of the RTL that carry one mutant of the top's own logic each, against the outcomes in `tests/mutants/top/outcomes.txt`, and once on a list with a wrong outcome, which must fail |
| `make mutant-copies` | every patched copy of both levels (about 20 minutes) |
| `make equiv-release-1-4 equiv-release-1-4-bad` | release 1.4's patched sources of commit `5eaf457` with release 1.6's SRAM clock gating applied, synthesized and proved equivalent to the top's RTL, the SRAM wrapper proved equal to release 1.4's with `scan_en` high, and the same proof of the top failing on release 1.3's sources with every difference at a partition's frame strobe, `u_harm[0-3].sched_frame` (needs the clone's whole history) |
| `make bench-ratio-misses` | the two locked runs that fail at the 4:1 ratio of the 100 MHz grade, each required to fail with its listed message (`tests/speed_grade/misses.rst`) |
| `make power-breakdown-fast ir-drop ir-drop-fast` | the power breakdown with `clk_core` at 10 ns beside 75 MHz, and the static IR drop of both levels at either power (run `power_100mhz`) |
| `make sram-read-times` | the latest SRAM read time at which every read path holds at ss, at 100 and 75 MHz |
| `make equiv-release-1-6 equiv-release-1-6-bad` | each unit of `tests/fold/release_1_6_units.txt` and each level whole, synthesized from commit `534a57f` with the register port and sequencer mend of `tests/fold/ready_status_mend.patch` and proved equal to the RTL with registers paired by name, listing the units proved and those taken off with their reasons, and the summer's proof failing at `clip_low` on one changed gate (needs the clone's whole history) |
| `make equiv-release-1-7 equiv-release-1-7-bad` | the same proofs against release 1.7 (commit `a751795`), with the units of `tests/fold/release_1_7_units.txt` (needs the clone's whole history) |
| `make equiv-release-1-8 equiv-release-1-8-bad equiv-release-1-8-unmended-bad` | the same proofs against release 1.8 (commit `7eb6fba`) at the 512-word depth, with the units of `tests/fold/release_1_8_units.txt`, the partition boxed and its sources compared with the release's byte for byte, the register port's proof failing at `bp_last` on the 256-word reset value, and the sequencer's and register port's proofs failing where the mend changed them on the release's sources without it (needs the clone's whole history) |
| `make compare-release-1-7 compare-release-1-7-bad` | the sine generator, the frame MAC with the rotator, and the whole partition compared with release 1.7's sources in the simulator, every cycle, and the same benches failing on two changed copies (about 9 s; needs the clone's whole history) |
| `make harmonic-check-bad` | the partition's layout check on floorplan copies at 50.01%, 46.99%, 49.99% and 47.01%, of which the first two must fail |
| `make area-breakdown area-breakdown-bad` | the partition's area by unit and kind at synthesis and on the routed layout, in `build/area`, and the breakdown on three bad inputs, each of which must fail |
| `make area-release-1-6 area-tables` | release 1.6's RTL built by this checkout's synthesis and partition flow at 13.333 and 10 ns, and the generated tables of run `area_breakdown` |
| `make check-flat-timing FLAT_RC=kit` | flat timing on both levels extracted as sign-off extracts them, via resistance included, as the hand-off does |
| `make check-sram-pins-bad` | the SRAM pin check on three copies of the synthesized top with one SRAM clock pin wired wrong, each of which must fail |
| `make check-view-gate-area check-view-gate-area-bad` | each input pin of the partition's abstract stating the gate area of the cells on its net, diodes left out, and the same check failing on the abstract written from the partition's database with the kit's cell LEF |
| `make check-lef-antenna check-lef-antenna-bad` | every signal input pin of the SRAM's run-time LEF copy, the PLL's LEF and the partition's abstract stating a gate area for the antenna check, and the check failing on the kit's SRAM LEF |
| `make checks` | the project's own checks |
| `make checks-256` | the same checks on the derivative, in folders ending in `_256`; any own check takes `-256` for the derivative ([doc/checks.rst](doc/checks.rst), The derivative) |
| `make function-top-256 function-top-256-draws` | the function sign-off of the derivative, and its mutant draws with the seeds of `blff_top` |
| `make mutants-top-256 mutants-top-256-bad` | the derivative's testbench on patched copies of the RTL against their listed outcomes, and once on a list with a wrong outcome, which must fail |
| `make cases-256 bench-ratio-misses-256` | the derivative's cases from the model at 256 words, and its two listed misses at 4:1 |
| `make check-window-256 check-window-256-bad` | the derivative's words 256, 300 and 511 of every table window reading 0, leaving words 0, 44 and 255 unchanged and acknowledged in two `clk_reg` cycles as an unmapped address is, and the same testbench failing on the base's 512-word sources |
| `make check-seq-status check-seq-status-bad` | `SEQ_STATUS` read at every core-side edge from 30 before a trigger to 40 after it, every field from sample *t* − 2, and the same testbench failing on release 1.9's sequencer |
| `make check-core-reset check-core-reset-bad` | a core reset or a stopped reference at every phase of a core-side access, with the refused response or, in the last `clk_reg` cycle, a normal end, and the same testbench failing on a register port without the refusal in `PORT_CROSS` |
| `make check-utilization-256-bad top-256-trunk-bad top-256-region-bad` | the derivative's utilization check on copies above and below its band, and its tree and placement stages on settings copies with trunk nodes and a region off the rows, each of which must stop |
| `make power-breakdown power-breakdown-bad` | power of both routed levels on the workload by group and unit, clock gate open fractions and SRAM access rates, in `build/power` (run `power_breakdown`), and its sum check on a breakdown with the registers left out |
| `make signoff` | the partition and both tops from a clean checkout to GDS and their hand-offs, the sign-off command at the three levels one at a time, partition first, and the own checks of both tops |
| `signoff run signoff/blff_harmonic.toml` | the whole sign-off of the partition, then `signoff/blff_top.toml` and `signoff/blff_top_256.toml` for the tops |

Build results go to `build/`, which you can make a link to a cache folder.
A stage is redone when the content of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, and the schedule depth of each top in `rtl/schedule_512` and `rtl/schedule_256` |
| `model/` | bit-accurate reference model and the sine table generator |
| `tb/`, `tests/` | testbench, generated cases (the derivative's in `tests/cases_256`), own check benches |
| `constraints/` | SDC of each level, four modes |
| `flow/` | floorplan, power grid, scan, spare cells, placement, clock tree and routing scripts by level |
| `views/pll/` | the PLL's abstract, Liberty and simulation model |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration of each level and the locked limits |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, floorplan, verification, review, integration |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | everything that names the team's tools |
