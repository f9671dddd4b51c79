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


def move_connection(text, name, pin, net):
    """Take a pin off its net and put it on another net of the DEF."""
    text = float_input(text, name, pin)
    head, body, end = sections(text, "NETS")
    nets = text[body:end]
    start = re.search(rf"^\s*- {re.escape(net)}\s", nets, re.M)
    if start is None:
        raise check_spares.CheckError(f"net {net} not found in NETS")
    nets = nets[:start.end()] + f"( {name} {pin} ) " + nets[start.end():]
    return text[:body] + nets + text[end:]


def used_flop_inputs(text, design, connectivity, gates, out):
    """A spare flop used on a function net below its gate, the gate left on LO and then moved to HI."""
    gate = sorted(name for name in gates if gates[name].flops)[0]
    flop = sorted(gates[gate].flops)[0]
    net = next(net for net in sorted(connectivity.driver)
               if re.fullmatch(r"[A-Za-z0-9_]+", net) and not net.startswith("spare_")
               and connectivity.driver[net][0] != "PIN"
               and check_spares.is_scan_flop(connectivity, connectivity.driver[net][0])
               and connectivity.driver[net][1] == "Q")
    low = connectivity.net_of[(gate, "GATE")]
    tie = connectivity.driver[low][0]
    high = connectivity.net_of[(tie, "HI")]
    used = move_connection(text, flop, "D", net)
    mapping = f"# {flop} takes D from {net}\nconnect {flop} D {net}\n"
    for suffix, layout, lines in (
            ("low", used, mapping),
            ("high", move_connection(used, gate, "GATE", high), mapping + f"connect {gate} GATE {high}\n")):
        with open(os.path.join(out, f"used_flop_gate_{suffix}.def"), "w") as file:
            file.write(layout)
        with open(os.path.join(out, f"used_flop_gate_{suffix}.txt"), "w") as file:
            file.write(lines)
    print(f"wrote used_flop_gate_low.def and .txt with {flop}/D on {net} below {gate}, GATE left on {low}, "
          f"and used_flop_gate_high with GATE on {high}")

    # Take a spare flop's clock from its gate to the free clock ahead of the gate
    free = connectivity.net_of[(gate, "CLK")]
    gclk = connectivity.net_of[(gate, "GCLK")]
    if connectivity.net_of.get((flop, "CLK")) != gclk:
        raise check_spares.CheckError(f"{flop}/CLK is not on {gate}/GCLK itself, as on a placed DEF")
    with open(os.path.join(out, "flop_clock_free.def"), "w") as file:
        file.write(move_connection(text, flop, "CLK", free))
    print(f"wrote flop_clock_free.def with {flop}/CLK on {free}, ahead of {gate}")


def main():
    parser = argparse.ArgumentParser(description="Write a DEF without one spare group, one with a floating spare "
                                     "input, one with a spare flop ahead of its gate, and a used spare flop below a "
                                     "closed and an opened gate")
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

    # Use a spare flop, with and without opening its gate
    gates = check_spares.find_gates(design, failures)
    roots, _ = check_spares.clock_tree(connectivity, {"clk", "clk0", "clk1"})
    check_spares.check_spare_gates(connectivity, gates, roots, argparse.Namespace(scan_enable="scan_en"), failures)
    if failures:
        raise check_spares.CheckError(f"the input's spare gates fail: {failures[:2]}")
    used_flop_inputs(text, design, connectivity, gates, arguments.out)


if __name__ == "__main__":
    try:
        main()
    except check_spares.CheckError as error:
        print(f"bad spare inputs: {error}")
        sys.exit(1)
