#!/usr/bin/env python3
# Changed layout whose opened spare gate is put back on its tie-low
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402
from make_bad_inputs import move_connection  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a changed DEF and its mapping with each gate that the "
                                     "mapping opens left on its tie-low, the used flops kept")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--mapping", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True, help="folder for gate_left_low.def and gate_left_low.txt")
    arguments = parser.parse_args()

    macros = {}
    check_spares.read_lef([arguments.cell_lef] + arguments.lef, macros)
    design = check_spares.read_def(arguments.def_file)
    connectivity = check_spares.Connectivity(design, macros)
    mapping = check_spares.read_mapping(arguments.mapping)
    with open(arguments.def_file) as layout:
        text = layout.read()

    # Put each opened gate back on the LO net of the tie whose HI it took
    opened = [(instance, net) for instance, pin, net, _ in mapping.connections
              if check_spares.GATE_NAME.match(instance) and pin == "GATE"]
    if not opened:
        raise check_spares.CheckError(f"{arguments.mapping} opens no spare gate")
    for instance, net in opened:
        driver = connectivity.driver.get(net)
        if driver is None or not check_spares.TIE_NAME.match(driver[0]) or driver[1] != "HI":
            raise check_spares.CheckError(f"{instance}/GATE is on {net}, which no spare tie's HI drives")
        low = connectivity.net_of[(driver[0], "LO")]
        text = move_connection(text, instance, "GATE", low)
        print(f"{instance}/GATE put back from {net} on {low}")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "gate_left_low.def"), "w") as layout:
        layout.write(text)
    with open(arguments.mapping) as source, open(os.path.join(arguments.out, "gate_left_low.txt"), "w") as target:
        for line in source:
            words = line.split("#", 1)[0].split()
            if len(words) == 4 and words[0] == "connect" and (words[1], words[3]) in opened and words[2] == "GATE":
                continue
            target.write(line)
    print(f"wrote gate_left_low.def and gate_left_low.txt in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except check_spares.CheckError as error:
        print(f"gate left low: {error}")
        sys.exit(1)
