#!/usr/bin/env python3
# SRAM pins, clock gates and station resets
import argparse
import itertools
import re
import sys
from collections import Counter

from netlist import CheckError, Netlist, read_liberty, report

SRAM_COUNT = 5

# Port 0 is driven by the station in front of each SRAM (u_sram_gain1 by
# u_station_gain1), straight from its request registers and its enable
# register, bit for bit. Port 1 is driven by the sequencer. The write mask
# alone may be tied.
PORT0_REGISTERS = {"addr0": "request_address", "din0": "request_data", "web0": "request_write", "csb0": "sram_en"}
PORT1_PINS = {"addr1", "csb1"}
PORT1_OWNER = "u_seq."
TIED_PINS = {"wmask0"}

# Inverters pass as buffers, because the wrapper drives the macro's active-low selects
# from the enables. A one-input cell carries one flop's value and cannot glitch.
PASS_FUNCTIONS = {"A", "(A)", "!A", "(!A)"}
INVERTING_FUNCTIONS = {"!A", "(!A)"}

# Each port's clock pin is on a clock gate of its own, opened by the flop that drives the
# port's select and with its test enable on scan_en, so that the macro sees the edges of its
# accesses and every edge in shift. The gate takes the clock of that flop.
CLOCK_SELECTS = {"clk0": "csb0", "clk1": "csb1"}
GATE_ENABLE = "GATE"
GATE_TEST = "SCE"
GATE_CLOCK = "CLK"
SCAN_ENABLE = "scan_en"

# Each station and the summer take the core reset from u_core_reset_sync's
# output, so that one synchronizer decides whether the core resets.
RESET_UNITS = ["u_station_freq", "u_station_gain0", "u_station_gain1", "u_station_gain2", "u_station_gain3", "u_summer"]
RESET_SOURCE = "u_core_reset_sync.stage2"
TEST_MODE = "test_mode"
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|([!&|()]))")


def source_of(netlist, net):
    """Walk back from a net through buffers and inverters to what drives it."""
    path = []
    while True:
        if net in ("const0", "const1"):
            return "constant", net, path
        driver = netlist.driver.get(net)
        if driver is None:
            return "undriven", net, path
        name, pin = driver
        if name == "port":
            return "port", pin, path
        instance = netlist.instances[name]
        kind = netlist.kind(instance)
        if kind != "logic":
            return kind, name, path
        cell = netlist.cells.get(instance.cell)
        function = cell.functions.get(pin, "") if cell else "A"
        if function in ("0", "1"):
            return "constant", name, path
        if function not in PASS_FUNCTIONS:
            return "logic", name, path
        path.append(instance.cell)
        net = instance.connections["A"][0]


def through_buffers(netlist, net):
    """Walk back from a net through buffers and inverters. Returns the net reached and the inversions on the way."""
    inversions = 0
    while True:
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return net, inversions
        instance = netlist.instances[driver[0]]
        if netlist.kind(instance) != "logic":
            return net, inversions
        cell = netlist.cells.get(instance.cell)
        function = cell.functions.get(driver[1], "") if cell else "A"
        if function not in PASS_FUNCTIONS:
            return net, inversions
        inversions += function in INVERTING_FUNCTIONS
        net = instance.connections["A"][0]


def evaluate(function, values):
    """Evaluate a Liberty function of !, & and | for the given pin values."""
    words = []
    for name, constant, symbol in FUNCTION_TOKEN.findall(function):
        if name:
            if name not in values:
                raise CheckError(f"Liberty function {function!r} names {name}, which is not an input")
            words.append(str(values[name]))
        elif constant:
            words.append(str(constant == "1"))
        else:
            words.append({"!": "not", "&": "and", "|": "or", "(": "(", ")": ")"}[symbol])
    if FUNCTION_TOKEN.sub("", function).strip():
        raise CheckError(f"unparsed Liberty function {function!r}")
    return eval(" ".join(words), {"__builtins__": {}}, {})


def reset_source(netlist, net):
    """Decide whether a reset net is u_core_reset_sync's output, reached through buffers.

    Returns None when it is, or the reason why not. That output is one cell that gives
    the second stage while test_mode is low and ignores it while test_mode is high."""
    net, inversions = through_buffers(netlist, net)
    if inversions % 2:
        return f"inverted by {inversions} inverters on the way from {net}"
    driver = netlist.driver.get(net)
    if driver is None:
        return f"net {net} is undriven"
    if driver[0] == "port":
        return f"port {driver[1]}, through buffers"
    instance = netlist.instances[driver[0]]
    kind = netlist.kind(instance)
    if kind != "logic" or instance.cell == "assign":
        return f"{kind} {instance.name} ({instance.cell})"

    # sort the cell's inputs by where they come from
    roles = {}
    for pin, bits in instance.connections.items():
        if netlist.pin_direction(instance, pin) != "input":
            continue
        root, pin_inversions = through_buffers(netlist, bits[0])
        origin = netlist.driver.get(root) or ("undriven", root)
        source = netlist.instances.get(origin[0])
        if source and netlist.kind(source) == "flop" and origin[0].startswith(RESET_SOURCE):
            roles[pin] = ("stage", pin_inversions % 2 == 1)
        elif origin == ("port", TEST_MODE):
            roles[pin] = ("test_mode", pin_inversions % 2 == 1)
        else:
            roles[pin] = (origin[0] if origin[0] != "port" else origin[1], False)
    found = {role for role, _ in roles.values()}
    if not {"stage", "test_mode"} <= found:
        return f"cell {instance.name} ({instance.cell}) takes {', '.join(sorted(found))}"

    # Try every input value, the other inputs independent of each other.
    function = netlist.cells[instance.cell].functions.get(driver[1], "")
    others = [pin for pin, (role, _) in roles.items() if role not in ("stage", "test_mode")]
    table = {}
    for stage, test_mode in itertools.product((False, True), repeat=2):
        for other_values in itertools.product((False, True), repeat=len(others)):
            values = dict(zip(others, other_values))
            for pin, (role, inverted) in roles.items():
                if role == "stage":
                    values[pin] = stage != inverted
                elif role == "test_mode":
                    values[pin] = test_mode != inverted
            table[(stage, test_mode, other_values)] = evaluate(function, values)
    for (stage, test_mode, other_values), value in table.items():
        if not test_mode and value != stage:
            return f"cell {instance.name} ({instance.cell}) does not give {RESET_SOURCE} alone while {TEST_MODE} is low"
        if test_mode and value != table[(not stage, test_mode, other_values)]:
            return f"cell {instance.name} ({instance.cell}) passes {RESET_SOURCE} while {TEST_MODE} is high"
    return None


def check_station_resets(netlist, cells):
    """Every station's and the summer's synchronizer is reset by u_core_reset_sync's output alone."""
    failures = []
    for unit in RESET_UNITS:
        prefix = f"{unit}.u_reset_sync."
        flops = [instance for name, instance in netlist.instances.items()
                 if name.startswith(prefix) and netlist.kind(instance) == "flop"]
        if len(flops) != 2:
            failures.append(f"{unit}: {len(flops)} synchronizer flops found, expected 2")
        for flop in sorted(flops, key=lambda i: i.name):
            async_pins = [pin for pin in cells[flop.cell].async_pins if pin in flop.connections]
            if not async_pins:
                failures.append(f"{flop.name} ({flop.cell}): no reset pin connected")
            for pin in async_pins:
                reason = reset_source(netlist, flop.connections[pin][0])
                if reason:
                    failures.append(f"{flop.name}/{pin}: not from u_core_reset_sync's output: {reason}")
        verdict = "from u_core_reset_sync's output" if not any(f.startswith(unit) for f in failures) else "FAIL"
        print(f"  {unit}.u_reset_sync: {len(flops)} flops, reset {verdict}")
    return failures


def check_clock_pins(netlist, cells, sram):
    """Each clock pin of a macro is on its port's clock gate. Returns the failures and a line for each pin."""
    failures = []
    lines = []
    for clock_pin, select_pin in CLOCK_SELECTS.items():
        if clock_pin not in sram.connections or select_pin not in sram.connections:
            failures.append(f"{sram.name}/{clock_pin}: pin or {select_pin} not connected")
            continue
        where = f"{sram.name}/{clock_pin}"
        net, inversions = through_buffers(netlist, sram.connections[clock_pin][0])
        driver = netlist.driver.get(net)
        gate = netlist.instances.get(driver[0]) if driver else None
        if gate is None or netlist.kind(gate) != "clock_gate":
            source = "nothing" if driver is None else (f"port {driver[1]}" if driver[0] == "port" else driver[0])
            failures.append(f"{where}: not on a clock gate, driven by {source}")
            continue
        if inversions:
            failures.append(f"{where}: clock gate {gate.name} reached through {inversions} inverters")
        missing = [pin for pin in (GATE_ENABLE, GATE_TEST, GATE_CLOCK) if pin not in gate.connections]
        if missing:
            failures.append(f"{where}: clock gate {gate.name} has no {', '.join(missing)}")
            continue

        # enable and select from one flop, the select inverted
        enable_net, enable_inversions = through_buffers(netlist, gate.connections[GATE_ENABLE][0])
        select_net, select_inversions = through_buffers(netlist, sram.connections[select_pin][0])
        enable_driver = netlist.driver.get(enable_net)
        flop = netlist.instances.get(enable_driver[0]) if enable_driver else None
        if flop is None or netlist.kind(flop) != "flop":
            failures.append(f"{where}: enable of {gate.name} is not a flop's output ({enable_net})")
            continue
        if enable_net != select_net:
            failures.append(f"{where}: enable of {gate.name} from {flop.name}, {select_pin} from {select_net}")
        elif (enable_inversions + 1) % 2 != select_inversions % 2:
            failures.append(f"{where}: enable of {gate.name} is not the complement of {select_pin}")

        # test enable on scan_en
        test_net, test_inversions = through_buffers(netlist, gate.connections[GATE_TEST][0])
        if netlist.driver.get(test_net) != ("port", SCAN_ENABLE) or test_inversions % 2:
            failures.append(f"{where}: test enable of {gate.name} is not {SCAN_ENABLE} ({test_net})")

        # gate clock as the enable flop's clock
        flop_clocks = [pin for pin in cells[flop.cell].clock_pins if pin in flop.connections]
        gate_clock, _ = through_buffers(netlist, gate.connections[GATE_CLOCK][0])
        if [through_buffers(netlist, flop.connections[pin][0])[0] for pin in flop_clocks] != [gate_clock]:
            failures.append(f"{where}: clock of {gate.name} ({gate_clock}) is not the clock of {flop.name}")
        lines.append(f"{clock_pin} on {gate.name}, opened by {flop.name.split('$')[0]}")
    return failures, lines


def owner_of(sram_name, pin):
    """Return the instance prefix whose registers must drive this pin, or None for a tied pin."""
    if pin in PORT0_REGISTERS:
        table = sram_name.split(".")[0].removeprefix("u_sram_")
        return f"u_station_{table}."
    if pin in PORT1_PINS:
        return PORT1_OWNER
    if pin in TIED_PINS:
        return None
    raise CheckError(f"{sram_name}: no rule for pin {pin}")


def register_of(flop_name, owner):
    """Return a flop's register name inside its owner, as the RTL names it (request_data[3])."""
    return flop_name.removeprefix(owner).split("$")[0]


def main():
    parser = argparse.ArgumentParser(description="check that registers without reset drive the SRAM pins, that "
                                     "each clock pin is on its port's clock gate, and that the stations and the "
                                     "summer take the west synchronizer's reset")
    parser.add_argument("--top", required=True, help="synthesized top netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    arguments = parser.parse_args()

    print("reading Liberty files")
    cells = read_liberty(arguments.lib)
    print(f"reading {arguments.top}")
    netlist = Netlist(arguments.top, cells)

    srams = [i for i in netlist.instances.values() if i.cell.startswith("sky130_sram_")]
    failures = []
    if len(srams) != SRAM_COUNT:
        failures.append(f"{len(srams)} SRAM macros found, expected {SRAM_COUNT}")
    for sram in sorted(srams, key=lambda i: i.name):
        cell = cells[sram.cell]
        pins = [pin for pin, direction in cell.directions.items()
                if direction == "input" and pin not in cell.clock_pins]
        missing = [pin for pin in pins if pin not in sram.connections]
        if missing:
            failures.append(f"{sram.name}: pins {missing} not connected")
        tally = Counter()
        for pin in pins:
            owner = owner_of(sram.name, pin)
            width = len(sram.connections.get(pin, []))
            for index, net in enumerate(sram.connections.get(pin, [])):
                position = width - 1 - index
                bit = f"{pin}[{position}]"
                expected = None
                if pin in PORT0_REGISTERS:
                    expected = PORT0_REGISTERS[pin] if width == 1 else f"{PORT0_REGISTERS[pin]}[{position}]"
                kind, source, path = source_of(netlist, net)
                if kind == "flop":
                    flop = netlist.instances[source]
                    async_pins = [p for p in cells[flop.cell].async_pins if p in flop.connections]
                    if async_pins:
                        failures.append(f"{sram.name}/{bit}: flop {source} ({flop.cell}) has {async_pins}")
                        kind = "flop with reset or set"
                    elif owner is None or not source.startswith(owner):
                        failures.append(f"{sram.name}/{bit}: flop {source} lies outside {owner.rstrip('.') if owner else 'a tie'}")
                        kind = "flop elsewhere"
                    elif expected and register_of(source, owner) != expected:
                        failures.append(f"{sram.name}/{bit}: flop {source} is not {owner}{expected}")
                        kind = "other flop"
                    else:
                        kind = f"flop without reset in {owner.rstrip('.')}"
                elif kind != "constant" or owner is not None:
                    failures.append(f"{sram.name}/{bit}: driven by {kind} {source}")
                buffers = "direct" if not path else f"through {len(path)} buffer or inverter"
                tally[(kind, buffers)] += 1
        summary = ", ".join(f"{count} {kind} {buffers}" for (kind, buffers), count in sorted(tally.items()))
        print(f"  {sram.name}: {sum(tally.values())} pins: {summary}")
        clock_failures, clock_lines = check_clock_pins(netlist, cells, sram)
        failures.extend(clock_failures)
        for line in clock_lines:
            print(f"  {sram.name}: {line}")

    print("tracing the resets of the stations' and the summer's synchronizers")
    failures.extend(check_station_resets(netlist, cells))
    report(failures, "SRAM pin registers, clock gates and station resets")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"  error: {error}")
        print("SRAM pin registers, clock gates and station resets: FAIL (could not run)")
        sys.exit(1)
