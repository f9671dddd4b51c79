#!/usr/bin/env python3
# Release figures page
import argparse
import csv
import hashlib
import io
import json
import re
import subprocess
import sys
import textwrap
from pathlib import Path

LEVELS = ("blff_harmonic", "blff_top")
RELEASE_1_4_LEVEL = "blff_top_trigger_edge"
RELEASE_1_4_COMMIT = "5eaf457"
PARTITIONS = ("u_harm0", "u_harm1", "u_harm2", "u_harm3")
MODES = ("func", "scan_shift", "scan_capture")
SLOW = "ss_100C_1v60"
TYPICAL = "tt_025C_1v80"
FAST = "ff_n40C_1v95"
CORNERS = (SLOW, TYPICAL, FAST)
STATUSES = ("pass", "fail", "error", "open", "n/a")


class FiguresError(Exception):
    pass


def read_report(path, level):
    report = json.loads(Path(path).read_text())
    if report.get("name") != level or "verdict" not in report or "checks" not in report:
        raise FiguresError(f"{path}: not a sign-off report of {level}")
    return report


def figure(report, name, digits=3, unit=""):
    value = report["figures"].get(name)
    if value is None:
        raise FiguresError(f"sign-off report of {report['name']} has no figure {name}")
    return f"{value:,.{digits}f}{unit}"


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
    layouts, paths, constraints = {}, {}, {}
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
    if header is None or set(layouts) != set(LEVELS):
        raise FiguresError(f"{path}: no hand-off header")
    return header, layouts, paths, constraints


def recorded_rows(text, level, where):
    """A level's figures as sign-off recorded them, from the text of a runs/signoff.csv."""
    rows = list(csv.reader(io.StringIO(text)))
    if not rows or rows[0] != ["name", "figure", "value"]:
        raise FiguresError(f"{where}: not a record of sign-off figures")
    figures = {}
    for row in rows[1:]:
        if len(row) != 3:
            raise FiguresError(f"{where}: unread row {row!r}")
        if row[0] != level:
            continue
        try:
            figures[row[1]] = float(row[2])
        except ValueError:
            raise FiguresError(f"{where}: unread value {row!r}") from None
    if not figures:
        raise FiguresError(f"{where}: no row of {level}")
    return figures


def release_1_4_figures(path):
    """The changed top's figures of release 1.4, which must be those recorded at its signed-off commit."""
    figures = recorded_rows(Path(path).read_text(), RELEASE_1_4_LEVEL, path)
    shown = subprocess.run(["git", "show", f"{RELEASE_1_4_COMMIT}:runs/signoff.csv"], capture_output=True, text=True)
    if shown.returncode != 0:
        raise FiguresError(f"git can't show runs/signoff.csv at commit {RELEASE_1_4_COMMIT}: {shown.stderr.strip()}")
    if figures != recorded_rows(shown.stdout, RELEASE_1_4_LEVEL, f"runs/signoff.csv at {RELEASE_1_4_COMMIT}"):
        raise FiguresError(f"{path}: the rows of {RELEASE_1_4_LEVEL} differ from those recorded at commit "
                           f"{RELEASE_1_4_COMMIT}")
    return figures


def significant(value):
    """A figure to the six significant digits of the record, with thousands separated."""
    rounded = float(f"{value:.6g}")
    if rounded != 0 and abs(rounded) < 1e-4:
        return f"{rounded:.6g}"
    whole = len(str(int(abs(rounded)))) if abs(rounded) >= 1 else 0
    text = f"{rounded:,.{max(0, 6 - whole) if whole else 6}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def against_release_1_4(top, before):
    """Each figure that release 1.4's changed top recorded, beside this run's top."""
    rows = []
    for name, value in before.items():
        if name not in top["figures"]:
            raise FiguresError(f"sign-off report of blff_top has no figure {name}, which release 1.4 recorded")
        now = top["figures"][name]
        change = float(f"{now:.6g}") - value
        rows.append([f"``{name}``", significant(value), significant(now),
                     "none" if change == 0 else f"{'+' if change > 0 else '-'}{significant(abs(change))}"])
    return rows


def against_table(rows):
    return list_table(["Figure", f"Release 1.4, ``{RELEASE_1_4_LEVEL}``", "This run, ``blff_top``", "Change"],
                      rows, "34 22 22 22")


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


def write_against(path, rows):
    Path(path).write_text("\n".join([".. Written by scripts/release_figures.py --compare-table from the sign-off report",
                                     f"   of blff_top and the rows of {RELEASE_1_4_LEVEL} recorded at commit "
                                     f"{RELEASE_1_4_COMMIT}.", ""] + against_table(rows)))
    print(f"release figures: {len(rows)} rows against release 1.4, written to {path}")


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
    parser.add_argument("--release-1-4", metavar="CSV",
                        help=f"a runs/signoff.csv whose {RELEASE_1_4_LEVEL} rows, those of commit "
                             f"{RELEASE_1_4_COMMIT}, give release 1.4's changed top beside this run's top")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--note-source-changes", action="store_true",
                        help="list sources that differ from the hand-off's commit instead of failing on them")
    parser.add_argument("--out", help="the page")
    parser.add_argument("--compare-table", help="rst fragment with the table of this run's top against release 1.4")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.compare_table:
        parser.error("give --out, --compare-table or both")
    if arguments.out and not arguments.run:
        parser.error("--out needs --run")
    if arguments.compare_table and not arguments.release_1_4:
        parser.error("--compare-table needs --release-1-4")
    handoff = Path(arguments.handoff)

    # Release 1.4's changed top, as recorded at its commit
    before = None
    if arguments.release_1_4:
        print(f"release figures: reading the rows of {RELEASE_1_4_LEVEL} in {arguments.release_1_4}")
        before = release_1_4_figures(arguments.release_1_4)

    # Table against release 1.4 alone
    if not arguments.out:
        print(f"release figures: reading {arguments.signoff_top}")
        compare = against_release_1_4(read_report(arguments.signoff_top, "blff_top"), before)
        write_against(arguments.compare_table, compare)
        return

    # Sign-off reports and the hand-off, which must hold the same layouts
    print(f"release figures: reading {arguments.signoff_partition} and {arguments.signoff_top}")
    reports = {
        "blff_harmonic": read_report(arguments.signoff_partition, "blff_harmonic"),
        "blff_top": read_report(arguments.signoff_top, "blff_top"),
    }
    partition_power(reports["blff_top"], reports["blff_harmonic"])
    print(f"release figures: reading {handoff}")
    commit, layouts, layout_paths, constraints = read_manifest(handoff / "MANIFEST")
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
    pending = read_pending(arguments.pending)

    # Sign-off figures by level
    partition, top = reports["blff_harmonic"], reports["blff_top"]
    levels = (partition, top)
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
        ["Static IR drop, ``VDD_PLL`` and ``VSS_PLL``", "no PLL", f"{ir_drop(top, 'VDD_PLL')}, {ir_drop(top, 'VSS_PLL')}"],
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
    for level, report in reports.items():
        for name, check in sorted(report["checks"].items()):
            for item in check["items"]:
                if item["status"] in ("fail", "error"):
                    misses.append([f"``{level}``", f"``{name}``", f"``{item['name']}``", item_result(item),
                                   pending_key(pending, level, name, item["name"])])
    compare = against_release_1_4(top, before) if before else None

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

    # Flat checks, PLL check, scan chains and spare lists of the hand-off
    print(f"release figures: reading the flat checks, PLL check, scan chains and spare lists of {handoff}")
    released = handoff_checks(handoff, layout_paths)
    flat = [[f"``{key[0]}``", key[1], key[2], f"{slack:+.3f} ns", verdict]
            for key, (slack, verdict) in released["flat"].items()]
    pll_items, pll_verdict = released["pll"]
    pll_failed = [f"{name}: {text}" for name, (text, result) in pll_items.items() if result == "FAIL"]
    chain_rows = [[label, f"{first} to {first + 3}", ", ".join(str(released["chains"][k]) for k in range(first, first + 4))]
                  for label, first in [(f"``u_harm{j}``", 4 * j) for j in range(4)] + [("top's own", 16)]]
    spare_rows = {level: [[f"{number:02d}", f"{min(x for x, _ in cells):.2f}", f"{min(y for _, y in cells):.2f}",
                           str(len(cells))]
                          for number, cells in sorted(spare_groups(released["spares"][level]).items())]
                  for level in LEVELS}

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
                   + ": the whole sign-off of each level and the hand-off built from the same routed layouts "
                   + f"at commit {commit}."),
    ]
    out += section("Sources")
    out += list_table(["Input", "Sign-off read", "Checksum", "Hand-off"], sources)
    for note in notes:
        out += paragraph(note)
    out += section("Sign-off")
    out += list_table(["Figure", "``blff_harmonic``", "``blff_top``"], rows, "40 30 30")
    if misses:
        out += paragraph("The items that failed or could not be judged, with the row of ``signoff/pending`` "
                         "that lists each:")
        out += list_table(["Level", "Check", "Item", "Result", "Pending row"], misses, "10 10 18 47 15")
    if compare:
        out += section("Against release 1.4")
        out += paragraph(f"Release 1.4 is the top of release 1.3 changed in the metal layers alone, the level "
                         f"``{RELEASE_1_4_LEVEL}``. Its figures are the rows that sign-off recorded for that level "
                         f"at commit {RELEASE_1_4_COMMIT}, to six significant digits, read from "
                         f"``{arguments.release_1_4}`` and checked against that commit's ``runs/signoff.csv``. "
                         "This run's ``blff_top`` is rounded the same way.")
        out += against_table(compare)
    out += section("Hold ECO")
    out += paragraph(f"The routed top is repaired for hold once more at {eco_corner} alone, routed again and "
                     f"repaired for slew at both corners, repaired for hold at {eco_corner} alone again and routed, "
                     "repaired for capture hold where it misses (Capture cycle, below), and then filled. "
                     "The fill stage read the ECO's layout and wrote the layout of the hand-off. The hold slack "
                     "at that corner is sign-off's.")
    out += list_table(["Figure", "``blff_top``"], eco, "60 40")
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
    out += section("Flat timing across both levels")
    out += paragraph(f"Both levels' routed netlists with the kit's maximum RC at {SLOW} and minimum RC at "
                     f"{FAST}, as the hand-off carries them.")
    out += list_table(["Mode", "Check", "Corner", "Worst slack", "Result"], flat)
    out += section("Clock tree across both levels")
    out += paragraph(f"``clk_core`` from the PLL's output pin, read at {SLOW} without derate on the hand-off's "
                     "netlists and parasitics, as ``make check-clock-tree`` reads it. The limits are the "
                     "specification's and the shares are its split of them (:doc:`specification`, Clock "
                     f"insertion and skew). Overall: {released['clock_verdict']}.")
    out += list_table(["Figure", "Result", "Limit or share", "Verdict"], released["clock"], "40 30 15 15")
    out += section("PLL halo and supply")
    out += paragraph(f"The check on the routed top gave {pll_verdict} over {len(pll_items)} items"
                     + (f", failing on {'; '.join(pll_failed)}." if pll_failed else "."))
    out += section("Scan chains")
    out += ["Flops in each chain, traced on the routed netlists of the hand-off.", ""]
    out += list_table(["Chains of", "``scan_in`` and ``scan_out`` bits", "Flops"], chain_rows)
    out += section("Spare cell groups")
    out += paragraph("Each group's number, the south-west corner of its cells and its cell count, tie cell "
                     "included, from the hand-off's lists of spare cells (``blff_harmonic_spares.txt`` and "
                     "``blff_top_spares.txt``), which give every cell's place.")
    for level in LEVELS:
        out += [f"``{level}``, {len(spare_rows[level])} groups:", ""]
        out += list_table(["Group", "x (um)", "y (um)", "Cells"], spare_rows[level], "20 30 30 20")
    out += section("Open items")
    out += [f"The rows of ``{arguments.pending}`` when the page was generated.", ""]
    if pending:
        out += list_table(["Key", "Reason"], [[f"``{key}``", reason] for key, reason in pending.items()], "25 75")
    else:
        out += ["None.", ""]
    out += section("Regenerating")
    out += paragraph("Run the whole sign-off of both levels and the hand-off on one routed database, then "
                     "generate this page and the budgets page, naming the run::")
    out += ["   make signoff",
            "   python3 scripts/release_figures.py --run RUN --release-1-4 runs/signoff.csv "
            "--out doc/release_figures.rst",
            "   python3 scripts/budget_table.py --handoff build/handoff --run RUN --out doc/budgets.rst", ""]
    out += paragraph("``make signoff`` signs off ``blff_harmonic`` before ``blff_top``. The partition's sign-off "
                     "report must exist before the top is signed off, because the top's power counts each "
                     "partition with the power of the partition's own run, which it takes from that report. The "
                     "script stops when the top's report counts the partition with any other figure.")
    out += paragraph("The sign-off reports default to ``build/signoff/NAME/report.json``, where ``make signoff`` "
                     "writes them. Give others with ``--signoff-partition`` and ``--signoff-top``, and the "
                     "partition's own run with ``--partition-run``. ``--release-1-4`` adds the table against "
                     f"release 1.4 and stops unless the file's rows of ``{RELEASE_1_4_LEVEL}`` are those of commit "
                     f"{RELEASE_1_4_COMMIT}. ``--compare-table FILE`` also writes that table as an rst fragment, "
                     "and alone it reads only the top's sign-off report.")
    Path(arguments.out).write_text("\n".join(out))
    print(f"release figures: {len(rows)} sign-off rows, {len(misses)} misses, {len(capture_rows)} capture stages, "
          f"{len(flat)} flat timing rows, {len(released['clock'])} clock rows, {len(pending)} pending rows"
          + (f", {len(compare)} rows against release 1.4" if compare else ", no table against release 1.4")
          + f", written to {arguments.out}")
    if arguments.compare_table:
        write_against(arguments.compare_table, compare)


if __name__ == "__main__":
    try:
        main()
    except (FiguresError, OSError, KeyError, ValueError) as error:
        print(f"release figures: FAIL: {error}")
        sys.exit(1)
