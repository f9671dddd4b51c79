#!/usr/bin/env python3
"""The partition's abstract states the real gate area behind each input pin.

For each input pin of the abstract, the largest ANTENNAGATEAREA it states
(the gate area reached by the topmost layer) must equal the sum of the gate
areas of the cell pins on the pin's net in the partition's layout, as the
cell LEF gives them. A diode has diffusion and no gate, so it adds nothing.
An abstract that overstates a pin's gate area lets the top's antenna check
pass a net into it whose metal is too long for its real gates.

  check_view_gate_area.py --lef VIEW.lef --def LAYOUT.def --cell-lef CELLS.lef
"""
import argparse
import re
import sys

TOLERANCE = 0.001


class CheckError(Exception):
    pass


def lef_pins(path, want_macro=None):
    """{macro: {pin: (direction, [gate areas])}} of a LEF."""
    macros = {}
    macro = pin = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
                macros[macro] = {}
            elif words[0] == "PIN" and len(words) > 1 and macro is not None:
                pin = words[1]
                macros[macro][pin] = [None, []]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None and words[1] == pin:
                    pin = None
                elif macro is not None and words[1] == macro:
                    macro = None
            elif pin is not None and words[0] == "DIRECTION" and len(words) > 1:
                macros[macro][pin][0] = words[1]
            elif pin is not None and words[0] == "ANTENNAGATEAREA":
                try:
                    macros[macro][pin][1].append(float(words[1]))
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: unreadable ANTENNAGATEAREA: {line.strip()}")
    if want_macro is not None and want_macro not in macros:
        raise CheckError(f"{path}: no MACRO {want_macro}")
    if not macros:
        raise CheckError(f"{path}: no MACRO")
    return macros


def def_statements(path, section):
    """Statements ('- ... ;') of one DEF section, as word lists."""
    inside = False
    statement = []
    found = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = found = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                break
            statement.extend(words)
            if statement and statement[-1] == ";":
                yield statement
                statement = []
    if not found:
        raise CheckError(f"{path}: no {section} section")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--def", dest="def_file", required=True, help="the partition's layout")
    parser.add_argument("--cell-lef", required=True, help="the cell LEF that sign-off reads")
    args = parser.parse_args()
    try:
        cells = lef_pins(args.cell_lef)
        view = lef_pins(args.lef)
        if len(view) != 1:
            raise CheckError(f"{args.lef}: {len(view)} macros, one expected")
        (design, pins), = view.items()

        masters = {}
        for words in def_statements(args.def_file, "COMPONENTS"):
            if words[0] == "-" and len(words) > 2:
                masters[words[1]] = words[2]
        if not masters:
            raise CheckError(f"{args.def_file}: no component")

        # Gate area on the net of each port
        real = {}
        for words in def_statements(args.def_file, "NETS"):
            if words[0] != "-":
                continue
            head = words[2:words.index("+")] if "+" in words else words[2:]
            connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(head))
            ports = [pin for owner, pin in connections if owner == "PIN"]
            if not ports:
                continue
            area = 0.0
            for owner, pin in connections:
                if owner == "PIN":
                    continue
                if owner not in masters:
                    raise CheckError(f"{args.def_file}: net {words[1]} names {owner}, which is no component")
                master = masters[owner]
                if master not in cells:
                    raise CheckError(f"{args.cell_lef}: no MACRO {master} (instance {owner})")
                if pin not in cells[master]:
                    raise CheckError(f"{args.cell_lef}: {master} has no pin {pin}")
                areas = cells[master][pin][1]
                area += max(areas) if areas else 0.0
            for port in ports:
                real[port] = area
    except (OSError, CheckError) as error:
        print(f"gate areas of the partition's abstract: FAIL, {error}")
        return 1

    inputs = {name: areas for name, (direction, areas) in pins.items() if direction == "INPUT"}
    if not inputs:
        print(f"gate areas of the partition's abstract: FAIL, {args.lef} has no input pin")
        return 1
    wrong = []
    for name, areas in sorted(inputs.items()):
        if name not in real:
            wrong.append(f"{name}: no net in the layout")
            continue
        stated = max(areas) if areas else 0.0
        if abs(stated - real[name]) > TOLERANCE:
            wrong.append(f"{name}: {stated:.4f} um2 stated, {real[name]:.4f} um2 of gates")
    for line in wrong:
        print(f"  wrong: {line}")
    if wrong:
        print(f"gate areas of the partition's abstract: {len(wrong)} of {len(inputs)} input pins wrong: FAIL")
        return 1
    largest = max(real[name] for name in inputs)
    smallest = min(real[name] for name in inputs)
    print(f"gate areas of the partition's abstract: {len(inputs)} input pins, each as its gates "
          f"({smallest:.4f} to {largest:.4f} um2): PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
