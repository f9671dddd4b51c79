#!/usr/bin/env python3
# Partition budgets table
import argparse
import math
import re
import sys
import textwrap
import tomllib
from pathlib import Path

PARTITION = "blff_harmonic"
LIMITS = Path("signoff/blff_harmonic.limits.toml")
MODES = ("func", "func_fast", "scan_shift", "scan_capture")
FUNCTIONAL = ("func", "func_fast")
COPIES = 4

# Rules of the functional budgets, in ns
SETUP_UNCERTAINTY = 0.4
LEVEL_OFFSET = 0.15
READ_AFTER_FALL = 2.333
RESET_CEILING = 10.0
EARLIEST_INPUT = 0.5
EARLIEST_OUTPUT = 0.0
CHECKS = (("setup", "ss_100C_1v60"), ("hold", "ss_100C_1v60"), ("hold", "ff_n40C_1v95"))
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


class TableError(Exception):
    pass


def sdc_commands(path):
    """Commands of a written SDC file, continuation lines joined."""
    commands = []
    pending = ""
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        commands.append(pending + line)
        pending = ""
    return commands


def port_group(name):
    return re.sub(r"\[\d+\]$", "", name)


def read_budgets(path):
    """Budget of every port group: delays by kind and limit, held values, clock."""
    budgets = {}
    clock = None
    for command in sdc_commands(path):
        words = command.split()
        if not words:
            continue
        ports = re.findall(r"\[get_ports \{([^}]+)\}\]", command)
        if words[0] == "create_clock":
            period = re.search(r"-period ([\d.]+)", command)
            name = re.search(r"-name (\S+)", command)
            clock = (name.group(1), float(period.group(1)))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            limit = "max" if " -max" in command else "min" if " -min" in command else None
            if limit is None or len(ports) != 1:
                raise TableError(f"{path}: unread delay: {command}")
            kind = "input" if words[0] == "set_input_delay" else "output"
            entry = budgets.setdefault(port_group(ports[0]), {})
            entry.setdefault((kind, limit), set()).add(float(words[1]))
        elif words[0] == "set_case_analysis":
            for port in ports:
                budgets.setdefault(port_group(port), {}).setdefault(("held", ""), set()).add(words[1])
        elif words[0] == "set_max_delay":
            if "-from" not in command or len(ports) != 1:
                raise TableError(f"{path}: unread maximum delay: {command}")
            budgets.setdefault(port_group(ports[0]), {}).setdefault(("max_delay", ""), set()).add(float(words[-1]))
        elif words[0] == "set_false_path":
            for port in ports:
                budgets.setdefault(port_group(port), {}).setdefault(("no_hold", ""), set()).add(True)
    if clock is None:
        raise TableError(f"{path}: no clock")
    return clock, budgets


def span(values, unit=" ns"):
    low, high = min(values), max(values)
    if low == high:
        return f"{low:g}{unit}"
    return f"{low:g} to {high:g}{unit}"


def budget_text(entry):
    if entry is None:
        return "none"
    parts = []
    for kind in ("input", "output"):
        if (kind, "max") in entry or (kind, "min") in entry:
            late = span(entry.get((kind, "max"), {float("nan")}))
            early = span(entry.get((kind, "min"), {float("nan")}))
            parts.append(f"{kind} {late} late, {early} early")
    if ("max_delay", "") in entry:
        text = f"at most {span(entry[('max_delay', '')])}, clock latency left out"
        if ("no_hold", "") in entry:
            text += ", no hold check"
        parts.append(text)
    if ("held", "") in entry:
        parts.append("held at " + " or ".join(sorted(entry[("held", "")])))
    if not parts:
        return "none"
    return "; ".join(parts)


def read_boundary(path):
    """Worst slack of each port group and check, None where no path passes."""
    lines = path.read_text().splitlines()
    if not lines or not lines[-1].startswith("boundary timing done"):
        raise TableError(f"{path}: report cut short")
    groups = {}
    group = None
    check = None
    for number, line in enumerate(lines, 1):
        words = line.split()
        if line.startswith("group "):
            if len(words) != 4:
                raise TableError(f"{path}:{number}: unread group line")
            group = words[1]
            groups[group] = {"direction": words[2], "pins": int(words[3]), "checks": {}}
            check = None
        elif line.startswith("check "):
            if group is None or len(words) != 3:
                raise TableError(f"{path}:{number}: check outside a group")
            check = (words[1], words[2])
            groups[group]["checks"][check] = []
        elif line.strip() == "No paths found.":
            if check is None:
                raise TableError(f"{path}:{number}: result outside a check")
            groups[group]["checks"][check].append(None)
        else:
            match = SLACK.match(line)
            if match:
                if check is None:
                    raise TableError(f"{path}:{number}: slack outside a check")
                groups[group]["checks"][check].append(float(match.group(1)))
    for name, group in groups.items():
        for check in CHECKS:
            results = group["checks"].get(check)
            if not results:
                raise TableError(f"{path}: group {name} has no result for {check[0]} at {check[1]}")
            slacks = [value for value in results if value is not None]
            group["checks"][check] = min(slacks) if slacks else None
    return groups


def read_manifest(path):
    header = {"commit": None, "layouts": [], "constraints": []}
    for line in path.read_text().splitlines():
        if line.startswith("hand-off of"):
            header["commit"] = line.split(" at commit ", 1)[1]
        elif line.startswith("routed layout "):
            header["layouts"].append(line.split()[2:4])
        elif line.startswith("constraints "):
            header["constraints"].append(line.split()[1:3])
    if header["commit"] is None or len(header["layouts"]) != 2:
        raise TableError(f"{path}: no hand-off header")
    return header


def sram_wrapper(netlist):
    """SRAM wrapper of the handed-off top, named by the depth of the macros in its netlist."""
    depths = set(re.findall(r"^\s*sky130_sram_\w+_32x(\d+)_8\s", netlist.read_text(), re.M))
    if len(depths) != 1:
        raise TableError(f"{netlist}: SRAM depths {sorted(depths)}, one expected")
    return f"blff_sram_{depths.pop()}x32"


def slack_text(value):
    return "no path" if value is None else f"{value:+.3f} ns"


def wrap(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False)


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def port_groups(mode, budgets, groups):
    """Name, direction and pins of one copy of every port group, each in the boundary report."""
    found = []
    for name in sorted(set(groups) | (set(budgets) - {"clk"})):
        group = groups.get(name)
        if group is None:
            raise TableError(f"mode {mode}: port group {name} is constrained but not in the boundary report")
        if group["pins"] % COPIES:
            raise TableError(f"mode {mode}: {group['pins']} pins of {name} on {COPIES} copies")
        found.append((name, "in" if group["direction"] == "input" else "out", str(group["pins"] // COPIES)))
    return found


def table(mode, budgets, groups):
    rows = []
    for name, direction, pins in port_groups(mode, budgets, groups):
        rows.append([f"``{name}``", direction, pins, budget_text(budgets.get(name))]
                    + [slack_text(groups[name]["checks"][check]) for check in CHECKS])
    return list_table(["Port group", "Dir", "Pins", "Budget", "Setup, ss", "Hold, ss", "Hold, ff"], rows)


def step_down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def step_up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def derived(period):
    """Functional budgets that the rules give at one period."""
    half = period / 2
    share = step_down(half - LEVEL_OFFSET, 0.5)
    return {
        "share": share,
        "partition": round(period - share - SETUP_UNCERTAINTY, 3),
        "read_late": step_up(half + READ_AFTER_FALL, 0.1),
        "read_early": step_down(half - LEVEL_OFFSET, 0.1),
        "reset": min(RESET_CEILING, round(0.75 * period, 1)),
    }


def limit_period(mode, clock):
    entries = [entry for entry in tomllib.loads(LIMITS.read_text()).get("timing", {}).get("clock", [])
               if entry.get("name") == clock and mode in entry.get("modes", [])]
    if len(entries) != 1:
        raise TableError(f"{LIMITS}: {len(entries)} entries of {clock} in {mode}")
    return entries[0]["period_ns"]


def check_rules(mode, clock, budgets):
    """Hold every functional budget of a mode's constraints to the rules at its period."""
    if abs(limit_period(mode, clock[0]) - clock[1]) > 1e-6:
        raise TableError(f"mode {mode}: {clock[0]} at {clock[1]:g} ns in the constraints, "
                         f"{limit_period(mode, clock[0]):g} ns in {LIMITS}")
    rule = derived(clock[1])
    expected = {}
    for name, entry in budgets.items():
        if name == "sched_bp_data":
            expected[name] = {("input", "max"): rule["read_late"], ("input", "min"): rule["read_early"]}
        elif name == "rst_n":
            expected[name] = {("max_delay", ""): rule["reset"]}
        else:
            expected[name] = {(kind, limit): value for kind in ("input", "output")
                              for limit, value in (("max", rule["share"]),
                                                   ("min", EARLIEST_INPUT if kind == "input" else EARLIEST_OUTPUT))
                              if (kind, limit) in entry}
    for name, wanted in sorted(expected.items()):
        entry = budgets[name]
        if not wanted and ("held", "") not in entry:
            raise TableError(f"mode {mode}: port group {name} has no budget that the rules cover")
        for key, value in wanted.items():
            found = entry.get(key, set())
            if len(found) != 1 or abs(next(iter(found)) - value) > 1e-6:
                given = " and ".join(f"{figure:g} ns" for figure in sorted(found)) or "none"
                raise TableError(f"mode {mode}: {name} {key[0]} {key[1] or 'bound'} is {given} in the constraints, "
                                 f"the rules give {value:g} ns at {clock[1]:g} ns")
    return rule


def functional_section(sections):
    """Derivation, budgets and slacks of both functional modes."""
    functional = {mode: (clock, budgets, groups) for mode, clock, budgets, groups in sections if mode in FUNCTIONAL}
    clocks = {clock[0] for clock, _, _ in functional.values()}
    if list(functional) != list(FUNCTIONAL) or len(clocks) != 1:
        raise TableError(f"functional modes {list(functional)} on clocks {sorted(clocks)}")
    clock = clocks.pop()
    periods = {mode: entry[0][1] for mode, entry in functional.items()}
    rules = {mode: check_rules(mode, *entry[:2]) for mode, entry in functional.items()}
    groups = {mode: port_groups(mode, entry[1], entry[2]) for mode, entry in functional.items()}
    if groups["func"] != groups["func_fast"]:
        raise TableError("func and func_fast constrain different port groups")

    def column(key):
        return [f"{rules[mode][key]:g} ns" for mode in FUNCTIONAL]

    lines = ["Functional modes", "----------------", ""]
    lines += wrap(f"The partition's clock ``{clock}`` has a period of {periods['func']:g} ns on port ``clk`` in "
                  f"``func``, the 75 MHz grade, and of {periods['func_fast']:g} ns in ``func_fast``, the 100 MHz "
                  "grade. One layout serves both grades, so build the partition against both columns.")
    lines += [""]
    lines += wrap("Every functional budget follows from the period T by the rules below, which give the figures "
                  "of both grades. The script holds each budget of the hand-off's constraints to these rules and "
                  "stops where one differs.")
    lines += [""]

    # Rules
    rows = [
        ["top's share, on every input from the top and every output to it",
         f"T/2 less {LEVEL_OFFSET:g} ns, rounded down to 0.5 ns", *column("share")],
        ["left to the partition's own part of such a path",
         f"T less the top's share and the {SETUP_UNCERTAINTY:g} ns setup uncertainty", *column("partition")],
        ["``sched_bp_data``, latest", f"T/2 plus {READ_AFTER_FALL:g} ns, rounded up to 0.1 ns", *column("read_late")],
        ["``sched_bp_data``, earliest", f"T/2 less {LEVEL_OFFSET:g} ns, rounded down to 0.1 ns",
         *column("read_early")],
        ["``rst_n``, at most", f"three quarters of T, and at most {RESET_CEILING:g} ns", *column("reset")],
        ["earliest input and output", "the same in every grade",
         *[f"{EARLIEST_INPUT:g} ns and {EARLIEST_OUTPUT:g} ns"] * 2],
    ]
    lines += list_table(["Budget", "Rule"] + [f"``{mode}``, {periods[mode]:g} ns" for mode in FUNCTIONAL], rows)
    lines += [""]
    lines += wrap(
        "A path across the boundary gives half of the period to the top and half to the partition. Every budget "
        "counts from the mean clock arrival at the partition's own registers, and the top's half gives up "
        f"{LEVEL_OFFSET:g} ns for the offset of the top's flops against that mean. Rounding down leaves the "
        "remainder with the partition. The gain SRAM drives ``sched_bp_data`` after the falling edge of its "
        f"clock, at T/2. The {READ_AFTER_FALL:g} ns after that edge hold the read (the typical view's 0.53 ns, "
        "0.58 ns with its 10% derate), a late SRAM clock with its derate (0.76 ns) and about 1 ns for the wire "
        "across the channel (:doc:`design_review`, DR-13). None of these scales with the period, so both bounds "
        "of ``sched_bp_data`` keep their place against the falling edge. The bound on ``rst_n`` is "
        f"{RESET_CEILING:g} ns in ``func``, the longest that the limits allow, and three quarters of the period in "
        "``func_fast``, so that the release of the reset reaches every partition's synchronizer within one period "
        "of the west region's (:doc:`specification`, Resets).")
    lines += [""]

    # Budgets and slacks by port group
    rows = [[f"``{name}``", direction, pins] + [budget_text(functional[mode][1].get(name)) for mode in FUNCTIONAL]
            for name, direction, pins in groups["func"]]
    lines += list_table(["Port group", "Dir", "Pins"] + [f"Budget, ``{mode}``" for mode in FUNCTIONAL], rows)
    lines += [""]
    lines += wrap("The slack that the top measured across the boundary in each functional mode, each at its own "
                  "period:")
    lines += [""]
    rows = [[f"``{name}``"] + [slack_text(functional[mode][2][name]["checks"][check])
                               for mode in FUNCTIONAL for check in CHECKS]
            for name, _, _ in groups["func"]]
    lines += list_table(["Port group"] + [f"{kind}, ``{mode}``" for mode in FUNCTIONAL
                                          for kind in ("Setup ss", "Hold ss", "Hold ff")], rows)
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", default="build/handoff", help="hand-off folder of make handoff")
    parser.add_argument("--run", help="name of the run whose databases the hand-off holds")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    handoff = Path(arguments.handoff)

    print(f"budget table: reading {handoff}")
    manifest = read_manifest(handoff / "MANIFEST")
    wrapper = sram_wrapper(handoff / "blff_top" / "blff_top.v")
    sections = []
    for mode in MODES:
        clock, budgets = read_budgets(handoff / PARTITION / f"{PARTITION}_{mode}.sdc")
        groups = read_boundary(handoff / "flat_timing" / f"boundary_{mode}.rpt")
        print(f"budget table: {mode}, {len(groups)} port groups, clock {clock[0]} at {clock[1]:g} ns")
        sections.append((mode, clock, budgets, groups))

    layouts = ", ".join(f"``{name}`` ``{digest[:12]}``" for digest, name in manifest["layouts"])
    constraints = ", ".join(f"``{name}`` ``{digest[:12]}``" for digest, name in manifest["constraints"])
    lines = [
        ".. Generated by scripts/budget_table.py from the hand-off folder; edit the script, not this file.",
        "",
        "Partition budgets",
        "=================",
        "",
        "Every copy of ``blff_harmonic`` is built against the port budgets below and",
        "nothing else from the top. A budget counts from the mean clock arrival at the",
        "partition's own registers, as ``constraints/blff_harmonic.sdc`` sets it, and",
        "the table reads it from the SDC of each mode that the hand-off carries. If you",
        "rebuild the partition, build it against these budgets alone.",
        "",
        "The slack columns give what the top measured across the boundary: the worst",
        "flat path through the group's pins on any of the four copies, with both",
        "levels' netlists and the kit's maximum RC at ss_100C_1v60 and minimum RC at",
        "ff_n40C_1v95. Such a path includes the partition's own part of it. A group",
        "marked \"no path\" is held by case analysis or carries no timed path in that",
        "mode. The paths themselves are in the hand-off's ``flat_timing/boundary_*.rpt``.",
        "",
        *textwrap.wrap((f"Figures of run ``{arguments.run}``: " if arguments.run else "Figures of the ")
                       + f"hand-off built at commit {manifest['commit']}, routed layouts {layouts}, "
                       + f"constraints {constraints}.", 78),
        "",
    ]
    lines += [
        "Clock insertion",
        "---------------",
        "",
        "The specification limits the insertion from the PLL output pin to any flop",
        "or SRAM clock pin to 5.4 ns, and the skew across both levels to 0.8 ns, read",
        "at ss_100C_1v60 without derate. The limits are split between the levels as",
        "follows.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Share",
        "     - Insertion",
        "     - Skew",
        "   * - top, PLL output pin to a partition's clock pin",
        "     - 3.0 ns",
        "     -",
        "   * - partition, clock pin to any of its flops",
        "     - 2.0 ns",
        "     - 0.25 ns",
        "   * - top's own flops and SRAM clock pins, their clock gates included",
        "     - within the partitions' window",
        "     - 0.40 ns",
        "   * - reserve",
        "     - 0.4 ns",
        "     - 0.275 ns",
        "",
        "Build each partition copy so that its own tree stays within 2.0 ns and",
        "0.25 ns. The top pads each partition's clock pin so that the middle of the",
        "partition's tree arrives with the middle of every branch of its own, and its",
        "own flops and SRAM clock pins must lie within 0.40 ns of one another.",
        "",
        "Each SRAM clock pin lies behind its port's clock gate (``u_port0_gate`` and",
        f"``u_port1_gate`` of every ``{wrapper}``). The gate's delay, about",
        "0.3 ns at ss_100C_1v60, is part of the SRAM branch. Each SRAM gate stands",
        "beside the macro pin that it drives and hangs on the gate feed of the node",
        "nearest its SRAM. The feeds tap the trunk ahead of the other sinks, so an",
        "SRAM branch comes early and is padded behind its gate, and the gated pins",
        "land in the top's window without padding any other branch. The latest SRAM",
        "pin then counts the trunk to its node, the feed, the gate, the pads behind",
        "the gate and the clock buffer at the pin. The measured split of each",
        "release is in its run record and in :doc:`release_figures`.",
        "",
    ]
    lines += functional_section(sections)
    titles = {"scan_shift": "Scan shift", "scan_capture": "Scan capture"}
    for mode, clock, budgets, groups in sections:
        if mode in FUNCTIONAL:
            continue
        title = titles[mode]
        lines += [title, "-" * len(title), "",
                  f"The partition's clock ``{clock[0]}`` has a period of {clock[1]:g} ns on port ``clk``.", ""]
        lines += table(mode, budgets, groups)
        lines.append("")
    lines += [
        "Regenerating",
        "------------",
        "",
        "The table is generated by ``scripts/budget_table.py`` from the hand-off",
        "folder. To bring it to another run, build that run's hand-off and name the",
        "run::",
        "",
        "   make handoff",
        "   python3 scripts/budget_table.py --handoff build/handoff --run RUN --out doc/budgets.rst",
        "",
    ]
    Path(arguments.out).write_text("\n".join(lines))
    print(f"budget table: written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (TableError, OSError) as error:
        print(f"budget table: FAIL: {error}")
        sys.exit(1)
