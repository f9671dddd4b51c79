#!/usr/bin/env python3
# Spare cell groups
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

CELL_PREFIX = "sky130_fd_sc_hd__"

# Cells of one group by master, and the tie cell that holds their inputs
GROUP_KINDS = {
    "sdfrtp_1": 2, "nand2_2": 2, "nor2_2": 2, "inv_2": 2,
    "and2_2": 1, "or2_2": 1, "xor2_1": 1, "mux2_2": 1, "a21oi_2": 1, "o21ai_2": 1, "buf_4": 1,
}
FLOP_KIND = "sdfrtp_1"
TIE_KIND = "conb_1"
GATE_KIND = "sdlclkp_2"
SPARE_NAME = re.compile(r"^spare_g(\d+)_(.+)_(\d+)$")
TIE_NAME = re.compile(r"^spare_g(\d+)_tie$")
GATE_NAME = re.compile(r"^spare_gate_(.+)$")

# Single-input cells that pass a signal on
BUFFER_PREFIXES = ("buf_", "bufbuf_", "clkbuf_", "dlygate", "clkdlybuf", "dlymetal")
INVERTER_PREFIXES = ("inv_", "clkinv_", "clkinvlp_", "bufinv_")
CLOCK_GATE_PREFIXES = ("sdlclkp_", "dlclkp_")
SCAN_FLOP_PREFIXES = ("sdf", "sedf")


class CheckError(Exception):
    pass


# Cell and block views

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = None
        self.width = None
        self.height = None
        self.pins = {}
        self.clock_pins = set()


def read_lef(paths, macros):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing LEF {path}")
        print(f"reading {path}")
        macro = pin = None
        with open(path) as lef:
            for number, line in enumerate(lef, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if macro is None:
                    if words[0] == "MACRO":
                        macro = Macro(words[1])
                    continue
                if pin is not None:
                    if words[0] == "END" and words[1:2] == [pin]:
                        pin = None
                    elif words[0] == "DIRECTION":
                        macro.pins[pin] = words[1]
                    elif words[0] == "USE" and words[1] == "CLOCK":
                        macro.clock_pins.add(pin)
                    continue
                if words[0] == "CLASS":
                    macro.kind = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE":
                    try:
                        macro.width, macro.height = float(words[1]), float(words[3])
                    except (IndexError, ValueError):
                        raise CheckError(f"{path}:{number}: cannot read SIZE of {macro.name}")
                elif words[0] == "PIN":
                    pin = words[1]
                    macro.pins[pin] = None
                elif words[0] == "OBS":
                    for inner in lef:
                        if inner.split() == ["END"]:
                            break
                elif words[0] == "END" and words[1:2] == [macro.name]:
                    if macro.kind is None or macro.width is None:
                        raise CheckError(f"{path}: macro {macro.name} has no CLASS or SIZE")
                    macros[macro.name] = macro
                    macro = None
        if macro is not None:
            raise CheckError(f"{path}: macro {macro.name} not closed")


# Layout

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = None
        self.orient = None


class Design:
    def __init__(self):
        self.name = None
        self.units = None
        self.die = None
        self.components = {}
        self.ports = {}
        self.nets = {}


def read_def(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing DEF {path}")
    print(f"reading {path}")
    with open(path) as layout:
        lines = layout.readlines()
    design = Design()
    declared = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        index += 1
        if not words:
            continue
        if words[0] == "DESIGN":
            design.name = words[1]
        elif words[0] == "UNITS":
            design.units = int(words[3])
        elif words[0] == "DIEAREA":
            design.die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
        elif words[0] in ("COMPONENTS", "PINS", "NETS"):
            declared[words[0]] = int(words[1])
            index = read_section(design, words[0], lines, index, path)
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise CheckError(f"{path}: no {section} section")
    if design.units is None or design.die is None or design.name is None:
        raise CheckError(f"{path}: no DESIGN, UNITS or DIEAREA")
    found = {"COMPONENTS": len(design.components), "PINS": len(design.ports), "NETS": len(design.nets)}
    for section, count in declared.items():
        if found[section] != count:
            raise CheckError(f"{path}: {section} declares {count} and holds {found[section]}")
    print(f"  {design.name}: {found['COMPONENTS']} components, {found['PINS']} pins, {found['NETS']} nets")
    return design


def read_section(design, section, lines, index, path):
    """Read statements up to the section's END line, each ending at its ';', and return the next line's index."""
    words = []
    while index < len(lines):
        line = lines[index].split()
        index += 1
        if not words and line[:2] == ["END", section]:
            return index
        for word in line:
            if word != ";":
                words.append(word)
                continue
            if not words or words[0] != "-" or len(words) < 2:
                raise CheckError(f"{path}:{index}: cannot read a {section} statement: {' '.join(words[:6])}")
            if section == "COMPONENTS":
                read_component(design, words, path, index)
            elif section == "PINS":
                design.ports[words[1]] = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else None
            else:
                read_net(design, words, path, index)
            words = []
    raise CheckError(f"{path}: {section} section has no END")


def read_component(design, words, path, number):
    if len(words) < 3:
        raise CheckError(f"{path}: component without a master near line {number}")
    component = Component(words[1], words[2])
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER"):
            try:
                if words[index + 1] != "(" or words[index + 4] != ")":
                    raise ValueError
                component.x, component.y = int(words[index + 2]), int(words[index + 3])
                component.orient = words[index + 5]
            except (IndexError, ValueError):
                raise CheckError(f"{path}: cannot read the place of {component.name} near line {number}")
            component.status = word
    design.components[component.name] = component


def read_net(design, words, path, number):
    connections = []
    index = 2
    while index < len(words) and words[index] != "+":
        if words[index] != "(":
            raise CheckError(f"{path}: cannot read net {words[1]} near line {number}")
        try:
            owner, pin, close = words[index + 1], words[index + 2], words[index + 3]
        except IndexError:
            raise CheckError(f"{path}: net {words[1]} ends inside a connection near line {number}")
        if close != ")" or owner == "*":
            raise CheckError(f"{path}: cannot read a connection of net {words[1]} near line {number}")
        connections.append((owner, pin))
        index += 4
    design.nets[words[1]] = connections


# Connectivity

def base(master):
    return master[len(CELL_PREFIX):] if master.startswith(CELL_PREFIX) else master


def bus_free(pin):
    return pin.replace("\\[", "[").replace("\\]", "]")


class Connectivity:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.shorts = []
        for net, connections in design.nets.items():
            for owner, pin in connections:
                direction = self.direction(owner, pin)
                if owner != "PIN":
                    self.net_of[(owner, pin)] = net
                if direction == "OUTPUT":
                    if net in self.driver:
                        self.shorts.append((net, self.driver[net], (owner, pin)))
                    else:
                        self.driver[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))

    def direction(self, owner, pin):
        """Direction as seen from the net: a top input port drives it."""
        if owner == "PIN":
            if pin not in self.design.ports:
                raise CheckError(f"net pin {pin} is not among the DEF's pins")
            port = self.design.ports[pin]
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port, port)
        component = self.design.components.get(owner)
        if component is None:
            raise CheckError(f"net connection to {owner}, which is not a component")
        macro = self.macros[component.master]
        direction = macro.pins.get(pin, macro.pins.get(bus_free(pin), "missing"))
        if direction == "missing":
            raise CheckError(f"pin {pin} of {owner} is not a pin of {component.master}")
        return direction

    def master(self, owner):
        return base(self.design.components[owner].master) if owner != "PIN" else None

    def passes(self, owner):
        """'buffer' or 'inverter' for a cell that passes its input A on, else None."""
        if owner == "PIN":
            return None
        master = self.master(owner)
        if master.startswith(BUFFER_PREFIXES):
            return "buffer"
        if master.startswith(INVERTER_PREFIXES):
            return "inverter"
        return None

    def output_of(self, owner):
        pins = [pin for pin, direction in self.macros[self.design.components[owner].master].pins.items()
                if direction == "OUTPUT"]
        return self.net_of.get((owner, pins[0])) if len(pins) == 1 else None

    def source(self, net):
        """Walk back through buffers and inverters to the driving pin, with the cells passed and the inversion."""
        passed = []
        inverted = False
        while True:
            driver = self.driver.get(net)
            if driver is None:
                return None, passed, inverted
            kind = self.passes(driver[0])
            if kind is None or driver[0] in passed:
                return driver, passed, inverted
            passed.append(driver[0])
            inverted ^= kind == "inverter"
            net = self.net_of.get((driver[0], "A"))
            if net is None:
                return None, passed, inverted

    def sinks(self, net):
        """Walk forward through buffers and inverters to the pins that the net finally reaches."""
        found, passed, pending = [], [], [net]
        while pending:
            for owner, pin in self.loads[pending.pop()]:
                if self.passes(owner) and owner not in passed:
                    passed.append(owner)
                    onward = self.output_of(owner)
                    if onward is not None:
                        pending.append(onward)
                else:
                    found.append((owner, pin))
        return found, passed


# Spare groups

class Group:
    def __init__(self, number):
        self.number = number
        self.cells = {}
        self.tie = None
        self.center = None

    def members(self):
        return list(self.cells.values()) + ([self.tie] if self.tie else [])

    @property
    def label(self):
        return f"g{self.number:02d}"

    def missing(self):
        counts = Counter(kind for kind, _ in self.cells)
        gaps = [f"{GROUP_KINDS[kind] - counts[kind]} {kind}" for kind in GROUP_KINDS if counts[kind] < GROUP_KINDS[kind]]
        if self.tie is None:
            gaps.append(f"the {TIE_KIND} tie")
        return gaps


def find_groups(design, failures):
    groups = {}
    for name, component in design.components.items():
        if not name.startswith("spare_") or GATE_NAME.match(name):
            continue
        tie = TIE_NAME.match(name)
        spare = SPARE_NAME.match(name)
        if tie:
            group = groups.setdefault(int(tie.group(1)), Group(int(tie.group(1))))
            if base(component.master) != TIE_KIND:
                failures.append(("masters", f"{name} is {component.master}, not {CELL_PREFIX}{TIE_KIND}"))
                continue
            group.tie = name
        elif spare and spare.group(2) in GROUP_KINDS:
            number, kind, index = int(spare.group(1)), spare.group(2), int(spare.group(3))
            group = groups.setdefault(number, Group(number))
            if base(component.master) != kind:
                failures.append(("masters", f"{name} is {component.master}, not {CELL_PREFIX}{kind}"))
                continue
            if index >= GROUP_KINDS[kind]:
                failures.append(("names", f"{name}: group {number:02d} holds {GROUP_KINDS[kind]} {kind} only"))
                continue
            group.cells[(kind, index)] = name
        else:
            failures.append(("names", f"{name} ({base(component.master)}) is no cell of a spare group"))
    return groups


# Spare clock gates

class SpareGate:
    def __init__(self, name):
        self.name = name
        self.level = None
        self.driver = None
        self.domain = None
        self.flops = []


def find_gates(design, failures):
    gates = {}
    for name, component in design.components.items():
        if not GATE_NAME.match(name):
            continue
        if base(component.master) != GATE_KIND:
            failures.append(("masters", f"{name} is {component.master}, not {CELL_PREFIX}{GATE_KIND}"))
            continue
        gates[name] = SpareGate(name)
    return gates


def check_spare_gates(connectivity, gates, clock_roots, arguments, failures):
    """A spare gate: GATE on a group's tie, SCE on the scan enable, CLK on a free clock, GCLK to spare flops only."""
    for name, gate in sorted(gates.items()):
        net = connectivity.net_of.get((name, "GATE"))
        driver = connectivity.driver.get(net) if net else None
        if driver is None or driver[0] == "PIN" or not TIE_NAME.match(driver[0]):
            origin = "no net" if net is None else ("/".join(driver) if driver else f"net {net} without driver")
            failures.append(("spare gates", f"{name}/GATE is on {origin}, not on the tie of a spare group"))
        else:
            gate.level = driver[1]

        net = connectivity.net_of.get((name, "SCE"))
        driver, passed, inverted = connectivity.source(net) if net else (None, [], False)
        if not port_named(*(driver or ("", "")), arguments.scan_enable) or inverted:
            origin = "no net" if net is None else f"{'/'.join(driver) if driver else 'no driver'}{' inverted' if inverted else ''}"
            failures.append(("spare gates", f"{name}/SCE reaches {origin}, not port {arguments.scan_enable}"))

        # Trace the clock to a free root of the function's tree
        net = connectivity.net_of.get((name, "CLK"))
        driver, passed, inverted = connectivity.source(net) if net else (None, [], False)
        if driver is None or driver not in clock_roots:
            origin = "no net" if net is None else ("/".join(driver) if driver else "no driver")
            failures.append(("spare gates", f"{name}/CLK reaches {origin}, which clocks no register of the function"))
        elif inverted:
            failures.append(("spare gates", f"{name}/CLK is an inverted clock of {'/'.join(driver)}"))
        elif driver[0] != "PIN" and connectivity.master(driver[0]).startswith(CLOCK_GATE_PREFIXES):
            failures.append(("spare gates", f"{name}/CLK is gated by {driver[0]}, not a free clock"))
        else:
            gate.root = "/".join(driver)
            gate.driver = driver

        # Follow the gated clock to its sinks
        net = connectivity.net_of.get((name, "GCLK"))
        sinks, passed = connectivity.sinks(net) if net else ([], [])
        sinks = [(owner, pin) for owner, pin in sinks if not is_diode(connectivity, owner)]
        others = []
        for owner, pin in sinks:
            match = SPARE_NAME.match(owner) if owner != "PIN" else None
            if match and match.group(2) == FLOP_KIND and pin == "CLK":
                gate.flops.append(owner)
            else:
                others.append(f"{owner}/{pin}")
        if others:
            failures.append(("spare gates", f"{name}/GCLK also clocks {len(others)} pins that are no spare flop's "
                                            f"clock ({', '.join(others[:4])})"))
        if not gate.flops:
            failures.append(("spare gates", f"{name}/GCLK clocks no spare flop"))
        gate.tree = len(passed)


def check_gate_levels(gates, used, failures):
    """A gate with a used flop below is on its tie's HI, every other gate on LO."""
    for name, gate in sorted(gates.items()):
        if gate.level is None:
            continue
        used_flops = [flop for flop in gate.flops if flop in used]
        if used_flops and gate.level != "HI":
            failures.append(("spare gates", f"{name}/GATE is on the tie's {gate.level} with {len(used_flops)} used "
                                            f"spare flops below ({', '.join(used_flops[:4])}), expected HI"))
        elif not used_flops and gate.level != "LO":
            failures.append(("spare gates", f"{name}/GATE is on the tie's {gate.level} with no used spare flop "
                                            "below, expected LO"))


# Regions of groups and clock domains

class Regions:
    def __init__(self, path):
        self.path = path
        self.groups = {}
        self.domains = {}
        self.gates = {}


def read_regions(path):
    """Read the spare stage's 'group' and 'domain' lines, '#' starting a comment."""
    if not os.path.isfile(path):
        raise CheckError(f"missing region table {path}")
    print(f"reading {path}")
    regions = Regions(path)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = [word[1:-1] if word.startswith("{") and word.endswith("}") else word
                     for word in line.split("#", 1)[0].split()]
            if not words:
                continue
            if words[0] == "group" and len(words) == 7 and TIE_NAME.match(words[1] + "_tie"):
                try:
                    place = int(words[2]), int(words[3])
                except ValueError:
                    raise CheckError(f"{path}:{number}: cannot read the tie place in '{line.strip()}'")
                if words[1] in regions.groups:
                    raise CheckError(f"{path}:{number}: group {words[1]} listed twice")
                regions.groups[words[1]] = (place, words[4], words[5], words[6])
            elif words[0] == "domain" and len(words) == 4:
                regions.domains[words[1]] = (plain(words[2]), plain(words[3]))
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not regions.groups or not regions.domains:
        raise CheckError(f"{path}: no group or no clock domain listed")
    for prefix, (_, region, domain, gate) in sorted(regions.groups.items()):
        if domain not in regions.domains:
            raise CheckError(f"{path}: {prefix} is of domain {domain}, which has no free clock listed")
        first = regions.gates.setdefault(gate, (region, domain))
        if first != (region, domain):
            raise CheckError(f"{path}: {gate} serves groups of region {first[0]}, domain {first[1]} and of region "
                             f"{region}, domain {domain}")
    names = sorted({region for _, region, _, _ in regions.groups.values()})
    print(f"  {len(regions.groups)} groups in {len(names)} regions ({', '.join(names)}), "
          f"{len(regions.gates)} spare clock gates, domains "
          + ", ".join(f"{domain} on {'/'.join(driver)}" for domain, driver in sorted(regions.domains.items())))
    return regions


def check_region_table(design, groups, gates, regions, failures):
    """The table names the groups and gates of this layout, each tie cell where the table puts it."""
    moved = []
    for prefix, (place, _, _, _) in sorted(regions.groups.items()):
        number = int(prefix[len("spare_g"):])
        if number not in groups:
            failures.append(("region table", f"{prefix} of the region table is not in the DEF"))
            continue
        tie = groups[number].tie
        if tie is None:
            failures.append(("region table", f"{prefix} of the region table has no tie cell in the DEF"))
            continue
        component = design.components[tie]
        if (component.x, component.y) != place:
            moved.append(f"{tie} at {component.x} {component.y}, table {place[0]} {place[1]}")
    if moved:
        failures.append(("region table", f"{len(moved)} of {len(regions.groups)} tie cells stand elsewhere than the "
                                         f"table says, so it was written for another layout ({moved[0]})"))
    for number in sorted(groups):
        if f"spare_g{number:02d}" not in regions.groups:
            failures.append(("region table", f"group {number:02d} is in no region of {regions.path}"))
    for name in sorted(set(regions.gates) - set(gates)):
        failures.append(("region table", f"{name} of the region table is not in the DEF"))
    for name in sorted(set(gates) - set(regions.gates)):
        failures.append(("region table", f"{name} is in the DEF and serves no region of the table"))


def group_prefix(flop):
    return f"spare_g{SPARE_NAME.match(flop).group(1)}"


def check_regions(gates, regions, failures):
    """Every spare flop below its own region's gate, every gate on the free clock of its flops' domain."""
    for name, gate in sorted(gates.items()):
        for flop in sorted(gate.flops):
            entry = regions.groups.get(group_prefix(flop))
            if entry is None or entry[3] == name:
                continue
            _, region, domain, expected = entry
            held = regions.gates.get(name)
            where = f"of region {held[0]}" if held else "of no region"
            failures.append(("regions", f"{flop} of {group_prefix(flop)} (region {region}, domain {domain}) hangs "
                                        f"below {name} {where}, not below {expected}, the gate of its group"))

        if gate.driver is None:
            continue
        root = (plain(gate.driver[0]), plain(gate.driver[1]))
        found = [domain for domain, driver in regions.domains.items() if driver == root]
        if not found:
            failures.append(("clock domains", f"{name}/CLK is on {gate.root}, the free clock of no domain of "
                                              f"{regions.path}"))
            continue
        gate.domain = found[0]
        others = defaultdict(list)
        for flop in sorted(gate.flops):
            entry = regions.groups.get(group_prefix(flop))
            if entry is not None and entry[2] != gate.domain:
                others[entry[2]].append(flop)
        for domain, flops in sorted(others.items()):
            failures.append(("clock domains", f"{name}/CLK is on the free clock of domain {gate.domain} "
                                              f"({gate.root}), but {len(flops)} spare flops below are of groups "
                                              f"of domain {domain} ({', '.join(flops[:4])})"))
        held = regions.gates.get(name)
        if held and held[1] != gate.domain and not others:
            failures.append(("clock domains", f"{name}/CLK is on the free clock of domain {gate.domain} "
                                              f"({gate.root}), and the table gives it the groups of domain {held[1]}"))


def check_tied(connectivity, group, name, pin, failures, level=None):
    """A spare input must sit on a net driven by its own group's tie cell (HI or LO, or the level given)."""
    net = connectivity.net_of.get((name, pin))
    if net is None:
        failures.append(("tied inputs", f"{name}/{pin} has no net"))
        return None
    driver = connectivity.driver.get(net)
    if driver is None:
        failures.append(("tied inputs", f"{name}/{pin} on net {net}, which has no driver"))
        return None
    owner, output = driver
    if owner != group.tie:
        tie = TIE_NAME.match(owner) if owner != "PIN" else None
        what = f"the tie of group {int(tie.group(1)):02d}" if tie else f"{owner}/{output}"
        failures.append(("tied inputs", f"{name}/{pin} on net {net}, driven by {what}, not by {group.tie or 'a tie of its group'}"))
        return None
    if level and output != level:
        failures.append(("tied inputs", f"{name}/{pin} on the tie's {output}, expected {level}"))
        return None
    return output


def check_gate(connectivity, macros, group, name, failures, tally):
    macro = macros[connectivity.design.components[name].master]
    for pin, direction in sorted(macro.pins.items()):
        if direction == "INPUT":
            level = check_tied(connectivity, group, name, pin, failures)
            if level:
                tally[level] += 1
        elif direction == "OUTPUT":
            net = connectivity.net_of.get((name, pin))
            if net is None:
                continue
            others = [(owner, other) for owner, other in connectivity.design.nets[net]
                      if (owner, other) != (name, pin) and not is_diode(connectivity, owner)]
            if others:
                shown = ", ".join(f"{owner}/{other}" for owner, other in others[:4])
                failures.append(("open outputs", f"{name}/{pin} drives net {net} to {len(others)} pins ({shown})"))


def is_diode(connectivity, owner):
    if owner == "PIN":
        return False
    macro = connectivity.macros[connectivity.design.components[owner].master]
    return macro.kind == "CORE ANTENNACELL" or "diode" in macro.name


def is_scan_flop(connectivity, owner):
    return owner != "PIN" and connectivity.master(owner).startswith(SCAN_FLOP_PREFIXES)


def block_pin(connectivity, owner, pin, port_name):
    """A pin of a block, such as a partition's scan_in[0], whose name starts with port_name."""
    if owner == "PIN":
        return False
    macro = connectivity.macros[connectivity.design.components[owner].master]
    return not macro.kind.startswith("CORE") and re.match(rf"^{re.escape(port_name)}(\\?\[|$)", pin) is not None


def port_named(owner, pin, port_name):
    return owner == "PIN" and re.match(rf"^{re.escape(port_name)}(\\?\[|$)", pin) is not None


def check_flop(connectivity, group, name, arguments, gates, failures, notes, mapped=None):
    """Check a spare flop; for a used one, mapped holds the pins that the mapping names."""
    if mapped is None or "D" not in mapped:
        check_tied(connectivity, group, name, "D", failures)
    if mapped is None or "RESET_B" not in mapped:
        check_tied(connectivity, group, name, "RESET_B", failures, level="HI")

    # Trace scan enable to its port
    net = connectivity.net_of.get((name, "SCE"))
    driver, passed, inverted = connectivity.source(net) if net else (None, [], False)
    if not port_named(*(driver or ("", "")), arguments.scan_enable) or inverted:
        origin = "no net" if net is None else f"{'/'.join(driver) if driver else 'no driver'}{' inverted' if inverted else ''}"
        failures.append(("scan enable", f"{name}/SCE reaches {origin}, not port {arguments.scan_enable}"))

    # Trace the clock to a spare clock gate
    net = connectivity.net_of.get((name, "CLK"))
    driver, passed, inverted = connectivity.source(net) if net else (None, [], False)
    if driver is None or driver[0] not in gates or driver[1] != "GCLK":
        origin = "no net" if net is None else ("/".join(driver) if driver else "no driver")
        failures.append(("flop clocks", f"{name}/CLK reaches {origin}, not the GCLK of a spare clock gate"))
    elif inverted:
        failures.append(("flop clocks", f"{name}/CLK is an inverted clock of {'/'.join(driver)}"))
    else:
        notes["clock roots"][driver[0]] += 1

    # Follow the chain into SCD and out of Q
    net = connectivity.net_of.get((name, "SCD"))
    driver, passed, inverted = connectivity.source(net) if net else (None, [], False)
    chain_in = driver is not None and (
        (is_scan_flop(connectivity, driver[0]) and driver[1] in ("Q", "Q_N"))
        or port_named(*driver, arguments.scan_in)
        or block_pin(connectivity, *driver, arguments.scan_out))
    if not chain_in:
        origin = "no net" if net is None else ("/".join(driver) if driver else "no driver")
        failures.append(("scan chain", f"{name}/SCD comes from {origin}, not from a chain"))
    net = connectivity.net_of.get((name, "Q"))
    sinks, passed = connectivity.sinks(net) if net else ([], [])
    sinks = [(owner, pin) for owner, pin in sinks if not is_diode(connectivity, owner)]
    chain_out = [(owner, pin) for owner, pin in sinks
                 if (is_scan_flop(connectivity, owner) and pin == "SCD")
                 or port_named(owner, pin, arguments.scan_out)
                 or block_pin(connectivity, owner, pin, arguments.scan_in)]
    if not sinks:
        failures.append(("scan chain", f"{name}/Q reaches no scan input or scan_out"))
    elif mapped is not None:
        if not chain_out:
            failures.append(("scan chain", f"{name}/Q no longer reaches a scan input or scan_out"))
    elif len(chain_out) != len(sinks):
        others = [f"{owner}/{pin}" for owner, pin in sinks if (owner, pin) not in chain_out]
        failures.append(("scan chain", f"{name}/Q also drives {len(others)} pins off the chain ({', '.join(others[:4])})"))
    if net is not None and len(chain_out) > 1:
        failures.append(("scan chain", f"{name}/Q feeds {len(chain_out)} chain inputs"))


def check_tie_loads(connectivity, groups, failures, placed=frozenset()):
    """The tie nets of a group hold its own spare inputs and nothing else, or pins that the mapping places there."""
    members = {}
    for name in connectivity.design.components:
        match = SPARE_NAME.match(name)
        if match:
            members[name] = int(match.group(1))
    for group in groups.values():
        if group.tie is None:
            continue
        for output in ("HI", "LO"):
            net = connectivity.net_of.get((group.tie, output))
            if net is None:
                continue
            for owner, pin in connectivity.loads[net]:
                if (plain(owner), pin) in placed or (GATE_NAME.match(owner) and pin == "GATE"):
                    continue
                if members.get(owner) != group.number and not is_diode(connectivity, owner):
                    failures.append(("tie nets", f"{group.tie}/{output} (net {net}) also drives {owner}/{pin}"))


# Spare cells used by a metal-only change

def plain(name):
    """A name without DEF escapes, as the mapping and the DEF may write it either way."""
    return name.replace("\\", "")


class Mapping:
    def __init__(self, path):
        self.path = path
        self.nets = []
        self.connections = []


def read_mapping(path):
    """Read 'net NAME' and 'connect INSTANCE PIN NET' lines, '#' starting a comment."""
    if not os.path.isfile(path):
        raise CheckError(f"missing mapping {path}")
    print(f"reading {path}")
    mapping = Mapping(path)
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] == "net" and len(words) == 2:
                mapping.nets.append(plain(words[1]))
            elif words[0] == "connect" and len(words) == 4:
                mapping.connections.append((plain(words[1]), words[2], plain(words[3]), number))
            else:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    print(f"  {len(mapping.nets)} new nets, {len(mapping.connections)} connections")
    return mapping


def check_mapping(connectivity, mapping, failures):
    """Every connection of the mapping stands in the DEF. Returns the pins named, by instance."""
    design = connectivity.design
    components = {plain(name): name for name in design.components}
    nets = {plain(name) for name in design.nets}
    declared = set(mapping.nets)
    named = defaultdict(dict)
    for net in mapping.nets:
        if net not in nets:
            failures.append(("mapping", f"new net {net} is not in the DEF"))
    for instance, pin, net, number in mapping.connections:
        what = "used spares" if instance.startswith("spare_") else "mapping"
        if instance not in components:
            failures.append((what, f"line {number}: {instance} is not in the DEF"))
            continue
        if net not in declared and net not in nets:
            failures.append((what, f"line {number}: net {net} is neither declared nor in the DEF"))
        name = components[instance]
        if pin in named[name]:
            failures.append((what, f"line {number}: {instance}/{pin} is connected twice"))
        named[name][pin] = net
        found = connectivity.net_of.get((name, pin))
        if connectivity.macros[design.components[name].master].pins.get(pin, "missing") == "missing":
            failures.append((what, f"line {number}: {pin} is not a pin of {instance}"))
        elif found is None or plain(found) != net:
            failures.append((what, f"{instance}/{pin} is on {'no net' if found is None else 'net ' + found}, "
                                   f"the mapping says {net}"))
    return named


def check_used_gate(connectivity, macros, group, name, mapped, failures):
    """A used gate: inputs that the mapping leaves stay on its tie, an output it leaves stays open."""
    macro = macros[connectivity.design.components[name].master]
    for pin, direction in sorted(macro.pins.items()):
        if pin in mapped:
            continue
        if direction == "INPUT":
            scratch = []
            check_tied(connectivity, group, name, pin, scratch)
            for _, detail in scratch:
                failures.append(("used spares", f"{detail}, and the mapping does not name {name}/{pin}"))
        elif direction == "OUTPUT":
            net = connectivity.net_of.get((name, pin))
            loads = [owner for owner, _ in connectivity.loads.get(net, []) if not is_diode(connectivity, owner)] \
                if net else []
            if loads:
                failures.append(("used spares", f"{name}/{pin} drives {len(loads)} pins on net {net}, "
                                                "and the mapping does not name it"))


def coverage(design, macros, groups, used, counted, limit):
    """Farthest cell of the function from a group with free cells, for every kind and for a whole set."""
    free = defaultdict(Counter)
    for group in groups.values():
        for (kind, _), name in group.cells.items():
            if name not in used:
                free[group.number][kind] += 1
    centers = {}
    for name in counted:
        component = design.components[name]
        centers[name] = center(component, macros[component.master], design.units)

    def farthest(numbers):
        worst = None
        for name, (x, y) in centers.items():
            distance, number = min((abs(x - groups[n].center[0]) + abs(y - groups[n].center[1]), n) for n in numbers)
            if worst is None or distance > worst[0]:
                worst = (distance, name, number)
        return worst

    print(f"coverage left by {len(used)} used spare cells, limit {limit:g} um")
    results = []
    whole = [number for number in groups if groups[number].tie and all(free[number][kind] for kind in GROUP_KINDS)]
    rows = [("set", whole)] + [(kind, [number for number in groups if groups[number].tie and free[number][kind]])
                               for kind in GROUP_KINDS]
    for kind, numbers in rows:
        what = "a free cell of every kind" if kind == "set" else f"a free {kind}"
        if not numbers:
            print(f"OVER  coverage {kind}: no group holds {what}")
            results.append((kind, len(numbers), None))
            continue
        distance, name, number = farthest(numbers)
        status = "OK  " if distance <= limit else "OVER"
        print(f"{status}  coverage {kind}: {len(numbers)} groups hold {what}, farthest {distance:.1f} um from "
              f"{name} ({base(design.components[name].master)}) to group {number:02d}")
        results.append((kind, len(numbers), distance))
    return results


# DEF orientations by the names that the placement record writes
RECORD_ORIENTATION = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
                      "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


def write_free_list(path, design, used, def_file, mapping_file):
    """Free spare cells by group, each group's cells in the order of its mix and its tie cell last."""
    order = {kind: position for position, kind in enumerate(GROUP_KINDS)}

    def rank(name):
        spare, tie = SPARE_NAME.match(name), TIE_NAME.match(name)
        if spare and spare.group(2) in order:
            return int(spare.group(1)), order[spare.group(2)], int(spare.group(3)), name
        if tie:
            return int(tie.group(1)), len(order), 0, name
        return 10 ** 6, 0, 0, name

    spares = sorted((name for name in design.components if name.startswith("spare_") and name not in used), key=rank)
    with open(path, "w") as listing:
        listing.write(f"# Spare cells of {design.name}: instance, cell, x and y of the lower left corner in um, "
                      "orientation\n")
        listing.write(f"# Generated by scripts/check_spares.py from {def_file}"
                      f"{', less the cells used by ' + mapping_file if mapping_file else ''}\n")
        for name in spares:
            component = design.components[name]
            listing.write(f"{name} {component.master} {component.x / design.units:.3f} "
                          f"{component.y / design.units:.3f} {RECORD_ORIENTATION[component.orient]}\n")
    print(f"wrote {len(spares)} free spare cells to {path}")


# Cells that count for the distance

def clock_tree(connectivity, block_clock_pins):
    """Clock roots of the function and the buffers and inverters between them and the clock pins."""
    roots, tree = set(), set()
    design = connectivity.design
    for name, component in design.components.items():
        if name.startswith("spare_"):
            continue
        macro = connectivity.macros[component.master]
        pins = set(macro.clock_pins) if macro.kind.startswith("CORE") else \
            {pin for pin in macro.pins if pin in block_clock_pins}
        for pin in pins:
            if macro.pins.get(pin) != "INPUT":
                continue
            net = connectivity.net_of.get((name, pin))
            if net is None:
                continue
            driver, passed, _ = connectivity.source(net)
            tree.update(passed)
            if driver is not None:
                roots.add(driver)
    return roots, tree


def repeater_inverters(connectivity):
    """Inverters in a chain of buffers and inverters: driven by one, or loading nothing else."""
    found = set()
    for name in connectivity.design.components:
        if connectivity.passes(name) != "inverter" or name.startswith("spare_"):
            continue
        driver = connectivity.driver.get(connectivity.net_of.get((name, "A")))
        net = connectivity.output_of(name)
        loads = [owner for owner, _ in connectivity.loads.get(net, []) if not is_diode(connectivity, owner)] if net else []
        if (driver and connectivity.passes(driver[0])) or (loads and all(connectivity.passes(owner) for owner in loads)):
            found.add(name)
    return found


def classify(connectivity, tree):
    repeaters = repeater_inverters(connectivity)
    counted, aside = [], Counter()
    for name, component in connectivity.design.components.items():
        macro = connectivity.macros[component.master]
        master = base(component.master)
        if name.startswith("spare_"):
            aside["spare cells"] += 1
        elif not macro.kind.startswith("CORE") and "decap" not in master:
            aside["blocks"] += 1
        elif macro.kind == "CORE WELLTAP" or master.startswith("tap"):
            aside["taps"] += 1
        elif macro.kind == "CORE SPACER" or master.startswith("fill"):
            aside["fill"] += 1
        elif "decap" in master:
            aside["decap"] += 1
        elif macro.kind == "CORE ANTENNACELL" or "diode" in master:
            aside["diodes"] += 1
        elif master == TIE_KIND or master.startswith(("tiehi", "tielo")):
            aside["tie cells"] += 1
        elif name in tree:
            aside["clock tree buffers and inverters"] += 1
        elif connectivity.passes(name) == "buffer":
            aside["buffers and delay cells"] += 1
        elif name in repeaters:
            aside["inverters in repeater chains"] += 1
        else:
            if component.status not in ("PLACED", "FIXED", "COVER"):
                raise CheckError(f"{name} ({master}) is not placed")
            counted.append(name)
    return counted, aside


def place_group(design, macros, group):
    """Set the group's center to the middle of its cells' bounding box, and return the box's size."""
    xs, ys = [], []
    for name in group.members():
        component = design.components[name]
        x, y = center(component, macros[component.master], design.units)
        width, height = size(component, macros[component.master])
        xs += [x - width / 2, x + width / 2]
        ys += [y - height / 2, y + height / 2]
    group.center = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    return max(xs) - min(xs), max(ys) - min(ys)


def size(component, macro):
    if component.orient in ("E", "W", "FE", "FW"):
        return macro.height, macro.width
    return macro.width, macro.height


def center(component, macro, units):
    width, height = size(component, macro)
    return component.x / units + width / 2, component.y / units + height / 2


# Report

def verdict(ok, name, detail):
    print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
    return ok


def main():
    parser = argparse.ArgumentParser(description="Spare cell groups of one level")
    parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--cell-lef", help="the standard cells' LEF (default: the platform's merged LEF)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block at this level")
    parser.add_argument("--max-distance", type=float, required=True, help="um, cell center to nearest complete group")
    parser.add_argument("--min-groups", type=int, required=True, help="complete groups expected at least")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--block-clock-pins", default="clk,clk0,clk1",
                        help="block pins that take a clock, since block views do not mark them")
    parser.add_argument("--regions", required=True,
                        help="the spare stage's table of each group's region, clock domain and spare clock gate")
    parser.add_argument("--label", help="name in the FIGURE lines (default: the DEF's design)")
    parser.add_argument("--used-mapping", help="mapping of a metal-only change, whose spare cells count as used")
    parser.add_argument("--coverage", action="store_true",
                        help="report the distance to groups with free cells, by kind (always with --used-mapping)")
    parser.add_argument("--free-list", help="file to write the spare cells that stay free, tie cells included")
    arguments = parser.parse_args()

    cell_lef = arguments.cell_lef
    if cell_lef is None:
        if not os.environ.get("FLOW_HOME"):
            raise CheckError("FLOW_HOME is not set and no --cell-lef given")
        cell_lef = os.path.join(os.environ["FLOW_HOME"], "platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef")
    macros = {}
    read_lef([cell_lef] + arguments.lef, macros)
    design = read_def(arguments.def_file)
    regions = read_regions(arguments.regions)
    label = arguments.label or design.name
    unknown = sorted({component.master for component in design.components.values() if component.master not in macros})
    if unknown:
        raise CheckError(f"{len(unknown)} masters not in any LEF given: {', '.join(unknown[:6])}")
    connectivity = Connectivity(design, macros)

    # Find the groups
    failures = []
    groups = find_groups(design, failures)
    if not groups:
        raise CheckError("no spare cell in the DEF")
    gates = find_gates(design, failures)
    if not gates:
        raise CheckError("no spare clock gate in the DEF")
    spares = [name for name in design.components if name.startswith("spare_")]
    unplaced = [name for name in spares if design.components[name].status not in ("PLACED", "FIXED", "COVER")]
    if unplaced:
        raise CheckError(f"{len(unplaced)} spare cells are not placed, {unplaced[0]} first")
    print(f"{len(spares)} spare cells in {len(groups)} groups and {len(gates)} spare clock gates")

    # Count cells by kind and group
    kinds = Counter(base(design.components[name].master) for name in spares)
    area = sum(macros[design.components[name].master].width * macros[design.components[name].master].height
               for name in spares)
    cell_area = sum(macros[component.master].width * macros[component.master].height
                    for component in design.components.values()
                    if macros[component.master].kind in ("CORE", "CORE WELLTAP", "CORE ANTENNACELL")
                    and "decap" not in component.master)
    print(f"  by kind: {', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))}")
    print(f"  area {area:.1f} um2, {100 * area / cell_area:.2f}% of {cell_area:.0f} um2 of standard cells "
          "(taps and diodes included, fill and decap left out)")

    # Read the used cells and check the mapping's connections
    named, placed = {}, set()
    if arguments.used_mapping:
        mapping = read_mapping(arguments.used_mapping)
        named = check_mapping(connectivity, mapping, failures)
        placed = {(instance, pin) for instance, pin, _net, _number in mapping.connections}
        if not any(name.startswith("spare_") for name in named):
            failures.append(("used spares", "the mapping names no spare cell"))
    used = {name for name in named if name.startswith("spare_")}
    if arguments.used_mapping:
        print(f"  {len(used)} spare cells used: {', '.join(sorted(used))}")

    # Check the pins of every spare
    # A used cell must differ from a free one, and keep whatever the mapping leaves alone.
    roots, tree = clock_tree(connectivity, set(arguments.block_clock_pins.split(",")))
    notes = {"clock roots": Counter()}
    levels = Counter()
    check_spare_gates(connectivity, gates, roots, arguments, failures)
    check_region_table(design, groups, gates, regions, failures)
    check_regions(gates, regions, failures)
    for group in sorted(groups.values(), key=lambda g: g.number):
        for (kind, _), name in sorted(group.cells.items()):
            if name in used:
                scratch = []
                if kind == FLOP_KIND:
                    check_flop(connectivity, group, name, arguments, gates, scratch, {"clock roots": Counter()})
                    check_flop(connectivity, group, name, arguments, gates, failures, notes, named[name])
                else:
                    check_gate(connectivity, macros, group, name, scratch, Counter())
                    check_used_gate(connectivity, macros, group, name, named[name], failures)
                if not scratch:
                    failures.append(("used spares", f"{name} is named in the mapping but still tied with its "
                                                    "output open, as a free spare"))
            elif kind == FLOP_KIND:
                check_flop(connectivity, group, name, arguments, gates, failures, notes)
            else:
                check_gate(connectivity, macros, group, name, failures, levels)
    check_tie_loads(connectivity, groups, failures, placed)
    for net, first, second in connectivity.shorts:
        if any(owner.startswith("spare_") for owner, _ in (first, second)):
            failures.append(("open outputs", f"net {net} is driven by {'/'.join(first)} and {'/'.join(second)}"))
    if connectivity.shorts:
        print(f"  {len(connectivity.shorts)} nets with two drivers, such as {connectivity.shorts[0][0]}")
    print(f"  gate inputs on the ties: {levels['HI']} on HI, {levels['LO']} on LO")
    check_gate_levels(gates, used, failures)
    print("spare gate                           GATE  flops  used  tree cells  region          domain  clock")
    for name, gate in sorted(gates.items()):
        used_flops = sum(1 for flop in gate.flops if flop in used)
        region = regions.gates.get(name, ("-", "-"))[0]
        print(f"  {name:34s} {gate.level or '-':4s} {len(gate.flops):6d} {used_flops:5d} {gate.tree:11d}  "
              f"{region:15s} {gate.domain or '-':7s} {getattr(gate, 'root', '-')}")
    for gate, count in sorted(notes["clock roots"].items()):
        if count != len(gates[gate].flops):
            failures.append(("flop clocks", f"{count} spare flops trace to {gate}, whose GCLK reaches "
                                            f"{len(gates[gate].flops)}"))

    # Places of the groups
    complete = []
    print("group  cells  center x, y (um)   extent (um)   status")
    for group in sorted(groups.values(), key=lambda g: g.number):
        extent = place_group(design, macros, group)
        gaps = group.missing()
        status = "complete" if not gaps else "missing " + ", ".join(gaps)
        if not gaps:
            complete.append(group)
        else:
            failures.append(("groups", f"group {group.number:02d} is missing {', '.join(gaps)}"))
        print(f"  {group.label}  {len(group.members()):5d}  {group.center[0]:8.1f} {group.center[1]:8.1f}   "
              f"{extent[0]:5.1f} x {extent[1]:4.1f}   {status}")

    # Measure the distance to the nearest complete group
    counted, aside = classify(connectivity, tree)
    registers = sum(1 for name in counted if macros[design.components[name].master].clock_pins)
    print(f"measuring {len(counted)} cells of the function ({registers} registers and clock gates, "
          f"{len(counted) - registers} gates)")
    print(f"  set aside: {', '.join(f'{count} {what}' for what, count in sorted(aside.items()))}")
    worst = None
    if complete:
        for name in counted:
            component = design.components[name]
            x, y = center(component, macros[component.master], design.units)
            distance, group = min((abs(x - g.center[0]) + abs(y - g.center[1]), g.number) for g in complete)
            if worst is None or distance > worst[0]:
                worst = (distance, name, group, x, y)

    # Verdicts
    print()
    verdict(not any(kind == "groups" for kind, _ in failures) and len(complete) >= arguments.min_groups,
            "groups", f"{len(complete)} complete of {len(groups)}, at least {arguments.min_groups} expected")
    if len(complete) < arguments.min_groups:
        failures.append(("group count", f"{len(complete)} complete groups, at least {arguments.min_groups} expected"))
    for kind in ("names", "masters", "groups", "tied inputs", "open outputs", "tie nets", "scan enable",
                 "spare gates", "flop clocks", "region table", "regions", "clock domains", "scan chain", "used spares",
                 "mapping"):
        for detail in [detail for what, detail in failures if what == kind]:
            verdict(False, kind, detail)
    if worst is None:
        failures.append(("distance", "no complete group and no cell to measure"))
        verdict(False, "distance", "no complete group" if not complete else "no cell of the function")
    else:
        distance, name, group, x, y = worst
        ok = distance <= arguments.max_distance
        if not ok:
            failures.append(("distance", name))
        verdict(ok, "distance", f"{distance:.1f} um from {name} ({base(design.components[name].master)}, "
                f"center {x:.1f}, {y:.1f}) to group {group:02d}, limit {arguments.max_distance:g} um")
    region_kinds = {"region table", "regions", "clock domains"}
    if not any(kind in region_kinds for kind, _ in failures) and all(gate.domain for gate in gates.values()):
        below = sum(len(gate.flops) for gate in gates.values())
        names = {region for _, region, _, _ in regions.groups.values()}
        verdict(True, "regions", f"{below} spare flops below their own region's gate in {len(names)} "
                f"region{'s' if len(names) != 1 else ''}, "
                f"{len(gates)} spare clock gates each on the free clock of its flops' domain "
                f"({', '.join(sorted(regions.domains))})")
    pin_kinds = {"tied inputs", "open outputs", "tie nets", "scan enable", "spare gates", "flop clocks", "scan chain",
                 "used spares", "mapping"}
    if not any(kind in pin_kinds for kind, _ in failures):
        flops = sum(1 for name in spares if base(design.components[name].master) == FLOP_KIND and name not in used)
        logic = len(spares) - len(used) - flops - len(groups) - len([name for name in gates if name not in used])
        opened = sum(1 for gate in gates.values() if gate.level == "HI")
        verdict(True, "pins", f"{logic} gates tied with open outputs, {flops} flops on tie, scan enable, clock and chain, "
                f"{len(gates)} spare clock gates on tie, scan enable and free clock ({opened} on HI)"
                + (f", {len(used)} used cells as the mapping says" if arguments.used_mapping else ""))

    # Coverage by the cells left free
    reach = []
    if arguments.coverage or arguments.used_mapping:
        print()
        reach = coverage(design, macros, groups, used, counted, arguments.max_distance)
    if arguments.free_list:
        write_free_list(arguments.free_list, design, used, arguments.def_file, arguments.used_mapping)

    print(f"FIGURE spares_{label}_groups {len(complete)}")
    print(f"FIGURE spares_{label}_clock_gates {len(gates)}")
    print(f"FIGURE spares_{label}_regions {len({region for _, region, _, _ in regions.groups.values()})}")
    print(f"FIGURE spares_{label}_clock_domains {len(regions.domains)}")
    print(f"FIGURE spares_{label}_clock_gates_open {sum(1 for gate in gates.values() if gate.level == 'HI')}")
    print(f"FIGURE spares_{label}_gated_tree_cells {sum(gate.tree for gate in gates.values())}")
    for kind in list(GROUP_KINDS) + [TIE_KIND]:
        print(f"FIGURE spares_{label}_cells_{kind} {kinds.get(kind, 0)}")
    print(f"FIGURE spares_{label}_area_um2 {area:.1f}")
    print(f"FIGURE spares_{label}_area_percent {100 * area / cell_area:.2f}")
    if worst is not None:
        print(f"FIGURE spares_{label}_worst_distance_um {worst[0]:.1f}")
    if arguments.used_mapping:
        print(f"FIGURE spares_{label}_used_cells {len(used)}")
    for kind, count, distance in reach:
        print(f"FIGURE spares_{label}_free_groups_{kind} {count}")
        if distance is not None:
            print(f"FIGURE spares_{label}_free_distance_{kind}_um {distance:.1f}")
    if failures:
        print(f"spare cells: FAIL")
        sys.exit(1)
    print("spare cells: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL  input: {error}")
        print("spare cells: FAIL")
        sys.exit(1)
