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
import tomllib
from pathlib import Path

LEVELS = ("blff_harmonic", "blff_top")
BEFORE = "release 1.6"
BEFORE_RUN = "release_1_6"
BEFORE_SIGNED_OFF = "534a57f"
BEFORE_COMMIT = "dab1cf1"
BEFORE_POWER = "runs/power_breakdown_1_6.json"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
PLL = "blff_pll"
ABSENT_CLOCKS = {("blff_harmonic", "clk_reg")}
PARTITIONS = ("u_harm0", "u_harm1", "u_harm2", "u_harm3")
MODES = ("func", "func_fast", "scan_shift", "scan_capture")
MAIN_MODE = "func"
FAST_MODE = "func_fast"
SLOW = "ss_100C_1v60"
TYPICAL = "tt_025C_1v80"
FAST = "ff_n40C_1v95"
CORNERS = (SLOW, TYPICAL, FAST)
STATUSES = ("pass", "fail", "error", "open", "n/a")


class FiguresError(Exception):
    pass


build_folder = Path("build")


def located(name):
    """Where a path that the flow recorded from the checkout's root now lies, build/ being the given build folder."""
    path = Path(name)
    if path.parts[:1] == ("build",):
        return build_folder.joinpath(*path.parts[1:])
    return path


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
    if check not in report["checks"]:
        raise FiguresError(f"sign-off report of {report['name']} has no check {check}")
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
    if (report["name"], clock) in ABSENT_CLOCKS:
        if any(name in report["figures"] for name in names):
            raise FiguresError(f"sign-off report of {report['name']} has arrivals of {clock}, which it should not have")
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


def git_show(commit, name):
    shown = subprocess.run(["git", "show", f"{commit}:{name}"], capture_output=True, text=True)
    if shown.returncode != 0:
        raise FiguresError(f"git can't show {name} at commit {commit}: {shown.stderr.strip()}")
    return shown.stdout


def significant(value):
    """A figure to the six significant digits of the record, with thousands separated."""
    rounded = float(f"{value:.6g}")
    if rounded != 0 and abs(rounded) < 1e-4:
        return f"{rounded:.6g}"
    whole = len(str(int(abs(rounded)))) if abs(rounded) >= 1 else 0
    text = f"{rounded:,.{max(0, 6 - whole) if whole else 6}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def against_record(report, before):
    """Each figure that the earlier release recorded for a level, beside this run's figure, both to six digits."""
    rows = []
    for name, value in before.items():
        if name not in report["figures"]:
            raise FiguresError(f"sign-off report of {report['name']} has no figure {name}, which {BEFORE} recorded")
        change = float(f"{report['figures'][name]:.6g}") - value
        rows.append([f"``{name}``", significant(value), significant(report["figures"][name]),
                     "none" if change == 0 else f"{'+' if change > 0 else '-'}{significant(abs(change))}"])
    return rows


def page_tables(text, where):
    """Rows of every list table of a generated page by section title, and the spare group and gate counts."""
    lines = text.splitlines()
    tables, spares, gates = {}, {}, {}
    title, rows = None, None
    for number, line in enumerate(lines):
        if number + 1 < len(lines) and line and re.fullmatch(r"-+", lines[number + 1]) \
                and len(lines[number + 1]) == len(line):
            title = line
        match = re.fullmatch(r"``(\w+)``, (\d+) groups:", line)
        if match:
            spares[match.group(1)] = int(match.group(2))
        match = re.fullmatch(r"``(\w+)``, (\d+) gates?:", line)
        if match:
            gates[match.group(1)] = int(match.group(2))
        if line == ".. list-table::":
            rows = []
            tables.setdefault(title, []).append(rows)
        elif rows is not None and line.startswith("   * - "):
            rows.append([line[7:]])
        elif rows is not None and line.startswith("     - ") and rows:
            rows[-1].append(line[7:])
        elif rows is not None and line.startswith("     -") and line.strip() == "-" and rows:
            rows[-1].append("")
        elif rows is not None and line and not line.startswith("   "):
            rows = None
    for name in ("Sources", "Sign-off", "Power", "Flat timing across both levels", "Clock tree across both levels",
                 "Scan chains", "Spare clock gates"):
        if name not in tables:
            raise FiguresError(f"{where}: no table in section {name}")
    for kind, counts in (("spare groups", spares), ("spare clock gates", gates)):
        if set(counts) != set(LEVELS):
            raise FiguresError(f"{where}: {kind} of {sorted(counts)}, not of both levels")
    return {name: [table[1:] for table in found] for name, found in tables.items()}, spares, gates


def page_row(tables, section, label, where):
    """The cells after the label of the one row so labelled in the section's first table."""
    found = [row[1:] for row in tables[section][0] if row[0] == label]
    if len(found) != 1:
        raise FiguresError(f"{where}: {len(found)} rows '{label}' in section {section}")
    return found[0]


def earlier_row(tables, section, label, where, cells=1):
    """The earlier page's row, or 'not timed' for a row of the mode that the earlier release did not have."""
    if f"``{FAST_MODE}``" not in label:
        return page_row(tables, section, label, where)
    if any(row[0] == label for row in tables[section][0]):
        raise FiguresError(f"{where}: a row '{label}', although {BEFORE} did not time {FAST_MODE}")
    return ["not timed"] * cells


def previous_release():
    """The earlier release's recorded figures, its page and its power groups, each read by git at its commit."""
    where = f"runs/signoff.csv at {BEFORE_COMMIT}"
    record = git_show(BEFORE_COMMIT, "runs/signoff.csv")
    recorded = {level: recorded_rows(record, level, where) for level in LEVELS}
    where = f"doc/release_figures.rst at {BEFORE_COMMIT}"
    text = git_show(BEFORE_COMMIT, "doc/release_figures.rst")
    if f"come from run ``{BEFORE_RUN}``" not in " ".join(text.split()):
        raise FiguresError(f"{where}: not the page of run {BEFORE_RUN}")
    tables, spares, gates = page_tables(text, where)
    power = json.loads(Path(BEFORE_POWER).read_text()).get("signoff")
    if not power or set(power) != {"partition", "top"}:
        raise FiguresError(f"{BEFORE_POWER}: no sign-off power of both levels")
    for level, key in zip(LEVELS, ("partition", "top")):
        checksum = page_row(tables, "Sources", f"``{level}`` layout", where)[1].strip("`")
        if not power[key].get("def_sha256", "").startswith(checksum):
            raise FiguresError(f"{BEFORE_POWER}: the {key}'s layout is not {BEFORE}'s {checksum}")
        if float(f"{power[key]['power_mw']:.6g}") != recorded[level]["power_mw"]:
            raise FiguresError(f"{BEFORE_POWER}: the {key}'s power_mw differs from {BEFORE}'s record")
    return recorded, tables, spares, gates, {"blff_harmonic": power["partition"], "blff_top": power["top"]}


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


def pin_verdict(verdicts):
    """One verdict for the partition pins: OK and OVER of older logs, PASS and FAIL since the share is judged."""
    verdicts = set(verdicts)
    if verdicts <= {"OK"} or verdicts <= {"PASS"}:
        return verdicts.pop()
    return "FAIL" if "FAIL" in verdicts else "OVER"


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
                 pin_verdict(verdict for _, _, verdict in pins)])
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
    return located(named).resolve() == located(expected).resolve()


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
    """Spare cells of a hand-off's list by name, with their group, cell and place, and the spare clock gates."""
    cells, gates = {}, {}
    for line in path.read_text().splitlines():
        if line.startswith("#"):
            continue
        fields = line.split()
        match = re.fullmatch(r"spare_g(\d+)_\S+", fields[0]) if len(fields) == 5 else None
        gate = re.fullmatch(r"spare_gate_\w+", fields[0]) if len(fields) == 5 else None
        if not (match or gate) or fields[0] in cells or fields[0] in gates:
            raise FiguresError(f"{path}: unread line {line!r}")
        if gate:
            gates[fields[0]] = (fields[1], float(fields[2]), float(fields[3]))
        else:
            cells[fields[0]] = (int(match.group(1)), fields[1], float(fields[2]), float(fields[3]))
    if not cells or not gates:
        raise FiguresError(f"{path}: {len(cells)} spare cells and {len(gates)} spare clock gates")
    return cells, gates


def layout_spares(path, digest, spares):
    """Hold a hand-off's spare list to the spare cells of the routed layout whose checksum the hand-off gives."""
    layout = located(path)
    text = layout.read_text()
    if hashlib.sha256(text.encode()).hexdigest() != digest:
        raise FiguresError(f"{layout} is not the routed layout that the hand-off names")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;$", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS$", text, re.M | re.S)
    if not units or not section:
        raise FiguresError(f"{layout}: no units or no components")
    placed = {}
    for match in re.finditer(r"^\s*- (spare_(?:g\d+|gate)_\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)",
                             section.group(1), re.M):
        placed[match.group(1)] = (match.group(2), int(match.group(3)) / int(units.group(1)),
                                  int(match.group(4)) / int(units.group(1)))
    cells, gates = spares
    listed_cells = {name: (cell, x, y) for name, (_, cell, x, y) in cells.items()} | gates
    if set(placed) != set(listed_cells):
        raise FiguresError(f"the hand-off's spare list of {Path(path).stem} has {len(listed_cells)} cells, the layout "
                           f"{len(placed)}, {len(set(placed) ^ set(listed_cells))} of them in one alone")
    moved = [name for name, (cell, x, y) in placed.items()
             if listed_cells[name][0] != cell or abs(listed_cells[name][1] - x) > 0.0005
             or abs(listed_cells[name][2] - y) > 0.0005]
    if moved:
        raise FiguresError(f"the hand-off's spare list of {Path(path).stem} places {len(moved)} cells other than "
                           f"the layout, {moved[0]} among them")


def spare_groups(cells):
    groups = {}
    for number, _, x, y in cells.values():
        groups.setdefault(number, []).append((x, y))
    return groups


def partition_power(report, partition):
    """The partition power that a top's power took, which must be the partition's own sign-off figure."""
    if "power" not in report["checks"]:
        raise FiguresError(f"sign-off report of {report['name']} has no power check")
    notes = report["checks"]["power"].get("notes", [])
    taken = [re.fullmatch(r"each blff_harmonic counts with the ([\d.]+) mW of its own run", note) for note in notes]
    taken = [match.group(1) for match in taken if match]
    own = partition["figures"]["power_mw"]
    if len(taken) != 1 or abs(float(taken[0]) - own) > 0.0005:
        raise FiguresError(f"sign-off of {report['name']} counted blff_harmonic with "
                           + (f"{' and '.join(taken)} mW" if taken else "no power of its own run")
                           + f", where the partition's report gives {own:.3f} mW, so sign off blff_harmonic first")


def handoff_checks(handoff, paths, layouts):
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
    spares = {level: spare_list(handoff / level / f"{level}_spares.txt") for level in LEVELS}
    for level in LEVELS:
        layout_spares(paths[level], layouts[level], spares[level])
    return {
        "flat": flat,
        "clock": clock_tree(clock_log),
        "clock_verdict": verdict_lines(clock_log, "flat clock tree:")[1],
        "pll": pll_layout(handoff / "blff_top" / "blff_top_pll_layout.log", paths["blff_top"]),
        "chains": scan_chains(handoff / "blff_top" / "blff_top_scan_chains.txt", top_netlist),
        "spares": spares,
    }


def hold_eco(build, final_digest):
    """Hold ECO stage of the routed top, tied to the hand-off's layout through the fill stage."""
    folder = located(build)
    hold_log = (folder / "logs" / "6_eco_hold.log").read_text()
    eco_log = (folder / "logs" / "6_eco.log").read_text()
    fill_log = (folder / "logs" / "7_fill.log").read_text()
    corner = re.search(r"^loaded 6_clock at (\S+)$", hold_log, re.M)
    if not corner or not re.search(r"^saved 6_eco_hold$", hold_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco_hold.log: the hold repair of the ECO did not finish")
    if not re.search(r"^loaded 6_eco_hold at corners", eco_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco.log: the ECO's route did not start from its hold repair")
    antennas = re.search(r"^antenna violations after the ECO: (\d+)$", eco_log, re.M)
    written = re.search(rf"^wrote {re.escape(str(build))}/6_eco\.def sha256=([0-9a-f]+)", eco_log, re.M)
    if not antennas or not written or not re.search(r"^saved 6_eco$", eco_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco.log: the ECO's route did not finish")
    if hashlib.sha256((folder / "6_eco.def").read_bytes()).hexdigest() != written.group(1):
        raise FiguresError(f"{build}/6_eco.def is not the layout that the hold ECO wrote")
    final_hold_log = (folder / "logs" / "6_eco_final.log").read_text()
    if not re.search(rf"^read {re.escape(str(build))}/6_eco\.odb", final_hold_log, re.M) \
            or not re.search(rf"^loaded 6_eco at {re.escape(corner.group(1))}$", final_hold_log, re.M) \
            or not re.search(r"^saved 6_eco_final$", final_hold_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco_final.log: the last hold repair did not start from the ECO's route "
                           "or did not finish")
    capture_log = (folder / "logs" / "6_eco_capture.log").read_text()
    if not re.search(rf"^read {re.escape(str(build))}/6_eco_final\.odb", capture_log, re.M) \
            or not re.search(rf"^loaded 6_eco_final in modes ({MAIN_MODE}|{FAST_MODE}) scan_capture at corners slow "
                             r"and fast$", capture_log, re.M) \
            or not re.search(r"^saved 6_eco_capture$", capture_log, re.M):
        raise FiguresError(f"{build}/logs/6_eco_capture.log: the routed capture repair did not start from the last "
                           "hold repair or did not finish")
    if not re.search(rf"^read {re.escape(str(build))}/6_eco_capture\.odb", fill_log, re.M):
        raise FiguresError(f"{build}/logs/7_fill.log: the fill stage did not read the routed capture repair's layout")
    final = re.search(rf"^wrote {re.escape(str(build))}/final/blff_top\.def sha256=([0-9a-f]+)", fill_log, re.M)
    if not final or final.group(1) != final_digest:
        raise FiguresError(f"{build}/logs/7_fill.log: the fill stage wrote another layout than the hand-off's")
    drc = (folder / "reports" / "eco_check.rpt").read_text()
    violations = drc.count("violation type:")
    if drc.strip() and not violations:
        raise FiguresError(f"{build}/reports/eco_check.rpt: unread router check")
    return corner.group(1), int(antennas.group(1)), violations


def capture_repair(recorded):
    """Capture hold repair on global routes and on the routed top, from the stages' logs and reports."""
    build = located(recorded)
    rows = []
    functional = set()
    for stage, log_name, report_name, where in (
            ("5_capture", "5_capture.log", "capture_crossings_grt.txt", "global routes"),
            ("6_eco_capture", "6_eco_capture.log", "capture_crossings_routed.txt", "routed top")):
        log = (build / "logs" / log_name).read_text()
        loaded = re.search(rf"^loaded \S+ in modes ({MAIN_MODE}|{FAST_MODE}) scan_capture at corners slow and fast$",
                           log, re.M)
        if not loaded:
            raise FiguresError(f"{build}/logs/{log_name}: the capture repair did not load a functional mode beside "
                               "scan_capture")
        bounds = loaded.group(1)
        functional.add(bounds)
        added = re.search(r"^hold cells added for capture: (\d+)$", log, re.M)
        crossings = re.search(r"^crossing paths: (\d+), most delay added ([\d.]+) ns at ss, func bounds missed: (\d+)$",
                              log, re.M)
        slack = {}
        for when in ("before", "after"):
            for mode in (bounds, "scan_capture"):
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
                     f"{slack[('before', bounds, 'slow')][0]} to {slack[('after', bounds, 'slow')][0]} ns",
                     crossings.group(3)])
    if len(functional) != 1:
        raise FiguresError(f"{build}/logs: the capture repairs kept the bounds of {' and '.join(sorted(functional))}")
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
    return rows, paths, functional.pop()


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {widths}")
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell else "     -" for cell in row[1:]]
    lines.append("")
    return lines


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


def power_goals(level, report):
    """Goals of a level's own sign-off configuration, each with the result that its report gives."""
    config = tomllib.loads(Path(f"signoff/{level}.toml").read_text())
    if "goals" not in report["checks"]:
        raise FiguresError(f"sign-off report of {level} has no goals check")
    items = {item["name"]: item for item in report["checks"]["goals"]["items"]}
    goals = {}
    for goal in config.get("goal", []):
        # Goals on figures other than power, such as a slack's lower bound, stand in the sign-off table
        if not goal.get("figure", "").endswith("power_mw"):
            continue
        if set(goal) - {"figure", "value", "max"} or "max" not in goal:
            raise FiguresError(f"signoff/{level}.toml: a goal other than an upper bound: {goal}")
        item = items.get(goal["figure"])
        match = re.fullmatch(r"\S+ \(at most ([\d.e+]+)\)", item["text"]) if item else None
        if not match or float(match.group(1)) != goal["max"]:
            raise FiguresError(f"sign-off report of {level} does not judge the goal {goal['figure']} at most "
                               f"{goal['max']:g}")
        goals[goal["figure"]] = f"at most {goal['max']:.2f} mW, {item['status']}"
    if not goals:
        raise FiguresError(f"signoff/{level}.toml: no goal")
    return goals


def power_split(partition, top, copies, srams, macro_mw, where):
    """Power by group of both levels, the top's macro part split as sign-off counts it."""
    names = [f"{group}_power_mw" for group in ("clock", "sequential", "combinational", "macro", "internal",
                                                "switching", "leakage")] + ["power_mw"]
    for level, figures in (("blff_harmonic", partition), ("blff_top", top)):
        missing = [name for name in names if name not in figures]
        if missing:
            raise FiguresError(f"{where}: no {', '.join(missing)} of {level}")

    def own(figures):
        return sum(figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational"))

    if abs(own(partition) - partition["power_mw"]) > 0.0005 or partition["macro_power_mw"] != 0:
        raise FiguresError("the partition's groups do not add up to its power_mw")
    if abs(own(top) + top["macro_power_mw"] - top["power_mw"]) > 0.0005:
        raise FiguresError("the top's own cells and macro part do not add up to its power_mw")
    if "own_cells_power_mw" in top and abs(top["own_cells_power_mw"] - own(top)) > 0.0005:
        raise FiguresError("the top's own_cells_power_mw is not its clock, sequential and combinational groups")
    fixed = copies * partition["power_mw"] + srams * macro_mw[SRAM] + macro_mw[PLL]
    liberty = top["macro_power_mw"] - fixed
    cells = top["internal_power_mw"] + top["switching_power_mw"] + top["leakage_power_mw"]
    if liberty < 0 or abs(liberty - (cells - own(top))) > 0.001:
        raise FiguresError(f"the top's macro part of {top['macro_power_mw']:.3f} mW does not split into "
                           f"{fixed:.3f} mW counted and the macros' Liberty part")
    return [
        ("``blff_harmonic`` clock network", "blff_harmonic", partition["clock_power_mw"]),
        ("``blff_harmonic`` sequential", "blff_harmonic", partition["sequential_power_mw"]),
        ("``blff_harmonic`` combinational", "blff_harmonic", partition["combinational_power_mw"]),
        ("``blff_harmonic`` ``power_mw``", "blff_harmonic:power_mw", partition["power_mw"]),
        ("``blff_top`` clock network", "blff_top", top["clock_power_mw"]),
        ("``blff_top`` sequential", "blff_top", top["sequential_power_mw"]),
        ("``blff_top`` combinational", "blff_top", top["combinational_power_mw"]),
        ("``blff_top`` own cells, ``own_cells_power_mw``", "blff_top:own_cells_power_mw", own(top)),
        (f"{copies} partition copies at the partition's ``power_mw``", "blff_top", copies * partition["power_mw"]),
        (f"{srams} SRAMs at the limits' {macro_mw[SRAM]:g} mW each", "blff_top", srams * macro_mw[SRAM]),
        (f"PLL at the limits' {macro_mw[PLL]:g} mW", "blff_top", macro_mw[PLL]),
        ("SRAMs' Liberty part (estimate)", "blff_top", liberty),
        ("``blff_top`` macro part, ``macro_power_mw``", "blff_top", top["macro_power_mw"]),
        ("``blff_top`` ``power_mw``", "blff_top:power_mw", top["power_mw"]),
    ]


def instances(netlist, cell):
    return len(re.findall(rf"^\s*{re.escape(cell)}\s+\S+\s*\(", netlist.read_text(), re.M))


def main():
    global build_folder
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run the figures come from")
    parser.add_argument("--partition-run", help="run of the partition's layout, where it differs")
    parser.add_argument("--build", default="build",
                        help="build folder of the run's checkout, for the paths that its logs record under build/")
    parser.add_argument("--handoff", help="hand-off folder, by default BUILD/handoff")
    parser.add_argument("--signoff-partition", help="by default BUILD/signoff/blff_harmonic/report.json")
    parser.add_argument("--signoff-top", help="by default BUILD/signoff/blff_top/report.json")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--note-source-changes", action="store_true",
                        help="list sources that differ from the hand-off's commit instead of failing on them")
    parser.add_argument("--out", required=True, help="the page")
    arguments = parser.parse_args()
    build_folder = Path(arguments.build)
    handoff = Path(arguments.handoff or build_folder / "handoff")
    signoff_partition = arguments.signoff_partition or build_folder / "signoff" / "blff_harmonic" / "report.json"
    signoff_top = arguments.signoff_top or build_folder / "signoff" / "blff_top" / "report.json"

    # The earlier release, read by git at its commit
    print(f"release figures: reading {BEFORE}'s record and page at commit {BEFORE_COMMIT} "
          f"and its power in {BEFORE_POWER}")
    before, before_page, before_spares, before_gates, before_power = previous_release()

    # Sign-off reports and the hand-off, which must hold the same layouts
    print(f"release figures: reading {signoff_partition} and {signoff_top}")
    reports = {
        "blff_harmonic": read_report(signoff_partition, "blff_harmonic"),
        "blff_top": read_report(signoff_top, "blff_top"),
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
        *[[f"Setup slack, ``{mode}`` at {SLOW}"]
          + [figure(r, f"setup_slack_{mode}_{SLOW}_ns", unit=" ns") for r in levels] for mode in MODES],
        [f"Hold slack, ``scan_capture`` at {FAST}"]
        + [figure(r, f"hold_slack_scan_capture_{FAST}_ns", unit=" ns") for r in levels],
        ["Hold slack, worst mode and corner"] + [figure(r, "hold_slack_ns", unit=" ns") for r in levels],
        ["Static IR drop, ``VDD``"] + [ir_drop(r, "VDD") for r in levels],
        ["Static IR drop, ``VSS``"] + [ir_drop(r, "VSS") for r in levels],
        ["Static IR drop, ``VDD_PLL`` and ``VSS_PLL``", "no PLL", f"{ir_drop(top, 'VDD_PLL')}, {ir_drop(top, 'VSS_PLL')}"],
        ["Mean clock arrival at the registers, ``clk_core``, at ss, tt and ff"]
        + [arrivals(r, "clk_core", "func") for r in levels],
        ["The same for ``clk_reg``"] + [arrivals(r, "clk_reg", "func") for r in levels],
        [f"The same for ``clk_core`` in ``{FAST_MODE}``"] + [arrivals(r, "clk_core", FAST_MODE) for r in levels],
        [f"The same for ``clk_reg`` in ``{FAST_MODE}``"] + [arrivals(r, "clk_reg", FAST_MODE) for r in levels],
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
    corner_rows = {level: [[f"``{mode}``"] + [figure(report, f"{check}_slack_{mode}_{corner}_ns", unit=" ns")
                            for check in ("setup", "hold") for corner in CORNERS] for mode in MODES]
                   for level, report in reports.items()}
    misses = []
    for level, report in reports.items():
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
        *[[f"Hold slack at sign-off, ``{mode}`` at {eco_corner}",
           figure(top, f"hold_slack_{mode}_{eco_corner}_ns", unit=" ns")] for mode in MODES],
    ]
    print(f"release figures: reading the capture repair of {top_build}")
    capture_rows, capture_paths, capture_bounds = capture_repair(top_build)

    # Flat checks, PLL check, scan chains and spare lists of the hand-off
    print(f"release figures: reading the flat checks, PLL check, scan chains and spare lists of {handoff}")
    released = handoff_checks(handoff, layout_paths, layouts)
    flat = [[f"``{key[0]}``", key[1], key[2], f"{slack:+.3f} ns", verdict]
            for key, (slack, verdict) in released["flat"].items()]
    pll_items, pll_verdict = released["pll"]
    pll_failed = [f"{name}: {text}" for name, (text, result) in pll_items.items() if result == "FAIL"]
    chain_rows = [[label, f"{first} to {first + 3}", ", ".join(str(released["chains"][k]) for k in range(first, first + 4))]
                  for label, first in [(f"``u_harm{j}``", 4 * j) for j in range(4)] + [("top's own", 16)]]
    spare_rows = {level: [[f"{number:02d}", f"{min(x for x, _ in cells):.2f}", f"{min(y for _, y in cells):.2f}",
                           str(len(cells))]
                          for number, cells in sorted(spare_groups(released["spares"][level][0]).items())]
                  for level in LEVELS}
    gate_rows = {level: [[f"``{name}``", cell, f"{x:.2f}", f"{y:.2f}"]
                         for name, (cell, x, y) in sorted(released["spares"][level][1].items())]
                 for level in LEVELS}

    # Power by group, the macro part as sign-off counts it
    netlist = listed(handoff, handoff_checksums(handoff), "blff_top/blff_top.v")
    copies, srams = instances(netlist, "blff_harmonic"), instances(netlist, SRAM)
    if copies != len(PARTITIONS) or not srams:
        raise FiguresError(f"{netlist}: {copies} partition copies and {srams} SRAMs")
    macro_mw = tomllib.loads(Path("signoff/blff_top.limits.toml").read_text()).get("power", {}).get("macro_mw", {})
    if set(macro_mw) != {SRAM, PLL}:
        raise FiguresError(f"signoff/blff_top.limits.toml: macro power of {sorted(macro_mw)}")
    goals = {level: power_goals(level, report) for level, report in reports.items()}
    now = power_split(partition["figures"], top["figures"], copies, srams, macro_mw, "the sign-off reports")
    then = power_split(before_power["blff_harmonic"], before_power["blff_top"], copies, srams, macro_mw,
                       BEFORE_POWER)
    where = f"doc/release_figures.rst at {BEFORE_COMMIT}"
    power = []
    for (label, key, value), (_, _, old) in zip(now, then):
        if page_row(before_page, "Power", label, where)[1] != f"{old:.3f}":
            raise FiguresError(f"{BEFORE_POWER}: {label} is {old:.3f} mW, {BEFORE}'s page gives "
                               f"{page_row(before_page, 'Power', label, where)[1]}")
        level, _, name = key.partition(":")
        goal = goals[level].pop(name) if name else ""
        change = round(value, 3) - round(old, 3)
        power.append([label, f"{old:.3f}", f"{value:.3f}", "none" if abs(change) < 0.0005 else f"{change:+.3f}",
                      goal])
    left = [f"{level} {name}" for level, names in goals.items() for name in names]
    if left:
        raise FiguresError(f"goals on no row of the power table: {', '.join(left)}")

    # Against the earlier release
    recorded = {level: against_record(report, before[level]) for level, report in reports.items()}
    page_rows = [[row[0]] + [cell for pair in zip(earlier_row(before_page, "Sign-off", row[0], where, 2), row[1:])
                             for cell in pair] for row in rows]
    flat_before = {tuple(row[:3]): row[3] for row in before_page["Flat timing across both levels"][0]}
    flat_rows = []
    for key, (slack, _) in released["flat"].items():
        old = flat_before.get((f"``{key[0]}``", key[1], key[2]))
        if key[0] == FAST_MODE and old is None:
            old = "not timed"
        elif old is None or key[0] == FAST_MODE:
            raise FiguresError(f"{where}: {'no' if old is None else 'a'} flat timing row of {key[0]} {key[1]} "
                               f"at {key[2]}")
        flat_rows.append([f"``{key[0]}``", key[1], key[2], old, f"{slack:+.3f} ns"])
    clock_rows = [[row[0], page_row(before_page, "Clock tree across both levels", row[0], where)[0], row[1]]
                  for row in released["clock"]]
    for row in chain_rows:
        owner = "the top" if row[0] == "top's own" else row[0]
        before_chains = page_row(before_page, "Scan chains", row[0], where)[1]
        clock_rows.append([f"Flops in the scan chains of {owner}", before_chains, row[2]])
    clock_rows += [[f"Spare cell groups of ``{level}``", str(before_spares[level]), str(len(spare_rows[level]))]
                   for level in LEVELS]
    clock_rows += [[f"Spare clock gates of ``{level}``", str(before_gates[level]), str(len(gate_rows[level]))]
                   for level in LEVELS]

    # Page
    out = [
        ".. Generated by scripts/release_figures.py from the sign-off reports and the hand-off folder,",
        f"   with {BEFORE}'s figures read by git at commit {BEFORE_COMMIT}; edit the script, not this file.",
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
        *paragraph(f"One layout of each level serves both grades. ``{MAIN_MODE}`` times ``clk_core`` at "
                   f"13.333 ns (75 MHz) and is the main mode, in which sign-off also takes the workload power and "
                   f"the IR drop, and ``{FAST_MODE}`` times it at 10.0 ns (100 MHz). ``scan_shift`` and "
                   "``scan_capture`` time the scan test at 20 MHz."),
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
    out += section("Setup and hold by mode and corner")
    out += paragraph("The worst slack of each mode at each corner, as sign-off's ``slack`` check gives it, with "
                     "extracted parasitics, 5% OCV and the specification's setup and hold uncertainty. Paths "
                     "through an SRAM are estimates, since its timing view is typical only.")
    for level in LEVELS:
        out += [f"``{level}``:", ""]
        out += list_table(["Mode"] + [f"{check.capitalize()}, {corner}" for check in ("setup", "hold")
                                      for corner in CORNERS], corner_rows[level], "16 14 14 14 14 14 14")
    out += section("Power")
    out += paragraph(f"Sign-off measures each level on the testbench's workload in ``{MAIN_MODE}`` at {TYPICAL}, "
                     f"so every figure here is at 75 MHz, and ``{FAST_MODE}`` has none. The "
                     "top counts its own cells, each partition copy at the partition's own figure, each SRAM at "
                     f"its Liberty's figure plus the limits' {macro_mw[SRAM]:g} mW, and the PLL at the limits' "
                     f"{macro_mw[PLL]:g} mW. The SRAMs' Liberty part is the macro part less the figures that are "
                     "counted, and it equals the top's internal, switching and leakage power less its own cells. "
                     "It rests on the SRAMs' typical-only view, so it is an estimate, and so are the totals that "
                     "hold it.")
    out += paragraph("The goals are those of each level's own sign-off configuration (``signoff/blff_harmonic.toml`` "
                     "and ``signoff/blff_top.toml``), which are not locked limits, with the result that sign-off "
                     f"gave. {BEFORE.capitalize()}'s figures are those of its sign-off reports as "
                     f"``{BEFORE_POWER}`` keeps them. Its layouts are checked against {BEFORE}'s page, its "
                     f"``power_mw`` against {BEFORE}'s record and every row against that page's power table "
                     f"(Against {BEFORE}, below).")
    out += list_table(["Figure (mW)", BEFORE.capitalize(), "This run", "Change", "Goal"], power, "36 14 14 14 22")
    out += section(f"Against {BEFORE}")
    out += paragraph(f"{BEFORE.capitalize()} was signed off at commit {BEFORE_SIGNED_OFF} (run ``{BEFORE_RUN}``) "
                     f"and landed at commit {BEFORE_COMMIT}. Its figures are read by git from the landing commit, "
                     "so the clone needs its whole history. The first two tables hold the rows that sign-off "
                     "recorded for each level in ``runs/signoff.csv``, to six significant digits, with this run's "
                     "figures rounded the same way. The others set this page's rows beside those of "
                     "``doc/release_figures.rst`` at that commit, which this script generated from run "
                     f"``{BEFORE_RUN}``. {BEFORE.capitalize()} had no ``{FAST_MODE}``, so its rows of that mode "
                     "read \"not timed\".")
    for level in LEVELS:
        out += [f"``{level}``, as recorded:", ""]
        out += list_table(["Figure", BEFORE.capitalize(), "This run", "Change"], recorded[level], "34 22 22 22")
    out += ["Sign-off:", ""]
    out += list_table(["Figure", f"``blff_harmonic``, {BEFORE}", "``blff_harmonic``, this run",
                       f"``blff_top``, {BEFORE}", "``blff_top``, this run"], page_rows, "28 18 18 18 18")
    out += ["Flat timing across both levels:", ""]
    out += list_table(["Mode", "Check", "Corner", BEFORE.capitalize(), "This run"], flat_rows)
    out += ["Clock tree, scan chains and spare cells:", ""]
    out += list_table(["Figure", BEFORE.capitalize(), "This run"], clock_rows, "40 30 30")
    out += section("Hold ECO")
    out += paragraph(f"The routed top is repaired for hold once more at {eco_corner} alone, routed again and "
                     f"repaired for slew at both corners, repaired for hold at {eco_corner} alone again and routed, "
                     "repaired for capture hold where it misses (Capture cycle, below), and then filled. "
                     "The fill stage read the ECO's layout and wrote the layout of the hand-off. The hold slack "
                     "at that corner is sign-off's.")
    out += list_table(["Figure", "``blff_top``"], eco, "60 40")
    out += section("Capture cycle")
    out += paragraph(f"The top's hold repair of ``scan_capture`` runs in sessions that time ``{capture_bounds}``, "
                     "the mode that the layout flow builds in, and ``scan_capture`` together at both corners, on "
                     f"global routes and again on the routed top, and stops where a ``{capture_bounds}`` bound is "
                     "missed. The slacks are the flow's own, from the stages' logs. The crossing paths are those "
                     "between the ``clk_reg`` and ``clk_core`` registers within 0.30 ns of capture hold, each "
                     "listed in the stage's report.")
    out += list_table(["Stage", "Cells added", "Crossing paths", "Most delay added at ss",
                       "Worst capture hold at ff", f"Worst ``{capture_bounds}`` setup at ss",
                       f"``{capture_bounds}`` bounds missed"],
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
                     "``blff_top_spares.txt``), which give every cell's place. The script holds each list to the "
                     "spare cells of its level's routed layout, names, cells and places alike.")
    for level in LEVELS:
        out += [f"``{level}``, {len(spare_rows[level])} groups:", ""]
        out += list_table(["Group", "x (um)", "y (um)", "Cells"], spare_rows[level], "20 30 30 20")
    out += section("Spare clock gates")
    out += paragraph("The spare flops of each region hang below the region's own spare clock gate, whose ``GATE`` "
                     "is on the tie-low net until a metal-only change uses one of its flops. The gates and the "
                     "south-west corners of their cells, from the same lists:")
    for level in LEVELS:
        out += [f"``{level}``, {len(gate_rows[level])} {'gate' if len(gate_rows[level]) == 1 else 'gates'}:", ""]
        out += list_table(["Gate", "Cell", "x (um)", "y (um)"], gate_rows[level], "40 30 15 15")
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
            "   python3 scripts/release_figures.py --run RUN --out doc/release_figures.rst",
            "   python3 scripts/budget_table.py --handoff build/handoff --run RUN --out doc/budgets.rst", ""]
    out += paragraph("``make signoff`` signs off ``blff_harmonic`` before ``blff_top``. The partition's sign-off "
                     "report must exist before the top is signed off, because the top's power counts each "
                     "partition with the power of the partition's own run, which it takes from that report. The "
                     "script stops when the top's report counts the partition with any other figure.")
    out += paragraph("The sign-off reports default to ``build/signoff/NAME/report.json``, where ``make signoff`` "
                     "writes them. Give others with ``--signoff-partition`` and ``--signoff-top``, and the "
                     "partition's own run with ``--partition-run``. To read another checkout's run, give its build "
                     "folder with ``--build``, which also stands for ``build/`` in the paths that its logs and "
                     "hand-off record. The script stops at a missing report, figure, mode, log line or section, "
                     f"and at a figure of {BEFORE} that it cannot read at that release's commit or that disagrees "
                     "with that release's page.")
    Path(arguments.out).write_text("\n".join(out))
    compared = sum(len(table) for table in recorded.values()) + len(page_rows) + len(flat_rows) + len(clock_rows)
    print(f"release figures: {len(rows)} sign-off rows, {len(misses)} misses, {len(capture_rows)} capture stages, "
          f"{len(flat)} flat timing rows, {len(released['clock'])} clock rows, {len(pending)} pending rows"
          + f", {len(power)} power rows, {compared} rows against {BEFORE}, written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (FiguresError, OSError, KeyError, ValueError) as error:
        print(f"release figures: FAIL: {error}")
        sys.exit(1)
