#!/usr/bin/env python3
# Partition area by unit and kind
import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Netlist, read_liberty  # noqa: E402

KINDS = ["registers", "products", "adders", "selects", "buffers", "other"]
KIND_TITLES = {
    "registers": "registers and clock gates",
    "products": "products",
    "adders": "adders and comparators",
    "selects": "selects",
    "buffers": "buffers and inverters",
    "other": "other logic",
}
PHYSICAL = ["decap", "antenna diodes", "taps", "fill"]
SHARED = "shared"
SPARES = "spares"
GLUE = "partition's own"

# A 2:1 select with decoded selects maps onto these families as well as onto the multiplexers.
SELECT_FAMILIES = {"mux2", "mux2i", "mux4", "a22o", "a22oi", "o22a", "o22ai", "a2bb2o", "a2bb2oi", "o2bb2a",
                   "o2bb2ai", "a221o", "a221oi", "o221a", "o221ai", "a222oi"}
SUM_FAMILIES = {"xor2", "xnor2", "xor3", "xnor3", "fa", "ha", "maj3"}

# Partial-product arrays
HIGH_FANOUT = 12
ARRAY_CELLS = 64
ARRAY_PARTNERS = 12
ARRAY_SUM_SHARE = 0.10

SUM_TOLERANCE = 0.1
# The router's design area is printed in whole um2.
DESIGN_AREA_TOLERANCE = 1.0

RULES = [
    "Units: a register or clock gate belongs to the first unit whose pattern matches its name, a spare "
    "cell to the spares, and any other register to the partition's own logic. A clock gate that no pattern "
    "names takes the unit that holds most of the registers it clocks.",
    "A combinational cell belongs to the unit that holds more than half of the registers and output ports "
    "that its output reaches first through combinational logic. Clock pins count: a clock gate on the way is "
    "looked through to the registers that it clocks. A cell that no unit holds more than half of goes to "
    "the shared row, and so does a cell that reaches nothing.",
    "Kinds are exclusive and taken in this order: registers and clock gates (sequential cells and "
    "integrated clock gates), buffers and inverters (cells of one input whose output is that input or its "
    "complement), products, selects, adders and comparators, other logic.",
    f"Products: a partial-product array is a group of at least {ARRAY_CELLS} cells, each combining two or "
    f"more signals that reach at least {HIGH_FANOUT} logic inputs (counted through buffers and inverters), "
    "joined by the signals they share, in which the median signal meets at least "
    f"{ARRAY_PARTNERS} others on such cells (every multiplicand bit meets every recoded row), and at least "
    f"{ARRAY_SUM_SHARE:.0%} of the cells after which are sum cells (the partial products are summed). The product "
    "is the array, the cells that drive its shared signals (the radix-4 recode, or the last gate of an "
    "operand's own sum), the cells one level before those that feed nothing but the product, and every "
    "cell after the array at least half of whose inputs come from the product, up to the registers. The "
    "final adder of a product is counted with it. A narrow product whose operand bits reach fewer "
    f"than {HIGH_FANOUT} inputs (the phase times the 4-bit harmonic number, two recoded rows) forms no "
    "array and counts as adders.",
    "Selects: cells of the multiplexer and two-term AND-OR families (" + ", ".join(sorted(SELECT_FAMILIES)) +
    "), outside products.",
    "Adders and comparators: sum and majority cells (" + ", ".join(sorted(SUM_FAMILIES)) + ") outside "
    "products, and every cell in their combinational fan-in up to a register, a port, a product or a select. "
    "A comparison against a constant that feeds no sum falls in other logic.",
    "Sizing above the smallest drive: each cell's area less that of the smallest cell of its family (the "
    "name without the drive suffix) with the same functions. It overlaps the kinds.",
]


def fail(message):
    print(f"area breakdown: {message}", file=sys.stderr)
    print("area breakdown: FAIL")
    sys.exit(1)


def family(master):
    return re.sub(r"_\d+$", "", master.split("__")[-1])


# Physical cells from the cell LEF

def read_lef(paths):
    macros = {}
    site = None
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read LEF {path}: {error}")
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2))
            kind = re.search(r"\bCLASS\s+([^;]+);", block.group(2))
            if not size or not kind:
                raise CheckError(f"{path}: macro {block.group(1)} without SIZE or CLASS")
            macros[block.group(1)] = (" ".join(kind.group(1).split()), float(size.group(1)) * float(size.group(2)))
        found = re.search(r"^SITE\s+unithd\b.*?\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S)
        if found:
            site = (float(found.group(1)), float(found.group(2)))
    return macros, site


# Components and rows of a DEF

def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS line")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$", statement, re.S)
        if not match:
            raise CheckError(f"{path}: unparsed component: {statement[:80]}")
        components[match.group(1).replace("\\", "")] = match.group(2)
    if len(components) != int(section.group(1)):
        raise CheckError(f"{path}: {len(components)} components read, the section declares {section.group(1)}")
    rows = []
    for row in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        rows.append((row.group(1), int(row.group(2)), int(row.group(3)), int(row.group(4)), int(row.group(6))))
    return components, rows, int(units.group(1))


def core_area(rows, dbu, site):
    if not rows:
        raise CheckError("the floorplan has no rows")
    if site is None:
        raise CheckError("no site unithd in the LEF files given")
    area = 0.0
    for name, _x, _y, count, step in rows:
        if name != "unithd":
            raise CheckError(f"row of site {name}, not unithd")
        if abs(step / dbu - site[0]) > 1e-6:
            raise CheckError(f"row step {step / dbu} um differs from the site width {site[0]} um")
        area += count * site[0] * site[1]
    return area


def read_design_area(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = [float(match.group(1)) for match in
             (re.match(r"^Design area ([\d.]+) um\^2 [\d.]+% utilization\.$", line) for line in lines) if match]
    if len(found) != 1:
        raise CheckError(f"{path}: {len(found)} design area lines, expected one")
    return found[0]


def read_results(path):
    figures = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for line in lines:
        match = re.match(r"^(cells|registers|area)\s+([\d.]+)\s*$", line)
        if match:
            if match.group(1) in figures:
                raise CheckError(f"{path}: two {match.group(1)} lines")
            figures[match.group(1)] = float(match.group(2))
    for key in ("cells", "area"):
        if key not in figures:
            raise CheckError(f"{path}: no {key} line")
    return figures


# Netlist graph

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.instances = {name: inst for name, inst in netlist.instances.items() if inst.cell != "assign"}
        self.inputs = {}
        self.outputs = {}
        for name, inst in netlist.instances.items():
            pins_in = []
            pins_out = []
            for pin, bits in inst.connections.items():
                direction = netlist.pin_direction(inst, pin)
                for index, bit in enumerate(bits):
                    pin_bit = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    (pins_out if direction == "output" else pins_in).append((pin_bit, bit))
            self.inputs[name] = pins_in
            self.outputs[name] = pins_out
        self.roots = {}

    def cell(self, name):
        inst = self.netlist.instances[name]
        return None if inst.cell == "assign" else self.cells[inst.cell]

    def sequential(self, name):
        cell = self.cell(name)
        return cell is not None and cell.kind in ("flop", "clock_gate")

    def clock_gate(self, name):
        cell = self.cell(name)
        return cell is not None and cell.kind == "clock_gate"

    def buffer(self, name):
        cell = self.cell(name)
        if cell is None:
            return True
        if cell.kind != "logic":
            return False
        pins_in = [pin for pin, direction in cell.directions.items() if direction == "input"]
        pins_out = cell.outputs()
        if len(pins_in) != 1 or len(pins_out) != 1:
            return False
        function = cell.functions.get(pins_out[0], "").replace(" ", "").replace("(", "").replace(")", "")
        return function in (pins_in[0], "!" + pins_in[0])

    def logic(self, name):
        cell = self.cell(name)
        return cell is not None and cell.kind == "logic" and not self.buffer(name)

    def root(self, bit):
        # Follow a net back through buffers, inverters and assigns to the cell, register or port behind it
        if bit in self.roots:
            return self.roots[bit]
        net = bit
        seen = set()
        while True:
            driver = self.netlist.driver.get(net)
            if driver is None:
                found = ("undriven", net)
                break
            if driver[0] == "port":
                found = driver
                break
            if driver[0] in seen:
                raise CheckError(f"loop of buffers at {driver[0]}")
            seen.add(driver[0])
            if self.buffer(driver[0]):
                net = self.inputs[driver[0]][0][1]
                continue
            found = driver
            break
        self.roots[bit] = found
        return found

    def logic_inputs(self, name):
        return [self.root(bit) for _pin, bit in self.inputs[name] if not bit.startswith("const")]

    def loads_through_buffers(self, name):
        found = []
        stack = [bit for _pin, bit in self.outputs[name]]
        while stack:
            bit = stack.pop()
            for load, pin in self.netlist.loads.get(bit, []):
                if load != "port" and self.buffer(load):
                    stack.extend(out for _pin, out in self.outputs[load])
                else:
                    found.append((load, pin))
        return found


# Products

def find_products(design):
    logic = [name for name in design.instances if design.logic(name)]
    fanout = Counter()
    for name in logic:
        for root in design.logic_inputs(name):
            fanout[root] += 1

    # Cells that combine two or more widely read signals
    shared = {}
    for name in logic:
        roots = sorted({root for root in design.logic_inputs(name) if fanout[root] >= HIGH_FANOUT})
        if len(roots) >= 2:
            shared[name] = roots

    # Group them by the signals they share
    parent = {}

    def find(item):
        parent.setdefault(item, item)
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    partners = defaultdict(set)
    for name, roots in shared.items():
        for other in roots[1:]:
            parent[find(roots[0])] = find(other)
        for first in roots:
            partners[first].update(root for root in roots if root != first)
    groups = defaultdict(list)
    for name, roots in shared.items():
        groups[find(roots[0])].append(name)

    # Forward through the compression and the final adder
    readers = defaultdict(list)
    for name in logic:
        for root in design.logic_inputs(name):
            readers[root[0]].append(name)

    def forward(seed):
        found = set(seed)
        work = list(seed)
        while work:
            name = work.pop()
            for reader in readers.get(name, []):
                if reader in found:
                    continue
                roots = design.logic_inputs(reader)
                inside = sum(1 for root in roots if root[0] in found)
                if inside and 2 * inside >= len(roots):
                    found.add(reader)
                    work.append(reader)
        return found

    # Keep the groups that form an array and whose partial products are summed
    arrays = []
    for members in groups.values():
        roots = {root for name in members for root in shared[name]}
        counts = sorted(len(partners[root]) for root in roots)
        if len(members) < ARRAY_CELLS or counts[len(counts) // 2] < ARRAY_PARTNERS:
            continue
        after = forward(members) - set(members)
        sums = sum(1 for name in after if family(design.netlist.instances[name].cell) in SUM_FAMILIES)
        if after and sums >= ARRAY_SUM_SHARE * len(after):
            arrays.append((members, roots))

    product = set()
    for members, _roots in arrays:
        product.update(members)

    # Drivers of the arrays' shared signals, and the cells one level before them that feed only the product
    drivers = set()
    for _members, roots in arrays:
        for root in roots:
            if root[0] in design.instances and design.logic(root[0]) and root[0] not in product:
                drivers.add(root[0])
    product |= drivers
    before = set()
    for name in drivers:
        for root in design.logic_inputs(name):
            if root[0] in design.instances and design.logic(root[0]) and root[0] not in product:
                if all(load != "port" and load in product for load, _pin in design.loads_through_buffers(root[0])):
                    before.add(root[0])
    product |= before

    product = forward(product)
    return product, arrays


def find_adders(design, product, selects):
    adders = {name for name in design.instances
              if design.logic(name) and name not in product and name not in selects
              and family(design.netlist.instances[name].cell) in SUM_FAMILIES}
    work = list(adders)
    while work:
        name = work.pop()
        for root in design.logic_inputs(name):
            source = root[0]
            if source not in design.instances or not design.logic(source):
                continue
            if source in product or source in selects or source in adders:
                continue
            adders.add(source)
            work.append(source)
    return adders


# Units

class Units:
    def __init__(self, patterns, spares):
        self.patterns = [(label, re.compile(pattern)) for label, pattern in patterns]
        self.spares = re.compile(spares)

    def by_name(self, name):
        if self.spares.search(name):
            return SPARES
        for label, pattern in self.patterns:
            if pattern.search(name):
                return label
        return None

    def labels(self):
        return [label for label, _pattern in self.patterns] + [GLUE]


def attribute(design, units):
    netlist = design.netlist
    endpoints = {}
    owners = []

    def endpoint(key, unit):
        if key not in endpoints:
            endpoints[key] = len(owners)
            owners.append(unit)
        return endpoints[key]

    # Registers clocked by each clock gate, through buffers and further gates
    clocked = {}

    def clocked_by(gate, trail=()):
        if gate in clocked:
            return clocked[gate]
        if gate in trail:
            raise CheckError(f"clock gates in a loop at {gate}")
        registers = set()
        for load, pin in design.loads_through_buffers(gate):
            if load == "port":
                continue
            if design.clock_gate(load) and pin in design.cell(load).clock_pins:
                registers |= clocked_by(load, trail + (gate,))
            elif design.sequential(load):
                registers.add(load)
        clocked[gate] = registers
        return registers

    unit = {}
    for name in design.instances:
        if design.sequential(name) and not design.clock_gate(name):
            unit[name] = units.by_name(name) or GLUE
    for name in design.instances:
        if design.clock_gate(name):
            named = units.by_name(name)
            if named is None:
                votes = Counter(unit[register] for register in clocked_by(name))
                named = votes.most_common(1)[0][0] if votes else GLUE
            unit[name] = named

    reach = {}
    state = {}

    def reach_of(name):
        if name in reach:
            return reach[name]
        if state.get(name) == "open":
            raise CheckError(f"combinational loop through {name}")
        state[name] = "open"
        mask = 0
        for _pin, bit in design.outputs[name]:
            for load, pin in netlist.loads.get(bit, []):
                if load == "port":
                    mask |= 1 << endpoint(("port", pin), GLUE)
                elif design.clock_gate(load) and pin in design.cell(load).clock_pins:
                    for register in clocked_by(load):
                        mask |= 1 << endpoint(register, unit[register])
                elif design.sequential(load):
                    mask |= 1 << endpoint(load, unit[load])
                elif netlist.instances[load].cell == "assign" or design.cell(load).kind == "logic":
                    mask |= reach_of(load)
        state[name] = "done"
        reach[name] = mask
        return mask

    unreached = 0
    for name in design.instances:
        if name in unit:
            continue
        named = units.by_name(name)
        if named == SPARES:
            unit[name] = SPARES
            continue
        mask = reach_of(name)
        if not mask:
            unit[name] = SHARED
            unreached += 1
            continue
        votes = Counter()
        for index, owner in enumerate(owners):
            if mask >> index & 1:
                votes[owner] += 1
        best, count = votes.most_common(1)[0]
        unit[name] = best if 2 * count > sum(votes.values()) else SHARED
    return unit, unreached


# Breakdown of one level

def smallest_drive(cells):
    smallest = {}
    for name, cell in cells.items():
        if cell.area is None:
            continue
        key = (family(name), tuple(sorted(cell.functions.items())))
        smallest[key] = min(smallest.get(key, cell.area), cell.area)
    return smallest


def breakdown(arguments):
    try:
        cells = read_liberty(arguments.lib)
        macros, site = read_lef(arguments.lef)
        print(f"area breakdown: reading {arguments.netlist}")
        netlist = Netlist(arguments.netlist, cells)
    except CheckError as error:
        fail(str(error))
    design = Design(netlist, cells)
    for pattern in arguments.unit:
        if "=" not in pattern:
            fail(f"unit {pattern} is not LABEL=PATTERN")
    try:
        units = Units([pattern.split("=", 1) for pattern in arguments.unit], arguments.spares)
    except re.error as error:
        fail(f"unit pattern: {error}")

    for name in design.instances:
        cell = design.cell(name)
        if cell.area is None:
            fail(f"instance {name} of {netlist.instances[name].cell}, which has no area in the Liberty")
        if cell.kind == "macro":
            fail(f"instance {name} of {netlist.instances[name].cell}, which is no logic cell")

    # Placed cells of the DEF that the netlist does not carry
    physical = Counter()
    physical_cells = Counter()
    liberty_total = sum(design.cell(name).area for name in design.instances)
    total_source = "the netlist's cells"
    if arguments.def_file:
        try:
            components, _rows, _dbu = read_def(arguments.def_file)
        except CheckError as error:
            fail(str(error))
        missing = sorted(set(design.instances) - set(components))
        if missing:
            fail(f"{len(missing)} netlist cells are not placed in {arguments.def_file}, {missing[0]} first")
        liberty_total = 0.0
        for name, master in components.items():
            cell = cells.get(master)
            if name in design.instances:
                if netlist.instances[name].cell != master:
                    fail(f"{name} is {netlist.instances[name].cell} in the netlist, {master} in the DEF")
                liberty_total += cell.area
                continue
            if master not in macros:
                fail(f"component {name} of {master}, which no LEF given defines")
            kind, lef_area = macros[master]
            if kind == "CORE WELLTAP":
                row = "taps"
            elif kind == "CORE ANTENNACELL":
                row = "antenna diodes"
            elif kind == "CORE SPACER":
                row = "decap" if cell is not None and cell.area is not None else "fill"
            else:
                fail(f"component {name} of {master} ({kind}) is placed but not in the netlist")
            if row in ("taps", "fill"):
                if cell is not None and cell.area is not None:
                    fail(f"{master} has a Liberty area, yet is counted as {row}")
                physical[row] += lef_area
            else:
                if cell is None or cell.area is None:
                    fail(f"component {name} of {master}, which has no area in the Liberty")
                physical[row] += cell.area
                liberty_total += cell.area
            physical_cells[row] += 1
        total_source = "the DEF's components"

    # Kinds
    print(f"area breakdown: {len(design.instances)} cells, finding products")
    product, arrays = find_products(design)
    selects = {name for name in design.instances
               if design.logic(name) and name not in product
               and family(netlist.instances[name].cell) in SELECT_FAMILIES}
    adders = find_adders(design, product, selects)

    def kind_of(name):
        if design.sequential(name):
            return "registers"
        if design.buffer(name):
            return "buffers"
        if name in product:
            return "products"
        if name in selects:
            return "selects"
        if name in adders:
            return "adders"
        return "other"

    print("area breakdown: attributing cells to units")
    try:
        unit, unreached = attribute(design, units)
    except CheckError as error:
        fail(str(error))

    smallest = smallest_drive(cells)
    rows = defaultdict(lambda: {kind: 0.0 for kind in KINDS + ["sizing"]})
    counts = Counter()
    arrays_by_unit = Counter()
    for name in design.instances:
        cell = design.cell(name)
        master = netlist.instances[name].cell
        row = rows[unit[name]]
        row[kind_of(name)] += cell.area
        row["sizing"] += cell.area - smallest[(family(master), tuple(sorted(cell.functions.items())))]
        counts[unit[name]] += 1
    for members, _roots in arrays:
        votes = Counter(unit[name] for name in members)
        arrays_by_unit[votes.most_common(1)[0][0]] += 1

    order = units.labels() + [SPARES, SHARED]
    extra = sorted(set(rows) - set(order))
    if extra:
        fail(f"cells attributed to unknown units {', '.join(extra)}")
    table_total = sum(sum(row[kind] for kind in KINDS) for row in rows.values()) + physical["decap"] \
        + physical["antenna diodes"]
    kinds_total = {kind: sum(row[kind] for row in rows.values()) for kind in KINDS}

    # Hold the table to the level's totals
    failures = []
    held = [total_source]
    if abs(table_total - liberty_total) > SUM_TOLERANCE:
        failures.append(f"the table sums to {table_total:.3f} um2, {total_source} to {liberty_total:.3f} um2")
    if arguments.results:
        try:
            figures = read_results(arguments.results)
        except CheckError as error:
            fail(str(error))
        if abs(table_total - figures["area"]) > SUM_TOLERANCE:
            failures.append(f"the table sums to {table_total:.3f} um2, the synthesis report {arguments.results} "
                            f"gives {figures['area']:.3f} um2")
        held.append("the synthesis report")
        if len(design.instances) != int(figures["cells"]):
            failures.append(f"{len(design.instances)} cells in the netlist, {int(figures['cells'])} in "
                            f"{arguments.results}")
    if arguments.design_area:
        if not arguments.def_file:
            fail("a design area needs the DEF, for its taps")
        try:
            design_area = read_design_area(arguments.design_area)
        except CheckError as error:
            fail(str(error))
        held.append("the router's design area less the taps")
        if abs(table_total + physical["taps"] - design_area) > DESIGN_AREA_TOLERANCE:
            failures.append(f"the table and the taps sum to {table_total + physical['taps']:.1f} um2, the router's "
                            f"design area in {arguments.design_area} is {design_area:.0f} um2")

    # Floorplan arithmetic
    floorplan = None
    if arguments.floorplan:
        try:
            components, rows_def, dbu = read_def(arguments.floorplan)
            core = core_area(rows_def, dbu, site)
        except CheckError as error:
            fail(str(error))
        taps = [master for master in components.values() if macros.get(master, ("",))[0] == "CORE WELLTAP"]
        tap_area = sum(macros[master][1] for master in taps)
        placed = [master for name, master in components.items() if name in design.instances]
        if len(placed) != len(design.instances):
            failures.append(f"the floorplan {arguments.floorplan} places {len(placed)} of the "
                            f"{len(design.instances)} netlist cells")
        floorplan = {"core_um2": core, "taps": len(taps), "tap_um2": tap_area,
                     "utilization_pct": 100.0 * (table_total + tap_area) / core,
                     "budget_um2": 0.5 * core - tap_area, "over_budget_um2": table_total + tap_area - 0.5 * core}

    result = {
        "label": arguments.label, "title": arguments.title, "short": arguments.short or arguments.label,
        "netlist": arguments.netlist, "order": [name for name in order if name in rows],
        "def": arguments.def_file, "cells": len(design.instances) + physical_cells["decap"]
        + physical_cells["antenna diodes"], "total_um2": table_total,
        "units": {name: dict(rows[name], cells=counts[name]) for name in order if name in rows},
        "kinds": kinds_total, "sizing_um2": sum(row["sizing"] for row in rows.values()),
        "physical": {row: {"um2": physical[row], "cells": physical_cells[row]} for row in PHYSICAL if physical_cells[row]},
        "arrays": len(arrays), "arrays_by_unit": dict(arrays_by_unit), "unreached": unreached,
        "floorplan": floorplan, "rules": RULES,
    }
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, f"{arguments.label}.json"), "w") as file:
        json.dump(result, file, indent=1, sort_keys=True)
    text = level_text(result)
    with open(os.path.join(arguments.out, f"{arguments.label}.txt"), "w") as file:
        file.write(text)
    print(text)
    if failures:
        for failure in failures:
            print(f"area breakdown: {failure}", file=sys.stderr)
        print(f"area breakdown {arguments.label}: FAIL")
        sys.exit(1)
    print(f"area breakdown {arguments.label}: {table_total:.1f} um2, equal to {' and to '.join(held)}: PASS")


# Text tables

def grid(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return "\n".join(lines)


def number(value):
    return f"{value:,.0f}"


def level_rows(result):
    rows = []
    for name in result["order"]:
        row = result["units"][name]
        rows.append([name] + [number(row[kind]) for kind in KINDS]
                    + [number(sum(row[kind] for kind in KINDS)), number(row["sizing"]), f"{row['cells']:,}"])
    for name, row in result["physical"].items():
        if name in ("decap", "antenna diodes"):
            rows.append([name] + [""] * len(KINDS) + [number(row["um2"]), "", f"{row['cells']:,}"])
    rows.append(["total"] + [number(result["kinds"][kind]) for kind in KINDS]
                + [number(result["total_um2"]), number(result["sizing_um2"]), f"{result['cells']:,}"])
    return rows


def level_text(result):
    header = ["unit"] + [KIND_TITLES[kind] for kind in KINDS] + ["total", "sizing above smallest drive", "cells"]
    lines = [f"{result['title']} ({result['label']}), um2", ""]
    lines.append(grid(header, level_rows(result)))
    for name, row in result["physical"].items():
        if name in ("taps", "fill"):
            lines.append(f"{name}: {row['cells']} cells, {row['um2']:,.1f} um2 (no Liberty area, from the LEF)")
    floorplan = result["floorplan"]
    if floorplan:
        lines.append(f"floorplan: core {floorplan['core_um2']:,.1f} um2, {floorplan['taps']} taps of "
                     f"{floorplan['tap_um2']:,.1f} um2, utilization {floorplan['utilization_pct']:.2f}%; 50.0% "
                     f"leaves {floorplan['budget_um2']:,.1f} um2 for these cells, "
                     f"{floorplan['over_budget_um2']:+,.1f} um2 against it")
    lines.append(f"partial-product arrays: {result['arrays']}; cells that reach no register or port: "
                 f"{result['unreached']}")
    return "\n".join(lines) + "\n"


# Comparison of several builds

def difference_rows(names, results, value):
    rows = []
    for name in names + ["total"]:
        if name == "total":
            values = [sum(value(result, unit) for unit in names) for result in results]
        else:
            values = [value(result, name) for result in results]
        rows.append([name] + [number(item) for item in values] + [f"{b - a:+,.0f}" for a, b in zip(values, values[1:])])
    return rows


def compare_group(title, results):
    names = []
    for result in results:
        for name in result["order"]:
            if name not in names:
                names.append(name)
    labels = [result["short"] for result in results]
    header = ["unit"] + labels + [f"{second} - {first}" for first, second in zip(labels, labels[1:])]
    lines = [title, "-" * len(title), ""]
    for result in results:
        heading = result["title"]
        lines += [heading, "~" * len(heading), "", f"Breakdown ``{result['label']}``, {result['cells']:,} cells, um2.", ""]
        lines += [grid(["unit"] + [KIND_TITLES[kind] for kind in KINDS] + ["total", "sizing above smallest drive",
                                                                              "cells"], level_rows(result)), ""]
        for name, row in result["physical"].items():
            if name in ("taps", "fill"):
                lines.append(f"{name.capitalize()}: {row['cells']:,} cells, {row['um2']:,.1f} um2, from the LEF, "
                             "outside the total.")
                lines.append("")
        floorplan = result["floorplan"]
        if floorplan:
            lines += [f"Floorplan: {floorplan['utilization_pct']:.2f}% of the {floorplan['core_um2']:,.1f} um2 core "
                      f"with {floorplan['taps']:,} taps of {floorplan['tap_um2']:,.1f} um2. At 50.0% the synthesized "
                      f"cells may take {floorplan['budget_um2']:,.1f} um2, and this netlist lies "
                      f"{abs(floorplan['over_budget_um2']):,.1f} um2 "
                      f"{'above' if floorplan['over_budget_um2'] > 0 else 'below'} that.", ""]
    heading = "Differences by unit"
    lines += [heading, "~" * len(heading), "", "Area by unit, um2.", ""]
    placed = [name for name in ("decap", "antenna diodes") if any(name in result["physical"] for result in results)]

    def unit_area(result, name):
        if name in placed:
            return result["physical"].get(name, {}).get("um2", 0.0)
        return sum(result["units"].get(name, {}).get(kind, 0.0) for kind in KINDS)

    lines += [grid(header, difference_rows(names + placed, results, unit_area)), ""]
    lines += ["Sizing above the smallest drive by unit, um2.", ""]
    lines += [grid(header, difference_rows(names, results, lambda result, name: result["units"].get(
        name, {}).get("sizing", 0.0))), ""]
    kind_rows = []
    for kind in KINDS + ["sizing"]:
        values = [result["kinds"][kind] if kind != "sizing" else result["sizing_um2"] for result in results]
        kind_rows.append([KIND_TITLES.get(kind, "sizing above smallest drive")] + [number(item) for item in values]
                         + [f"{b - a:+,.0f}" for a, b in zip(values, values[1:])])
    lines += ["Area by kind, um2 (the sizing overlaps the kinds).", ""]
    lines += [grid(["kind"] + header[1:], kind_rows), ""]
    return lines


def compare(arguments):
    lines = [f".. Generated by scripts/area_breakdown.py compare from {', '.join(arguments.source)}; "
             "make area-tables writes it again.", ""]
    for group in arguments.group:
        if len(group) < 2:
            fail(f"group {group[0]} names no breakdown")
        results = []
        for path in group[1:]:
            try:
                results.append(json.load(open(path)))
            except (OSError, ValueError) as error:
                fail(f"cannot read {path}: {error}")
        lines += compare_group(group[0], results)
    text = "\n".join(lines)
    with open(arguments.out, "w") as file:
        file.write(text)
    print(f"area breakdown: {len(arguments.group)} groups of tables written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Area of a partition netlist by unit and kind")
    commands = parser.add_subparsers(dest="command", required=True)
    level = commands.add_parser("level", help="one level's breakdown")
    level.add_argument("--netlist", required=True)
    level.add_argument("--lib", action="append", required=True)
    level.add_argument("--lef", action="append", required=True)
    level.add_argument("--def", dest="def_file", help="placed DEF, whose every component is counted")
    level.add_argument("--floorplan", help="floorplan DEF, for the core and the taps")
    level.add_argument("--results", help="synthesis report with the area and cells lines")
    level.add_argument("--design-area", help="the router's log with its design area, taps included")
    level.add_argument("--unit", action="append", default=[], help="LABEL=PATTERN on register names, in order")
    level.add_argument("--spares", default=r"^spare_")
    level.add_argument("--label", required=True)
    level.add_argument("--title", required=True)
    level.add_argument("--short", help="a short name for the columns of a comparison")
    level.add_argument("--out", required=True)
    table = commands.add_parser("compare", help="units and kinds of several breakdowns side by side")
    table.add_argument("--group", nargs="+", action="append", required=True, metavar="TITLE JSON",
                       help="a title and the breakdowns of one group, oldest first")
    table.add_argument("--source", action="append", required=True, help="what the breakdowns were run on")
    table.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "level":
        breakdown(arguments)
    else:
        compare(arguments)


if __name__ == "__main__":
    main()
