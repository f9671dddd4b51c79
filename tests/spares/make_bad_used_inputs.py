#!/usr/bin/env python3
# Bad inputs for the spare check of a metal-only change
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402
from make_bad_inputs import float_input  # noqa: E402

BAD_NET = "spare_check_unconnected"


def free_gates(groups, used):
    """Spare gates that the mapping leaves free, lowest group first."""
    gates = []
    for number in sorted(groups):
        gates += sorted(name for (kind, _), name in groups[number].cells.items()
                        if kind != check_spares.FLOP_KIND and name not in used)
    return gates


def main():
    parser = argparse.ArgumentParser(description="Write a DEF with a free spare input off its tie, "
                                     "and a mapping that names a spare cell left unconnected")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mapping", help="mapping of the change; without it no spare cell is used")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros = {}
    check_spares.read_lef([arguments.cell_lef] + arguments.lef, macros)
    design = check_spares.read_def(arguments.def_file)
    failures = []
    groups = check_spares.find_groups(design, failures)
    if failures or not groups:
        raise check_spares.CheckError(f"the input needs spare groups with good names: {failures[:2]}")
    used = set()
    mapping_text = ""
    if arguments.mapping:
        mapping = check_spares.read_mapping(arguments.mapping)
        components = {check_spares.plain(name): name for name in design.components}
        used = {components.get(instance, instance) for instance, _pin, _net, _number in mapping.connections}
        with open(arguments.mapping) as file:
            mapping_text = file.read()
    gates = free_gates(groups, used)
    if len(gates) < 2:
        raise check_spares.CheckError("fewer than two free spare gates")
    os.makedirs(arguments.out, exist_ok=True)

    # Take a free gate's first input off its tie
    gate = gates[0]
    pin = sorted(pin for pin, direction in macros[design.components[gate].master].pins.items()
                 if direction == "INPUT")[0]
    with open(arguments.def_file) as layout:
        text = layout.read()
    path = os.path.join(arguments.out, "tie_taken.def")
    with open(path, "w") as layout:
        layout.write(float_input(text, gate, pin))
    print(f"wrote {path} with the free spare {gate}/{pin} on no net")

    # Name another free gate in the mapping, as if it were connected
    other = gates[1]
    pin = sorted(pin for pin, direction in macros[design.components[other].master].pins.items()
                 if direction == "INPUT")[0]
    path = os.path.join(arguments.out, "unconnected_used.txt")
    with open(path, "w") as file:
        file.write(mapping_text)
        if mapping_text and not mapping_text.endswith("\n"):
            file.write("\n")
        file.write(f"net {BAD_NET}\nconnect {other} {pin} {BAD_NET}\n")
    print(f"wrote {path}, which names {other}/{pin} on the new net {BAD_NET}, left unconnected in the DEF")


if __name__ == "__main__":
    try:
        main()
    except check_spares.CheckError as error:
        print(f"bad spare inputs: {error}")
        sys.exit(1)
