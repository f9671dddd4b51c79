#!/usr/bin/env python3
# Bad inputs for the area breakdown
import argparse
import os
import re
import sys

CELL = re.compile(r"^  (sky130_fd_sc_hd__(\w+)) (_\d+_) \(\n.*?\n  \);\n", re.M | re.S)


def main():
    parser = argparse.ArgumentParser(description="write a netlist with one cell dropped, one with a line that "
                                     "can't be read, and a Liberty without the area of one used cell")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    os.makedirs(arguments.out, exist_ok=True)

    # Drop the first two-input NAND of the netlist
    dropped = next((match for match in CELL.finditer(text) if match.group(2) == "nand2_1"), None)
    if dropped is None:
        sys.exit("no nand2_1 cell in the netlist")
    with open(os.path.join(arguments.out, "dropped_cell.v"), "w") as file:
        file.write(text[:dropped.start()] + text[dropped.end():])
    print(f"dropped_cell.v: {dropped.group(3)} ({dropped.group(1)}) left out")

    # Turn one wire declaration into a statement of no known form
    wire = re.search(r"^  wire (_\d+_);$", text, re.M)
    if wire is None:
        sys.exit("no plain wire declaration in the netlist")
    with open(os.path.join(arguments.out, "unparsed_line.v"), "w") as file:
        file.write(text[:wire.start()] + f"  tran {wire.group(1)};" + text[wire.end():])
    print(f"unparsed_line.v: the declaration of {wire.group(1)} made unreadable")

    # Take the area off the cell that was dropped above
    liberty = open(arguments.lib).read()
    header = re.search(r'^\s*cell\s*\(\s*"?' + re.escape(dropped.group(1)) + r'"?\s*\)\s*\{', liberty, re.M)
    if header is None:
        sys.exit(f"no cell {dropped.group(1)} in {arguments.lib}")
    area = re.compile(r"^\s*area\s*:\s*[\d.]+\s*;\n", re.M).search(liberty, header.end())
    if area is None:
        sys.exit(f"no area of {dropped.group(1)} in {arguments.lib}")
    with open(os.path.join(arguments.out, "no_area.lib"), "w") as file:
        file.write(liberty[:area.start()] + liberty[area.end():])
    print(f"no_area.lib: the area of {dropped.group(1)} left out")


if __name__ == "__main__":
    main()
