#!/usr/bin/env python3
"""Check the capture cycle's constraints of one level as the timer wrote them.

Reads the SDC that the timer writes for scan_capture (write_sdc) and the level's
routed DEF for its ports, and checks what sign-off does not judge on its own:
the test clock alone at its period on the level's clock port, each case
analysis at the value that capture needs (test_mode high, scan_en low, the
resets inactive) and no other, no false path, multicycle path, clock group,
disabled arc or minimum delay between any registers, set_max_delay only from
the pins named, set_logic_one only on a spare clock gate's GATE pin (the spare
subtrees are timed open), and every other data port timed on the test clock at
the budget. Every line of the file must be read: an unknown command fails.

Exit 0 with 'capture constraints LABEL: PASS', else 1 with one 'FAIL' line per fault.
"""
import argparse
import re
import shlex
import sys

KNOWN = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty",
    "set_propagated_clock", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_case_analysis", "set_load", "set_driving_cell", "set_timing_derate",
    "set_max_transition", "set_max_fanout", "set_max_capacitance", "set_logic_one",
}
SPARE_GATE_ENABLE = re.compile(r"(^|/)spare_gate_\w+/GATE$")
FORBIDDEN = {
    "set_false_path", "set_multicycle_path", "set_clock_groups", "set_disable_timing",
    "set_min_delay", "set_sense", "set_clock_sense",
}


def commands(path):
    """Yield (line number, words) of each command, continuation lines joined."""
    text = open(path).read().split("\n")
    pending, first = "", 0
    for number, line in enumerate(text, 1):
        stripped = line.strip()
        if not pending and (not stripped or stripped.startswith("#")):
            continue
        if not pending:
            first = number
        if stripped.endswith("\\"):
            pending += stripped[:-1] + " "
            continue
        pending += stripped
        yield first, pending
        pending = ""
    if pending:
        yield first, pending


def objects(command):
    """Names inside [get_ports {...}], [get_pins {...}] and [get_clocks {...}]."""
    found = []
    pattern = r"\[(get_ports|get_pins|get_clocks|get_cells)\s+(?:\{([^}]*)\}|([^\]\s]+))\s*\]"
    for kind, braced, plain in re.findall(pattern, command):
        found += [(kind, name) for name in (braced or plain).split()]
    return found


def option(words, name):
    return words[words.index(name) + 1] if name in words else None


def def_ports(path):
    """Signal ports of a DEF by direction."""
    ports = {}
    in_pins = False
    for line in open(path):
        if line.startswith("PINS "):
            in_pins = True
            continue
        if line.startswith("END PINS"):
            break
        if in_pins and line.lstrip().startswith("- "):
            match = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*)", line)
            if not match:
                raise SystemExit(f"FAIL  def: unread pin line: {line.strip()}")
            name, rest = match.group(1), match.group(2)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", rest)
            use = re.search(r"\+\s+USE\s+(\w+)", rest)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if not direction:
                raise SystemExit(f"FAIL  def: pin {name} has no direction on its line")
            ports[name.replace("\\", "")] = direction.group(1)
    if not ports:
        raise SystemExit(f"FAIL  def: no PINS section in {path}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--label", required=True)
    parser.add_argument("--clock-port", required=True)
    parser.add_argument("--period", type=float, default=50.0)
    parser.add_argument("--case", action="append", default=[], help="PORT=VALUE, each required")
    parser.add_argument("--untimed", action="append", default=[], help="ports left without a budget")
    parser.add_argument("--max-delay-from", action="append", default=[], help="pins a set_max_delay may start at")
    parser.add_argument("--budget", type=float, default=20.0)
    args = parser.parse_args()

    faults = []
    required_case = {}
    for item in args.case:
        port, value = item.split("=")
        required_case[port] = value
    ports = def_ports(args.def_file)
    clocks = {}
    generated = {}
    cases = {}
    inputs = {}
    outputs = {}
    for number, command in commands(args.sdc):
        try:
            words = shlex.split(command.replace("[", " [ ").replace("]", " ] "))
        except ValueError:
            faults.append(f"line {number}: unread: {command}")
            continue
        name = words[0]
        where = f"line {number}"
        if name in FORBIDDEN:
            faults.append(f"{where}: {name} in the capture cycle: {command}")
            continue
        if name not in KNOWN:
            faults.append(f"{where}: unknown command: {command}")
            continue
        targets = objects(command)
        if name == "create_clock":
            clock = option(words, "-name")
            clocks[clock] = (float(option(words, "-period")), [n for k, n in targets if k == "get_ports"])
        elif name == "create_generated_clock":
            generated[option(words, "-name")] = [n for k, n in targets if k == "get_clocks"]
        elif name == "set_case_analysis":
            for kind, port in targets:
                cases[port] = words[1]
        elif name in ("set_input_delay", "set_output_delay"):
            clock = [n for k, n in targets if k == "get_clocks"]
            delay = float(words[1])
            side = "max" if "-max" in words else "min" if "-min" in words else "both"
            table = inputs if name == "set_input_delay" else outputs
            for kind, port in targets:
                if kind == "get_ports":
                    table.setdefault(port, []).append((side, delay, clock))
        elif name == "set_logic_one":
            for kind, pin in targets:
                if kind != "get_pins" or not SPARE_GATE_ENABLE.search(pin):
                    faults.append(f"{where}: set_logic_one on other than a spare gate's GATE: {kind} {pin}")
            if not targets:
                faults.append(f"{where}: set_logic_one on nothing read: {command}")
        elif name == "set_max_delay":
            start = re.search(r"-from\s+\[get_pins\s+(?:\{([^}]*)\}|([^\]\s]+))\s*\]", command)
            if not start or (start.group(1) or start.group(2)).strip() not in args.max_delay_from:
                faults.append(f"{where}: set_max_delay from other than {', '.join(args.max_delay_from) or 'no pin'}: {command}")

    # the test clock alone, at its period, on the clock port
    if set(clocks) != {"clk_scan"}:
        faults.append(f"clocks: {sorted(clocks)}, not clk_scan alone")
    elif clocks["clk_scan"] != (args.period, [args.clock_port]):
        faults.append(f"clocks: clk_scan is {clocks['clk_scan']}, not {args.period} ns on {args.clock_port}")
    for clock, masters in generated.items():
        if masters != ["clk_scan"]:
            faults.append(f"clocks: generated clock {clock} has master {masters}, not clk_scan")

    # case analysis: the values that capture needs, and no other
    for port, value in required_case.items():
        if cases.get(port) != value:
            faults.append(f"case analysis: {port} is {cases.get(port, 'free')}, capture needs {value}")
    for port in sorted(set(cases) - set(required_case)):
        faults.append(f"case analysis: {port} held at {cases[port]}, which capture does not need")

    # every other data port on the test clock at the budget
    held = set(required_case) | {args.clock_port} | set(args.untimed)
    for port, direction in sorted(ports.items()):
        base = re.sub(r"\[\d+\]$", "", port)
        if port in held or base in held:
            continue
        table = inputs if direction == "INPUT" else outputs
        entries = table.get(port)
        if not entries:
            faults.append(f"budget: {direction.lower()} {port} has no delay on clk_scan")
            continue
        late = [d for side, d, c in entries if side in ("max", "both") and c == ["clk_scan"]]
        early = [d for side, d, c in entries if side in ("min", "both") and c == ["clk_scan"]]
        if not late or max(late) < args.budget:
            faults.append(f"budget: {port} has max delay {late} on clk_scan, not {args.budget} ns")
        if not early:
            faults.append(f"budget: {port} has no min delay on clk_scan")

    for fault in faults:
        print(f"FAIL  {args.label}: {fault}")
    print(f"read {args.sdc}: {len(ports)} ports, case analysis {cases}")
    verdict = "FAIL" if faults else "PASS"
    print(f"capture constraints {args.label}: {verdict}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
