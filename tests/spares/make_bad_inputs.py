#!/usr/bin/env python3
# Bad spare inputs for the spare cell check
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402


def sections(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.index(f"\nEND {name}", start.end())
    return start.start(), start.end(), end


def remove_group(text, number):
    """Drop the group's components and every net connection to them."""
    prefix = f"spare_g{number:02d}_"
    head, body, end = sections(text, "COMPONENTS")
    kept, statement, removed = [], [], 0
    for line in text[body:end + 1].splitlines(keepends=True):
        statement.append(line)
        if line.rstrip().endswith(";"):
            words = statement[0].split()
            if len(words) > 1 and words[1].startswith(prefix):
                removed += 1
            else:
                kept.extend(statement)
            statement = []
    kept.extend(statement)
    count = int(text[head:body].split()[1]) - removed
    text = text[:head] + f"COMPONENTS {count} ;\n" + "".join(kept) + text[end + 1:]
    head, body, end = sections(text, "NETS")
    nets = re.sub(rf"\( {re.escape(prefix)}\S+ \S+ \) ?", "", text[body:end])
    return text[:body] + nets + text[end:], removed


def float_input(text, name, pin):
    head, body, end = sections(text, "NETS")
    connection = f"( {name} {pin} )"
    nets = text[body:end]
    if nets.count(connection) != 1:
        raise check_spares.CheckError(f"{connection} found {nets.count(connection)} times in NETS")
    return text[:body] + nets.replace(connection + " ", "", 1).replace(connection, "", 1) + text[end:]


def main():
    parser = argparse.ArgumentParser(description="Write a DEF without one spare group and one with a floating spare input")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros = {}
    check_spares.read_lef([arguments.cell_lef] + arguments.lef, macros)
    design = check_spares.read_def(arguments.def_file)
    connectivity = check_spares.Connectivity(design, macros)
    failures = []
    groups = check_spares.find_groups(design, failures)
    if failures or len(groups) < 2:
        raise check_spares.CheckError(f"the input needs two groups or more and good names: {failures[:2]}")

    # Pick the group whose loss leaves the farthest cell
    _, tree = check_spares.clock_tree(connectivity, {"clk", "clk0", "clk1"})
    counted, _ = check_spares.classify(connectivity, tree)
    centers = {}
    for group in groups.values():
        check_spares.place_group(design, macros, group)
        centers[group.number] = group.center
    worst = {number: 0.0 for number in centers}
    for name in counted:
        component = design.components[name]
        x, y = check_spares.center(component, macros[component.master], design.units)
        ranked = sorted((abs(x - cx) + abs(y - cy), number) for number, (cx, cy) in centers.items())
        nearest, second = ranked[0], ranked[1]
        worst[nearest[1]] = max(worst[nearest[1]], second[0])
    number = max(worst, key=lambda n: (worst[n], -n))
    print(f"removing group {number:02d}: its nearest cells are then up to {worst[number]:.1f} um from another group")

    with open(arguments.def_file) as layout:
        text = layout.read()
    os.makedirs(arguments.out, exist_ok=True)
    bad, removed = remove_group(text, number)
    path = os.path.join(arguments.out, "group_removed.def")
    with open(path, "w") as layout:
        layout.write(bad)
    print(f"wrote {path} without the {removed} cells of group {number:02d}")

    # Take the first tied gate input off its net
    first = min(groups)
    gate = sorted(name for (kind, _), name in groups[first].cells.items() if kind != check_spares.FLOP_KIND)[0]
    pin = sorted(pin for pin, direction in macros[design.components[gate].master].pins.items()
                 if direction == "INPUT")[0]
    path = os.path.join(arguments.out, "input_floating.def")
    with open(path, "w") as layout:
        layout.write(float_input(text, gate, pin))
    print(f"wrote {path} with {gate}/{pin} on no net")


if __name__ == "__main__":
    try:
        main()
    except check_spares.CheckError as error:
        print(f"bad spare inputs: {error}")
        sys.exit(1)
