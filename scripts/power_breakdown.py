#!/usr/bin/env python3
# Power breakdown of both levels on the workload
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Netlist, read_liberty  # noqa: E402

SUPPLY_V = 1.8
SUM_TOLERANCE = 0.001
GROUP_TOLERANCE = 0.002
GATE_TOLERANCE = 0.01
CLOCKLESS_TOLERANCE = 0.01
MIN_ANNOTATED = 0.95
TOP_UNITS = ["u_seq", "u_accum", "u_summer", "u_regs", "u_station_freq", "u_station_gain0",
             "u_station_gain1", "u_station_gain2", "u_station_gain3"]
UNIT_TITLES = {
    "u_seq": "sequencer (u_seq)",
    "u_accum": "accumulator (u_accum)",
    "u_summer": "summer (u_summer)",
    "u_regs": "register port (u_regs)",
    "tree": "clock trunk and tree",
    "spares": "spare cells (spare_g*)",
    "repeaters": "bus repeaters (broadcast_buffer*, east_feed_repeater*)",
    "rest": "rest of the top (input and output stages, resets, clock mux, ties)",
    "physical": "taps, decaps, fill and diodes",
}
NUMBER = r"([-+0-9.eE]+)"
REPORT_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$")
GROUP_ROW = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}")
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"


def fail(message):
    raise CheckError(message)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"missing input {path}: {error}")


def read_tsv(path):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"empty table {path}")
    header = lines[0].split("\t")
    return [dict(zip(header, line.split("\t"))) for line in lines[1:] if line]


def read_report(path):
    rows = {}
    for line in read_text(path).splitlines():
        match = REPORT_ROW.match(line)
        if match:
            name = match.group(5).replace("\\", "")
            rows[name] = [float(value) for value in match.groups()[:4]]
        elif line.strip() and not line.startswith("-") and "Power" not in line and "Internal" not in line:
            fail(f"unparsed line in {path}: {line}")
    if not rows:
        fail(f"no instance rows in {path}")
    return rows


def read_groups(path):
    groups = {}
    for line in read_text(path).splitlines():
        match = GROUP_ROW.match(line)
        if match:
            groups[match.group(1)] = [float(value) for value in match.groups()[1:]]
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Total"} - set(groups)
    if missing:
        fail(f"{path} lacks the groups {', '.join(sorted(missing))}")
    return groups


def check_sum(label, rows, total, tolerance=SUM_TOLERANCE):
    summed = sum(rows.values())
    error = abs(summed - total) / total if total else abs(summed)
    print(f"check {label}: parts {summed * 1e3:.4f} mW, total {total * 1e3:.4f} mW, off by {error * 100:.3f}%")
    if error > tolerance:
        fail(f"{label}: the parts ({', '.join(rows)}) sum to {summed * 1e3:.4f} mW, "
             f"{error * 100:.2f}% from the total {total * 1e3:.4f} mW (tolerance {tolerance * 100:.1f}%)")


class Level:
    def __init__(self, folder, leave_out=()):
        self.folder = folder
        self.leave_out = leave_out
        self.groups = read_groups(f"{folder}/groups.txt")
        self.power = read_report(f"{folder}/instances.txt")
        self.registers = read_report(f"{folder}/registers.txt")
        self.still = read_report(f"{folder}/registers_clock_still.txt")
        self.groups_without_clocks = read_groups(f"{folder}/groups_without_clocks.txt")
        self.cells = {row["instance"]: row for row in read_tsv(f"{folder}/cells.tsv")}
        self.gates = read_tsv(f"{folder}/clock_gates.tsv")
        self.spare_pins = read_tsv(f"{folder}/spare_clock_pins.tsv")
        self.origins = {}
        for line in read_text(f"{folder}/annotation_counts.txt").splitlines():
            kind, origin, count = line.split()
            self.origins.setdefault(kind, {})[origin] = int(count)
        missing = set(self.power) ^ set(self.cells)
        if missing:
            fail(f"{folder}: {len(missing)} instances in one list only, such as {sorted(missing)[0]}")
        self.classify()

    def kind(self, name):
        cell = self.cells[name]
        master = cell["master"]
        if not master.startswith("sky130_fd_sc_hd__"):
            return "macro"
        if cell["clock_network"] == "1":
            return "gate" if "dlclkp" in master else "tree"
        if cell["register"] == "1":
            return "register"
        return "logic"

    def classify(self):
        self.kinds = {name: self.kind(name) for name in self.power}
        self.clock_pin = {}
        for name, kind in self.kinds.items():
            if kind == "register":
                if name not in self.still or name not in self.registers:
                    fail(f"{self.folder}: register {name} missing from the reports without clocks")
                self.clock_pin[name] = self.registers[name][3] - self.still[name][3]

    def total(self):
        return self.groups["Total"][3]

    def breakdown(self):
        rows = {"tree": 0.0, "gate": 0.0, "clock_pins": 0.0, "register": 0.0, "logic": 0.0, "macro": 0.0}
        for name, kind in self.kinds.items():
            rows[kind] += self.power[name][3]
        rows["clock_pins"] = sum(self.clock_pin.values())
        if rows["clock_pins"] > rows["register"]:
            fail(f"{self.folder}: flop clock pins draw more than the flops")
        rows["register"] -= rows["clock_pins"]
        for name in self.leave_out:
            rows.pop(name, None)
        return rows

    def check(self, label):
        check_sum(f"{label} instances against the report's total",
                  {name: values[3] for name, values in self.power.items()}, self.total())
        sums = {"Clock": 0.0, "Sequential": 0.0, "Combinational": 0.0, "Macro": 0.0}
        group_of = {"tree": "Clock", "gate": "Clock", "register": "Sequential", "logic": "Combinational",
                    "macro": "Macro"}
        for name, kind in self.kinds.items():
            sums[group_of[kind]] += self.power[name][3]
        for group, value in sums.items():
            reference = self.groups[group][3]
            if abs(value - reference) > max(GROUP_TOLERANCE * reference, 1e-9):
                fail(f"{label}: cells taken as {group} draw {value * 1e3:.4f} mW, the tool's group "
                     f"{reference * 1e3:.4f} mW")
        print(f"check {label} groups: clock, sequential, combinational and macro cells match the tool's groups")
        without = self.groups_without_clocks["Total"][3]
        print(f"check {label} without clocks: {without * 1e3:.4f} mW against {self.total() * 1e3:.4f} mW")
        if abs(without - self.total()) > CLOCKLESS_TOLERANCE * self.total():
            fail(f"{label}: the report without clocks, from which the flop clock pins are taken, "
                 f"gives {without * 1e3:.4f} mW against {self.total() * 1e3:.4f} mW")
        check_sum(f"{label} breakdown", self.breakdown(), self.total())
        pins = self.origins.get("pins", {})
        counted = sum(pins.values())
        simulated = pins.get("saif", 0) + pins.get("clock", 0)
        share = simulated / counted if counted else 0.0
        print(f"check {label} activity: {pins.get('saif', 0)} pins from the simulation and "
              f"{pins.get('clock', 0)} on the ungated clock of {counted} ({share * 100:.2f}%)")
        if share < MIN_ANNOTATED:
            fail(f"{label}: activity on {share * 100:.1f}% of pins, under {MIN_ANNOTATED * 100:.0f}%")
        return share

    def spare_split(self):
        flops = [name for name in self.clock_pin if name.startswith("spare_g")]
        pins = sum(self.clock_pin[name] for name in flops)
        leaves = [name for name, cell in self.cells.items() if cell["spare_leaf"] == "1"]
        leaf_power = sum(self.power[name][3] for name in leaves)
        load = sum(0.5 * float(row["capacitance_pf"]) * 1e-12 * SUPPLY_V ** 2 * float(row["transitions_per_s"])
                   for row in self.spare_pins)
        cells = [name for name in self.power if name.startswith("spare_g")]
        other = sum(self.power[name][3] for name in cells) - pins
        return {"flops": len(flops), "clock_pins": pins, "leaves": len(leaves), "leaf_power": leaf_power,
                "pin_load": load, "other": other, "cells": len(cells)}


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def group_rows(rows, total):
    titles = [("tree", "clock buffers, inverters and muxes"), ("gate", "clock gates"),
              ("clock_pins", "flop clock pins"), ("register", "registers, clock pins aside"),
              ("logic", "combinational logic and physical cells"), ("macro", "macros, by their Liberty")]
    out = [[text, milliwatts(rows[key]), f"{rows[key] / total * 100:.1f}"] for key, text in titles if key in rows]
    clock = sum(rows.get(key, 0.0) for key in ("tree", "gate", "clock_pins"))
    out.append(["clock network (the first three)", milliwatts(clock), f"{clock / total * 100:.1f}"])
    out.append(["total", milliwatts(total), "100.0"])
    return out


def top_units(top, netlist):
    label = {}
    for name in top.power:
        kind = top.kinds[name]
        unit = name.split(".")[0]
        generated = re.search(r"\d+_?$", name) and "$_" not in name
        if kind == "macro":
            continue
        if re.search(r"__(tap|decap|fill|diode)", top.cells[name]["master"]) or name not in netlist.instances:
            label[name] = "physical"
        elif name.startswith("spare_g"):
            label[name] = "spares"
        elif kind == "tree":
            label[name] = unit if unit in TOP_UNITS and not generated else "tree"
        elif re.match(r"(broadcast_buffer|east_feed_repeater)", name):
            label[name] = "repeaters"
        elif unit in TOP_UNITS and not generated:
            label[name] = unit
        elif not generated:
            label[name] = "rest"

    # Give each cell without a name of its unit the unit that most of its loads belong to, then most of its drivers
    def neighbours(instance, towards_loads):
        found = []
        for pin, bits in instance.connections.items():
            output = netlist.pin_direction(instance, pin) == "output"
            if output != towards_loads:
                continue
            for bit in bits:
                if towards_loads:
                    found.extend(load for load, _pin in netlist.loads.get(bit, []))
                elif bit in netlist.driver:
                    found.append(netlist.driver[bit][0])
        return found

    open_cells = [name for name in top.power if top.kinds[name] != "macro" and name not in label]
    for towards_loads in (True, False):
        changed = True
        while changed and open_cells:
            changed = False
            for name in list(open_cells):
                votes = {}
                for other in neighbours(netlist.instances[name], towards_loads):
                    if other in label and label[other] not in ("physical", "tree", "spares"):
                        votes[label[other]] = votes.get(label[other], 0) + 1
                if votes:
                    label[name] = max(sorted(votes), key=votes.get)
                    open_cells.remove(name)
                    changed = True
    for name in open_cells:
        label[name] = "rest"
    return label


def parse_probe(path):
    gates = {}
    srams = {}
    text = read_text(path)
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"{path}: the workload did not pass")
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("POWER gate "):
            gates[fields[2].replace("blff_tb.dut.", "").replace(".u_power_probe", "")] = (int(fields[3]), int(fields[4]))
        elif line.startswith("POWER sram "):
            srams[fields[2].replace("blff_tb.dut.", "").replace(".u_power_probe", "")] = [int(value) for value in fields[3:7]]
    if not gates or not srams:
        fail(f"{path}: no probe counts")
    return gates, srams


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="power folder of the top")
    parser.add_argument("--harmonic", required=True, nargs=4, help="power folders of u_harm0 to u_harm3")
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the top's cells")
    parser.add_argument("--probe", required=True, help="log of the RTL run with the probe counters")
    parser.add_argument("--limits", required=True, help="the top's limits, for the fixed macro power")
    parser.add_argument("--signoff-harmonic", default="")
    parser.add_argument("--signoff-top", default="")
    parser.add_argument("--rise-harmonic", nargs=2, type=float, required=True)
    parser.add_argument("--rise-top", nargs=2, type=float, required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--leave-out", action="append", default=[],
                        help="drop a group from the breakdowns, to see the sum check fail")
    arguments = parser.parse_args()

    # Read the level reports
    print("power breakdown: reading the reports")
    top = Level(arguments.top, arguments.leave_out)
    copies = [Level(folder, arguments.leave_out) for folder in arguments.harmonic]
    top_share = top.check("top")
    copy_shares = [copy.check(f"u_harm{index}") for index, copy in enumerate(copies)]
    harmonic = copies[0]

    # Fixed macro figures of the limits
    limits = read_text(arguments.limits)
    fixed = {}
    for name in (SRAM, "blff_pll"):
        match = re.search(rf"^macro_mw\.{name}\s*=\s*([0-9.]+)", limits, re.M)
        if not match:
            fail(f"{arguments.limits}: no macro_mw for {name}")
        fixed[name] = float(match.group(1)) * 1e-3

    # Top by unit
    print("power breakdown: reading the routed netlist of the top")
    netlist = Netlist(arguments.netlist, read_liberty(arguments.lib))
    label = top_units(top, netlist)
    units = {}
    unit_clock = {}
    for name, unit in label.items():
        units[unit] = units.get(unit, 0.0) + top.power[name][3]
        if top.kinds[name] in ("gate", "tree"):
            unit_clock[unit] = unit_clock.get(unit, 0.0) + top.power[name][3]
        unit_clock[unit] = unit_clock.get(unit, 0.0) + top.clock_pin.get(name, 0.0)
    own = top.total() - sum(top.power[name][3] for name, kind in top.kinds.items() if kind == "macro")
    check_sum("top units against the top's own cells", units, own)
    spare_leaves = sum(top.power[name][3] for name, cell in top.cells.items() if cell["spare_leaf"] == "1")

    # Macros of the top
    macros = {}
    for name, kind in top.kinds.items():
        if kind == "macro":
            macros[name] = (top.cells[name]["master"], top.power[name][3])
    partitions = {f"u_harm{index}": copy.total() for index, copy in enumerate(copies)}

    # Clock gates and SRAM ports from the RTL run, gated clock rates from the netlist runs
    gates, srams = parse_probe(arguments.probe)
    netlist_gates = {}
    for prefix, level in [("", top)] + [(f"u_harm{index}.", copy) for index, copy in enumerate(copies)]:
        for row in level.gates:
            name = prefix + row["instance"].replace(".u_cell", "")
            clock = float(row["clock_per_s"])
            netlist_gates[name] = float(row["gated_per_s"]) / clock if clock else 0.0
    if set(gates) != set(netlist_gates):
        fail(f"clock gates differ between the RTL run and the netlists: {sorted(set(gates) ^ set(netlist_gates))}")
    for name, (cycles, open_cycles) in gates.items():
        if abs(open_cycles / cycles - netlist_gates[name]) > GATE_TOLERANCE:
            fail(f"clock gate {name}: open {open_cycles / cycles:.4f} of cycles in the RTL run, "
                 f"{netlist_gates[name]:.4f} on the netlist")
    print(f"check clock gates: {len(gates)} gates open within {GATE_TOLERANCE * 100:.0f}% of the RTL run's "
          "fraction on the netlists")

    # Sign-off figures
    def signoff(path):
        if not path:
            return None
        report = json.loads(read_text(path))
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            fail(f"{path}: no power_mw figure")
        return {"verdict": report.get("verdict"), **{key: value for key, value in figures.items() if "power" in key}}

    signoff_harmonic = signoff(arguments.signoff_harmonic)
    signoff_top = signoff(arguments.signoff_top)

    # Totals as sign-off counts them: the SRAMs' fixed figure on top of their Liberty, the partition's own run
    srams_liberty = sum(power for master, power in macros.values() if master == SRAM)
    sram_count = sum(1 for master, _power in macros.values() if master == SRAM)
    pll_liberty = sum(power for master, power in macros.values() if master == "blff_pll")
    partition_nets = sum(power for master, power in macros.values() if master == "blff_harmonic")
    top_total = (own + partition_nets + srams_liberty + pll_liberty + sram_count * fixed[SRAM] + fixed["blff_pll"]
                 + sum(partitions.values()))
    top_total_signoff_way = top_total - partition_nets - sum(partitions.values()) + 4 * harmonic.total()

    # Split the rise of release 1.2
    harmonic_split = harmonic.spare_split()
    top_split = top.spare_split()
    rise_harmonic = (arguments.rise_harmonic[1] - arguments.rise_harmonic[0]) * 1e-3
    rise_top = (arguments.rise_top[1] - arguments.rise_top[0]) * 1e-3

    # Write the tables
    os.makedirs(arguments.out, exist_ok=True)
    text = ["Power breakdown tables", "======================", "",
            "Generated by scripts/power_breakdown.py from the reports in this folder.", ""]
    text.append(table("Partition by group, u_harm0 (mW, %)", ["group", "power", "share"],
                      group_rows(harmonic.breakdown(), harmonic.total())))
    text.append(table("Partition copies (mW)", ["copy", "total", "clock network", "registers", "combinational",
                                                 "pins annotated"],
                      [[f"u_harm{index}", milliwatts(copy.total()),
                        milliwatts(sum(copy.breakdown().get(key, 0.0) for key in ("tree", "gate", "clock_pins"))),
                        milliwatts(copy.breakdown().get("register", 0.0)),
                        milliwatts(copy.breakdown().get("logic", 0.0)), f"{share * 100:.2f}%"]
                       for index, (copy, share) in enumerate(zip(copies, copy_shares))]))
    text.append(table("Top by group, its own cells and its macros by their Liberty (mW, %)", ["group", "power", "share"],
                      group_rows(top.breakdown(), top.total())))
    macro_rows = [[name, master, milliwatts(power)] for name, (master, power) in sorted(macros.items())]
    text.append(table("Top's macros by their Liberty at tt_025C_1v80 (mW)", ["instance", "master", "power"],
                      macro_rows))
    order = TOP_UNITS + ["tree", "spares", "repeaters", "rest", "physical"]
    unit_rows = [[UNIT_TITLES.get(unit, unit), milliwatts(units.get(unit, 0.0)),
                  milliwatts(unit_clock.get(unit, 0.0))] for unit in order]
    unit_rows.append(["of the tree, leaves that feed spare flops alone", milliwatts(spare_leaves), milliwatts(spare_leaves)])
    unit_rows.append(["top's own cells", milliwatts(own), ""])
    text.append(table("Top's own cells by unit (mW)", ["unit", "power", "of which clock gates, tree and flop clock pins"],
                      unit_rows))
    whole = [["top's own cells", milliwatts(own), "tool"],
             ["top's nets driven by the partitions", milliwatts(partition_nets), "tool"],
             ["SRAMs by their Liberty (5)", milliwatts(srams_liberty), "tool, typical-only model: estimate"],
             ["SRAMs at the fixed figure (5 x %.1f mW)" % (fixed[SRAM] * 1e3), milliwatts(sram_count * fixed[SRAM]),
              "limits: estimate"],
             ["PLL by its Liberty", milliwatts(pll_liberty), "tool"],
             ["PLL at the fixed figure", milliwatts(fixed["blff_pll"]), "limits: estimate"]]
    whole += [[f"{name}, its own run", milliwatts(value), "tool"] for name, value in partitions.items()]
    whole.append(["total, each partition copy with its own activity", milliwatts(top_total), "estimate"])
    whole.append(["total as sign-off counts it, four times u_harm0 and no partition nets",
                  milliwatts(top_total_signoff_way), "estimate"])
    text.append(table("Whole top (mW)", ["part", "power", "source"], whole))
    gate_rows = [[name, str(cycles), str(open_cycles), f"{open_cycles / cycles * 100:.2f}",
                  f"{netlist_gates[name] * 100:.2f}"] for name, (cycles, open_cycles) in sorted(gates.items())]
    text.append(table("Clock gates open on the workload", ["gate", "clock cycles", "open cycles", "open % (RTL)",
                                                            "open % (netlist)"], gate_rows))
    sram_rows = [[name, str(values[0]), f"{values[1] / values[0]:.5f}", f"{values[2] / values[0]:.5f}",
                  f"{values[3] / values[0]:.5f}"] for name, values in sorted(srams.items())]
    text.append(table("SRAM accesses per clk_core cycle", ["SRAM", "cycles", "port 0 reads", "port 0 writes",
                                                           "port 1 reads"], sram_rows))
    rise_rows = []
    for title, split, rise, copies_count in (("partition", harmonic_split, rise_harmonic, 1),
                                             ("top's own cells", top_split, rise_top - 4 * rise_harmonic, 1)):
        rest = rise - split["clock_pins"] - split["leaf_power"]
        rise_rows.append([title, milliwatts(rise), f"{split['flops']} flops: {milliwatts(split['clock_pins'])}",
                          f"{split['leaves']} leaves: {milliwatts(split['leaf_power'])}", milliwatts(rest),
                          milliwatts(split["pin_load"]), milliwatts(split["other"])])
    rise_rows.append(["four partitions", milliwatts(4 * rise_harmonic),
                      milliwatts(4 * harmonic_split["clock_pins"]), milliwatts(4 * harmonic_split["leaf_power"]),
                      milliwatts(4 * (rise_harmonic - harmonic_split["clock_pins"] - harmonic_split["leaf_power"])),
                      milliwatts(4 * harmonic_split["pin_load"]), milliwatts(4 * harmonic_split["other"])])
    text.append(table("Rise from release 1.0.1 to 1.2 (mW)",
                      ["level", "rise", "spare flop clock pins", "leaves feeding only spare flops", "rest",
                       "spare clock pin load on shared leaves (in the rest)", "spare cells' other power (in the rest)"],
                      rise_rows))
    compare = []
    if signoff_harmonic:
        compare.append(["partition", milliwatts(harmonic.total()), f"{signoff_harmonic['power_mw']:.3f}",
                        f"{(harmonic.total() * 1e3 / signoff_harmonic['power_mw'] - 1) * 100:+.2f}%"])
    else:
        compare.append(["partition", milliwatts(harmonic.total()), "no sign-off report given", ""])
    if signoff_top:
        compare.append(["top", milliwatts(top_total_signoff_way), f"{signoff_top['power_mw']:.3f}",
                        f"{(top_total_signoff_way * 1e3 / signoff_top['power_mw'] - 1) * 100:+.2f}%"])
        compare.append(["top's own cells", milliwatts(own),
                        f"{signoff_top['power_mw'] - signoff_top['macro_power_mw']:.3f}",
                        f"{(own * 1e3 / (signoff_top['power_mw'] - signoff_top['macro_power_mw']) - 1) * 100:+.2f}%"])
    else:
        compare.append(["top", milliwatts(top_total_signoff_way), "no sign-off report given", ""])
    text.append(table("Against sign-off's power figure (mW)", ["level", "this breakdown", "sign-off", "difference"],
                      compare))
    with open(f"{arguments.out}/top_units.tsv", "w") as file:
        file.write("instance\tmaster\tunit\ttotal_w\tclock_pin_w\n")
        for name, unit in sorted(label.items()):
            file.write(f"{name}\t{top.cells[name]['master']}\t{unit}\t{top.power[name][3]:.6e}\t"
                       f"{top.clock_pin.get(name, 0.0):.6e}\n")
    with open(f"{arguments.out}/breakdown.rst", "w") as file:
        file.write("\n".join(text))
    figures = {
        "partition": {"total_mw": harmonic.total() * 1e3, "groups_mw": {k: v * 1e3 for k, v in harmonic.breakdown().items()},
                      "copies_mw": {f"u_harm{i}": c.total() * 1e3 for i, c in enumerate(copies)},
                      "spares": {k: (v * 1e3 if isinstance(v, float) else v) for k, v in harmonic_split.items()}},
        "top": {"own_mw": own * 1e3, "groups_mw": {k: v * 1e3 for k, v in top.breakdown().items()},
                "units_mw": {k: v * 1e3 for k, v in units.items()}, "spare_leaves_mw": spare_leaves * 1e3,
                "total_mw": top_total * 1e3, "partition_nets_mw": partition_nets * 1e3, "total_signoff_way_mw": top_total_signoff_way * 1e3,
                "spares": {k: (v * 1e3 if isinstance(v, float) else v) for k, v in top_split.items()}},
        "activity_share": {"top": top_share, **{f"u_harm{i}": s for i, s in enumerate(copy_shares)}},
        "signoff": {"partition": signoff_harmonic, "top": signoff_top},
    }
    with open(f"{arguments.out}/breakdown.json", "w") as file:
        json.dump(figures, file, indent=1)
    print(f"power breakdown: partition {milliwatts(harmonic.total())} mW, top's own cells {milliwatts(own)} mW, "
          f"top {milliwatts(top_total)} mW; tables in {arguments.out}/breakdown.rst")
    print("power breakdown: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"power breakdown: {error}")
        print("power breakdown: FAIL")
        sys.exit(1)
