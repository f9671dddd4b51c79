# Functional patch of the routed top from two synthesized netlists
import argparse
import fnmatch
import hashlib
import itertools
import random
import re
import subprocess
import sys

from netlist import CheckError, Netlist, read_liberty

sys.setrecursionlimit(100000)


# Liberty functions as expression trees
class Function:
    TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")

    def __init__(self, text):
        self.tokens = [match.groups() for match in self.TOKEN.finditer(text.strip()) if any(match.groups())]
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise CheckError(f"unparsed function {text}")
        self.inputs = sorted(set(self._names(self.tree)))

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else (None, None, None)

    def _or(self):
        terms = [self._xor()]
        while self._peek()[2] in ("|", "+"):
            self.position += 1
            terms.append(self._xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def _xor(self):
        terms = [self._and()]
        while self._peek()[2] == "^":
            self.position += 1
            terms.append(self._and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def _and(self):
        terms = [self._not()]
        while True:
            name, constant, symbol = self._peek()
            if symbol in ("&", "*"):
                self.position += 1
            elif not (name or constant or symbol in ("(", "!")):
                break
            terms.append(self._not())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def _not(self):
        if self._peek()[2] == "!":
            self.position += 1
            return ("not", [self._not()])
        name, constant, symbol = self._peek()
        self.position += 1
        if symbol == "(":
            tree = self._or()
            self.position += 1
        elif name:
            tree = ("pin", name)
        elif constant:
            tree = ("const", int(constant))
        else:
            raise CheckError(f"unexpected {symbol} in a Liberty function")
        while self._peek()[2] == "'":
            self.position += 1
            tree = ("not", [tree])
        return tree

    def _names(self, tree):
        if tree[0] == "pin":
            yield tree[1]
        elif tree[0] != "const":
            for term in tree[1]:
                yield from self._names(term)

    # Value on bit vectors of the given width
    def evaluate(self, values, mask, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return values[tree[1]]
        if kind == "const":
            return mask if tree[1] else 0
        terms = [self.evaluate(values, mask, term) for term in tree[1]]
        if kind == "not":
            return ~terms[0] & mask
        result = terms[0]
        for term in terms[1:]:
            result = result & term if kind == "and" else result | term if kind == "or" else result ^ term
        return result

    def smt(self, names, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "pin":
            return names[tree[1]]
        if kind == "const":
            return "true" if tree[1] else "false"
        return f"({kind} {' '.join(self.smt(names, term) for term in tree[1])})"


class Logic:
    def __init__(self, netlist):
        self.netlist = netlist
        self.functions = {}

    def function(self, cell_name, pin):
        key = (cell_name, pin)
        if key not in self.functions:
            text = self.netlist.cells[cell_name].functions.get(pin)
            if text is None:
                raise CheckError(f"{cell_name}/{pin} has no function")
            self.functions[key] = Function(text)
        return self.functions[key]


def cell_inputs(netlist, instance):
    for pin, bits in instance.connections.items():
        if netlist.pin_direction(instance, pin) != "input":
            continue
        for index, bit in enumerate(bits):
            yield (pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"), bit


def is_boundary(netlist, instance):
    return instance.cell != "assign" and netlist.kind(instance) != "logic"


def single_input(netlist, instance, inverted):
    if instance.cell == "assign":
        return not inverted
    cell = netlist.cells[instance.cell]
    outputs = cell.outputs()
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    if cell.kind != "logic" or len(outputs) != 1 or len(inputs) != 1:
        return False
    function = cell.functions.get(outputs[0], "").replace(" ", "").strip("()")
    return function in ((f"!{inputs[0]}", f"{inputs[0]}'") if inverted else (inputs[0],))


def is_tie(netlist, instance):
    return instance.cell != "assign" and not any(
        direction == "input" for direction in netlist.cells[instance.cell].directions.values())


# Truth table of a function over its inputs in order, one bit a row
def truth_table(function):
    count = len(function.inputs)
    rows = 1 << count
    patterns = {pin: sum(1 << row for row in range(rows) if row >> index & 1)
                for index, pin in enumerate(function.inputs)}
    return function.evaluate(patterns, (1 << rows) - 1)


def permuted(table, count, order):
    result = 0
    for row in range(1 << count):
        source = 0
        for position, index in enumerate(order):
            if row >> position & 1:
                source |= 1 << index
        if table >> source & 1:
            result |= 1 << row
    return result


def negated(table, count, index):
    result = 0
    for row in range(1 << count):
        if table >> (row ^ (1 << index)) & 1:
            result |= 1 << row
    return result


# Structural signature of a net over boundary names
# Buffers are transparent, and a gate counts by its truth table with the
# inversions of its inputs and output taken in and its inputs in the least
# order, so that a cone buffered otherwise or with its inverters moved
# across gates reads the same. A leading ! marks an inverted signal.
class Signatures:
    def __init__(self, netlist):
        self.netlist = netlist
        self.logic = Logic(netlist)
        self.memo = {}

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop"
        self.memo[net] = self._signature(net)
        return self.memo[net]

    def _signature(self, net):
        netlist = self.netlist
        driver = netlist.driver.get(net)
        if net.startswith("const"):
            return digest("const0") if net.endswith("0") else "!" + digest("const0")
        if driver is None:
            return digest("undriven")
        if driver[0] == "port":
            return digest(f"port {driver[1]}")
        instance = netlist.instances[driver[0]]
        if is_boundary(netlist, instance):
            return digest(f"out {instance.name} {driver[1]}")
        inputs = dict(cell_inputs(netlist, instance))
        if instance.cell == "assign":
            return self.of(inputs["A"])
        function = self.logic.function(instance.cell, driver[1])
        count = len(function.inputs)
        signatures = [self.of(inputs.get(pin, "undriven")) for pin in function.inputs]
        if count > 6:
            return digest(f"{instance.cell} {driver[1]} {' '.join(signatures)}")
        table = truth_table(function)
        for index, signature in enumerate(signatures):
            if signature.startswith("!"):
                table = negated(table, count, index)
                signatures[index] = signature[1:]
        if count == 1:
            inverted = table == 1
            return ("!" if inverted else "") + signatures[0] if table in (1, 2) else digest(f"const {table}")
        best = None
        for order in itertools.permutations(range(count)):
            key = (tuple(signatures[index] for index in order), permuted(table, count, order))
            if best is None or key < best:
                best = key
        names, table = best
        inverted = table & 1
        if inverted:
            table ^= (1 << (1 << count)) - 1
        return ("!" if inverted else "") + digest(f"{count} {table} {' '.join(names)}")


def digest(text):
    return hashlib.sha1(text.encode()).hexdigest()


# Cones of one netlist as values of random words and as formulas
class Cones:
    def __init__(self, netlist, tag, boundary_values, width):
        self.netlist = netlist
        self.logic = Logic(netlist)
        self.tag = tag
        self.boundary_values = boundary_values
        self.mask = (1 << width) - 1
        self.values = {}

    def source(self, net):
        driver = self.netlist.driver.get(net)
        if net.startswith("const") or driver is None:
            return ("const", net.endswith("1")), None
        if driver[0] == "port":
            return ("boundary", f"port {driver[1]}"), None
        instance = self.netlist.instances[driver[0]]
        if is_boundary(self.netlist, instance):
            return ("boundary", f"out {instance.name} {driver[1]}"), None
        inputs = dict(cell_inputs(self.netlist, instance))
        if instance.cell == "assign":
            return ("same", inputs["A"]), None
        return ("cell", self.logic.function(instance.cell, driver[1])), inputs

    def fanin(self, net):
        (kind, item), inputs = self.source(net)
        if kind == "same":
            return [item]
        if kind == "cell":
            return [inputs.get(pin, "undriven") for pin in item.inputs]
        return []

    def value(self, net):
        if net in self.values:
            return self.values[net]
        (kind, item), inputs = self.source(net)
        if kind == "const":
            result = self.mask if item else 0
        elif kind == "boundary":
            if item not in self.boundary_values:
                self.boundary_values[item] = random.getrandbits(self.mask.bit_length())
            result = self.boundary_values[item]
        elif kind == "same":
            result = self.value(item)
        else:
            result = item.evaluate({pin: self.value(inputs.get(pin, "undriven")) for pin in item.inputs}, self.mask)
        self.values[net] = result
        return result

    # Formula of a net down to boundaries and to cut nets, which stand as variables
    def formula(self, net, cuts, lines, variables, root=True):
        if not root and net in cuts:
            name, inverted = cuts[net]
            variables.add(name)
            return f"(not {name})" if inverted else name
        (kind, item), inputs = self.source(net)
        if kind == "const":
            return "true" if item else "false"
        if kind == "boundary":
            name = f"|b {item}|"
            variables.add(name)
            return name
        if kind == "same":
            return self.formula(item, cuts, lines, variables, False)
        name = f"|{self.tag} {net}|"
        if name not in lines:
            names = {pin: self.formula(inputs.get(pin, "undriven"), cuts, lines, variables, False)
                     for pin in item.inputs}
            lines[name] = f"(define-fun {name} () Bool {item.smt(names)})"
        return name


# The solver's work on each query is bounded by a resource count, not by
# time: a time limit made the answer, and with it the patch, depend on the
# machine's load. On this machine 4,000,000 units take about a second.
RLIMIT_PER_SECOND = 4_000_000


class Solver:
    def __init__(self):
        try:
            self.process = subprocess.Popen(["z3", "-in"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                            text=True, bufsize=1)
        except OSError as error:
            raise CheckError(f"the solver did not start: {error}")
        self.calls = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")
        self.process.stdin.flush()

    # Whether two formulas can differ: sat, unsat or unknown
    def differ(self, left, right, lines, variables, seconds):
        self.calls += 1
        self.send(f"(set-option :rlimit {int(seconds * RLIMIT_PER_SECOND)})")
        self.send("(push)")
        for name in sorted(variables):
            self.send(f"(declare-const {name} Bool)")
        for line in lines.values():
            self.send(line)
        self.send(f"(assert (not (= {left} {right})))")
        self.send("(check-sat)")
        answer = self.process.stdout.readline().strip()
        self.send("(pop)")
        if answer not in ("sat", "unsat", "unknown"):
            raise CheckError(f"the solver answered {answer!r}")
        return answer

    def close(self):
        self.process.stdin.close()
        self.process.wait()


def cone_order(cones, roots):
    seen = set()
    order = []
    stack = [(root, False) for root in roots]
    while stack:
        net, done = stack.pop()
        if done:
            order.append(net)
            continue
        if net in seen:
            continue
        seen.add(net)
        stack.append((net, True))
        stack.extend((fanin, False) for fanin in cones.fanin(net))
    return order


# Match the nets of new cones to nets of released cones, inputs first
# A net matches by signature, else by equal random words and a proof whose
# inputs are the nets already matched. Returns the cut map of each side.
def match_nets(released_cones, new_cones, released_roots, new_roots, released_signatures, new_signatures,
               solver, seconds):
    by_signature = {}
    by_value = {}
    mask = released_cones.mask
    for net in cone_order(released_cones, released_roots):
        signature = released_signatures.of(net)
        by_signature.setdefault(signature.lstrip("!"), (net, signature))
        if released_cones.source(net)[0][0] == "cell":
            by_value.setdefault(released_cones.value(net), (net, False))
            by_value.setdefault(released_cones.value(net) ^ mask, (net, True))
    cuts_new = {}
    cuts_released = {}
    for net in cone_order(new_cones, new_roots):
        signature = new_signatures.of(net)
        match = by_signature.get(signature.lstrip("!"))
        if match:
            partner, partner_signature = match
            inverted = signature.startswith("!") != partner_signature.startswith("!")
        else:
            candidate = by_value.get(new_cones.value(net))
            if candidate is None or new_cones.source(net)[0][0] != "cell":
                continue
            partner, inverted = candidate
            lines = {}
            variables = set()
            left = new_cones.formula(net, cuts_new, lines, variables)
            right = released_cones.formula(partner, cuts_released, lines, variables)
            if inverted:
                right = f"(not {right})"
            if solver.differ(left, right, lines, variables, seconds) != "unsat":
                continue
        name = f"|c {partner}|"
        cuts_new[net] = (name, inverted)
        cuts_released.setdefault(partner, (name, False))
    return cuts_new, cuts_released


# Decide which cones that differ in structure differ in function
# Random words show most differences at once. For the rest, the nets of the
# new cones are matched to nets of the released ones (match_nets). An
# endpoint that its match does not settle gets a proof of its own, with cut
# nets and then without. Where the solver gives no answer in time (a
# multiplier restructured, say), 65,536 random words decide, and the cone is
# listed as undecided: only the equivalence check of the patched layout proves it.
def compare_functions(released, new, pairs, solver_seconds, released_signatures, new_signatures):
    random.seed(1)
    boundary_values = {}
    released_cones = Cones(released, "r", boundary_values, 1024)
    new_cones = Cones(new, "n", boundary_values, 1024)
    differ = set()
    open_pairs = []
    for key, old_bit, new_bit in pairs:
        if released_cones.value(old_bit) != new_cones.value(new_bit):
            differ.add(key)
        else:
            open_pairs.append((key, old_bit, new_bit))
    print(f"cones that differ on random words: {len(differ)}, left to prove: {len(open_pairs)}")
    if not open_pairs:
        return differ, []

    solver = Solver()
    cuts_new, cuts_released = match_nets(
        released_cones, new_cones, [old for _key, old, _new in open_pairs],
        [new_bit for _key, _old, new_bit in open_pairs], released_signatures, new_signatures,
        solver, min(1.0, solver_seconds))

    undecided = []
    for key, old_bit, new_bit in open_pairs:
        match = cuts_new.get(new_bit)
        if match and match == (f"|c {old_bit}|", False) and cuts_released.get(old_bit) == (match[0], False):
            continue
        answer = "sat"
        for cuts in ((cuts_new, cuts_released), ({}, {})):
            lines = {}
            variables = set()
            left = new_cones.formula(new_bit, cuts[0], lines, variables)
            right = released_cones.formula(old_bit, cuts[1], lines, variables)
            answer = solver.differ(left, right, lines, variables, solver_seconds)
            if answer != "sat":
                break
        if answer == "sat":
            differ.add(key)
        elif answer == "unknown":
            undecided.append((key, old_bit, new_bit))
    print(f"solver calls: {solver.calls}")
    solver.close()

    # Random words for the cones that the solver left open
    for round_index in range(64):
        if not undecided:
            break
        boundary_values = {}
        released_cones = Cones(released, "r", boundary_values, 1024)
        new_cones = Cones(new, "n", boundary_values, 1024)
        for key, old_bit, new_bit in undecided:
            if released_cones.value(old_bit) != new_cones.value(new_bit):
                differ.add(key)
        undecided = [pair for pair in undecided if pair[0] not in differ]
    return differ, [key for key, _old, _new in undecided]


# Nets of the layout that already compute a net of the new cones
# The routed netlist of the released top names the layout's own nets, so a
# copied cone can stop at any of them that is proved equal to one of its
# nets, with an inverter where it is proved the complement.
def layout_nets(routed, new, roots, solver_seconds, new_signatures):
    random.seed(2)
    boundary_values = {}
    routed_cones = Cones(routed, "l", boundary_values, 1024)
    new_cones = Cones(new, "n", boundary_values, 1024)
    routed_roots = [bit for key, bit in endpoints(routed).items()]
    solver = Solver()
    cuts_new, _cuts = match_nets(routed_cones, new_cones, routed_roots, roots, Signatures(routed), new_signatures,
                                 solver, solver_seconds)
    print(f"nets of the new cones that the layout already computes: {len(cuts_new)} ({solver.calls} solver calls)")
    solver.close()
    return {net: (name[3:-1], inverted) for net, (name, inverted) in cuts_new.items()}


# Endpoints: inputs of registers, clock gates and macros, and output ports
def endpoints(netlist):
    found = {}
    for instance in netlist.instances.values():
        if is_boundary(netlist, instance):
            for pin, bit in cell_inputs(netlist, instance):
                found[(instance.name, pin)] = bit
    for port, direction in netlist.ports.items():
        if direction == "output":
            for bit in netlist._bits([("id", port)]):
                found[("port", bit)] = bit
    return found


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--force", action="append", default=[],
                        help="registers (glob) to patch even where their cones are unchanged")
    parser.add_argument("--expect", action="append", default=[],
                        help="registers (glob) that the RTL change names")
    parser.add_argument("--routed", help="routed netlist of the released layout, whose nets the copy may reuse")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_1")
    parser.add_argument("--solver-seconds", type=float, default=3)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    cells = read_liberty(options.lib)
    released = Netlist(options.released, cells)
    new = Netlist(options.new, cells)
    print(f"released netlist: {len(released.instances)} instances; new netlist: {len(new.instances)}")
    released_signatures = Signatures(released)
    new_signatures = Signatures(new)
    released_endpoints = endpoints(released)
    new_endpoints = endpoints(new)

    # Compare every endpoint's cone over boundary names, in structure first
    changed = {}
    structural = []
    for key, bit in sorted(new_endpoints.items()):
        name, pin = key
        if name == "port" or name not in released.instances:
            continue
        instance = new.instances[name]
        clock = pin in new.cells[instance.cell].clock_pins
        forced = (any(fnmatch.fnmatchcase(name, pattern) for pattern in options.force)
                  and not clock and new.kind(instance) != "macro")
        old_bit = released_endpoints.get(key)
        if forced or old_bit is None:
            changed.setdefault(name, []).append(pin)
        elif released_signatures.of(old_bit) != new_signatures.of(bit):
            structural.append((key, old_bit, bit))
    port_pairs = [(key, released_endpoints[key], bit) for key, bit in new_endpoints.items()
                  if key[0] == "port" and released_signatures.of(released_endpoints[key]) != new_signatures.of(bit)]
    print(f"cones that differ in structure: {len(structural) + len(port_pairs)}")

    # Then in function
    differ, undecided = compare_functions(released, new, structural + port_pairs, options.solver_seconds,
                                          released_signatures, new_signatures)
    print(f"cones that differ in function: {len(differ)}; equal on random words only: {len(undecided)}")
    for key, _old, _new in structural:
        if key in differ:
            changed.setdefault(key[0], []).append(key[1])
    ports_changed = [key[1] for key, _old, _new in port_pairs if key in differ]
    if ports_changed:
        raise CheckError(f"output ports with changed cones, which the patch does not rewire: {ports_changed[:8]}")
    added = sorted(name for name, instance in new.instances.items()
                   if is_boundary(new, instance) and name not in released.instances)
    removed = sorted(name for name, instance in released.instances.items()
                     if is_boundary(released, instance) and name not in new.instances)
    for name in added:
        if new.kind(new.instances[name]) == "macro":
            raise CheckError(f"new macro {name}: a macro can't be patched in")

    # Report the changed and new registers against the expected list
    lines = []
    for name in sorted(changed):
        lines.append(f"changed {name} {' '.join(sorted(changed[name]))}")
    for name in added:
        lines.append(f"new {name} {new.instances[name].cell}")
    for name in removed:
        lines.append(f"gone {name} {released.instances[name].cell}")
    for name, pin in undecided:
        lines.append(f"unchanged on random words alone {name} {pin}")
    patched = sorted(set(changed) | set(added))
    summary = (f"registers changed {len(changed)}, new {len(added)}, gone {len(removed)}, "
               f"pins equal on random words alone {len(undecided)}")
    if options.expect:
        unexpected = [name for name in patched
                      if not any(fnmatch.fnmatchcase(name, pattern) for pattern in options.expect)]
        missing = [pattern for pattern in options.expect
                   if not any(fnmatch.fnmatchcase(name, pattern) for name in patched)]
        lines += [f"not expected {name}" for name in unexpected]
        lines += [f"expected, not found {pattern}" for pattern in missing]
        summary += f", not expected {len(unexpected)}, expected and not found {len(missing)}"
    lines.append(summary)

    # Copy the cones of the changed pins and of the new registers' pins
    # Buffers are left out and their loads take the buffer's input, so that
    # the layout's repair buffers the copy for its own wires.
    # Nets of the layout that the copy can reuse
    reuse = {}
    if options.routed:
        routed = Netlist(options.routed, cells)
        roots = []
        for name in patched:
            inputs = dict(cell_inputs(new, new.instances[name]))
            roots += [inputs[pin] for pin in (changed.get(name) or inputs)]
        reuse = layout_nets(routed, new, roots, options.solver_seconds, new_signatures)

    # Each copied gate names its twin, the released gate of the same
    # signature, beside which the layout places it where the twin still stands.
    cell_names = {}
    net_names = {}
    copied = []
    reused = set()
    twins = {}
    for bit, driver in released.driver.items():
        if driver[0] != "port" and not is_boundary(released, released.instances[driver[0]]):
            twins.setdefault(released_signatures.of(bit).lstrip("!"), driver[0])

    def reference(bit):
        if bit.startswith("const"):
            return f"tie {bit[-1]}"
        driver = new.driver.get(bit)
        if driver is None:
            raise CheckError(f"net {bit} of the new netlist has no driver")
        if driver[0] == "port":
            return f"port {tcl_word(driver[1])}"
        instance = new.instances[driver[0]]
        if is_boundary(new, instance):
            return f"pin {tcl_word(instance.name)} {driver[1]}"
        if single_input(new, instance, False):
            return reference(next(input_bit for _pin, input_bit in cell_inputs(new, instance)))
        if is_tie(new, instance):
            function = new.cells[instance.cell].functions.get(driver[1], "")
            return f"tie {1 if function.strip() == '1' else 0}"
        if bit in reuse:
            layout_net, inverted = reuse[bit]
            reused.add(bit)
            if not inverted:
                return f"layout {tcl_word(layout_net)}"
            if bit not in net_names:
                net_names[bit] = f"{options.prefix}net_{len(net_names)}"
                name = f"{options.prefix}{len(cell_names)}"
                cell_names[f"inverter {bit}"] = name
                copied.append(f"  {{{name} {options.inverter} {{A {{layout {tcl_word(layout_net)}}} "
                              f"Y {{net {net_names[bit]}}}}} {{}}}}")
            return f"net {net_names[bit]}"
        if instance.name not in cell_names:
            cell_names[instance.name] = f"{options.prefix}{len(cell_names)}"
            connections = []
            for pin, input_bit in sorted(cell_inputs(new, instance)):
                connections.append(f"{pin} {{{reference(input_bit)}}}")
            for pin, bits in instance.connections.items():
                if new.pin_direction(instance, pin) == "output" and bits:
                    net_names.setdefault(bits[0], f"{options.prefix}net_{len(net_names)}")
                    connections.append(f"{pin} {{net {net_names[bits[0]]}}}")
            outputs = [bits[0] for pin, bits in instance.connections.items()
                       if new.pin_direction(instance, pin) == "output" and bits]
            twin = twins.get(new_signatures.of(outputs[0]).lstrip("!"), "") if outputs else ""
            copied.append(f"  {{{cell_names[instance.name]} {instance.cell} {{{' '.join(connections)}}} {tcl_word(twin)}}}")
        return f"net {net_names[bit]}"

    # Clock and asynchronous pins take the net of a released register whose
    # pin has the same signature, chosen by distance in the layout.
    def pin_reference(instance, pin, bit):
        cell = new.cells[instance.cell]
        if pin in cell.clock_pins or pin in cell.async_pins:
            signature = new_signatures.of(bit)
            driver = new.driver.get(bit)
            if not (driver and driver[0] in added):
                peers = sorted(f"{name}/{peer_pin}" for (name, peer_pin), peer_bit in new_endpoints.items()
                               if name != "port" and name in released.instances
                               and new.kind(new.instances[name]) == "flop"
                               and peer_pin == pin and pin not in changed.get(name, [])
                               and new_signatures.of(peer_bit) == signature)
                if not peers:
                    raise CheckError(f"{instance.name}/{pin}: no register of the layout has the same signal")
                return f"near {{{' '.join(peers)}}}"
        return reference(bit)

    endpoint_lines = []
    for name in patched:
        instance = new.instances[name]
        inputs = dict(cell_inputs(new, instance))
        for pin in sorted(changed.get(name) or inputs):
            endpoint_lines.append(f"  {{{tcl_word(name)} {pin} {{{pin_reference(instance, pin, inputs[pin])}}}}}")
    register_lines = [f"  {{{tcl_word(name)} {new.instances[name].cell}}}" for name in added]

    # Registers of each clock domain, for the scan chains
    def clock_root(instance):
        cell = new.cells[instance.cell]
        pins = [pin for pin in cell.clock_pins if pin in instance.connections]
        if not pins:
            return None
        bit = instance.connections[pins[0]][0]
        for _depth in range(64):
            driver = new.driver.get(bit)
            if driver is None or driver[0] == "port":
                return driver[1] if driver else None
            source = new.instances[driver[0]]
            if source.cell != "assign" and new.kind(source) == "clock_gate":
                bit = source.connections[next(iter(new.cells[source.cell].clock_pins))][0]
            elif single_input(new, source, False) or single_input(new, source, True):
                bit = next(input_bit for _pin, input_bit in cell_inputs(new, source))
            else:
                return source.name
        return None

    domains = {}
    for name in added:
        root = clock_root(new.instances[name])
        if root is None:
            raise CheckError(f"new register {name}: no clock found")
        domains.setdefault(root, [])
    for name, instance in new.instances.items():
        if name in released.instances and new.kind(instance) == "flop":
            root = clock_root(instance)
            if root in domains:
                domains[root].append(name)
    domain_lines = [f"  {tcl_word(root)} {{{' '.join(tcl_word(name) for name in sorted(names))}}}"
                    for root, names in sorted(domains.items())]
    new_domain_lines = [f"  {tcl_word(name)} {tcl_word(clock_root(new.instances[name]))}" for name in added]

    with open(options.tcl, "w") as file:
        file.write(f"# Patch of {options.new} against {options.released}, written by scripts/eco_patch.py\n")
        file.write("set eco_registers {\n" + "\n".join(register_lines) + "\n}\n")
        file.write("set eco_cells {\n" + "\n".join(copied) + "\n}\n")
        file.write("set eco_endpoints {\n" + "\n".join(endpoint_lines) + "\n}\n")
        file.write("set eco_domains {\n" + "\n".join(domain_lines) + "\n}\n")
        file.write("set eco_register_domains {\n" + "\n".join(new_domain_lines) + "\n}\n")
    lines.append(f"copied cells {len(copied)} ({sum(1 for line in copied if not line.endswith('{}}'))} with a twin), "
                 f"new nets {len(net_names)}, nets of the layout reused {len(reused)}, patched pins {len(endpoint_lines)}")
    with open(options.report, "w") as file:
        file.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"eco patch: {error}")
        sys.exit(1)
