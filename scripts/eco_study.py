#!/usr/bin/env python3
# Spare cell study of the trigger edge change
import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Netlist, read_liberty  # noqa: E402

# Registers of release 1.3 that the change reads or writes, by their netlist names
CYCLE_START = "adc_cycle_start_q"
VALID = "adc_valid_q"
LOADING = "u_seq.loading"
RETURN_VALID = "u_station_gain2.request_valid"
READ_REGISTER = "u_regs.core_rdata[18]"
ADDRESS = [f"u_regs.hold_addr[{bit}]" for bit in range(12)]
SEQ_STATUS = 0xA05
RESET_SYNC = "u_core_reset_sync"
CORE_CLOCK_MUX = "u_core_clock_mux"
MICRONS = 1000.0


# Truth tables
# A net's function over a list of variables is an integer whose bit j is the
# net's value when variable k takes bit k of j.

def compile_function(text):
    expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
    expression = re.sub(r"\b1\b", "ONE", expression)
    expression = re.sub(r"\b0\b", "ZERO", expression)
    pins = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"ONE", "ZERO"})
    return pins, compile(expression, text, "eval")


def variable_tables(count):
    size = 1 << count
    mask = (1 << size) - 1
    tables = []
    for index in range(count):
        block = 1 << index
        pattern = ((1 << block) - 1) << block
        length = 2 * block
        while length < size:
            pattern |= pattern << length
            length *= 2
        tables.append(pattern & mask)
    return tables, mask


def table_of(function, count):
    """Truth table of a Python function of a tuple of bits."""
    value = 0
    for row in range(1 << count):
        bits = tuple((row >> index) & 1 for index in range(count))
        if function(bits):
            value |= 1 << row
    return value


class Logic:
    def __init__(self, netlist):
        self.netlist = netlist
        self.compiled = {}

    def gate(self, net):
        """Cell and pin map of the combinational cell driving a net, or None at a boundary."""
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return None
        instance = self.netlist.instances[driver[0]]
        if instance.cell == "assign":
            return instance, ["A"], None
        cell = self.netlist.cells[instance.cell]
        if cell.kind != "logic":
            return None
        text = cell.functions[driver[1]]
        if text not in self.compiled:
            self.compiled[text] = compile_function(text)
        pins, code = self.compiled[text]
        return instance, pins, code

    def fanin(self, net):
        gate = self.gate(net)
        if gate is None:
            return None
        instance, pins, _code = gate
        return [instance.connections[pin][0] for pin in pins]

    def support(self, net, limit=40):
        stack = [net]
        seen = set()
        variables = set()
        while stack:
            current = stack.pop()
            if current in seen or current.startswith("const"):
                continue
            seen.add(current)
            inputs = self.fanin(current)
            if inputs is None:
                variables.add(current)
                if len(variables) > limit:
                    return None
            else:
                stack.extend(inputs)
        return variables

    def table(self, net, variables, fixed=None):
        tables, mask = variable_tables(len(variables))
        values = dict(zip(variables, tables))
        values.update(fixed or {})
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current.startswith("const"):
                values[current] = mask if current == "const1" else 0
                stack.pop()
                continue
            gate = self.gate(current)
            if gate is None:
                raise CheckError(f"net {current} lies outside the variables {variables}")
            instance, pins, code = gate
            inputs = [instance.connections[pin][0] for pin in pins]
            missing = [name for name in inputs if name not in values and not name.startswith("const")]
            if missing:
                stack.extend(missing)
                continue
            environment = {pin: values[name] if name in values else (mask if name == "const1" else 0)
                           for pin, name in zip(pins, inputs)}
            environment["ONE"] = mask
            environment["ZERO"] = 0
            values[current] = eval(code, {}, environment) & mask
            stack.pop()
        return values[net], mask


# Netlist helpers

def register_output(netlist, name):
    """Output net of a register given by its RTL name."""
    for instance in netlist.instances.values():
        if instance.cell == "assign" or netlist.cells[instance.cell].kind != "flop":
            continue
        if re.sub(r"\$.*$", "", instance.name) == name:
            return instance.connections["Q"][0], instance
    raise CheckError(f"no register {name} in {netlist.path}")


def repeater_copies(netlist, logic, root):
    """Nets that carry the root's value or its complement through single-input cells."""
    copies = {root: 0}
    queue = [root]
    while queue:
        net = queue.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                continue
            instance = netlist.instances[name]
            cell = netlist.cells.get(instance.cell)
            if instance.cell != "assign" and (cell is None or cell.kind != "logic"):
                continue
            outputs = [bits[0] for pin_name, bits in instance.connections.items()
                       if netlist.pin_direction(instance, pin_name) == "output"]
            inputs = [pin_name for pin_name in instance.connections
                      if netlist.pin_direction(instance, pin_name) == "input"]
            if len(inputs) != 1 or len(outputs) != 1:
                continue
            table, _mask = logic.table(outputs[0], [net])
            if table not in (1, 2):
                continue
            if outputs[0] not in copies:
                copies[outputs[0]] = copies[net] ^ (1 if table == 1 else 0)
                queue.append(outputs[0])
    return copies


def root_behind_repeaters(netlist, logic, net):
    inverted = 0
    for _ in range(64):
        inputs = logic.fanin(net)
        if inputs is None or len(inputs) != 1:
            return net, inverted
        table, _mask = logic.table(net, [inputs[0]])
        inverted ^= 1 if table == 1 else 0
        net = inputs[0]
    raise CheckError(f"repeater chain behind {net} does not end")


def clock_root(netlist, logic, net):
    """Cell with several inputs that starts a clock net, through buffers and clock gates."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return driver[1] if driver else net
        instance = netlist.instances[driver[0]]
        if driver[1] == "GCLK":
            net = instance.connections["CLK"][0]
            continue
        inputs = logic.fanin(net)
        if inputs is None or len(inputs) != 1:
            return instance.name
        net = inputs[0]
    raise CheckError(f"clock behind {net} does not end")


# Layout

class Layout:
    def __init__(self, path, cell_sizes):
        self.places = {}
        self.routes = {}
        self.pins = {}
        section = None
        net = None
        points = []
        with open(path) as file:
            for line in file:
                if line.startswith("COMPONENTS"):
                    section = "components"
                    continue
                if line.startswith("NETS"):
                    section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                if section == "components":
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     line)
                    if match:
                        name = match.group(1).replace("\\", "")
                        width, height = cell_sizes.get(match.group(2), (0.0, 0.0))
                        x = int(match.group(3)) / MICRONS + width / 2
                        y = int(match.group(4)) / MICRONS + height / 2
                        self.places[name] = (x, y)
                elif section == "nets":
                    start = re.match(r"\s*-\s+(\S+)", line)
                    if start:
                        net = start.group(1).replace("\\", "")
                        points = []
                        self.routes[net] = points
                    if net is not None:
                        self._segments(line, points)
                    if line.rstrip().endswith(";"):
                        net = None

    @staticmethod
    def _segments(line, points):
        previous = None
        for part in re.split(r"(NEW|ROUTED|FIXED|COVER)\s+\S+", line):
            previous = None
            for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)", part):
                if previous is None and (x == "*" or y == "*"):
                    continue
                x = previous[0] if x == "*" else int(x) / MICRONS
                y = previous[1] if y == "*" else int(y) / MICRONS
                if previous is not None:
                    points.append((previous, (x, y)))
                else:
                    points.append(((x, y), (x, y)))
                previous = (x, y)

    def distance_to_net(self, point, netlist, net, leave_out=()):
        """Shortest Manhattan distance from a point to the wires or cells of a net."""
        best = None
        for start, end in self.routes.get(net, []):
            x = min(max(point[0], min(start[0], end[0])), max(start[0], end[0]))
            y = min(max(point[1], min(start[1], end[1])), max(start[1], end[1]))
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best:
                best = distance
        ends = [netlist.driver.get(net)] + netlist.loads.get(net, [])
        for end in ends:
            if end is None or end[0] == "port" or end[0] in leave_out or end[0] not in self.places:
                continue
            x, y = self.places[end[0]]
            distance = abs(point[0] - x) + abs(point[1] - y)
            if best is None or distance < best:
                best = distance
        return best


def read_cell_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


# Mapping file

def read_mapping(path):
    operations = []
    for number, line in enumerate(open(path), 1):
        text = line.split("#", 1)[0].split()
        if not text:
            continue
        if text[0] == "net" and len(text) == 2:
            operations.append(("net", text[1]))
        elif text[0] == "connect" and len(text) == 4:
            operations.append(("connect", text[1], text[2], text[3]))
        else:
            raise CheckError(f"{path}:{number}: not an operation: {line.strip()}")
    return operations


def apply_mapping(netlist, operations, path):
    """Apply the operations to the netlist in memory and return the pins moved."""
    declared = set()
    moved = []
    known = set(netlist.driver) | set(netlist.loads)
    for operation in operations:
        if operation[0] == "net":
            name = operation[1]
            if name in known or name in declared:
                raise CheckError(f"{path}: net {name} exists already")
            declared.add(name)
            continue
        _kind, name, pin, net = operation
        if name not in netlist.instances:
            raise CheckError(f"{path}: no instance {name}")
        instance = netlist.instances[name]
        if pin not in netlist.cells[instance.cell].directions:
            raise CheckError(f"{path}: {name} ({instance.cell}) has no pin {pin}")
        if net not in known and net not in declared:
            raise CheckError(f"{path}: net {net} is neither in the netlist nor declared")
        direction = netlist.pin_direction(instance, pin)
        old = instance.connections.get(pin, [None])[0]
        if old is not None:
            if direction == "output":
                netlist.driver.pop(old, None)
            else:
                netlist.loads[old] = [end for end in netlist.loads.get(old, []) if end != (name, pin)]
        instance.connections[pin] = [net]
        if direction == "output":
            if net in netlist.driver and netlist.driver[net] != (name, pin):
                raise CheckError(f"{path}: {name} {pin} would drive {net}, which "
                                 f"{netlist.driver[net][0]} {netlist.driver[net][1]} drives")
            netlist.driver[net] = (name, pin)
        else:
            netlist.loads.setdefault(net, []).append((name, pin))
        known.add(net)
        moved.append((name, pin, old, net))
    return moved, declared


# Tables

def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n".join(lines) + "\n"


def um(value):
    return "" if value is None else f"{value:.0f}"


def place_text(layout, name):
    if name not in layout.places:
        return ""
    x, y = layout.places[name]
    return f"{x:.0f}, {y:.0f}"


def literal(name):
    return f"``{name}``"


# Study

def function_name(table, mask, names):
    for label, value in names.items():
        if table == value:
            return label
        if table == (~value & mask):
            return f"not {label}"
    return None


def trigger_copies(netlist, logic, cycle_start, valid, loading):
    """Nets computed from the cycle start, the valid flag and loading alone, and where they end."""
    variables = [cycle_start, valid, loading]
    names = {
        "cycle start": table_of(lambda b: b[0], 3),
        "trigger": table_of(lambda b: b[0] and b[1], 3),
        "start": table_of(lambda b: b[0] and b[1] and not b[2], 3),
        "start or loading": table_of(lambda b: (b[0] and b[1]) or b[2], 3),
    }
    nets = {}
    boundary = set()
    queue = [cycle_start]
    seen = {cycle_start}
    while queue:
        net = queue.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                continue
            instance = netlist.instances[name]
            if instance.cell != "assign" and netlist.cells[instance.cell].kind != "logic":
                boundary.add((name, pin, net))
                continue
            for out_pin, bits in instance.connections.items():
                if netlist.pin_direction(instance, out_pin) != "output":
                    continue
                output = bits[0]
                if output in seen:
                    continue
                seen.add(output)
                support = logic.support(output, 8)
                if support is not None and support <= set(variables):
                    queue.append(output)
                    table, mask = logic.table(output, variables)
                    nets[output] = function_name(table, mask, names) or "other"
                else:
                    boundary.add((name, pin, net))
    return nets, boundary


def select_nets(netlist, logic, return_valid):
    """Nets of the address decode that select one address, with or without return_valid."""
    variables = ADDRESS + [return_valid]
    names = {}
    for address in (0xA02, 0xA03, SEQ_STATUS, 0xA06):
        names[f"0x{address:03X}"] = table_of(lambda b, a=address: sum(b[i] << i for i in range(12)) == a, 13)
        names[f"0x{address:03X} and not return_valid"] = table_of(
            lambda b, a=address: sum(b[i] << i for i in range(12)) == a and not b[12], 13)
    found = {}
    queue = list(ADDRESS)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, _pin in netlist.loads.get(net, []):
            if name == "port":
                continue
            instance = netlist.instances[name]
            if instance.cell != "assign" and netlist.cells[instance.cell].kind != "logic":
                continue
            for out_pin, bits in instance.connections.items():
                if netlist.pin_direction(instance, out_pin) != "output" or bits[0] in seen:
                    continue
                output = bits[0]
                seen.add(output)
                support = logic.support(output, 16)
                if support is None or not support <= set(variables):
                    continue
                queue.append(output)
                table, mask = logic.table(output, variables)
                label = function_name(table, mask, names)
                if label:
                    found[output] = label
    return found


# Slack table

SLACK_COLUMNS = [
    ("func", "ss_100C_1v60", "setup"), ("func", "ss_100C_1v60", "hold"), ("func", "ff_n40C_1v95", "hold"),
    ("scan_shift", "ss_100C_1v60", "setup"), ("scan_shift", "ss_100C_1v60", "hold"),
    ("scan_shift", "ff_n40C_1v95", "hold"),
    ("scan_capture", "ss_100C_1v60", "setup"), ("scan_capture", "tt_025C_1v80", "hold"),
    ("scan_capture", "ss_100C_1v60", "hold"), ("scan_capture", "ff_n40C_1v95", "hold"),
]


def read_report(path):
    rows = []
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 12:
            raise CheckError(f"{path}: unread line {line.strip()}")
        rows.append(fields)
    if not rows:
        raise CheckError(f"{path} is empty")
    return rows


def estimate_table(folder, out):
    """Placement estimate before and after the mapping, func at both corners."""
    figures = {}
    order = []
    for corner in ("ss_100C_1v60", "ff_n40C_1v95"):
        path = os.path.join(folder, f"estimate_{corner}.tsv")
        if not os.path.exists(path):
            raise CheckError(f"no estimate {path}")
        for phase, _mode, _corner, kind, name, slew, setup, _s1, _s2, hold, _h1, _h2 in read_report(path):
            figures[(phase, corner, kind, name)] = (slew, setup, hold)
            if (kind, name) not in order:
                order.append((kind, name))
    rows = []
    worst_slew = 0.0
    for kind, name in order:
        before = figures.get(("before", "ss_100C_1v60", kind, name))
        after = figures.get(("after", "ss_100C_1v60", kind, name))
        before_fast = figures.get(("before", "ff_n40C_1v95", kind, name))
        after_fast = figures.get(("after", "ff_n40C_1v95", kind, name))
        if after is None and kind == "pin":
            continue
        if after is None or after_fast is None:
            raise CheckError(f"{name}: no estimate after the mapping")
        worst_slew = max(worst_slew, float(after[0]))

        def text(figure, index):
            return "" if figure is None else figure[index].replace("none", "no path")
        rows.append([("cut pin " if kind == "pin" else "") + literal(name), text(after, 0),
                     text(before, 1), text(after, 1), text(before, 2), text(after, 2),
                     text(before_fast, 2), text(after_fast, 2)])
    text_out = list_table("Placement estimate of func before and after the mapping: largest slew on the net's pins at "
                          "ss_100C_1v60 and worst slack through the net, in ns",
                          ["Net", "Slew after", "Setup ss before", "Setup ss after", "Hold ss before", "Hold ss after",
                           "Hold ff before", "Hold ff after"], rows)
    with open(out, "w") as file:
        file.write(f".. Written by scripts/eco_study.py estimate from the reports in {folder}\n\n{text_out}")
    print(f"estimate: {len(rows)} nets, largest slew after the mapping {worst_slew:.3f} ns, table {out}")


def slack_table(objects_file, folder, out):
    """Table of the worst slack through each net and cut pin, from the router's reports."""
    objects = [line.split() for line in open(objects_file) if line.strip()]
    figures = {}
    for mode, corner, _kind in SLACK_COLUMNS:
        path = os.path.join(folder, f"{mode}_{corner}.tsv")
        if not os.path.exists(path):
            raise CheckError(f"no slack report {path}")
        for fields in read_report(path):
            _phase, _mode, _corner, kind, name, _slew, setup, setup_start, setup_end, hold, hold_start, hold_end = fields
            figures[(mode, corner, kind, name)] = {"setup": (setup, setup_start, setup_end),
                                                   "hold": (hold, hold_start, hold_end)}
    rows = []
    ends = []
    for kind, name in objects:
        row = [("cut pin " if kind == "pin" else "") + literal(name)]
        for mode, corner, check in SLACK_COLUMNS:
            key = (mode, corner, kind, name)
            if key not in figures:
                raise CheckError(f"{name}: no figure for {mode} at {corner}")
            row.append(figures[key][check][0].replace("none", "no path"))
        rows.append(row)
        setup = figures[("func", "ss_100C_1v60", kind, name)]["setup"]
        hold = figures[("func", "ff_n40C_1v95", kind, name)]["hold"]
        ends.append([literal(name), f"{literal(setup[1])} to {literal(setup[2])}",
                     f"{literal(hold[1])} to {literal(hold[2])}" if hold[0] != "none" else "no path"])
    header = ["Net or pin"] + [f"{mode} {check} {corner.split('_')[0]}" for mode, corner, check in SLACK_COLUMNS]
    text = list_table("Worst slack in ns through each net and cut pin of the change on the routed release 1.3 top",
                      header, rows)
    text += "\n" + list_table("Worst func paths through each net and cut pin: setup at ss_100C_1v60, hold at "
                              "ff_n40C_1v95", ["Net or pin", "Setup path", "Hold path"], ends)
    with open(out, "w") as file:
        file.write(f".. Written by scripts/eco_study.py slack from the reports in {folder}\n\n{text}")
    worst = min(float(row[column]) for row in rows for column in range(1, len(row)) if row[column] != "no path")
    print(f"slack: {len(rows)} nets and pins in {len(SLACK_COLUMNS)} columns, worst {worst:.3f} ns, table {out}")


def main():
    parser = argparse.ArgumentParser(description="Spare cell study of the trigger edge change")
    commands = parser.add_subparsers(dest="command", required=True)
    slack = commands.add_parser("slack", help="table of the router's slack reports")
    slack.add_argument("--objects", required=True, help="nets and pins of the study")
    slack.add_argument("--reports", required=True, help="folder of the router's reports, MODE_CORNER.tsv")
    slack.add_argument("--out", required=True, help="table to write")
    study = commands.add_parser("study", help="nets, copies, spares, mapping and routing of the change")
    study.add_argument("--netlist", required=True, help="routed netlist of release 1.3")
    study.add_argument("--def", dest="def_file", required=True, help="routed DEF of release 1.3")
    study.add_argument("--lib", action="append", required=True, help="Liberty files, cells and macros")
    study.add_argument("--cell-lef", action="append", required=True, help="LEF files with the cell sizes")
    study.add_argument("--spares", required=True, help="record of the spare stage")
    study.add_argument("--mapping", required=True, help="mapping of the change onto spare cells")
    study.add_argument("--out", required=True, help="folder of the study")
    study.add_argument("--gcell", type=float, default=6.9,
                       help="global routing cell in um; nets in the cells that a new connection crosses count")
    estimate = commands.add_parser("estimate", help="table of the placement estimate before and after the mapping")
    estimate.add_argument("--reports", required=True, help="folder of the router's reports, estimate_CORNER.tsv")
    estimate.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()
    if args.command == "slack":
        slack_table(args.objects, args.reports, args.out)
        return
    if args.command == "estimate":
        estimate_table(args.reports, args.out)
        return

    os.makedirs(args.out, exist_ok=True)
    print("study: reading Liberty, netlist and layout")
    cells = read_liberty(args.lib)
    netlist = Netlist(args.netlist, cells)
    logic = Logic(netlist)
    layout = Layout(args.def_file, read_cell_sizes(args.cell_lef))
    print(f"study: {len(netlist.instances)} instances, {len(layout.places)} placed, {len(layout.routes)} routed nets")
    tables = []

    # boundary registers
    cycle_start, _ = register_output(netlist, CYCLE_START)
    valid, _ = register_output(netlist, VALID)
    loading, _ = register_output(netlist, LOADING)
    return_valid, _ = register_output(netlist, RETURN_VALID)
    _read_net, read_flop = register_output(netlist, READ_REGISTER)

    # loads of the cycle start
    cycle_copies = repeater_copies(netlist, logic, cycle_start)
    rows = []
    functional = []
    for net, inverted in cycle_copies.items():
        for name, pin in netlist.loads.get(net, []):
            instance = netlist.instances.get(name)
            cell = instance.cell.replace("sky130_fd_sc_hd__", "") if instance else "port"
            outputs = [bits[0] for out_pin, bits in instance.connections.items()
                       if netlist.pin_direction(instance, out_pin) == "output"] if instance else []
            if instance and instance.cell != "assign" and netlist.cells[instance.cell].kind == "flop":
                kind = "scan link, kept" if pin == "SCD" else "register"
            elif outputs and outputs[0] in cycle_copies:
                kind = "repeater"
            else:
                kind = "function, cut"
                functional.append((name, pin, net))
            rows.append([literal(net) + (" (inverted)" if inverted else ""), literal(f"{name}/{pin}"), cell, kind,
                         place_text(layout, name)])
    print(f"study: {CYCLE_START} reaches {len(functional)} functional loads through {len(cycle_copies) - 1} repeaters")
    tables.append(("cycle_start_loads", list_table(
        f"Loads of {CYCLE_START} in the routed netlist",
        ["Net", "Pin", "Cell", "Load", "Place (um)"], rows)))

    # copies of the trigger and of start
    copies, boundary = trigger_copies(netlist, logic, cycle_start, valid, loading)
    rows = []
    for net, label in sorted(copies.items(), key=lambda item: (item[1], item[0])):
        driver = netlist.driver[net][0]
        rows.append([literal(net), label, literal(driver), netlist.instances[driver].cell.replace("sky130_fd_sc_hd__", ""),
                     str(len(netlist.loads.get(net, []))), place_text(layout, driver)])
    counts = collections.Counter(copies.values())
    print("study: trigger and start copies: " + ", ".join(f"{label} {count}" for label, count in sorted(counts.items())))
    print(f"study: the trigger logic ends at {len(boundary)} pins of wider logic or registers")
    tables.append(("trigger_copies", list_table(
        f"Nets computed from {CYCLE_START}, {VALID} and {LOADING} alone (the trigger and every copy of start)",
        ["Net", "Function", "Driver", "Cell", "Loads", "Place (um)"], rows)))

    # select of SEQ_STATUS and return_valid into bit 18
    selects = select_nets(netlist, logic, return_valid)
    rows = []
    for net, label in sorted(selects.items(), key=lambda item: (item[1], item[0])):
        if "0xA05" not in label:
            continue
        driver = netlist.driver[net][0]
        loads = netlist.loads.get(net, [])
        rows.append([literal(net), label, literal(driver), place_text(layout, driver), str(len(loads))])
    print(f"study: {len(rows)} nets decode 0x{SEQ_STATUS:03X}")
    tables.append(("select_nets", list_table(
        f"Nets that decode address 0x{SEQ_STATUS:03X} (u_regs.hold_addr), with and without return_valid",
        ["Net", "Function", "Driver", "Place (um)", "Loads"], rows)))

    return_copies = repeater_copies(netlist, logic, return_valid)
    rows = []
    for net, inverted in sorted(return_copies.items()):
        driver = netlist.driver[net][0]
        rows.append([literal(net), "not return_valid" if inverted else "return_valid", literal(driver),
                     place_text(layout, driver), str(len(netlist.loads.get(net, [])))])
    tables.append(("return_valid", list_table(
        f"Copies of return_valid ({RETURN_VALID})", ["Net", "Function", "Driver", "Place (um)", "Loads"], rows)))

    # D cone of core_rdata[18]
    read_d = read_flop.connections["D"][0]
    chain = []
    net = read_d
    for _ in range(16):
        inputs = logic.fanin(net)
        driver = netlist.driver[net][0]
        chain.append((net, driver))
        if inputs is None or len(inputs) != 1:
            break
        net = inputs[0]
    old_value_net = chain[-1][0]
    support = sorted(logic.support(read_d))
    rows = []
    for net, driver in chain:
        table, _mask = logic.table(net, [old_value_net]) if net != old_value_net else (2, 3)
        rows.append([literal(net), "D of 1.3" if table == 2 else "not D of 1.3", literal(driver),
                     netlist.instances[driver].cell.replace("sky130_fd_sc_hd__", ""), place_text(layout, driver)])
    print(f"study: D of {READ_REGISTER} is {literal(read_d)}, {len(chain)} cells from {old_value_net}, "
          f"support of {len(support)} registers")
    tables.append(("read_chain", list_table(
        f"D of {READ_REGISTER} ({literal(read_flop.name)}, placed at {place_text(layout, read_flop.name)} um), "
        f"from the flop back to its last gate",
        ["Net", "Value", "Driver", "Cell", "Place (um)"], rows)))
    with open(os.path.join(args.out, "read_support.txt"), "w") as file:
        file.write("\n".join(support) + "\n")

    # core reset of the input registers and its copies
    input_reset = register_output(netlist, CYCLE_START)[1].connections["RESET_B"][0]
    reset_root, reset_inverted = root_behind_repeaters(netlist, logic, input_reset)
    reset_driver = netlist.driver[reset_root][0]
    stage, _ = register_output(netlist, f"{RESET_SYNC}.stage2")
    lock = next(net for net, driver in netlist.driver.items() if driver == ("u_pll", "locked"))
    variables = ["test_mode", "core_rst_n", lock, stage]
    if logic.support(reset_root) != set(variables) or reset_inverted or \
            logic.table(reset_root, variables)[0] != table_of(lambda b: b[1] if b[0] else b[3], 4):
        raise CheckError(f"the input registers' reset {input_reset} is not core_rst_sync_n "
                         f"(test_mode ? core_rst_n : {RESET_SYNC}.stage2)")
    reset_copies = {net for net, inverted in repeater_copies(netlist, logic, reset_root).items() if not inverted}
    print(f"study: core_rst_sync_n is {reset_root} ({reset_driver}), {len(reset_copies)} buffered copies")

    # spare groups
    groups = collections.defaultdict(list)
    for line in open(args.spares):
        fields = line.split()
        if len(fields) != 5:
            raise CheckError(f"{args.spares}: unread line {line.strip()}")
        match = re.match(r"(spare_g\d+)_", fields[0])
        if not match:
            raise CheckError(f"{args.spares}: {fields[0]} is not a spare group cell")
        groups[match.group(1)].append(fields[0])
    centers = {}
    for group, names in groups.items():
        points = [layout.places[name] for name in names if name in layout.places]
        if len(points) != len(names):
            raise CheckError(f"{group}: {len(names) - len(points)} cells missing from {args.def_file}")
        centers[group] = (sum(x for x, _y in points) / len(points), sum(y for _x, y in points) / len(points))

    # distance of the groups from the cells of each part of the change
    anchors = [
        ("input registers", [register_output(netlist, CYCLE_START)[1].name, register_output(netlist, VALID)[1].name]),
        ("trigger NAND", sorted({name for name, _pin, _net in functional})),
        ("start copies", sorted({netlist.driver[net][0] for net, label in copies.items() if label == "start"})),
        ("read chain", [driver for _net, driver in chain]),
    ]
    rows = []
    near = []
    for group, center in centers.items():
        if center[0] > 700:
            continue
        flop = netlist.instances[f"{group}_sdfrtp_1_0"]
        root = clock_root(netlist, logic, flop.connections["CLK"][0])
        distances = []
        for _label, names in anchors:
            distances.append(min(abs(center[0] - layout.places[name][0]) + abs(center[1] - layout.places[name][1])
                                 for name in names if name in layout.places))
        near.append((group, center, root, distances))
    near.sort(key=lambda item: min(item[3]))
    for group, center, root, distances in near:
        rows.append([literal(group), f"{center[0]:.0f}, {center[1]:.0f}",
                     "clk_core" if root.startswith(CORE_CLOCK_MUX) else f"not clk_core ({literal(root)})"]
                    + [um(distance) for distance in distances])
    tables.append(("groups", list_table(
        "Spare groups of the west region: clock of their flops and distance in um from their middle to the "
        "nearest cell of each part of the change",
        ["Group", "Middle (um)", "Flop clock"] + [label for label, _names in anchors], rows)))

    # the mapping
    operations = read_mapping(args.mapping)
    before = {name: {pin: bits[0] for pin, bits in instance.connections.items()}
              for name, instance in netlist.instances.items()}
    moved, declared = apply_mapping(netlist, operations, args.mapping)
    used = sorted({name for name, _pin, _old, _new in moved if name.startswith("spare_g")})
    print(f"study: mapping of {len(operations)} operations, {len(declared)} new nets, {len(moved)} pins moved, "
          f"{len(used)} spare cells")

    # spare inputs still on a tie net
    problems = []
    tied_left = {}
    for name in used:
        instance = netlist.instances[name]
        tied_left[name] = [pin for pin, bits in instance.connections.items()
                           if netlist.pin_direction(instance, pin) == "input" and re.match(r"spare_g\d+_(one|zero)$", bits[0])]

    # spare flops: clock on clk_core, reset on core_rst_sync_n, scan pins kept
    rows = []
    for name in used:
        instance = netlist.instances[name]
        if netlist.cells[instance.cell].kind != "flop":
            continue
        root = clock_root(netlist, logic, instance.connections["CLK"][0])
        reset = instance.connections["RESET_B"][0]
        for pin in ("CLK", "SCD", "SCE", "Q"):
            if instance.connections[pin][0] != before[name][pin]:
                problems.append(f"{name}/{pin} was moved, the flop must keep its clock leaf and chain place")
        if not root.startswith(CORE_CLOCK_MUX):
            problems.append(f"{name}: clock starts at {root}, not at clk_core's mux {CORE_CLOCK_MUX}")
        if reset not in reset_copies:
            problems.append(f"{name}: RESET_B on {reset}, which is no buffered copy of {reset_root}")
        rows.append([literal(name), literal(instance.connections["CLK"][0]), literal(root),
                     literal(reset) + (" (copy of core_rst_sync_n)" if reset in reset_copies else " (not core_rst_sync_n)"),
                     literal(instance.connections["Q"][0])])
    tables.append(("spare_flops", list_table(
        "Spare flops of the mapping: clock leaf and its root, reset, output (the scan link stays on Q)",
        ["Flop", "Clock leaf", "Clock root", "RESET_B", "Q"], rows)))

    # spare cells of the mapping and the inputs they leave tied
    rows = []
    for name in used:
        instance = netlist.instances[name]
        rows.append([literal(name), instance.cell.replace("sky130_fd_sc_hd__", ""), place_text(layout, name),
                     ", ".join(tied_left[name]) if tied_left[name] else "none"])
    tables.append(("spare_cells", list_table(
        "Spare cells of the mapping, their place and the inputs left on their tie net",
        ["Instance", "Cell", "Place (um)", "Inputs left tied"], rows)))

    # pin by pin, with the distance from the cell to the nearest wire or cell of the net
    rows = []
    for name, pin, old, new in moved:
        place = layout.places.get(name)
        instance = netlist.instances[name]
        direction = netlist.pin_direction(instance, pin)
        if new in declared:
            distance = None
        else:
            distance = layout.distance_to_net(place, netlist, new, leave_out={name}) if place else None
        rows.append([literal(name), pin, direction, literal(old) if old else "open", literal(new),
                     "new net" if new in declared else um(distance)])
    tables.append(("mapping", list_table(
        "The mapping pin by pin, with the distance in um from the cell to the nearest wire or pin of an existing net",
        ["Instance", "Pin", "Direction", "From net", "To net", "Distance (um)"], rows)))

    # new nets: their pins and the span of their ends
    rows = []
    for net in sorted(declared):
        ends = [end for end in [netlist.driver.get(net)] + netlist.loads.get(net, []) if end and end[0] != "port"]
        points = [layout.places[name] for name, _pin in ends if name in layout.places]
        span = (max(x for x, _ in points) - min(x for x, _ in points) + max(y for _, y in points)
                - min(y for _, y in points)) if points else None
        if netlist.driver.get(net) is None or not netlist.loads.get(net):
            problems.append(f"new net {net} has no driver or no load")
        rows.append([literal(net), " ".join(literal(f"{name}/{pin}") for name, pin in ends), um(span)])
    tables.append(("new_nets", list_table(
        "New nets, their pins and the half-perimeter of their pins' box",
        ["Net", "Pins", "Span (um)"], rows)))

    # nets whose pins change, for timing and routing
    changed = sorted({old for _name, _pin, old, _new in moved if old and not re.match(r"spare_g\d+_(one|zero)$", old)}
                     | {new for _name, _pin, _old, new in moved if new not in declared})
    ties = sorted({old for _name, _pin, old, _new in moved if old and re.match(r"spare_g\d+_(one|zero)$", old)})
    with open(os.path.join(args.out, "timing_objects.txt"), "w") as file:
        for name, pin, old, _new in moved:
            if old and not name.startswith("spare_g"):
                file.write(f"pin {name}/{pin}\n")
        for net in changed:
            file.write(f"net {net}\n")

    # neighbours along each new connection
    # Each connection is taken as an L from the spare cell to the nearest point
    # of its net's wires or pins, first along x, then along y. Nets with wires
    # in the routing cells that the L crosses count as neighbours.
    segments = []
    for name, pin, _old, new in moved:
        place = layout.places.get(name)
        if place is None:
            continue
        targets = [layout.places[end[0]] for end in [netlist.driver.get(new)] + netlist.loads.get(new, [])
                   if end and end[0] != "port" and end[0] != name and end[0] in layout.places]
        for start, end in layout.routes.get(new, []):
            targets.extend([start, end])
        if not targets:
            continue
        target = min(targets, key=lambda point: abs(point[0] - place[0]) + abs(point[1] - place[1]))
        corner = (target[0], place[1])
        segments.append((place, corner))
        segments.append((corner, target))
    cell = args.gcell

    def snap(low, high):
        return (int(low // cell) * cell, (int(high // cell) + 1) * cell)
    boxes = []
    for a, b in segments:
        low_x, high_x = snap(min(a[0], b[0]), max(a[0], b[0]))
        low_y, high_y = snap(min(a[1], b[1]), max(a[1], b[1]))
        boxes.append((low_x, low_y, high_x, high_y))
    neighbours = set()
    own = set(changed) | set(declared) | set(ties)
    for net, route in layout.routes.items():
        if net in own or not route:
            continue
        for start, end in route:
            low_x, high_x = min(start[0], end[0]), max(start[0], end[0])
            low_y, high_y = min(start[1], end[1]), max(start[1], end[1])
            if any(low_x <= box[2] and high_x >= box[0] and low_y <= box[3] and high_y >= box[1] for box in boxes):
                neighbours.add(net)
                break
    length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in segments)
    own_count = len(changed) + len(declared) + len(ties)
    bound = own_count + len(neighbours)
    with open(os.path.join(args.out, "reroute.txt"), "w") as file:
        file.write(f"changed_nets {len(changed)}\nnew_nets {len(declared)}\ntie_nets {len(ties)}\n"
                   f"new_wire_um {length:.0f}\ngcell_um {cell:.1f}\nneighbours {len(neighbours)}\n"
                   f"nets_rerouted_bound {bound}\n")
    with open(os.path.join(args.out, "neighbours.txt"), "w") as file:
        file.write("\n".join(sorted(neighbours)) + "\n")
    print(f"study: {len(changed)} existing nets change pins, {len(declared)} new nets, {len(ties)} tie nets lose pins; "
          f"about {length:.0f} um of new wire, {len(neighbours)} other nets in its {cell} um routing cells; "
          f"bound on nets rerouted {bound}")
    tables.append(("reroute", list_table(
        "Nets that the route of the change can touch",
        ["Nets", "Count"],
        [["existing nets whose pins move", str(len(changed))], ["new nets", str(len(declared))],
         ["tie nets that lose pins", str(len(ties))],
         [f"other nets with wires in the {cell} um routing cells of the new connections ({length:.0f} um)",
          str(len(neighbours))],
         ["bound on nets rerouted", str(bound)]])))

    # write the tables
    with open(os.path.join(args.out, "tables.rst"), "w") as file:
        file.write(f".. Written by scripts/eco_study.py from {args.netlist}, {args.def_file} and {args.mapping}\n\n")
        for label, text in tables:
            file.write(f".. table {label}\n\n{text}\n")
    print(f"study: tables written to {os.path.join(args.out, 'tables.rst')}")

    if problems:
        for problem in problems:
            print(f"FAIL {problem}")
        print("study: FAIL")
        sys.exit(1)
    print("study: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        print("study: FAIL")
        sys.exit(1)
