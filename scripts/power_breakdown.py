#!/usr/bin/env python3
# Power breakdown of both levels on the workload
import argparse
import fnmatch
import hashlib
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Netlist, read_liberty  # noqa: E402

FORMAT = 2
SUPPLY_V = 1.8
SUM_TOLERANCE = 0.001
SRAM_TOLERANCE = 0.01
GROUP_TOLERANCE = 0.002
GATE_TOLERANCE = 0.01
CLOCKLESS_TOLERANCE = 0.01
MIN_ANNOTATED = 0.95
PERIOD_TOLERANCE = 0.01
MODE_PERIODS_NS = {"func": 13.333, "func_fast": 10.0}
before_label = "release 1.5"
TOP_UNITS = ["u_seq", "u_accum", "u_summer", "u_regs", "u_station_freq", "u_station_gain0",
             "u_station_gain1", "u_station_gain2", "u_station_gain3"]
OTHER_UNITS = ["sram_gates", "tree", "spare_clock", "spares", "repeaters", "rest", "physical"]
UNIT_TITLES = {
    "u_seq": "sequencer (u_seq)",
    "u_accum": "accumulator (u_accum)",
    "u_summer": "summer (u_summer)",
    "u_regs": "register port (u_regs)",
    "sram_gates": "SRAM clock gates (u_sram_*)",
    "tree": "clock trunk and tree",
    "spare_clock": "spare clock network (tied gates and the tree cells that feed spare flops alone)",
    "spares": "spare cells (spare_g*), spare flops' clock pins included",
    "repeaters": "bus repeaters (broadcast_buffer*, east_feed_repeater*)",
    "rest": "rest of the top (input and output stages, resets, clock mux, ties)",
    "physical": "taps, decaps, fill and diodes",
}
NUMBER = r"([-+0-9.eE]+)"
REPORT_ROW = re.compile(rf"^\s*{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+(\S+)\s*$")
GROUP_ROW = re.compile(rf"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}")
SRAM_PORT_GATES = {"clk0": "u_port0_gate", "clk1": "u_port1_gate"}
GROUPS = ["tree", "gate", "clock_pins", "register", "logic", "spare_clock", "macro"]
GROUP_TITLES = [("tree", "clock buffers, inverters and muxes"), ("gate", "clock gates"),
                ("clock_pins", "flop clock pins"), ("register", "registers, clock pins aside"),
                ("logic", "combinational logic and physical cells"),
                ("spare_clock", "spare clock network: tied gates, tree cells and clock pins of the spare flops")]
CELL_COLUMNS = ["instance", "master", "clock_network", "register", "spare_leaf", "spare_flop"]
GATE_COLUMNS = ["instance", "clock_per_s", "gated_per_s", "gate_tie"]


def fail(message):
    raise CheckError(message)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"missing input {path}: {error}")


def read_tsv(path, columns):
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"empty table {path}")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"unparsed line in {path}: {line}")
        rows.append(dict(zip(header, fields)))
    return rows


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
        self.cells = {row["instance"]: row for row in read_tsv(f"{folder}/cells.tsv", CELL_COLUMNS)}
        self.gates = read_tsv(f"{folder}/clock_gates.tsv", GATE_COLUMNS)
        self.spare_pins = read_tsv(f"{folder}/spare_clock_pins.tsv", ["pin", "capacitance_pf", "transitions_per_s"])
        self.macro_pins = read_tsv(f"{folder}/macro_clock_pins.tsv", ["pin", "master", "transitions_per_s", "origin"])
        self.origins = {}
        for line in read_text(f"{folder}/annotation_counts.txt").splitlines():
            fields = line.split()
            if len(fields) != 3:
                fail(f"unparsed line in {folder}/annotation_counts.txt: {line}")
            self.origins.setdefault(fields[0], {})[fields[1]] = int(fields[2])
        missing = set(self.power) ^ set(self.cells)
        if missing:
            fail(f"{folder}: {len(missing)} instances in one list only, such as {sorted(missing)[0]}")
        self.classify()

    def kind(self, name):
        cell = self.cells[name]
        master = cell["master"]
        if not master.startswith("sky130_fd_sc_hd__"):
            return "macro"
        if cell["spare_leaf"] == "1":
            return "spare_clock"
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
        self.spare_flops = {name for name in self.clock_pin if self.cells[name]["spare_flop"] == "1"}

    def total(self):
        return self.groups["Total"][3]

    def breakdown(self):
        rows = {group: 0.0 for group in GROUPS}
        for name, kind in self.kinds.items():
            rows[kind] += self.power[name][3]
        spare_pins = sum(self.clock_pin[name] for name in self.spare_flops)
        rows["clock_pins"] = sum(self.clock_pin.values()) - spare_pins
        if rows["clock_pins"] + spare_pins > rows["register"]:
            fail(f"{self.folder}: flop clock pins draw more than the flops")
        rows["register"] -= rows["clock_pins"] + spare_pins
        rows["spare_clock"] += spare_pins
        for name in self.leave_out:
            rows.pop(name, None)
        return rows

    def counts(self):
        counts = {group: 0 for group in GROUPS}
        for kind in self.kinds.values():
            counts[kind] += 1
        counts["clock_pins"] = len(self.clock_pin) - len(self.spare_flops)
        counts["spare_flops"] = len(self.spare_flops)
        return counts

    def tool_group(self, name):
        kind = self.kinds[name]
        cell = self.cells[name]
        if kind == "macro":
            return "Macro"
        if cell["clock_network"] == "1":
            return "Clock"
        if kind in ("register", "spare_clock") and (cell["register"] == "1" or "dlclkp" in cell["master"]):
            return "Sequential"
        return "Combinational"

    def check(self, label):
        check_sum(f"{label} instances against the report's total",
                  {name: values[3] for name, values in self.power.items()}, self.total())
        sums = {"Clock": 0.0, "Sequential": 0.0, "Combinational": 0.0, "Macro": 0.0}
        for name in self.kinds:
            sums[self.tool_group(name)] += self.power[name][3]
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
        pins = sum(self.clock_pin[name] for name in self.spare_flops)
        leaves = [name for name, kind in self.kinds.items() if kind == "spare_clock"]
        gates = [name for name in leaves if "dlclkp" in self.cells[name]["master"]]
        leaf_power = sum(self.power[name][3] for name in leaves)
        load = sum(0.5 * float(row["capacitance_pf"]) * 1e-12 * SUPPLY_V ** 2 * float(row["transitions_per_s"])
                   for row in self.spare_pins)
        cells = [name for name in self.power if name.startswith("spare_g")]
        other = sum(self.power[name][3] for name in cells) - pins
        unnamed = len([name for name in self.spare_flops if not name.startswith("spare_g")])
        return {"flops": len(self.spare_flops), "clock_pins": pins, "leaves": len(leaves), "gates": len(gates),
                "leaf_power": leaf_power, "pin_load": load, "other": other, "cells": len(cells),
                "flops_not_named_spare": unnamed}


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def group_rows(rows, total):
    titles = GROUP_TITLES + [("macro", "macros, by their Liberty")]
    out = [[text, milliwatts(rows[key]), f"{rows[key] / total * 100:.1f}"] for key, text in titles if key in rows]
    clock = sum(rows.get(key, 0.0) for key in ("tree", "gate", "clock_pins", "spare_clock"))
    out.append(["clock network (the first three and the spare clock network)", milliwatts(clock),
                f"{clock / total * 100:.1f}"])
    out.append(["total", milliwatts(total), "100.0"])
    return out


def sha256(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"missing input {path}: {error}")
    return digest.hexdigest()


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
        elif kind == "spare_clock":
            label[name] = "spare_clock"
        elif name.startswith("spare_g"):
            label[name] = "spares"
        elif unit.startswith("u_sram_") and not generated:
            label[name] = "sram_gates"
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
                    if other in label and label[other] not in ("physical", "tree", "spares", "spare_clock",
                                                                "sram_gates"):
                        votes[label[other]] = votes.get(label[other], 0) + 1
                if votes:
                    label[name] = max(sorted(votes), key=votes.get)
                    open_cells.remove(name)
                    changed = True
    for name in open_cells:
        label[name] = "rest"
    return label


def core_period_of_saif(path):
    # Take the period from the high time and the toggle count of the forwarded core clock
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    scale = None
    try:
        with open(path) as file:
            for line in file:
                match = re.match(r"^\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)", line)
                if match:
                    scale = int(match.group(1)) * units[match.group(2)]
                match = re.match(r"^\s*\(clk_out_west \(T0 \d+\) \(T1 (\d+)\) .*\(TC (\d+)\)\)", line)
                if match:
                    if scale is None:
                        fail(f"{path}: no TIMESCALE before the first net")
                    high, toggles = int(match.group(1)), int(match.group(2))
                    if toggles < 2:
                        fail(f"{path}: clk_out_west toggles {toggles} times")
                    return 4.0 * high * scale / toggles
    except OSError as error:
        fail(f"missing input {path}: {error}")
    fail(f"{path}: no net clk_out_west")


def parse_probe(path):
    gates = {}
    srams = {}
    text = read_text(path)
    if not re.search(r"^BENCH PASS", text, re.M):
        fail(f"{path}: the workload did not pass")
    for line in text.splitlines():
        fields = line.split()
        if line.startswith("POWER gate "):
            if len(fields) != 5:
                fail(f"unparsed line in {path}: {line}")
            gates[fields[2].replace("blff_tb.dut.", "").replace(".u_power_probe", "")] = (int(fields[3]), int(fields[4]))
        elif line.startswith("POWER sram "):
            if len(fields) != 7:
                fail(f"unparsed line in {path}: {line}")
            srams[fields[2].replace("blff_tb.dut.", "").replace(".u_power_probe", "")] = [int(value) for value in fields[3:7]]
        elif line.startswith("POWER "):
            fail(f"unparsed line in {path}: {line}")
    if not gates or not srams:
        fail(f"{path}: no probe counts")
    return gates, srams


def sram_liberty(paths, master):
    # Find the macro's clock pins' energy per edge and its leakage in its Liberty
    for path in paths:
        text = read_text(path)
        match = re.search(rf"\bcell\s*\(\s*\"?{master}\"?\s*\)\s*\{{", text)
        if not match:
            continue
        units = {"capacitive_load_unit": r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)",
                 "voltage_unit": r"voltage_unit\s*:\s*\"1V\"", "leakage_power_unit": r"leakage_power_unit\s*:\s*\"1mW\""}
        for unit, pattern in units.items():
            if not re.search(pattern, text[:match.start()]):
                fail(f"{path}: {unit} is not the one this script reads (pF, 1V, 1mW)")
        depth = 0
        for end in range(match.end() - 1, len(text)):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            if depth == 0:
                break
        cell = text[match.end():end]
        leakage = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", cell)
        if not leakage:
            fail(f"{path}: {master} has no cell_leakage_power")
        energy = {}
        for pin in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", cell):
            depth = 0
            for stop in range(pin.end() - 1, len(cell)):
                depth += {"{": 1, "}": -1}.get(cell[stop], 0)
                if depth == 0:
                    break
            body = cell[pin.end():stop]
            if not re.search(r"\bclock\s*:\s*true", body):
                continue
            values = {float(value) for value in
                      re.findall(r"(?:rise|fall)_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"", body)}
            if len(values) != 1:
                fail(f"{path}: clock pin {pin.group(1)} of {master} has {len(values)} energies per edge "
                     f"({sorted(values)}), where this script takes one")
            energy[pin.group(1)] = values.pop() * 1e-12
        if not energy:
            fail(f"{path}: {master} has no clock pin with internal power")
        return energy, float(leakage.group(1)) * 1e-3
    fail(f"no Liberty file given holds {master}")


def read_signoff(path, level, def_path):
    if not path:
        return None
    report = json.loads(read_text(path))
    figures = report.get("figures", {})
    needed = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
    missing = [name for name in needed if name not in figures]
    if missing:
        fail(f"{path}: no figure {', '.join(missing)}")
    layouts = {key: value for key, value in report.get("inputs", {}).items()
               if os.path.basename(key) == f"{level}.def"}
    if len(layouts) != 1:
        fail(f"{path}: {len(layouts)} DEF files of {level} among its inputs, where one is needed")
    signed, digest = layouts.popitem()
    if digest != sha256(def_path):
        fail(f"{path}: sign-off read {signed} (SHA-256 {digest[:12]}), another layout than {def_path} "
             f"({sha256(def_path)[:12]})")
    print(f"check sign-off report of {level}: it read the same DEF ({digest[:12]})")
    return {"verdict": report.get("verdict"), "def_sha256": digest,
            **{key: value for key, value in figures.items() if "power" in key}}


def read_goals(paths):
    goals = {}
    for path in paths:
        try:
            configuration = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
        level = os.path.basename(path).split(".")[0]
        for goal in configuration.get("goal", []):
            if "max" in goal:
                goals[(level, goal["figure"])] = goal["max"]
    return goals


def difference(before, after):
    if before is None or after is None:
        return ["", ""]
    change = after - before
    if abs(change) < 5e-7:
        return ["0.000", "0.0%"]
    share = f"{change / before * 100:+.1f}%" if before else "new"
    return [f"{change * 1e3:+.3f}", share]


def compare_rows(items, before, after, section, before_counts=None, after_counts=None):
    rows = []
    for key, title in items:
        if key not in before or key not in after:
            fail(f"{section}: no figure {key} in {before_label if key not in before else 'this build'}'s breakdown")
        row = [title, milliwatts(before[key]), milliwatts(after[key])] + difference(before[key], after[key])
        if before_counts is not None:
            row += [str(before_counts.get(key, "")), str(after_counts.get(key, ""))]
        rows.append(row)
    return rows


def before_section(before, *keys):
    value = before
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            fail(f"the breakdown of {before_label} lacks the section {'.'.join(keys)}")
        value = value[key]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="power folder of the top")
    parser.add_argument("--harmonic", required=True, nargs=4, help="power folders of u_harm0 to u_harm3")
    parser.add_argument("--netlist", required=True, help="routed netlist of the top")
    parser.add_argument("--def-top", required=True, help="routed DEF of the top that the reports were made from")
    parser.add_argument("--def-harmonic", required=True, help="routed DEF of the partition")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files of the top's cells")
    parser.add_argument("--probe", required=True, help="log of the RTL run with the probe counters")
    parser.add_argument("--limits", required=True, help="the top's limits, for the fixed macro power")
    parser.add_argument("--sram", required=True, help="master of the top's SRAMs")
    parser.add_argument("--top-level", required=True, help="sign-off name of the top, whose goals the tables show")
    parser.add_argument("--goals", nargs="*", default=[], help="sign-off configurations whose goals the table shows")
    parser.add_argument("--signoff-harmonic", default="")
    parser.add_argument("--signoff-top", default="")
    parser.add_argument("--before", default="", help="breakdown.json to compare with, for the before-and-after tables")
    parser.add_argument("--before-label", default="release 1.5", help="what the --before figures are, for the headers")
    parser.add_argument("--mode", default="func", choices=sorted(MODE_PERIODS_NS),
                        help="timing mode of the level reports")
    parser.add_argument("--plusargs", default="", help="testbench settings of the workload runs")
    parser.add_argument("--saif", default="", help="activity of the netlist run, for its clk_core period")
    parser.add_argument("--rtl-only-gates", action="append", default=[],
                        help="name pattern of RTL clock gates that the layouts may lack (layouts older than the RTL)")
    parser.add_argument("--rise-harmonic", nargs=2, type=float)
    parser.add_argument("--rise-top", nargs=2, type=float)
    parser.add_argument("--note", default="", help="where the inputs come from, kept in breakdown.json")
    parser.add_argument("--out", required=True)
    parser.add_argument("--leave-out", action="append", default=[],
                        help="drop a group from the breakdowns, to see the sum check fail")
    arguments = parser.parse_args()
    global before_label
    before_label = arguments.before_label
    sram_master = arguments.sram

    # Check the simulated clk_core period against the mode's
    simulated_ns = core_period_of_saif(arguments.saif) if arguments.saif else None
    if simulated_ns is not None:
        expected = MODE_PERIODS_NS[arguments.mode]
        print(f"check workload clock: clk_core at {simulated_ns:.3f} ns in the run, {expected:.3f} ns in {arguments.mode}")
        if abs(simulated_ns - expected) > PERIOD_TOLERANCE * expected:
            fail(f"{arguments.saif}: clk_core ran at {simulated_ns:.3f} ns, where {arguments.mode} times it at "
                 f"{expected:.3f} ns")

    # Read the level reports
    print("power breakdown: reading the reports")
    before = json.loads(read_text(arguments.before)) if arguments.before else None
    if before is not None and before.get("format") != FORMAT:
        fail(f"{arguments.before}: format {before.get('format')}, where this script writes and reads {FORMAT}")
    top = Level(arguments.top, arguments.leave_out)
    copies = [Level(folder, arguments.leave_out) for folder in arguments.harmonic]
    top_share = top.check("top")
    copy_shares = [copy.check(f"u_harm{index}") for index, copy in enumerate(copies)]
    harmonic = copies[0]

    # Fixed macro figures of the limits
    limits = read_text(arguments.limits)
    fixed = {}
    for name in (sram_master, "blff_pll"):
        match = re.search(rf"^macro_mw\.{name}\s*=\s*([0-9.]+)", limits, re.M)
        if not match:
            fail(f"{arguments.limits}: no macro_mw for {name}")
        fixed[name] = float(match.group(1)) * 1e-3

    # Top by unit
    print("power breakdown: reading the routed netlist of the top")
    netlist = Netlist(arguments.netlist, read_liberty(arguments.lib))
    label = top_units(top, netlist)
    units = {unit: 0.0 for unit in TOP_UNITS + OTHER_UNITS}
    unit_clock = {unit: 0.0 for unit in units}
    unit_cells = {unit: 0 for unit in units}
    for name, unit in label.items():
        units[unit] += top.power[name][3]
        unit_cells[unit] += 1
        if top.kinds[name] in ("gate", "tree", "spare_clock"):
            unit_clock[unit] += top.power[name][3]
        unit_clock[unit] += top.clock_pin.get(name, 0.0)
    own = top.total() - sum(top.power[name][3] for name, kind in top.kinds.items() if kind == "macro")
    check_sum("top units against the top's own cells", units, own)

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
            name = prefix + re.sub(r"\.u_cell$", "", row["instance"])
            clock = float(row["clock_per_s"])
            netlist_gates[name] = {"open": float(row["gated_per_s"]) / clock if clock else 0.0,
                                   "tie": row["gate_tie"], "clock_per_s": clock}
    spare_gates = {name for name, gate in netlist_gates.items() if gate["tie"]}
    tied_in_rtl = spare_gates & set(gates)
    if tied_in_rtl:
        fail(f"clock gates of the RTL with GATE on a tie net: {sorted(tied_in_rtl)}")
    layout_gates = set(netlist_gates) - spare_gates
    rtl_only = {name for name in set(gates) - layout_gates
                if any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.rtl_only_gates)}
    unmatched = (set(gates) - layout_gates - rtl_only) | (layout_gates - set(gates))
    if unmatched:
        fail(f"clock gates differ between the RTL run and the netlists: {sorted(unmatched)}")
    for name in sorted(rtl_only):
        print(f"note: clock gate {name} is in the RTL alone; the layouts hold none (--rtl-only-gates)")
    for name in sorted(set(gates) - rtl_only):
        cycles, open_cycles = gates[name]
        if abs(open_cycles / cycles - netlist_gates[name]["open"]) > GATE_TOLERANCE:
            fail(f"clock gate {name}: open {open_cycles / cycles:.4f} of cycles in the RTL run, "
                 f"{netlist_gates[name]['open']:.4f} on the netlist")
    print(f"check clock gates: {len(gates) - len(rtl_only)} gates open within {GATE_TOLERANCE * 100:.0f}% "
          "of the RTL run's fraction on the netlists")
    for name in sorted(spare_gates):
        expected = {"LO": 0.0, "HI": 1.0}.get(netlist_gates[name]["tie"])
        if expected is None:
            fail(f"spare clock gate {name}: GATE on tie pin {netlist_gates[name]['tie']}, neither LO nor HI")
        if abs(netlist_gates[name]["open"] - expected) > GATE_TOLERANCE:
            fail(f"spare clock gate {name}: GATE on {netlist_gates[name]['tie']}, open "
                 f"{netlist_gates[name]['open'] * 100:.2f}% of cycles on the netlist")
    print(f"check spare clock gates: {len(spare_gates)} gates on a tie net, each open as its tie says")

    # SRAM ports from the RTL run against the SRAM macros and their gates
    sram_instances = {name.rsplit(".", 1)[0]: name for name, (master, _power) in macros.items()
                      if master == sram_master}
    if set(srams) != set(sram_instances):
        fail(f"SRAMs differ between the RTL run {sorted(srams)} and the top's layout {sorted(sram_instances)}")
    for sram, (cycles, port0_reads, port0_writes, port1_reads) in sorted(srams.items()):
        for port, accesses in (("u_port0_gate", port0_reads + port0_writes), ("u_port1_gate", port1_reads)):
            name = f"{sram}.{port}"
            if name in gates and gates[name] != (cycles, accesses):
                fail(f"clock gate {name}: open {gates[name][1]} of {gates[name][0]} cycles, where its port "
                     f"was accessed in {accesses} of {cycles}")
    sram_gate_count = len([name for name in gates if name.split(".")[0] in srams])
    print(f"check SRAM clock gates: {sram_gate_count} gates in the RTL, each open exactly in its port's access cycles")

    # SRAMs' Liberty part from their clock pins' activity
    energy, leakage = sram_liberty(arguments.lib, sram_master)
    top_clocks = [gate["clock_per_s"] for name, gate in netlist_gates.items() if not name.startswith("u_harm")]
    if not top_clocks:
        fail("the top holds no clock gate, from which the core clock's rate is taken")
    core_clock = max(top_clocks)
    sram_pins = {}
    for row in top.macro_pins:
        if row["master"] != sram_master:
            continue
        instance, pin = row["pin"].rsplit("/", 1)
        sram_pins.setdefault(instance, {})[pin] = (float(row["transitions_per_s"]), row["origin"])
    sram_figures = {}
    for sram, instance in sorted(sram_instances.items()):
        pins = sram_pins.get(instance, {})
        if set(pins) != set(energy):
            fail(f"{instance}: clock pins {sorted(pins)} in the report, {sorted(energy)} in the Liberty")
        for pin, (rate, origin) in pins.items():
            gate = netlist_gates.get(f"{sram}.{SRAM_PORT_GATES.get(pin)}")
            if gate and abs(rate / core_clock - gate["open"]) > GATE_TOLERANCE:
                fail(f"{instance}/{pin}: {rate / core_clock:.4f} pulses per cycle ({origin}), where its gate is "
                     f"open {gate['open']:.4f} of cycles")
        clock_pins = sum(energy[pin] * rate for pin, (rate, _origin) in pins.items())
        tool = macros[instance][1]
        estimate = clock_pins + leakage
        if abs(estimate - tool) > SRAM_TOLERANCE * tool:
            fail(f"{instance}: its clock pins' activity gives {estimate * 1e3:.4f} mW by the Liberty, "
                 f"the tool {tool * 1e3:.4f} mW")
        sram_figures[sram] = {"liberty_mw": tool * 1e3, "clock_pins_mw": clock_pins * 1e3, "leakage_mw": leakage * 1e3,
                              **{f"{pin}_pulses_per_cycle": rate / core_clock for pin, (rate, _origin) in pins.items()},
                              "origins": sorted({origin for _rate, origin in pins.values()})}
    print(f"check SRAMs: the Liberty's energy per clock edge times each clock pin's activity, with leakage, "
          f"gives the tool's figure within {SRAM_TOLERANCE * 100:.0f}% for {len(sram_figures)} SRAMs")

    # Sign-off figures
    signoff_harmonic = read_signoff(arguments.signoff_harmonic, "blff_harmonic", arguments.def_harmonic)
    signoff_top = read_signoff(arguments.signoff_top, "blff_top", arguments.def_top)
    goals = read_goals(arguments.goals)

    # Totals as sign-off counts them: the SRAMs' fixed figure on top of their Liberty, the partition's own run
    srams_liberty = sum(power for master, power in macros.values() if master == sram_master)
    sram_count = len(sram_instances)
    pll_liberty = sum(power for master, power in macros.values() if master == "blff_pll")
    partition_nets = sum(power for master, power in macros.values() if master == "blff_harmonic")
    top_total = (own + partition_nets + srams_liberty + pll_liberty + sram_count * fixed[sram_master]
                 + fixed["blff_pll"] + sum(partitions.values()))
    top_total_signoff_way = top_total - partition_nets - sum(partitions.values()) + 4 * harmonic.total()
    whole = {"own_mw": own, "partition_nets_mw": partition_nets, "srams_liberty_mw": srams_liberty,
             "srams_fixed_mw": sram_count * fixed[sram_master], "pll_liberty_mw": pll_liberty,
             "pll_fixed_mw": fixed["blff_pll"], "partitions_mw": sum(partitions.values()),
             "total_mw": top_total, "total_signoff_way_mw": top_total_signoff_way}

    # Split the rise of release 1.2
    harmonic_split = harmonic.spare_split()
    top_split = top.spare_split()

    # Collect the figures
    gate_figures = {}
    for name in sorted(set(gates) | set(netlist_gates)):
        kind = "spare" if name in spare_gates else "sram" if name.split(".")[0] in srams else "function"
        entry = {"kind": kind}
        if name in gates:
            entry.update(cycles=gates[name][0], open_cycles=gates[name][1], open_rtl=gates[name][1] / gates[name][0])
        if name in netlist_gates:
            entry.update(open_netlist=netlist_gates[name]["open"], tie=netlist_gates[name]["tie"])
        gate_figures[name] = entry
    figures = {
        "format": FORMAT,
        "written_by": "scripts/power_breakdown.py",
        "note": arguments.note,
        "mode": arguments.mode,
        "level": arguments.top_level,
        "sram": sram_master,
        "plusargs": arguments.plusargs,
        "core_period_ns": simulated_ns,
        "layouts": {"blff_harmonic_def_sha256": sha256(arguments.def_harmonic),
                    "blff_top_def_sha256": sha256(arguments.def_top)},
        "partition": {"total_mw": harmonic.total() * 1e3,
                      "groups_mw": {k: v * 1e3 for k, v in harmonic.breakdown().items()},
                      "group_cells": harmonic.counts(),
                      "copies_mw": {f"u_harm{i}": c.total() * 1e3 for i, c in enumerate(copies)},
                      "spares": {k: (v * 1e3 if isinstance(v, float) else v) for k, v in harmonic_split.items()}},
        "top": {"own_mw": own * 1e3, "groups_mw": {k: v * 1e3 for k, v in top.breakdown().items()},
                "group_cells": top.counts(),
                "units_mw": {k: v * 1e3 for k, v in units.items()},
                "unit_clock_mw": {k: v * 1e3 for k, v in unit_clock.items()}, "unit_cells": unit_cells,
                "whole_mw": {k: v * 1e3 for k, v in whole.items()},
                "srams": sram_figures,
                "spares": {k: (v * 1e3 if isinstance(v, float) else v) for k, v in top_split.items()}},
        "gates": gate_figures,
        "sram_ports": {name: dict(zip(["cycles", "port0_reads", "port0_writes", "port1_reads"], values))
                       for name, values in sorted(srams.items())},
        "activity_share": {"top": top_share, **{f"u_harm{i}": s for i, s in enumerate(copy_shares)}},
        "signoff": {"partition": signoff_harmonic, "top": signoff_top},
    }

    # Write the tables of this build
    os.makedirs(arguments.out, exist_ok=True)
    text = ["Power breakdown tables", "======================", "",
            "Generated by scripts/power_breakdown.py from the reports in this folder.", "",
            f"Timing mode {arguments.mode}, workload run with {arguments.plusargs or 'the testbench defaults'}"
            + (f", clk_core at {simulated_ns:.3f} ns in the run." if simulated_ns is not None else "."), ""]
    text.append(table("Partition by group, u_harm0 (mW, %)", ["group", "power", "share"],
                      group_rows(harmonic.breakdown(), harmonic.total())))
    text.append(table("Partition copies (mW)", ["copy", "total", "clock network", "registers", "combinational",
                                                 "pins annotated"],
                      [[f"u_harm{index}", milliwatts(copy.total()),
                        milliwatts(sum(copy.breakdown().get(key, 0.0)
                                       for key in ("tree", "gate", "clock_pins", "spare_clock"))),
                        milliwatts(copy.breakdown().get("register", 0.0)),
                        milliwatts(copy.breakdown().get("logic", 0.0)), f"{share * 100:.2f}%"]
                       for index, (copy, share) in enumerate(zip(copies, copy_shares))]))
    text.append(table("Top by group, its own cells and its macros by their Liberty (mW, %)", ["group", "power", "share"],
                      group_rows(top.breakdown(), top.total())))
    macro_rows = [[name, master, milliwatts(power)] for name, (master, power) in sorted(macros.items())]
    text.append(table("Top's macros by their Liberty at tt_025C_1v80 (mW)", ["instance", "master", "power"],
                      macro_rows))
    sram_rows = [[sram, f"{entry['liberty_mw']:.3f}", f"{entry['clock_pins_mw']:.3f}", f"{entry['leakage_mw']:.3f}",
                  f"{entry['clk0_pulses_per_cycle']:.5f}", f"{entry['clk1_pulses_per_cycle']:.5f}",
                  ", ".join(entry["origins"])] for sram, entry in sram_figures.items()]
    sram_rows.append(["all SRAMs", milliwatts(srams_liberty), f"{sum(e['clock_pins_mw'] for e in sram_figures.values()):.3f}",
                      f"{sum(e['leakage_mw'] for e in sram_figures.values()):.3f}", "", "", ""])
    text.append(table("SRAMs by their typical Liberty, an estimate: the SRAM has a typical-only view (mW)",
                      ["SRAM", "Liberty figure", "of it clock pins", "of it leakage", "clk0 pulses per cycle",
                       "clk1 pulses per cycle", "activity of the clock pins from"], sram_rows))
    unit_rows = [[UNIT_TITLES.get(unit, unit), milliwatts(units[unit]), milliwatts(unit_clock[unit]),
                  str(unit_cells[unit])] for unit in TOP_UNITS + OTHER_UNITS]
    unit_rows.append(["top's own cells", milliwatts(own), "", str(sum(unit_cells.values()))])
    text.append(table("Top's own cells by unit (mW)", ["unit", "power", "of which clock gates, tree and flop clock pins",
                                                       "cells"], unit_rows))
    whole_rows = [["top's own cells", milliwatts(own), "tool"],
                  ["top's nets driven by the partitions", milliwatts(partition_nets), "tool"],
                  [f"SRAMs by their Liberty ({sram_count})", milliwatts(srams_liberty),
                   "tool, typical-only model: estimate"],
                  ["SRAMs at the fixed figure (%d x %.1f mW)" % (sram_count, fixed[sram_master] * 1e3),
                   milliwatts(sram_count * fixed[sram_master]), "limits: estimate"],
                  ["PLL by its Liberty", milliwatts(pll_liberty), "tool"],
                  ["PLL at the fixed figure", milliwatts(fixed["blff_pll"]), "limits: estimate"]]
    whole_rows += [[f"{name}, its own run", milliwatts(value), "tool"] for name, value in partitions.items()]
    whole_rows.append(["total, each partition copy with its own activity", milliwatts(top_total), "estimate"])
    whole_rows.append(["total as sign-off counts it, four times u_harm0 and no partition nets",
                       milliwatts(top_total_signoff_way), "estimate"])
    text.append(table("Whole top (mW)", ["part", "power", "source"], whole_rows))

    # Clock gates with their ports' access rates and the earlier fractions
    before_gates = before_section(before, "gates") if before else {}
    gate_rows = []
    for name, entry in gate_figures.items():
        port = ""
        if entry["kind"] == "sram":
            sram, gate = name.split(".")[:2]
            counts = srams[sram]
            accesses = counts[1] + counts[2] if gate == "u_port0_gate" else counts[3]
            port = f"{accesses / counts[0]:.5f}"
        earlier = before_gates.get(name, {}).get("open_rtl")
        gate_rows.append([name, entry["kind"] + (f", GATE on {entry['tie']}" if entry.get("tie") else ""),
                          str(entry.get("cycles", "not in the RTL")), str(entry.get("open_cycles", "")),
                          f"{entry['open_rtl'] * 100:.2f}" if "open_rtl" in entry else "",
                          f"{entry['open_netlist'] * 100:.2f}" if "open_netlist" in entry else "not in the layout",
                          port, f"{earlier * 100:.2f}" if earlier is not None else "none" if before else ""])
    text.append(table("Clock gates open on the workload",
                      ["gate", "kind", "clock cycles", "open cycles", "open % (RTL)", "open % (netlist)",
                       "port accesses per cycle", f"open % in {before_label} (RTL)"], gate_rows))
    port_rows = [[name, str(values[0]), f"{values[1] / values[0]:.5f}", f"{values[2] / values[0]:.5f}",
                  f"{values[3] / values[0]:.5f}"] for name, values in sorted(srams.items())]
    text.append(table("SRAM accesses per clk_core cycle", ["SRAM", "cycles", "port 0 reads", "port 0 writes",
                                                           "port 1 reads"], port_rows))

    # Spare clock network
    spare_rows = []
    for title, split in (("partition (u_harm0)", harmonic_split), ("top's own cells", top_split)):
        spare_rows.append([title, str(split["gates"]), str(split["leaves"] - split["gates"]), str(split["flops"]),
                           milliwatts(split["leaf_power"]), milliwatts(split["clock_pins"]),
                           milliwatts(split["leaf_power"] + split["clock_pins"]), str(split["flops_not_named_spare"])])
    text.append(table("Spare clock network (mW)", ["level", "tied clock gates", "tree cells", "spare flops",
                                                   "gates and tree cells", "spare flops' clock pins", "total",
                                                   "flops below a tied gate not named as spare cells"], spare_rows))

    if arguments.rise_harmonic and arguments.rise_top:
        rise_harmonic = (arguments.rise_harmonic[1] - arguments.rise_harmonic[0]) * 1e-3
        rise_top = (arguments.rise_top[1] - arguments.rise_top[0]) * 1e-3
        rise_rows = []
        for title, split, rise in (("partition", harmonic_split, rise_harmonic),
                                   ("top's own cells", top_split, rise_top - 4 * rise_harmonic)):
            rest = rise - split["clock_pins"] - split["leaf_power"]
            rise_rows.append([title, milliwatts(rise), f"{split['flops']} flops: {milliwatts(split['clock_pins'])}",
                              f"{split['leaves']} cells: {milliwatts(split['leaf_power'])}", milliwatts(rest),
                              milliwatts(split["pin_load"]), milliwatts(split["other"])])
        rise_rows.append(["four partitions", milliwatts(4 * rise_harmonic),
                          milliwatts(4 * harmonic_split["clock_pins"]), milliwatts(4 * harmonic_split["leaf_power"]),
                          milliwatts(4 * (rise_harmonic - harmonic_split["clock_pins"] - harmonic_split["leaf_power"])),
                          milliwatts(4 * harmonic_split["pin_load"]), milliwatts(4 * harmonic_split["other"])])
        text.append(table("Rise from release 1.0.1 to 1.2 (mW)",
                          ["level", "rise", "spare flop clock pins", "spare clock network cells", "rest",
                           "spare clock pin load on shared leaves (in the rest)",
                           "spare cells' other power (in the rest)"], rise_rows))

    # Against sign-off
    compare = []
    if signoff_harmonic:
        compare.append(["partition", milliwatts(harmonic.total()), f"{signoff_harmonic['power_mw']:.3f}",
                        f"{(harmonic.total() * 1e3 / signoff_harmonic['power_mw'] - 1) * 100:+.2f}%"])
    else:
        compare.append(["partition", milliwatts(harmonic.total()), "no sign-off report given", ""])
    if signoff_top:
        own_signoff = sum(signoff_top[key] for key in ("clock_power_mw", "sequential_power_mw",
                                                       "combinational_power_mw"))
        compare.append(["top", milliwatts(top_total_signoff_way), f"{signoff_top['power_mw']:.3f}",
                        f"{(top_total_signoff_way * 1e3 / signoff_top['power_mw'] - 1) * 100:+.2f}%"])
        compare.append(["top's own cells", milliwatts(own), f"{own_signoff:.3f}",
                        f"{(own * 1e3 / own_signoff - 1) * 100:+.2f}%"])
    else:
        compare.append(["top", milliwatts(top_total_signoff_way), "no sign-off report given", ""])
    text.append(table("Against sign-off's power figure (mW)", ["level", "this breakdown", "sign-off", "difference"],
                      compare))

    # Before and after
    if before:
        text += compare_tables(before, figures, goals, arguments.top_level)

    with open(f"{arguments.out}/top_units.tsv", "w") as file:
        file.write("instance\tmaster\tunit\ttotal_w\tclock_pin_w\n")
        for name, unit in sorted(label.items()):
            file.write(f"{name}\t{top.cells[name]['master']}\t{unit}\t{top.power[name][3]:.6e}\t"
                       f"{top.clock_pin.get(name, 0.0):.6e}\n")
    with open(f"{arguments.out}/breakdown.rst", "w") as file:
        file.write("\n".join(text))
    with open(f"{arguments.out}/breakdown.json", "w") as file:
        json.dump(figures, file, indent=1)
    print(f"power breakdown: partition {milliwatts(harmonic.total())} mW, top's own cells {milliwatts(own)} mW, "
          f"SRAMs by their Liberty {milliwatts(srams_liberty)} mW (estimate), top {milliwatts(top_total)} mW; "
          f"tables in {arguments.out}/breakdown.rst")
    print("power breakdown: PASS")


def compare_tables(before, after, goals, top_level):
    heading = f"Against {before_label}"
    text = [heading, "-" * len(heading), ""]
    same = before_section(before, "layouts") == after["layouts"]
    text.append(f"Figures of {before_label}: {before.get('note') or 'no note'}. "
                + (f"These layouts are those of {before_label} (same DEF checksums)." if same else
                   f"These layouts differ from those of {before_label} (DEF checksums).") + "\n")
    mw = 1e-3

    def scaled(values):
        return {key: value * mw for key, value in values.items() if isinstance(value, (int, float))}

    for level, title in (("partition", "Partition by group, u_harm0 (mW)"), ("top", "Top's own cells by group (mW)")):
        items = [(key, text_) for key, text_ in GROUP_TITLES]
        old = scaled(before_section(before, level, "groups_mw"))
        new = scaled(after[level]["groups_mw"])
        old_counts = before_section(before, level, "group_cells")
        new_counts = after[level]["group_cells"]
        rows = compare_rows(items, old, new, title, old_counts, new_counts)
        rows[-1][-2:] = [f"{old_counts['spare_clock']} cells, {old_counts['spare_flops']} flops",
                         f"{new_counts['spare_clock']} cells, {new_counts['spare_flops']} flops"]
        old_clock = sum(old[key] for key in ("tree", "gate", "clock_pins", "spare_clock"))
        new_clock = sum(new[key] for key in ("tree", "gate", "clock_pins", "spare_clock"))
        rows.append(["clock network (the first three and the spare clock network)", milliwatts(old_clock),
                     milliwatts(new_clock)] + difference(old_clock, new_clock) + ["", ""])
        old_total = before_section(before, level, "total_mw" if level == "partition" else "own_mw") * mw
        new_total = after[level]["total_mw" if level == "partition" else "own_mw"] * mw
        rows.append(["total", milliwatts(old_total), milliwatts(new_total)] + difference(old_total, new_total)
                    + ["", ""])
        text.append(table(title, ["group", before_label, "this build", "difference", "change",
                                  f"cells in {before_label}", "cells in this build"], rows))

    items = [(unit, UNIT_TITLES.get(unit, unit)) for unit in TOP_UNITS + OTHER_UNITS]
    old = scaled(before_section(before, "top", "units_mw"))
    new = scaled(after["top"]["units_mw"])
    rows = compare_rows(items, old, new, "top by unit", before_section(before, "top", "unit_cells"),
                        after["top"]["unit_cells"])
    old_clock = scaled(before_section(before, "top", "unit_clock_mw"))
    new_clock = scaled(after["top"]["unit_clock_mw"])
    for row, (unit, _title) in zip(rows, items):
        row[5:5] = [milliwatts(old_clock[unit]), milliwatts(new_clock[unit])]
    text.append(table("Top's own cells by unit (mW)",
                      ["unit", before_label, "this build", "difference", "change",
                       f"clock part in {before_label}", "clock part in this build", f"cells in {before_label}",
                       "cells in this build"], rows))

    items = [("own_mw", "top's own cells"), ("partition_nets_mw", "top's nets driven by the partitions"),
             ("srams_liberty_mw", "SRAMs by their Liberty (estimate)"),
             ("srams_fixed_mw", "SRAMs at the fixed figure"), ("pll_liberty_mw", "PLL by its Liberty"),
             ("pll_fixed_mw", "PLL at the fixed figure"), ("partitions_mw", "partitions, each copy on its own run"),
             ("total_signoff_way_mw", "total as sign-off counts it (estimate)")]
    rows = compare_rows(items, scaled(before_section(before, "top", "whole_mw")),
                        scaled(after["top"]["whole_mw"]), "whole top")
    text.append(table("Whole top (mW)", ["part", before_label, "this build", "difference", "change"], rows))

    old_srams = before_section(before, "top", "srams")
    rows = []
    for sram, entry in after["top"]["srams"].items():
        if sram not in old_srams:
            fail(f"the breakdown of {before_label} has no SRAM {sram}")
        rows.append([sram, f"{old_srams[sram]['liberty_mw']:.3f}", f"{entry['liberty_mw']:.3f}"]
                    + difference(old_srams[sram]["liberty_mw"] * mw, entry["liberty_mw"] * mw)
                    + [f"{old_srams[sram]['clk0_pulses_per_cycle']:.5f}, {old_srams[sram]['clk1_pulses_per_cycle']:.5f}",
                       f"{entry['clk0_pulses_per_cycle']:.5f}, {entry['clk1_pulses_per_cycle']:.5f}"])
    old_all = sum(entry["liberty_mw"] for entry in old_srams.values()) * mw
    new_all = sum(entry["liberty_mw"] for entry in after["top"]["srams"].values()) * mw
    rows.append(["all SRAMs", milliwatts(old_all), milliwatts(new_all)] + difference(old_all, new_all) + ["", ""])
    text.append(table("SRAMs by their typical Liberty, an estimate (mW)",
                      ["SRAM", before_label, "this build", "difference", "change",
                       f"clk0, clk1 pulses per cycle in {before_label}", "in this build"], rows))

    # Sign-off judges the main mode alone, so a breakdown of another grade may have no report on either side
    old_signoff = before_section(before, "signoff")
    if not any(old_signoff.values()) and not any(after["signoff"].values()):
        text.append(f"Neither this breakdown nor that of {before_label} was given a sign-off report.\n")
        return text
    rows = []
    for level, key, title, goal in (("partition", "power_mw", "partition power_mw", ("blff_harmonic", "power_mw")),
                                    ("top", "own", "top's own cells (clock + sequential + combinational)",
                                     (top_level, "own_cells_power_mw")),
                                    ("top", "power_mw", "top power_mw", (top_level, "power_mw")),
                                    ("top", "macro_power_mw", "top macro_power_mw (SRAMs, PLL, partitions)", None)):
        values = []
        for report in (old_signoff.get(level), after["signoff"].get(level)):
            if not report:
                values.append(None)
            elif key == "own":
                values.append(sum(report[name] for name in ("clock_power_mw", "sequential_power_mw",
                                                             "combinational_power_mw")) * mw)
            else:
                values.append(report[key] * mw)
        if values[0] is None:
            fail(f"the breakdown of {before_label} holds no sign-off figures of the {level}")
        limit = goals.get(goal) if goal else None
        rows.append([title, milliwatts(values[0]), milliwatts(values[1]) if values[1] is not None else
                     "no sign-off report given"] + difference(*values)
                    + [f"{limit:.2f}" if limit is not None else "none"])
    text.append(table("Sign-off's power figures (mW)", ["figure", before_label, "this build", "difference",
                                                        "change", "goal (at most)"], rows))
    return text


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"power breakdown: {error}")
        print("power breakdown: FAIL")
        sys.exit(1)
