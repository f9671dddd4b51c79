#!/usr/bin/env python3
# Bad spare region inputs for the spare cell check
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_spares  # noqa: E402
from make_bad_inputs import move_connection  # noqa: E402


def place(design, macros, name):
    component = design.components[name]
    return check_spares.center(component, macros[component.master], design.units)


def main():
    parser = argparse.ArgumentParser(description="Write a DEF with a spare flop below a neighbouring region's gate, "
                                     "one with a spare gate on another domain's free clock, and a region table of "
                                     "another layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--regions", required=True, help="the spare stage's region table of this DEF")
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    macros = {}
    check_spares.read_lef([arguments.cell_lef] + arguments.lef, macros)
    design = check_spares.read_def(arguments.def_file)
    connectivity = check_spares.Connectivity(design, macros)
    regions = check_spares.read_regions(arguments.regions)
    failures = []
    groups = check_spares.find_groups(design, failures)
    gates = check_spares.find_gates(design, failures)
    roots, _ = check_spares.clock_tree(connectivity, {"clk", "clk0", "clk1"})
    check_spares.check_spare_gates(connectivity, gates, roots, argparse.Namespace(scan_enable="scan_en"), failures)
    check_spares.check_region_table(design, groups, gates, regions, failures)
    check_spares.check_regions(gates, regions, failures)
    if failures:
        raise check_spares.CheckError(f"the input fails before any change: {failures[:2]}")
    with open(arguments.def_file) as layout:
        text = layout.read()
    os.makedirs(arguments.out, exist_ok=True)

    # Count the groups of each domain
    domains = {}
    for _, _, domain, _ in regions.groups.values():
        domains[domain] = domains.get(domain, 0) + 1
    if len(domains) < 2:
        raise check_spares.CheckError(f"{arguments.regions} lists one clock domain, and both inputs need two")
    main_domain = max(domains, key=lambda domain: (domains[domain], domain))
    small_domain = min(domains, key=lambda domain: (domains[domain], domain))

    # Move the spare flop nearest to a gate of another region of its domain below that gate
    best = None
    for name, gate in sorted(gates.items()):
        region, domain = regions.gates[name]
        if domain != main_domain:
            continue
        for other, (other_region, other_domain) in sorted(regions.gates.items()):
            if other_region == region or other_domain != domain or not gates[other].flops:
                continue
            gate_x, gate_y = place(design, macros, other)
            for flop in sorted(gate.flops):
                flop_x, flop_y = place(design, macros, flop)
                distance = abs(flop_x - gate_x) + abs(flop_y - gate_y)
                if best is None or distance < best[0]:
                    best = (distance, flop, name, region, other, other_region)
    if best is None:
        raise check_spares.CheckError(f"no two regions of domain {main_domain} have a spare gate with flops")
    distance, flop, gate, region, other, other_region = best
    gclk = connectivity.net_of[(gate, "GCLK")]
    if connectivity.net_of.get((flop, "CLK")) != gclk:
        raise check_spares.CheckError(f"{flop}/CLK is not on {gate}/GCLK itself, as on a placed DEF")
    target = connectivity.net_of[(other, "GCLK")]
    path = os.path.join(arguments.out, "flop_neighbour_gate.def")
    with open(path, "w") as layout:
        layout.write(move_connection(text, flop, "CLK", target))
    print(f"wrote {path} with {flop} of region {region} moved from {gate} to {other} of region {other_region}, "
          f"{distance:.1f} um away")

    # Put a gate of the smaller domain on the main domain's free clock
    name = sorted(gate for gate, (_, domain) in regions.gates.items() if domain == small_domain)[0]
    components = {check_spares.plain(component): component for component in design.components}
    owner, pin = regions.domains[main_domain]
    free = connectivity.net_of.get((components.get(owner, owner), pin)) if owner != "PIN" else pin
    if free is None or free not in design.nets:
        raise check_spares.CheckError(f"no net on {owner}/{pin}, the free clock of domain {main_domain}")
    path = os.path.join(arguments.out, "gate_other_domain.def")
    with open(path, "w") as layout:
        layout.write(move_connection(text, name, "CLK", free))
    print(f"wrote {path} with {name} of domain {small_domain} moved from {connectivity.net_of[(name, 'CLK')]} "
          f"to {free}, the free clock of domain {main_domain}")

    # Write the table as another placement would have left it, each tie cell one site (0.46 um) east
    site = round(0.46 * design.units)
    path = os.path.join(arguments.out, "regions_stale.txt")
    with open(arguments.regions) as source, open(path, "w") as table:
        for line in source:
            words = line.split()
            if words and words[0] == "group":
                words[2] = str(int(words[2]) + site)
                line = " ".join(words) + "\n"
            table.write(line)
    layout = os.path.join(arguments.out, "regions_stale.def")
    if os.path.lexists(layout):
        os.remove(layout)
    os.symlink(os.path.abspath(arguments.def_file), layout)
    print(f"wrote {path} with every tie cell {site} database units east, for the unedited DEF")


if __name__ == "__main__":
    try:
        main()
    except check_spares.CheckError as error:
        print(f"bad spare region inputs: {error}")
        sys.exit(1)
