#!/usr/bin/env python3
# Release figures page
import argparse
import hashlib
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LEVELS = ("blff_harmonic", "blff_top")
ECO_LEVEL = "blff_top_trigger_edge"
PARTITIONS = ("u_harm0", "u_harm1", "u_harm2", "u_harm3")
MODES = ("func", "scan_shift", "scan_capture")
SLOW = "ss_100C_1v60"
TYPICAL = "tt_025C_1v80"
FAST = "ff_n40C_1v95"
CORNERS = (SLOW, TYPICAL, FAST)
CELL_CHANGES = ("cells_added", "cells_removed", "cells_moved", "cells_resized")
STATUSES = ("pass", "fail", "error", "open", "n/a")


class FiguresError(Exception):
    pass


def read_report(path, level):
    report = json.loads(Path(path).read_text())
    if report.get("name") != level or "verdict" not in report or "checks" not in report:
        raise FiguresError(f"{path}: not a sign-off report of {level}")
    return report


def figure(report, name, digits=3, unit="", sign=False):
    value = report["figures"].get(name)
    if value is None:
        raise FiguresError(f"sign-off report of {report['name']} has no figure {name}")
    return f"{value:{'+' if sign else ''},.{digits}f}{unit}"


def check_counts(report):
    statuses = {}
    for name, check in report["checks"].items():
        statuses.setdefault(check["status"], []).append(name)
    unknown = set(statuses) - set(STATUSES)
    if unknown:
        raise FiguresError(f"sign-off report of {report['name']}: unknown check status {sorted(unknown)}")
    parts = [f"{len(statuses.get('pass', []))} passed"]
    if statuses.get("fail"):
        parts.append(f"{len(statuses['fail'])} failed ({', '.join(sorted(statuses['fail']))})")
    for status, text in (("error", "could not judge"), ("open", "left open")):
        if statuses.get(status):
            parts.append(f"{len(statuses[status])} {text} ({', '.join(sorted(statuses[status]))})")
    if statuses.get("n/a"):
        parts.append(f"{len(statuses['n/a'])} not applicable")
    return ", ".join(parts)


def item_text(report, check, pattern):
    for item in report["checks"][check]["items"]:
        if re.fullmatch(pattern, item["name"]):
            return item["text"]
    raise FiguresError(f"sign-off report of {report['name']}: no item {pattern} in {check}")


def ir_drop(report, net):
    text = item_text(report, "ir", f"drop/{net}")
    match = re.match(r"([\d.]+) % \(at most ([\d.]+)\)", text)
    if not match:
        raise FiguresError(f"unread drop of {net}: {text}")
    return f"{float(match.group(1)):.3f}% (limit {match.group(2)}%)"


def coverage(report, item):
    text = item_text(report, "coverage" if item in ("lines", "branches") else "mutants", item)
    match = re.match(r"([\d.]+) %", text)
    if not match:
        raise FiguresError(f"unread {item}: {text}")
    return f"{float(match.group(1)):.1f}%"


def arrivals(report, clock, mode):
    names = [f"clock_arrival_{clock}_{mode}_{corner}_ns" for corner in CORNERS]
    if not any(name in report["figures"] for name in names):
        return "no such clock"
    return ", ".join(figure(report, name) for name in names) + " ns"


def input_digest(report, suffix):
    found = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(suffix)]
    if len(found) != 1:
        raise FiguresError(f"sign-off report of {report['name']} lists {len(found)} inputs ending in {suffix}")
    return found[0]


def source_changes(digests, commit):
    """Sources read, other than build products, that differ from the commit."""
    changed = []
    for name, digest in sorted(digests.items()):
        if name.startswith("build/"):
            continue
        shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True)
        if shown.returncode != 0 or hashlib.sha256(shown.stdout).hexdigest() != digest:
            changed.append(name)
    return changed


def read_manifest(path):
    layouts, paths, constraints, records = {}, {}, {}, {}
    header = None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("hand-off of"):
            header = line.split(" at commit ", 1)[1]
        elif line.startswith("routed layout "):
            layouts[Path(words[3]).stem] = words[2]
            paths[Path(words[3]).stem] = Path(words[3])
        elif line.startswith("constraints "):
            constraints[Path(words[2]).stem] = words[1]
        elif line.startswith(("start layout ", "spare mapping ", "patch ")):
            records[words[-1]] = words[-2]
    if header is None or set(layouts) != set(LEVELS):
        raise FiguresError(f"{path}: no hand-off header")
    return header, layouts, paths, constraints, records


def read_pending(path):
    pending = {}
    if not Path(path).exists():
        return pending
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            fields = re.split(r"\s{2,}", line.strip(), maxsplit=1)
            if len(fields) != 2:
                raise FiguresError(f"{path}: unread row: {line}")
            pending[fields[0]] = fields[1]
    return pending


def pending_key(pending, level, check, item):
    for key in (f"{level}:{check}:{item}", f"{level}:{check}"):
        if key in pending:
            return f"``{key}``"
    return "none"


def verdict_lines(path, final):
    lines = path.read_text().splitlines()
    if not any(line.startswith(final) for line in lines):
        raise FiguresError(f"{path}: no line '{final}'")
    return [line for line in lines if re.match(r"^(PASS|FAIL)  ", line)], \
        next(line for line in lines if line.startswith(final)).split(": ")[-1]


def clock_tree(path):
    """Rows of the flat clock check: figure, result, limit or share, verdict."""
    text = path.read_text()
    if not re.search(r"^flat clock tree: (PASS|FAIL)$", text, re.M):
        raise FiguresError(f"{path}: no verdict line")

    def line(pattern, what):
        match = re.search(r"^(PASS|FAIL|OK|OVER) +" + pattern + "$", text, re.M)
        if not match:
            raise FiguresError(f"{path}: no line for {what}")
        return match

    rows = []
    match = line(r"insertion: ([\d.]+) ns at (\S+) \(limit ([\d.]+) ns\)", "insertion")
    rows.append(["Insertion, PLL output pin to any flop or SRAM", f"{match.group(2)} ns at ``{match.group(3)}``",
                 f"{match.group(4)} ns", match.group(1)])
    match = line(r"skew across both levels: ([\d.]+) ns, ([\d.]+) ns at \S+ to ([\d.]+) ns at \S+ "
                 r"\(limit ([\d.]+) ns\)", "skew across both levels")
    rows.append(["Skew across both levels", f"{match.group(2)} ns, {match.group(3)} to {match.group(4)} ns",
                 f"{float(match.group(5)):g} ns", match.group(1)])
    match = line(r"skew in top: ([\d.]+) ns over (\d+) pins, ([\d.]+) to ([\d.]+) ns \(limit ([\d.]+) ns\)",
                 "skew in top")
    rows.append(["Skew across the top's own flops and SRAMs",
                 f"{match.group(2)} ns over {match.group(3)} pins, {match.group(4)} to {match.group(5)} ns",
                 f"{float(match.group(6)):g} ns (share)", match.group(1)])
    for partition in PARTITIONS:
        match = line(rf"skew in {partition}: ([\d.]+) ns over (\d+) pins, ([\d.]+) to ([\d.]+) ns "
                     r"\(limit ([\d.]+) ns\)", f"skew in {partition}")
        rows.append([f"Skew inside ``{partition}``",
                     f"{match.group(2)} ns, {match.group(4)} to {match.group(5)} ns",
                     f"{float(match.group(6)):g} ns (share)", match.group(1)])
    pins = []
    for partition in PARTITIONS:
        match = line(rf"insertion to {partition}/clk: ([\d.]+) ns \(plan ([\d.]+) ns\)",
                     f"insertion to {partition}/clk")
        pins.append((float(match.group(2)), match.group(3), match.group(1)))
    shares = {share for _, share, _ in pins}
    if len(shares) != 1:
        raise FiguresError(f"{path}: partition pins read against {sorted(shares)}")
    rows.append(["Insertion to the partitions' clock pins",
                 f"{min(value for value, _, _ in pins):.3f} to {max(value for value, _, _ in pins):.3f} ns",
                 f"{shares.pop()} ns (share)",
                 "OK" if all(verdict == "OK" for _, _, verdict in pins) else "OVER"])
    for port in ("clk_out_west", "clk_out_east"):
        match = line(rf"forwarded {port}: ([\d.]+) ns at the pin, ([\d.]+) ns mean over (\d+) port registers, "
                     r"([+-][\d.]+) ns \(window ([\d.]+) ns\)", f"forwarded {port}")
        rows.append([f"``{port}`` at its pin, less the mean of its {match.group(4)} port registers",
                     f"{match.group(5)} ns ({match.group(2)} ns at the pin)",
                     f"{match.group(6)} ns", match.group(1)])
    return rows


def handoff_checksums(handoff):
    sums = {}
    for line in (handoff / "SHA256SUMS").read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or not re.fullmatch(r"[0-9a-f]{64}", fields[0]):
            raise FiguresError(f"{handoff}/SHA256SUMS: unread line {line!r}")
        sums[fields[1]] = fields[0]
    return sums


def listed(handoff, sums, name):
    """A file of the hand-off, refused unless it is the one that the hand-off's checksums list."""
    path = handoff / name
    if sums.get(name) != hashlib.sha256(path.read_bytes()).hexdigest():
        raise FiguresError(f"{path} is not the file that {handoff}/SHA256SUMS lists")
    return path


def same_file(named, expected):
    return Path(named).resolve() == Path(expected).resolve()


def linked(path, top_netlist, partition_netlist):
    match = re.search(r"^linked (\S+) with (\S+)$", path.read_text(), re.M)
    if not match or not same_file(match.group(1), top_netlist) or not same_file(match.group(2), partition_netlist):
        raise FiguresError(f"{path}: not timed on {top_netlist} with {partition_netlist}")


def flat_timing(folder, top_netlist, partition_netlist):
    """Worst slack and result of each check at each corner, and each mode's verdict, from the flat timing logs."""
    slacks, verdicts = {}, {}
    for mode in MODES:
        path = folder / f"timing_{mode}.log"
        linked(path, top_netlist, partition_netlist)
        lines, verdicts[mode] = verdict_lines(path, f"flat timing {mode}:")
        for line in lines:
            match = re.match(r"^(PASS|FAIL)  (setup|hold) (\S+) (\S+): worst slack (-?[\d.]+) ns", line)
            if match and match.group(3) != mode:
                raise FiguresError(f"{path}: a slack line of {match.group(3)}")
            if match:
                slacks[(mode, match.group(2), match.group(4))] = (float(match.group(5)), match.group(1))
        if not any(key[0] == mode for key in slacks):
            raise FiguresError(f"flat timing {mode}: no slack line in {path}")
    return slacks, verdicts


def pll_layout(path, layout):
    """Items of the PLL halo and supply check, which must have read the given routed DEF."""
    read = re.search(r"^reading (\S+\.def)$", path.read_text(), re.M)
    if not read or not same_file(read.group(1), layout):
        raise FiguresError(f"{path}: the check did not read {layout}")
    lines, verdict = verdict_lines(path, "PLL layout check:")
    items = {}
    for line in lines:
        match = re.fullmatch(r"(PASS|FAIL)  ([^:]+): (.+)", line)
        if not match or match.group(2) in items:
            raise FiguresError(f"{path}: unread line {line!r}")
        items[match.group(2)] = (match.group(3), match.group(1))
    return items, verdict


def scan_chains(path, netlist):
    """Flops in each of the top's 20 chains, traced on the given routed netlist."""
    chains = {}
    read = []
    reading_top = False
    for line in path.read_text().splitlines():
        if line.startswith("reading "):
            reading_top = line.rstrip().endswith("/blff_top.v")
            if reading_top:
                read.append(line.split()[1])
        match = re.match(r"^\s+chain (\d+): (\d+) flops", line)
        if match and reading_top:
            chains[int(match.group(1))] = int(match.group(2))
    if len(read) != 1 or not same_file(read[0], netlist):
        raise FiguresError(f"{path}: the chains were not traced on {netlist} alone")
    if sorted(chains) != list(range(20)):
        raise FiguresError(f"scan chains: {len(chains)} chains of the top read in {path}, 20 expected")
    return chains


def scan_check(folder, netlist):
    """Chains of the changed top against release 1.3's, and the shift run, from the changed top's own scan check."""
    path = folder / "chains.log"
    scan_chains(path, netlist)
    compared = {}
    for match in re.finditer(r"^  chain (\d+): (\d+) flops, (\d+) in \S+ \(([+-]\d+)\)$", path.read_text(), re.M):
        if int(match.group(2)) - int(match.group(3)) != int(match.group(4)):
            raise FiguresError(f"{path}: unread comparison of chain {match.group(1)}")
        compared[int(match.group(1))] = int(match.group(4))
    if sorted(compared) != list(range(20)):
        raise FiguresError(f"{path}: {len(compared)} chains compared with release 1.3's, 20 expected")
    simulation = (folder / "sim.log").read_text()
    passed = re.search(r"^scan shift: (\d+) bits compared, PASS$", simulation, re.M)
    failed = re.search(r"scan shift: (\d+) of (\d+) bits wrong, FAIL", simulation)
    if not passed and not failed:
        raise FiguresError(f"{folder}/sim.log: no verdict of the shift run")
    result = f"compared {passed.group(1)} bits and passed" if passed \
        else f"found {failed.group(1)} of {failed.group(2)} bits wrong and failed"
    return [chain for chain, difference in sorted(compared.items()) if difference], result


def spare_list(path):
    """Spare cells of a hand-off's list by name, with their group, cell and place."""
    cells = {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        match = re.fullmatch(r"spare_g(\d+)_\S+", fields[0]) if len(fields) == 5 else None
        if not match or fields[0] in cells:
            raise FiguresError(f"{path}: unread line {line!r}")
        cells[fields[0]] = (int(match.group(1)), fields[1], float(fields[2]), float(fields[3]))
    if not cells:
        raise FiguresError(f"{path}: no spare cell")
    return cells


def spare_groups(cells):
    groups = {}
    for number, _, x, y in cells.values():
        groups.setdefault(number, []).append((x, y))
    return groups


def partition_power(report, partition):
    """The partition power that a top's power took, which must be the partition's own sign-off figure."""
    notes = report["checks"]["power"].get("notes", [])
    taken = [re.fullmatch(r"each blff_harmonic counts with the ([\d.]+) mW of its own run", note) for note in notes]
    taken = [match.group(1) for match in taken if match]
    own = partition["figures"]["power_mw"]
    if len(taken) != 1 or abs(float(taken[0]) - own) > 0.0005:
        raise FiguresError(f"sign-off of {report['name']} counted blff_harmonic with "
                           + (f"{' and '.join(taken)} mW" if taken else "no power of its own run")
                           + f", where the partition's report gives {own:.3f} mW, so sign off blff_harmonic first")


def handoff_checks(handoff, paths):
    """Flat timing, clock tree, PLL check, scan chains and spare lists of one hand-off, on its own layouts."""
    sums = handoff_checksums(handoff)
    for name in ([f"flat_timing/timing_{mode}.log" for mode in MODES] + ["flat_timing/clock_tree.log"]
                 + ["blff_top/blff_top_pll_layout.log", "blff_top/blff_top_scan_chains.txt"]
                 + [f"{level}/{level}_spares.txt" for level in LEVELS]):
        listed(handoff, sums, name)
    top_netlist = paths["blff_top"].with_suffix(".v")
    partition_netlist = paths["blff_harmonic"].with_suffix(".v")
    flat, _ = flat_timing(handoff / "flat_timing", top_netlist, partition_netlist)
    clock_log = handoff / "flat_timing" / "clock_tree.log"
    linked(clock_log, top_netlist, partition_netlist)
    return {
        "flat": flat,
        "clock": clock_tree(clock_log),
        "clock_verdict": verdict_lines(clock_log, "flat clock tree:")[1],
        "pll": pll_layout(handoff / "blff_top" / "blff_top_pll_layout.log", paths["blff_top"]),
        "chains": scan_chains(handoff / "blff_top" / "blff_top_scan_chains.txt", top_netlist),
        "spares": {level: spare_list(handoff / level / f"{level}_spares.txt") for level in LEVELS},
    }


def hold_eco(build, final_digest):
    """Hold ECO stage of the routed top, tied to the hand-off's layout through the fill stage."""
    hold_log = (build / "logs" / "6_eco_hold.log").read_text()
    eco_log = (build / "logs" / "6_eco.log").read_text()
    fill_log = (build / "logs" / "7_fill.log").read_text()
    corner = re.search(r"^loaded 6_route at (\S+)$", hold_log, re.M)
    if not corner or not re.search(r"^saved 6_eco_hold$", hold_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco_hold.log: the hold repair of the ECO did not finish")
    if not re.search(r"^loaded 6_eco_hold at corners", eco_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco.log: the ECO's route did not start from its hold repair")
    antennas = re.search(r"^antenna violations after the ECO: (\d+)$", eco_log, re.M)
    written = re.search(rf"^wrote {re.escape(str(build))}/6_eco\.def sha256=([0-9a-f]+)", eco_log, re.M)
    if not antennas or not written or not re.search(r"^saved 6_eco$", eco_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco.log: the ECO's route did not finish")
    if hashlib.sha256((build / "6_eco.def").read_bytes()).hexdigest() != written.group(1):
        raise FiguresError(f"{build}/6_eco.def is not the layout that the hold ECO wrote")
    final_hold_log = (build / "logs" / "6_eco_final.log").read_text()
    if not re.search(rf"^read {re.escape(str(build))}/6_eco\.odb", final_hold_log, re.M) \
            or not re.search(rf"^loaded 6_eco at {re.escape(corner.group(1))}$", final_hold_log, re.M) \
            or not re.search(r"^saved 6_eco_final$", final_hold_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco_final.log: the last hold repair did not start from the ECO's route "
                           "or did not finish")
    capture_log = (build / "logs" / "6_eco_capture.log").read_text()
    if not re.search(rf"^read {re.escape(str(build))}/6_eco_final\.odb", capture_log, re.M) \
            or not re.search(r"^loaded 6_eco_final in modes func scan_capture at corners slow and fast$", capture_log, re.M) \
            or not re.search(r"^saved 6_eco_capture$", capture_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco_capture.log: the routed capture repair did not start from the last "
                           "hold repair or did not finish")
    if not re.search(rf"^read {re.escape(str(build))}/6_eco_capture\.odb", fill_log, re.M):
        raise FiguresError(f"{build}/logs/7_fill.log: the fill stage did not read the routed capture repair's layout")
    final = re.search(rf"^wrote {re.escape(str(build))}/final/blff_top\.def sha256=([0-9a-f]+)", fill_log, re.M)
    if not final or final.group(1) != final_digest:
        raise FiguresError(f"{build}/logs/7_fill.log: the fill stage wrote another layout than the hand-off's")
    drc = (build / "reports" / "eco_check.rpt").read_text()
    violations = drc.count("violation type:")
    if drc.strip() and not violations:
        raise FiguresError(f"{build}/reports/eco_check.rpt: unread router check")
    return corner.group(1), int(antennas.group(1)), violations


def capture_repair(build):
    """Capture hold repair on global routes and on the routed top, from the stages' logs and reports."""
    rows = []
    for stage, log_name, report_name, where in (
            ("5_capture", "5_capture.log", "capture_crossings_grt.txt", "global routes"),
            ("6_eco_capture", "6_eco_capture.log", "capture_crossings_routed.txt", "routed top")):
        log = (build / "logs" / log_name).read_text()
        added = re.search(r"^hold cells added for capture: (\d+)$", log, re.M)
        crossings = re.search(r"^crossing paths: (\d+), most delay added ([\d.]+) ns at ss, func bounds missed: (\d+)$",
                              log, re.M)
        slack = {}
        for when in ("before", "after"):
            for mode in ("func", "scan_capture"):
                for corner in ("slow", "fast"):
                    match = re.search(rf"^{when}: {mode} {corner} setup (-?[\d.]+) hold (-?[\d.]+)$", log, re.M)
                    if not match:
                        raise FiguresError(f"{build}/logs/{log_name}: no {when} line of {mode} at {corner}")
                    slack[(when, mode, corner)] = (match.group(1), match.group(2))
        if not added or not crossings or not re.search(rf"^saved {stage}$", log, re.M):
            raise FiguresError(f"{build}/logs/{log_name}: the capture repair did not finish")
        report_lines = [line for line in (build / "reports" / report_name).read_text().splitlines()
                        if not line.startswith("#")]
        if len(report_lines) != int(crossings.group(1)):
            raise FiguresError(f"{build}/reports/{report_name}: {len(report_lines)} rows, the log says {crossings.group(1)}")
        rows.append([f"``{stage}`` ({where})", added.group(1), crossings.group(1), f"{crossings.group(2)} ns",
                     f"{slack[('before', 'scan_capture', 'fast')][1]} to {slack[('after', 'scan_capture', 'fast')][1]} ns",
                     f"{slack[('before', 'func', 'slow')][0]} to {slack[('after', 'func', 'slow')][0]} ns",
                     crossings.group(3)])
    paths = []
    text = (build / "reports" / "capture_paths.rpt").read_text()
    for check in ("setup", "hold"):
        for source, sink in (("clk_reg", "clk_core"), ("clk_core", "clk_reg")):
            for corner in ("slow", "fast"):
                if f"==== {check}, {source} to {sink} registers, scan_capture at {corner} ====" not in text:
                    raise FiguresError(f"{build}/reports/capture_paths.rpt: no {check} path {source} to {sink} at {corner}")
    log = (build / "logs" / "capture_report.log").read_text()
    for match in re.finditer(r"^capture (setup|hold) (\S+) to (\S+) at (slow|fast): (-?[\d.]+) ns, (\S+) to (\S+)$",
                             log, re.M):
        paths.append([match.group(1), f"``{match.group(2)}`` to ``{match.group(3)}``",
                      SLOW if match.group(4) == "slow" else FAST, f"{float(match.group(5)):+.3f} ns",
                      f"``{match.group(6)}`` to ``{match.group(7)}``"])
    if len(paths) != 8:
        raise FiguresError(f"{build}/logs/capture_report.log: {len(paths)} path lines, 8 expected")
    return rows, paths


def changed_top_layouts(eco, top):
    """The changed top's own layout and the released layout that it started from, as its sign-off read them."""
    start = input_digest(top, "/blff_top.def")
    read = {name: digest for name, digest in eco.get("inputs", {}).items() if name.endswith("/blff_top.def")}
    if read.get(start[0]) != start[1]:
        raise FiguresError(f"sign-off of {ECO_LEVEL} did not read {start[0]} {start[1][:12]}, the layout that the "
                           "sign-off of blff_top read")
    own = [(name, digest) for name, digest in sorted(read.items()) if name != start[0]]
    if len(own) != 1:
        raise FiguresError(f"sign-off of {ECO_LEVEL} read {len(own)} layouts of the top besides {start[0]}")
    return own[0], start


def electrical(report, kind, unit, digits):
    """Largest slew or capacitance over every mode and corner, with its pin and limit."""
    items = [item for item in report["checks"]["electrical"]["items"] if item["name"].startswith(f"{kind}/")]
    if not items:
        raise FiguresError(f"sign-off report of {report['name']}: no {kind} item in electrical")
    worst, over = None, 0
    for item in items:
        match = re.match(rf"(\d+) pins over; worst (\S+) ([\d.]+) {unit} \(at most ([\d.]+)\)", item["text"])
        if not match:
            raise FiguresError(f"sign-off report of {report['name']}: unread {item['name']}: {item['text']}")
        over = max(over, int(match.group(1)))
        if worst is None or float(match.group(3)) > worst[0]:
            worst = (float(match.group(3)), match.group(2), match.group(4))
    return f"{worst[0]:.{digits}f} {unit} on ``{worst[1]}`` (at most {worst[2]} {unit}), {over} pins over"


def goal(report, name):
    """A goal's figure and bound, as the goals check judged it."""
    text = item_text(report, "goals", re.escape(name))
    match = re.fullmatch(r"(-?[\d.e+]+) \((at most|at least) (-?[\d.e+]+)\)", text)
    if not match or float(match.group(1)) != report["figures"].get(name):
        raise FiguresError(f"sign-off report of {report['name']}: goal {name} reads {text!r}, "
                           f"the figure {report['figures'].get(name)}")
    return f"{match.group(1)} ({match.group(2)} {match.group(3)})"


def comparison(top, eco):
    """Release 1.3's routed top against the changed top, from their sign-off reports."""
    reports = (top, eco)
    changes = [goal(eco, name).split(" ", 1) for name in CELL_CHANGES]
    bounds = {bound for _, bound in changes}
    if len(bounds) == 1:
        cells = ", ".join(value for value, _ in changes[:-1]) + f" and {changes[-1][0]} (each {bounds.pop()[1:]}"
    else:
        cells = ", ".join(f"{value} {bound}" for value, bound in changes)
    rows = [["Sign-off verdict"] + [f"SIGNOFF {report['verdict']}" for report in reports]]
    for mode in MODES:
        timed = []
        for corner in CORNERS:
            names = (f"setup_slack_{mode}_{corner}_ns", f"hold_slack_{mode}_{corner}_ns")
            found = [all(name in report["figures"] for name in names) for report in reports]
            if found[0] != found[1]:
                raise FiguresError(f"{mode} at {corner} is timed in the sign-off of "
                                   f"{top['name'] if found[0] else eco['name']} alone")
            if found[0]:
                timed.append(corner)
                rows.append([f"``{mode}`` setup and hold at {corner}"]
                            + [f"{figure(r, names[0], unit=' ns', sign=True)}, {figure(r, names[1], unit=' ns', sign=True)}"
                               for r in reports])
        if not timed:
            raise FiguresError(f"neither sign-off report has setup and hold slack of {mode}")
    rows += [
        ["Worst slew, every mode and corner"] + [electrical(r, "slew", "ns", 3) for r in reports],
        ["Worst capacitance, every mode and corner"] + [electrical(r, "capacitance", "fF", 2) for r in reports],
        [f"Power on the workload, {TYPICAL}"] + [figure(r, "power_mw", 2, " mW") for r in reports],
        ["Wire length"] + [figure(r, "wire_length_um", 0, " um") for r in reports],
        ["Placed cells, cell area with macros left out"]
        + [f"{figure(r, 'placed_cells', 0)}, {figure(r, 'cell_area_um2', 0, ' um2')}" for r in reports],
        ["Nets rerouted", "start layout", goal(eco, "nets_rerouted")],
        ["Cells added, removed, moved and resized", "start layout", cells],
    ]
    return rows


def stage_timing(build, touched):
    """Worst slacks of the metal-only stage's own timing, and the slack and slew through the touched nets."""
    path = build / "reports" / "timing.txt"
    text = path.read_text()
    header = re.match(r"Timing of (\S+) on extracted parasitics", text)
    if not header or Path(header.group(1)).resolve() != (build / "2_route.odb").resolve():
        raise FiguresError(f"{path}: not the timing of {build}/2_route.odb")
    if text.splitlines()[1].split() != ["mode", "corner", "setup", "hold", "recovery", "removal", "slew", "cap", "fanout"]:
        raise FiguresError(f"{path}: unread columns {text.splitlines()[1]!r}")
    corners = {}
    for match in re.finditer(r"^(\S+) +(\S+) +(-?[\d.]+) +(-?[\d.]+) +(\S+) +(\S+) +(\d+) +(\d+) +(\d+)$", text, re.M):
        corners[(match.group(1), match.group(2))] = (float(match.group(3)), float(match.group(4)),
                                                     [int(match.group(k)) for k in (7, 8, 9)])
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in corners]
    if missing:
        raise FiguresError(f"{path}: no row for {', '.join(missing)}")
    misses = re.search(r"^Misses: (\d+)$", text, re.M)
    if not misses:
        raise FiguresError(f"{path}: no line of misses")
    setup = min((values[0], key) for key, values in corners.items())
    hold = min((values[1], key) for key, values in corners.items())
    violations = [sum(values[2][k] for values in corners.values()) for k in range(3)]

    # Touched nets in func
    table = text.split("Touched nets in func:", 1)
    if len(table) != 2:
        raise FiguresError(f"{path}: no table of touched nets")
    lines = table[1].split("\n\n", 1)[0].splitlines()
    if len(lines) < 2 or lines[1].split() != ["net", "setup_ss", "hold_ss", "hold_ff", "slew_ss"]:
        raise FiguresError(f"{path}: unread columns of the touched nets")
    nets = {}
    for line in lines[2:]:
        fields = line.split()
        if len(fields) == 2 and fields[1] == "absent":
            raise FiguresError(f"{path}: touched net {fields[0]} is not in the routed layout")
        if len(fields) != 5 or not all(re.fullmatch(r"-?[\d.]+|none", field) for field in fields[1:]):
            raise FiguresError(f"{path}: unread row {line!r}")
        nets[fields[0]] = [None if field == "none" else float(field) for field in fields[1:]]
    if sorted(nets) != sorted(touched):
        raise FiguresError(f"{path}: {len(nets)} touched nets timed, the stage's list holds {len(touched)}")

    def extreme(column, pick):
        values = [(values[column], name) for name, values in nets.items() if values[column] is not None]
        if not values:
            raise FiguresError(f"{path}: no touched net has a value in column {column + 2}")
        return pick(values)

    rows = [
        ["Worst setup and hold in every mode and corner",
         f"{setup[0]:+.3f} ns (``{setup[1][0]}`` at {setup[1][1]}), {hold[0]:+.3f} ns (``{hold[1][0]}`` at {hold[1][1]})"],
        ["Slew, capacitance and fanout violations, and misses",
         f"{violations[0]}, {violations[1]}, {violations[2]} and {misses.group(1)}"],
    ]
    for label, column, pick, sign in ((f"Slowest setup through a touched net at {SLOW}", 0, min, "+"),
                                      (f"Worst hold through a touched net at {SLOW}", 1, min, "+"),
                                      (f"Worst hold through a touched net at {FAST}", 2, min, "+"),
                                      (f"Largest slew on a touched net at {SLOW}", 3, max, "")):
        value, name = extreme(column, pick)
        rows.append([label, f"{value:{sign}.3f} ns on ``{name}``"])
    return rows, len(nets)


def rerouted_nets(build, eco):
    """Nets whose wiring the stage changed, touched by the mapping or neighbours, against sign-off's count."""
    path = build / "reports" / "nets_rerouted.txt"
    kinds = {"touched": 0, "neighbour": 0}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) != 2 or fields[1] not in kinds:
            raise FiguresError(f"{path}: unread line {line!r}")
        kinds[fields[1]] += 1
    total = sum(kinds.values())
    if total != eco["figures"].get("nets_rerouted"):
        raise FiguresError(f"{path}: {total} nets, where sign-off of {ECO_LEVEL} counts "
                           f"{eco['figures'].get('nets_rerouted')}")
    return total, kinds["touched"], kinds["neighbour"]


def spare_check(path, layout, digest):
    """Used spare cells and the coverage that the free ones leave, from the changed top's spare check."""
    text = path.read_text()
    verdict = re.search(r"^spare cells: (PASS|FAIL)$", text, re.M)
    if not verdict:
        raise FiguresError(f"{path}: no verdict line")
    read = re.search(r"^reading (\S+\.def)$", text, re.M)
    if not read or Path(read.group(1)).resolve() != layout.resolve():
        raise FiguresError(f"{path}: the check did not read {layout}")
    if hashlib.sha256(layout.read_bytes()).hexdigest() != digest:
        raise FiguresError(f"{layout} is no longer the layout of the hand-off ({digest[:12]})")
    used = re.search(r"^FIGURE spares_\S+_used_cells (\d+)$", text, re.M)
    names = re.search(r"^  (\d+) spare cells used: (.+)$", text, re.M)
    left = re.search(r"^coverage left by (\d+) used spare cells, limit ([\d.]+) um$", text, re.M)
    if not used or not names or not left:
        raise FiguresError(f"{path}: no count of used spare cells or no coverage")
    count = int(used.group(1))
    if int(names.group(1)) != count or len(names.group(2).split(", ")) != count or int(left.group(1)) != count:
        raise FiguresError(f"{path}: the used spare cells are counted differently")
    rows = []
    for line in text.splitlines():
        if not re.match(r"^(OK|OVER) +coverage ", line):
            continue
        match = re.fullmatch(r"(OK|OVER) +coverage (\S+): (\d+) groups hold .+, farthest ([\d.]+) um from (\S+) "
                             r"\((\S+)\) to group (\d+)", line)
        empty = re.fullmatch(r"OVER +coverage (\S+): no group holds .+", line)
        if match:
            rows.append([f"``{match.group(2)}``", match.group(3), f"``{match.group(5)}`` ({match.group(6)})",
                         f"{match.group(4)} um to group {match.group(7)}", match.group(1)])
        elif empty:
            rows.append([f"``{empty.group(1)}``", "0", "none", "no group", "OVER"])
        else:
            raise FiguresError(f"{path}: unread line {line!r}")
    if not rows or rows[0][0] != "``set``":
        raise FiguresError(f"{path}: no coverage of a whole set")
    return verdict.group(1), names.group(2).split(", "), float(left.group(2)), rows


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    lines.append("")
    return lines


def comparison_table(rows):
    return list_table(["Figure", "Release 1.3, ``blff_top``", f"Release 1.4, ``{ECO_LEVEL}``"], rows, "34 33 33")


def write_comparison(path, rows):
    Path(path).write_text("\n".join([".. Written by scripts/release_figures.py --compare-table from the sign-off reports",
                                     f"   of blff_top and {ECO_LEVEL}.", ""] + comparison_table(rows)))
    print(f"release figures: {len(rows)} rows of release 1.4 against release 1.3, written to {path}")


def section(title):
    return [title, "-" * len(title), ""]


def paragraph(text):
    return textwrap.wrap(text, 78, break_on_hyphens=False) + [""]


def item_result(item):
    """An item's text, with report paths named for what they are and long lists cut."""
    text = re.sub(r"\S*/report\.json", "its last sign-off report", item["text"])
    if len(text) > 240:
        text = text[:text.rfind(", ", 0, 240)] + " and more"
    return text if item["status"] == "fail" else f"could not judge: {text}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", help="name of the run the figures come from, needed with --out")
    parser.add_argument("--partition-run", help="run of the partition's layout, where it differs")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff-partition", default="build/signoff/blff_harmonic/report.json")
    parser.add_argument("--signoff-top", default="build/signoff/blff_top/report.json")
    parser.add_argument("--signoff-eco", default=f"build/signoff/{ECO_LEVEL}/report.json")
    parser.add_argument("--eco-handoff", default="build/handoff/trigger_edge")
    parser.add_argument("--eco-build", default="build/trigger_edge")
    parser.add_argument("--eco-checks", default="build/trigger_edge/checks")
    parser.add_argument("--no-eco", action="store_true",
                        help="leave the trigger edge change out, as the page of release 1.3 did")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--note-source-changes", action="store_true",
                        help="list sources that differ from the hand-off's commit instead of failing on them")
    parser.add_argument("--out", help="the page")
    parser.add_argument("--compare-table", help="rst fragment with the table of release 1.4 against release 1.3")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.compare_table:
        parser.error("give --out, --compare-table or both")
    if arguments.out and not arguments.run:
        parser.error("--out needs --run")
    if arguments.no_eco and arguments.compare_table:
        parser.error("--compare-table needs the trigger edge change")
    handoff = Path(arguments.handoff)

    # Table of release 1.4 against release 1.3 alone
    if not arguments.out:
        print(f"release figures: reading {arguments.signoff_top} and {arguments.signoff_eco}")
        top = read_report(arguments.signoff_top, "blff_top")
        changed_top = read_report(arguments.signoff_eco, ECO_LEVEL)
        changed_top_layouts(changed_top, top)
        write_comparison(arguments.compare_table, comparison(top, changed_top))
        return

    # Sign-off reports and the hand-off, which must hold the same layouts
    print(f"release figures: reading {arguments.signoff_partition} and {arguments.signoff_top}")
    reports = {
        "blff_harmonic": read_report(arguments.signoff_partition, "blff_harmonic"),
        "blff_top": read_report(arguments.signoff_top, "blff_top"),
    }
    partition_power(reports["blff_top"], reports["blff_harmonic"])
    print(f"release figures: reading {handoff}")
    commit, layouts, layout_paths, constraints, _ = read_manifest(handoff / "MANIFEST")
    sources = []
    notes = []
    for level, report in reports.items():
        name, digest = input_digest(report, f"/{level}.def")
        if digest != layouts[level]:
            raise FiguresError(f"sign-off of {level} read {name} {digest[:12]}, the hand-off {layouts[level][:12]}")
        sources.append([f"``{level}`` layout", f"``{name}``", f"``{digest[:12]}``", "same"])
        name, digest = input_digest(report, f"/{level}.sdc")
        same = digest == constraints.get(level)
        sources.append([f"``{level}`` constraints", f"``{name}``", f"``{digest[:12]}``",
                        "same" if same else f"``{constraints.get(level, 'none')[:12]}``"])
        if not same:
            notes.append(f"The hand-off timed ``{level}`` with other constraints than its sign-off, so its "
                         "flat figures do not belong to the signed-off constraints.")
        changed = source_changes(report.get("inputs", {}), commit.split(",")[0])
        if changed and not arguments.note_source_changes:
            raise FiguresError(f"sign-off of {level} read {', '.join(changed)} other than at commit {commit}")
        if changed:
            notes.append(f"The sign-off of ``{level}`` recorded "
                         + ", ".join(f"``{name}``" for name in changed)
                         + f" other than at commit {commit.split(',')[0]}, so its figures belong to the "
                         "layouts above but not wholly to that commit's sources.")

    # Changed top of release 1.4 and its own hand-off, which must start from the released top
    top = reports["blff_top"]
    changed_top = None
    if not arguments.no_eco:
        eco_handoff = Path(arguments.eco_handoff)
        print(f"release figures: reading {arguments.signoff_eco} and {eco_handoff}")
        changed_top = read_report(arguments.signoff_eco, ECO_LEVEL)
        partition_power(changed_top, reports["blff_harmonic"])
        eco_commit, eco_layouts, eco_paths, eco_constraints, eco_records = read_manifest(eco_handoff / "MANIFEST")
        (name, digest), (start_name, start_digest) = changed_top_layouts(changed_top, top)
        if Path(name) != eco_paths["blff_top"] or digest != eco_layouts["blff_top"]:
            raise FiguresError(f"sign-off of {ECO_LEVEL} read {name} {digest[:12]}, its hand-off "
                               f"{eco_paths['blff_top']} {eco_layouts['blff_top'][:12]}")
        if eco_records.get(start_name) != start_digest:
            raise FiguresError(f"the hand-off of {ECO_LEVEL} starts from another layout than {start_name} "
                               f"{start_digest[:12]}")
        if eco_layouts["blff_harmonic"] != layouts["blff_harmonic"]:
            raise FiguresError(f"the hand-off of {ECO_LEVEL} holds another partition layout than the released one")
        sources.append([f"``{ECO_LEVEL}`` layout", f"``{name}``", f"``{digest[:12]}``", "same"])
        sources.append([f"``{ECO_LEVEL}`` start layout", f"``{start_name}``", f"``{start_digest[:12]}``", "same"])
        name, digest = input_digest(changed_top, "/blff_top.sdc")
        same = digest == eco_constraints.get("blff_top")
        sources.append([f"``{ECO_LEVEL}`` constraints", f"``{name}``", f"``{digest[:12]}``",
                        "same" if same else f"``{eco_constraints.get('blff_top', 'none')[:12]}``"])
        if not same:
            notes.append(f"The hand-off timed ``{ECO_LEVEL}`` with other constraints than its sign-off, so its "
                         "flat figures do not belong to the signed-off constraints.")
        changed = source_changes({**changed_top.get("inputs", {}), **eco_records}, eco_commit.split(",")[0])
        if changed and not arguments.note_source_changes:
            raise FiguresError(f"sign-off or hand-off of {ECO_LEVEL} read {', '.join(changed)} other than at "
                               f"commit {eco_commit}")
        if changed:
            notes.append(f"The sign-off and hand-off of ``{ECO_LEVEL}`` recorded "
                         + ", ".join(f"``{name}``" for name in changed)
                         + f" other than at commit {eco_commit.split(',')[0]}, so its figures belong to the "
                         "layouts above but not wholly to that commit's sources.")
    pending = read_pending(arguments.pending)

    # Sign-off figures by level
    partition = reports["blff_harmonic"]
    levels = (partition, top) + ((changed_top,) if changed_top else ())
    rows = [
        ["Verdict"] + [f"SIGNOFF {report['verdict']}" for report in levels],
        ["Checks"] + [check_counts(report) for report in levels],
        [f"Setup slack, ``func`` at {SLOW}"] + [figure(r, f"setup_slack_func_{SLOW}_ns", unit=" ns") for r in levels],
        [f"Setup slack, ``scan_shift`` at {SLOW}"]
        + [figure(r, f"setup_slack_scan_shift_{SLOW}_ns", unit=" ns") for r in levels],
        [f"Setup slack, ``scan_capture`` at {SLOW}"]
        + [figure(r, f"setup_slack_scan_capture_{SLOW}_ns", unit=" ns") for r in levels],
        [f"Hold slack, ``scan_capture`` at {FAST}"]
        + [figure(r, f"hold_slack_scan_capture_{FAST}_ns", unit=" ns") for r in levels],
        ["Hold slack, worst mode and corner"] + [figure(r, "hold_slack_ns", unit=" ns") for r in levels],
        ["Static IR drop, ``VDD``"] + [ir_drop(r, "VDD") for r in levels],
        ["Static IR drop, ``VSS``"] + [ir_drop(r, "VSS") for r in levels],
        ["Static IR drop, ``VDD_PLL`` and ``VSS_PLL``", "no PLL"]
        + [f"{ir_drop(r, 'VDD_PLL')}, {ir_drop(r, 'VSS_PLL')}" for r in levels[1:]],
        ["Mean clock arrival at the registers, ``clk_core``, at ss, tt and ff"]
        + [arrivals(r, "clk_core", "func") for r in levels],
        ["The same for ``clk_reg``"] + [arrivals(r, "clk_reg", "func") for r in levels],
        ["The same for ``clk_scan`` in ``scan_shift``"] + [arrivals(r, "clk_scan", "scan_shift") for r in levels],
        ["The same for ``clk_scan`` in ``scan_capture``"]
        + [arrivals(r, "clk_scan", "scan_capture") for r in levels],
        [f"Power on the workload, {TYPICAL}"] + [figure(r, "power_mw", 2, " mW") for r in levels],
        ["Die"] + [f"{figure(r, 'die_width_um', 2)} x {figure(r, 'die_height_um', 2)} um" for r in levels],
        ["Cell area, macros left out"] + [figure(r, "cell_area_um2", 0, " um2") for r in levels],
        ["Cells after synthesis"] + [figure(r, "synth_cells", 0) for r in levels],
        ["Wire length"] + [figure(r, "wire_length_um", 0, " um") for r in levels],
        ["Line and branch coverage"] + [f"{coverage(r, 'lines')}, {coverage(r, 'branches')}" for r in levels],
        ["Mutants caught, all and control"] + [f"{coverage(r, 'all')}, {coverage(r, 'control')}" for r in levels],
        ["Drive words and gain updates per 1,000 cycles"]
        + [f"{figure(r, 'bench_drive_words_per_kcycle', 0)}, {figure(r, 'bench_gain_updates_per_kcycle', 1)}"
           for r in levels],
        ["Rejection of the neighbouring harmonic and of the image"]
        + [f"{figure(r, 'bench_neighbour_rejection_db', 1, ' dB')}, {figure(r, 'bench_image_rejection_db', 1, ' dB')}"
           for r in levels],
    ]
    misses = []
    for level, report in list(reports.items()) + ([(ECO_LEVEL, changed_top)] if changed_top else []):
        for name, check in sorted(report["checks"].items()):
            for item in check["items"]:
                if item["status"] in ("fail", "error"):
                    misses.append([f"``{level}``", f"``{name}``", f"``{item['name']}``", item_result(item),
                                   pending_key(pending, level, name, item["name"])])

    # Hold ECO of the routed top
    top_build = layout_paths["blff_top"].parent.parent
    print(f"release figures: reading the hold ECO of {top_build}")
    eco_corner, eco_antennas, eco_violations = hold_eco(top_build, layouts["blff_top"])
    eco = [
        ["Corner", eco_corner],
        ["Antenna violations after the ECO", str(eco_antennas)],
        ["Router violations after the ECO", str(eco_violations)],
        [f"Hold slack at sign-off, ``func`` at {eco_corner}",
         figure(top, f"hold_slack_func_{eco_corner}_ns", unit=" ns")],
        [f"Hold slack at sign-off, ``scan_shift`` at {eco_corner}",
         figure(top, f"hold_slack_scan_shift_{eco_corner}_ns", unit=" ns")],
        [f"Hold slack at sign-off, ``scan_capture`` at {eco_corner}",
         figure(top, f"hold_slack_scan_capture_{eco_corner}_ns", unit=" ns")],
    ]
    print(f"release figures: reading the capture repair of {top_build}")
    capture_rows, capture_paths = capture_repair(top_build)

    # Trigger edge change: its frozen figures, goals and equivalence
    if changed_top:
        change_rows = []
        for check, label in (("frozen", "``{}`` since the start layout"), ("equiv", "Equivalence, ``{}``")):
            items = changed_top["checks"][check]["items"]
            if not items:
                raise FiguresError(f"sign-off report of {ECO_LEVEL}: no item in {check}")
            change_rows += [[label.format(item["name"]),
                             item["text"] if item["status"] == "pass" else f"{item['status']}: {item['text']}"]
                            for item in items]
        change_rows += [[name.replace("_", " ").capitalize(), goal(changed_top, name)]
                        for name in CELL_CHANGES + ("nets_rerouted",)]

        # Layout stage of the change, tied to the hand-off's layout
        eco_build = Path(arguments.eco_build)
        print(f"release figures: reading the trigger edge stage of {eco_build}")
        route_def = eco_build / "2_route.def"
        if hashlib.sha256(route_def.read_bytes()).hexdigest() != eco_layouts["blff_top"]:
            raise FiguresError(f"{route_def} is not the layout of the hand-off of {ECO_LEVEL}")
        touched = [line.split()[0] for line in (eco_build / "reports" / "touched_nets.txt").read_text().splitlines()
                   if line.strip()]
        stage_rows, touched_count = stage_timing(eco_build, touched)
        rerouted, rerouted_touched, rerouted_neighbours = rerouted_nets(eco_build, changed_top)

        # Spare check of the changed top
        spare_log = Path(arguments.eco_checks) / "spares" / "changed_top.log"
        print(f"release figures: reading {spare_log}")
        spare_verdict, spares_used, spare_limit, coverage_rows = spare_check(spare_log, eco_paths["blff_top"],
                                                                             eco_layouts["blff_top"])
        compare = comparison(top, changed_top)

    # Flat checks, PLL check, scan chains and spare lists of each hand-off
    print(f"release figures: reading the flat checks, PLL check, scan chains and spare lists of {handoff}")
    released = handoff_checks(handoff, layout_paths)
    changed = None
    if changed_top:
        print(f"release figures: reading the same of {eco_handoff}")
        changed = handoff_checks(eco_handoff, eco_paths)
        if set(changed["flat"]) != set(released["flat"]):
            raise FiguresError(f"the flat timing of {eco_handoff} holds other checks or corners than release 1.3's")

        # Own checks of the changed top
        eco_checks = Path(arguments.eco_checks)
        print(f"release figures: reading the own flat, clock, PLL and scan checks in {eco_checks}")
        top_netlist = eco_paths["blff_top"].with_suffix(".v")
        partition_netlist = eco_paths["blff_harmonic"].with_suffix(".v")
        own_flat = flat_timing(eco_checks / "flat", top_netlist, partition_netlist)[1]
        own_clock_log = eco_checks / "flat" / "clock_tree.log"
        linked(own_clock_log, top_netlist, partition_netlist)
        clock_tree(own_clock_log)
        own_clock = verdict_lines(own_clock_log, "flat clock tree:")[1]
        own_pll = pll_layout(eco_checks / "pll_layout.log", eco_paths["blff_top"])[1]
        own_chains, own_shift = scan_check(eco_checks / "scan_top", top_netlist)

    # Flat timing rows
    flat = []
    for key, (slack, verdict) in released["flat"].items():
        row = [f"``{key[0]}``", key[1], key[2]]
        if changed:
            other, other_verdict = changed["flat"][key]
            row += [f"{slack:+.3f} ns, {verdict}", f"{other:+.3f} ns, {other_verdict}"]
        else:
            row += [f"{slack:+.3f} ns", verdict]
        flat.append(row)

    # Clock tree rows, one figure against one limit in both hand-offs
    clock = released["clock"]
    if changed:
        for row, other in zip(released["clock"], changed["clock"]):
            if (row[0], row[2]) != (other[0], other[2]):
                raise FiguresError(f"clock tree of {ECO_LEVEL}: {other[0]} against {other[2]}, where release 1.3 "
                                   f"gives {row[0]} against {row[2]}")
        clock = [[row[0], row[2], f"{row[1]}, {row[3]}", f"{other[1]}, {other[3]}"]
                 for row, other in zip(released["clock"], changed["clock"])]

    # PLL items
    pll_items, pll_verdict = released["pll"]
    pll_failed = [f"{name}: {text}" for name, (text, result) in pll_items.items() if result == "FAIL"]
    if changed:
        eco_pll_items, eco_pll_verdict = changed["pll"]
        if list(eco_pll_items) != list(pll_items):
            raise FiguresError(f"the PLL check of {ECO_LEVEL} has other items than release 1.3's")
        pll_rows = [[name, f"{text}, {result}", "{}, {}".format(*eco_pll_items[name])]
                    for name, (text, result) in pll_items.items()]

    # Scan chains of the routed netlists
    chain_rows = []
    for label, first in [(f"``u_harm{j}``", 4 * j) for j in range(4)] + [("top's own", 16)]:
        chain_rows.append([label, f"{first} to {first + 3}"]
                          + [", ".join(str(chains[k]) for k in range(first, first + 4))
                             for chains in [released["chains"]] + ([changed["chains"]] if changed else [])])

    # Spare cell groups of both levels
    spare_rows = {}
    for level in LEVELS:
        spare_rows[level] = [[f"{number:02d}", f"{min(x for x, _ in cells):.2f}", f"{min(y for _, y in cells):.2f}",
                              str(len(cells))]
                             for number, cells in sorted(spare_groups(released["spares"][level]).items())]
    if changed:
        if changed["spares"]["blff_harmonic"] != released["spares"]["blff_harmonic"]:
            raise FiguresError(f"{eco_handoff} lists other spare cells of blff_harmonic than release 1.3's hand-off")
        free = changed["spares"]["blff_top"]
        misplaced = sorted(name for name, cell in free.items() if released["spares"]["blff_top"].get(name) != cell)
        if misplaced:
            raise FiguresError(f"{eco_handoff}: spare cells {', '.join(misplaced[:5])} are not in release 1.3's list "
                               "with that cell and place")
        left_out = sorted(set(released["spares"]["blff_top"]) - set(free))
        if left_out != sorted(spares_used):
            raise FiguresError(f"{eco_handoff} leaves {len(left_out)} spare cells out of the top's list, where the "
                               f"spare check of {ECO_LEVEL} uses {len(spares_used)}")
        free_groups = spare_groups(free)
        for row in spare_rows["blff_top"]:
            row.append(str(len(free_groups.get(int(row[0]), []))))

    # Page
    out = [
        ".. Generated by scripts/release_figures.py from the sign-off reports and the hand-off folder;",
        "   edit the script, not this file.",
        "",
        "Release figures",
        "===============",
        "",
        *paragraph("Every measured figure that :doc:`release_notes` relies on is listed here. All of them "
                   + f"come from run ``{arguments.run}``"
                   + (f", which places the partition of run ``{arguments.partition_run}``"
                      if arguments.partition_run else "")
                   + (f": the whole sign-off of ``blff_harmonic``, ``blff_top`` and ``{ECO_LEVEL}``, the changed "
                      "top's own checks, and the hand-offs of release 1.3 and of the changed top, built "
                      if changed_top else ": the whole sign-off of each level and the hand-off built ")
                   + f"from the same routed layouts at commit {commit}"
                   + (f" (the changed top's at commit {eco_commit})"
                      if changed_top and eco_commit != commit else "") + "."
                   + (f" Release 1.3's top is ``blff_top``, and ``{ECO_LEVEL}`` is that top changed in the metal "
                      "layers alone for release 1.4, so both hand-offs hold the partition of release 1.3."
                      if changed_top else "")),
    ]
    out += section("Sources")
    out += list_table(["Input", "Sign-off read", "Checksum", "Hand-off"], sources)
    for note in notes:
        out += paragraph(note)
    out += section("Sign-off")
    if changed_top:
        out += list_table(["Figure", "``blff_harmonic``", "``blff_top``", f"``{ECO_LEVEL}``"], rows, "34 22 22 22")
        out += paragraph(f"``{ECO_LEVEL}`` also gives the figures of its ``[frozen]`` table, the goals of the "
                         "change and the equivalence of its routed netlist with the synthesized patched top:")
        out += list_table(["Figure", f"``{ECO_LEVEL}``"], change_rows, "45 55")
    else:
        out += list_table(["Figure", "``blff_harmonic``", "``blff_top``"], rows, "40 30 30")
    if misses:
        out += paragraph("The items that failed or could not be judged, with the row of ``signoff/pending`` "
                         "that lists each:")
        out += list_table(["Level", "Check", "Item", "Result", "Pending row"], misses, "10 10 18 47 15")
    if changed_top:
        out += section("Release 1.4 against release 1.3")
        out += paragraph("Release 1.4 changes the routed top of release 1.3 in the metal layers alone, from its "
                         f"spare cells. Release 1.3 is sign-off's ``blff_top`` on the layout that the change "
                         f"started from, and release 1.4 is ``{ECO_LEVEL}``.")
        out += comparison_table(compare)
        out += paragraph(f"The layout stage of the change timed the routed top with the flow's extraction in "
                         f"every mode at every corner, and through each of the {touched_count} nets that the "
                         f"mapping touches in ``func`` (``{eco_build}/reports/timing.txt``). It rerouted "
                         f"{rerouted} nets, {rerouted_touched} of them touched by the mapping and "
                         f"{rerouted_neighbours} neighbours (``{eco_build}/reports/nets_rerouted.txt``), as "
                         "many as sign-off counts.")
        out += list_table(["Figure", "Result"], stage_rows, "45 55")
        out += paragraph(f"The spare check of the changed top (``{spare_log}``) gave {spare_verdict} with "
                         f"{len(spares_used)} spare cells used. For each kind of cell it gives the cell of the "
                         "function farthest from a group that still holds a free one, and in the row ``set`` the one "
                         "farthest from a group that holds a free cell of every kind, against the top's "
                         f"{spare_limit:g} um target. This coverage is reported and does not fail the check.")
        out += list_table(["Kind", "Groups with one free", "Farthest cell of the function", "Distance", "Result"],
                          coverage_rows, "14 14 38 22 12")
    out += section("Hold ECO")
    out += paragraph(f"The routed top is repaired for hold once more at {eco_corner} alone, routed again and "
                     f"repaired for slew at both corners, repaired for hold at {eco_corner} alone again and routed, "
                     "repaired for capture hold where it misses (Capture cycle, below), and then filled. "
                     "The fill stage read the ECO's layout and wrote the layout of the hand-off. The hold slack "
                     "at that corner is sign-off's.")
    out += list_table(["Figure", "``blff_top``"], eco, "60 40")
    if changed_top:
        out += paragraph("The changed top has no hold ECO of its own, because the change starts from this filled "
                         "layout and adds no cell.")
    out += section("Capture cycle")
    out += paragraph("The top's hold repair of ``scan_capture`` runs in sessions that time ``func`` and "
                     "``scan_capture`` together at both corners, on global routes and again on the routed top, "
                     "and stops where a ``func`` bound is missed. The slacks are the flow's own, from the stages' "
                     "logs; the crossing paths are those between the ``clk_reg`` and ``clk_core`` registers "
                     "within 0.30 ns of capture hold, each listed in the stage's report.")
    out += list_table(["Stage", "Cells added", "Crossing paths", "Most delay added at ss",
                       "Worst capture hold at ff", "Worst ``func`` setup at ss", "``func`` bounds missed"],
                      capture_rows, "20 10 10 12 16 16 16")
    out += paragraph("Worst path each way between the domains in ``scan_capture`` on the filled top, with the "
                     "flow's extraction (``reports/capture_paths.rpt``):")
    out += list_table(["Check", "Between", "Corner", "Slack", "Path"], capture_paths, "10 25 15 10 40")
    if changed_top:
        out += paragraph("The capture repair belongs to release 1.3's top alone, and the changed top keeps its "
                         "cells as they are.")
    out += section("Flat timing across both levels")
    if changed_top:
        out += paragraph(f"Both levels' routed netlists with the kit's maximum RC at {SLOW} and minimum RC at "
                         f"{FAST}, as each hand-off carries them, release 1.3's in ``{handoff}`` and the changed "
                         f"top's, with the same partition, in ``{eco_handoff}``.")
        out += list_table(["Mode", "Check", "Corner", "Release 1.3", "Changed top (release 1.4)"], flat,
                          "18 10 20 26 26")
        own = set(own_flat.values())
        out += paragraph(f"The changed top's own flat check (``make check-flat-timing-trigger-edge``, logs in "
                         f"``{eco_checks}/flat``) reads each level's own extraction at both corners instead, so its "
                         "slacks are not those above. It gave "
                         + (f"{own.pop()} in every mode." if len(own) == 1 else
                            ", ".join(f"{verdict} in ``{mode}``" for mode, verdict in own_flat.items()) + "."))
    else:
        out += paragraph(f"Both levels' routed netlists with the kit's maximum RC at {SLOW} and minimum RC at "
                         f"{FAST}, as the hand-off carries them.")
        out += list_table(["Mode", "Check", "Corner", "Worst slack", "Result"], flat)
    out += section("Clock tree across both levels")
    if changed_top:
        out += paragraph(f"``clk_core`` from the PLL's output pin, read at {SLOW} without derate on each hand-off's "
                         "netlists and parasitics, as ``make check-clock-tree`` reads them. The limits are the "
                         "specification's and the shares are its split of them (:doc:`specification`, Clock "
                         f"insertion and skew). Overall: {released['clock_verdict']} in release 1.3 and "
                         f"{changed['clock_verdict']} on the changed top.")
        out += list_table(["Figure", "Limit or share", "Release 1.3", "Changed top (release 1.4)"], clock,
                          "30 14 28 28")
        out += paragraph(f"The changed top's own check (``make check-clock-tree-trigger-edge``, "
                         f"``{own_clock_log}``), which reads each level's own extraction, gave {own_clock}.")
    else:
        out += paragraph(f"``clk_core`` from the PLL's output pin, read at {SLOW} without derate on the hand-off's "
                         "netlists and parasitics, as ``make check-clock-tree`` reads it. The limits are the "
                         "specification's and the shares are its split of them (:doc:`specification`, Clock "
                         f"insertion and skew). Overall: {released['clock_verdict']}.")
        out += list_table(["Figure", "Result", "Limit or share", "Verdict"], clock, "40 30 15 15")
    out += section("PLL halo and supply")
    if changed_top:
        eco_pll_failed = [name for name, (_, result) in eco_pll_items.items() if result == "FAIL"]
        out += paragraph(f"The check on the routed top gave {pll_verdict} over {len(pll_items)} items in release 1.3"
                         + (f", failing on {'; '.join(pll_failed)}," if pll_failed else "")
                         + f" and {eco_pll_verdict} on the changed top"
                         + (f", failing on {'; '.join(eco_pll_failed)}" if eco_pll_failed else "")
                         + f", each as its hand-off carries it. The changed top's own check "
                         f"(``make check-pll-layout-trigger-edge``, ``{eco_checks}/pll_layout.log``) read the same "
                         f"DEF and gave {own_pll}.")
        out += list_table(["Item", "Release 1.3", "Changed top (release 1.4)"], pll_rows, "30 35 35")
    else:
        out += paragraph(f"The check on the routed top gave {pll_verdict} over {len(pll_items)} items"
                         + (f", failing on {'; '.join(pll_failed)}." if pll_failed else "."))
    out += section("Scan chains")
    if changed_top:
        out += ["Flops in each chain, traced on the routed netlists of each hand-off.", ""]
        out += list_table(["Chains of", "``scan_in`` and ``scan_out`` bits", "Flops, release 1.3",
                           "Flops, changed top (release 1.4)"], chain_rows)
        out += paragraph(f"The changed top's own scan check (``make check-scan-top-trigger-edge``, "
                         f"``{eco_checks}/scan_top``) found "
                         + ("every chain as long as in release 1.3" if not own_chains else
                            f"chains {', '.join(str(chain) for chain in own_chains)} of another length than in "
                            "release 1.3")
                         + f", and its shift simulation through every chain {own_shift}.")
    else:
        out += ["Flops in each chain, traced on the routed netlists of the hand-off.", ""]
        out += list_table(["Chains of", "``scan_in`` and ``scan_out`` bits", "Flops"], chain_rows)
    out += section("Spare cell groups")
    out += paragraph("Each group's number, the south-west corner of its cells and its cell count, tie cell "
                     "included, from the hand-off's lists of spare cells (``blff_harmonic_spares.txt`` and "
                     "``blff_top_spares.txt``), which give every cell's place.")
    if changed_top:
        out += paragraph(f"The changed top's list in ``{eco_handoff}`` leaves out the {len(spares_used)} cells that "
                         "the change uses, and every cell that it keeps has the cell and place of release 1.3. "
                         f"It carries the partition of release 1.3, whose list holds the same "
                         f"{len(released['spares']['blff_harmonic'])} cells at the same places, so the partition's "
                         "groups are not repeated for it.")
    for level in LEVELS:
        if changed_top and level == "blff_top":
            out += paragraph(f"``{level}``, {len(spare_rows[level])} groups, {len(released['spares'][level])} "
                             f"cells in release 1.3 and {len(changed['spares'][level])} left free on the changed "
                             "top:")
            out += list_table(["Group", "x (um)", "y (um)", "Cells, release 1.3",
                               "Free cells, changed top (release 1.4)"], spare_rows[level], "12 18 18 22 30")
        else:
            out += [f"``{level}``, {len(spare_rows[level])} groups:", ""]
            out += list_table(["Group", "x (um)", "y (um)", "Cells"], spare_rows[level], "20 30 30 20")
    out += section("Open items")
    out += [f"The rows of ``{arguments.pending}`` when the page was generated.", ""]
    if pending:
        out += list_table(["Key", "Reason"], [[f"``{key}``", reason] for key, reason in pending.items()], "25 75")
    else:
        out += ["None.", ""]
    out += section("Regenerating")
    if changed_top:
        out += paragraph("Run the whole sign-off of the three levels, the changed top's own checks and both "
                         "hand-offs on one routed database, then generate this page and the budgets page, naming "
                         "the run::")
    else:
        out += paragraph("Run the whole sign-off of both levels and the hand-off on one routed database, then "
                         "generate this page and the budgets page, naming the run::")
    out += ["   make signoff",
            f"   python3 scripts/release_figures.py --run RUN{'' if changed_top else ' --no-eco'} "
            "--out doc/release_figures.rst",
            "   python3 scripts/budget_table.py --handoff build/handoff --run RUN --out doc/budgets.rst", ""]
    out += paragraph(f"``make signoff`` signs off ``blff_harmonic``, ``blff_top`` and ``{ECO_LEVEL}`` in that "
                     "order. The partition's sign-off report must exist before either top is signed off, because "
                     "the top's power counts each partition with the power of the partition's own run, which it "
                     "takes from that report. The script stops when a top's report counts the partition with any "
                     "other figure.")
    if changed_top:
        out += paragraph("The sign-off reports default to ``build/signoff/NAME/report.json``, where ``make "
                         "signoff`` writes them. Give others with ``--signoff-partition``, ``--signoff-top`` and "
                         "``--signoff-eco``, and the partition's own run with ``--partition-run``. The changed top's "
                         "hand-off, layout stage and own checks are read from ``--eco-handoff``, ``--eco-build`` "
                         "and ``--eco-checks``. ``--compare-table FILE`` also writes the table of release 1.4 "
                         "against release 1.3 as an rst fragment, and alone it reads only the two sign-off reports "
                         "of the tops. ``--no-eco`` leaves the change out, as the page of release 1.3 did.")
    else:
        out += paragraph("The sign-off reports default to ``build/signoff/NAME/report.json``, where ``make "
                         "signoff`` writes them. Give others with ``--signoff-partition`` and ``--signoff-top``, "
                         f"and the partition's own run with ``--partition-run``. ``--no-eco`` leaves ``{ECO_LEVEL}``, "
                         "the changed top of release 1.4, off this page.")
    Path(arguments.out).write_text("\n".join(out))
    print(f"release figures: {len(rows)} sign-off rows, {len(misses)} misses, {len(capture_rows)} capture stages, "
          f"{len(flat)} flat timing rows, "
          f"{len(clock)} clock rows, {len(pending)} pending rows"
          + (f", {len(compare)} rows of release 1.4 against 1.3" if changed_top else ", no trigger edge change")
          + f", written to {arguments.out}")
    if arguments.compare_table:
        write_comparison(arguments.compare_table, compare)


if __name__ == "__main__":
    try:
        main()
    except (FiguresError, OSError, KeyError, ValueError) as error:
        print(f"release figures: FAIL: {error}")
        sys.exit(1)
