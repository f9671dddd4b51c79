#!/usr/bin/env python3
# SRAM pin registers
import argparse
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
    parser = argparse.ArgumentParser(description="check that registers without reset drive the SRAM pins")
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
    report(failures, "SRAM pin registers")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"  error: {error}")
        print("SRAM pin registers: FAIL (could not run)")
        sys.exit(1)
