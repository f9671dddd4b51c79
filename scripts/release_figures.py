#!/usr/bin/env python3
# Release figures page
import argparse
import json
import re
import sys
import textwrap
from pathlib import Path

LEVELS = ("blff_harmonic", "blff_top")
SLOW = "ss_100C_1v60"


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
    parts = [f"{len(statuses.get('pass', []))} passed"]
    if statuses.get("fail"):
        parts.append(f"{len(statuses['fail'])} failed ({', '.join(sorted(statuses['fail']))})")
    if statuses.get("n/a"):
        parts.append(f"{len(statuses['n/a'])} not applicable")
    unknown = set(statuses) - {"pass", "fail", "n/a"}
    if unknown:
        raise FiguresError(f"sign-off report of {report['name']}: unknown check status {sorted(unknown)}")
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
    corners = (SLOW, "tt_025C_1v80", "ff_n40C_1v95")
    names = [f"clock_arrival_{clock}_{mode}_{corner}_ns" for corner in corners]
    if not any(name in report["figures"] for name in names):
        return "no such clock"
    return ", ".join(figure(report, name) for name in names) + " ns"


def input_digest(report, suffix):
    found = [(name, digest) for name, digest in report.get("inputs", {}).items() if name.endswith(suffix)]
    if len(found) != 1:
        raise FiguresError(f"sign-off report of {report['name']} lists {len(found)} inputs ending in {suffix}")
    return found[0]


def read_manifest(path):
    layouts, constraints, files = {}, {}, []
    header = None
    for line in path.read_text().splitlines():
        words = line.split()
        if line.startswith("hand-off of"):
            header = line.split(" at commit ", 1)[1]
        elif line.startswith("routed layout "):
            layouts[Path(words[3]).stem] = words[2]
        elif line.startswith("constraints "):
            constraints[Path(words[2]).stem] = words[1]
        elif len(words) == 3 and words[0].isdigit():
            files.append(words[2])
    if header is None or set(layouts) != set(LEVELS):
        raise FiguresError(f"{path}: no hand-off header")
    return header, layouts, constraints, files


def verdict_lines(path, final):
    lines = path.read_text().splitlines()
    if not any(line.startswith(final) for line in lines):
        raise FiguresError(f"{path}: no line '{final}'")
    return [line for line in lines if re.match(r"^(PASS|FAIL)  ", line)], \
        next(line for line in lines if line.startswith(final)).split(": ")[-1]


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


def section(title):
    return [title, "-" * len(title), ""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="name of the run the figures come from")
    parser.add_argument("--partition-run", help="run of the partition's layout, where it differs")
    parser.add_argument("--handoff", default="build/handoff")
    parser.add_argument("--signoff-partition", default="build/signoff/blff_harmonic/report.json")
    parser.add_argument("--signoff-top", default="build/signoff/blff_top/report.json")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    handoff = Path(arguments.handoff)

    # Sign-off reports and the hand-off, which must hold the same layouts
    print(f"release figures: reading {arguments.signoff_partition} and {arguments.signoff_top}")
    reports = {
        "blff_harmonic": read_report(arguments.signoff_partition, "blff_harmonic"),
        "blff_top": read_report(arguments.signoff_top, "blff_top"),
    }
    print(f"release figures: reading {handoff}")
    commit, layouts, constraints, files = read_manifest(handoff / "MANIFEST")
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

    # Sign-off figures by level
    partition, top = reports["blff_harmonic"], reports["blff_top"]
    rows = [
        ["Verdict"] + [f"SIGNOFF {report['verdict']}" for report in (partition, top)],
        ["Checks"] + [check_counts(report) for report in (partition, top)],
        [f"Setup slack, ``func`` at {SLOW}"] + [figure(r, f"setup_slack_func_{SLOW}_ns", unit=" ns") for r in (partition, top)],
        [f"Setup slack, ``scan_shift`` at {SLOW}"]
        + [figure(r, f"setup_slack_scan_shift_{SLOW}_ns", unit=" ns") for r in (partition, top)],
        ["Hold slack, worst mode and corner"] + [figure(r, "hold_slack_ns", unit=" ns") for r in (partition, top)],
        ["Static IR drop, ``VDD``"] + [ir_drop(r, "VDD") for r in (partition, top)],
        ["Static IR drop, ``VSS``"] + [ir_drop(r, "VSS") for r in (partition, top)],
        ["Static IR drop, ``VDD_PLL`` and ``VSS_PLL``", "no PLL",
         f"{ir_drop(top, 'VDD_PLL')}, {ir_drop(top, 'VSS_PLL')}"],
        ["Mean clock arrival at the registers, ``clk_core``, at ss, tt and ff"]
        + [arrivals(r, "clk_core", "func") for r in (partition, top)],
        ["The same for ``clk_reg``"] + [arrivals(r, "clk_reg", "func") for r in (partition, top)],
        ["The same for ``clk_scan`` in ``scan_shift``"] + [arrivals(r, "clk_scan", "scan_shift") for r in (partition, top)],
        ["Power on the workload, tt_025C_1v80"] + [figure(r, "power_mw", 2, " mW") for r in (partition, top)],
        ["Die"] + [f"{figure(r, 'die_width_um', 2)} x {figure(r, 'die_height_um', 2)} um" for r in (partition, top)],
        ["Cell area, macros left out"] + [figure(r, "cell_area_um2", 0, " um2") for r in (partition, top)],
        ["Cells after synthesis"] + [figure(r, "synth_cells", 0) for r in (partition, top)],
        ["Wire length"] + [figure(r, "wire_length_um", 0, " um") for r in (partition, top)],
        ["Line and branch coverage"] + [f"{coverage(r, 'lines')}, {coverage(r, 'branches')}" for r in (partition, top)],
        ["Mutants caught, all and control"] + [f"{coverage(r, 'all')}, {coverage(r, 'control')}" for r in (partition, top)],
        ["Drive words and gain updates per 1,000 cycles"]
        + [f"{figure(r, 'bench_drive_words_per_kcycle', 0)}, {figure(r, 'bench_gain_updates_per_kcycle', 1)}"
           for r in (partition, top)],
        ["Rejection of the neighbouring harmonic and of the image"]
        + [f"{figure(r, 'bench_neighbour_rejection_db', 1, ' dB')}, {figure(r, 'bench_image_rejection_db', 1, ' dB')}"
           for r in (partition, top)],
    ]
    misses = []
    for level, report in reports.items():
        for name, check in sorted(report["checks"].items()):
            for item in check["items"]:
                if item["status"] == "fail":
                    misses.append([f"``{level}``", f"``{name}``", f"``{item['name']}``", item["text"]])

    # Flat checks of the hand-off
    flat = []
    for mode in ("func", "scan_shift"):
        lines, verdict = verdict_lines(handoff / "flat_timing" / f"timing_{mode}.log", f"flat timing {mode}:")
        for line in lines:
            match = re.match(r"^(PASS|FAIL)  (setup|hold) (\S+) (\S+): worst slack (-?[\d.]+) ns", line)
            if match:
                flat.append([f"``{mode}``", match.group(2), match.group(4), f"{float(match.group(5)):+.3f} ns",
                             match.group(1)])
        if not any(row[0] == f"``{mode}``" for row in flat):
            raise FiguresError(f"flat timing {mode}: no slack line")
    clock_lines, clock_verdict = verdict_lines(handoff / "flat_timing" / "clock_tree.log", "flat clock tree:")
    clock = [[line[6:].split(":")[0], line[6:].split(": ", 1)[1], line[:4]]
             for line in clock_lines if not line[6:].startswith("parasitics")]
    pll_lines, pll_verdict = verdict_lines(handoff / "blff_top" / "blff_top_pll_layout.log", "PLL layout check:")
    pll_failed = [line[6:] for line in pll_lines if line.startswith("FAIL")]

    # Scan chains of the routed netlists
    chains = {}
    reading_top = False
    for line in (handoff / "blff_top" / "blff_top_scan_chains.txt").read_text().splitlines():
        if line.startswith("reading "):
            reading_top = line.rstrip().endswith("/blff_top.v")
        match = re.match(r"^\s+chain (\d+): (\d+) flops", line)
        if match and reading_top:
            chains[int(match.group(1))] = int(match.group(2))
    if sorted(chains) != list(range(20)):
        raise FiguresError(f"scan chains: {len(chains)} chains of the top read, 20 expected")
    chain_rows = [[f"``u_harm{j}``", f"{4 * j} to {4 * j + 3}", ", ".join(str(chains[4 * j + k]) for k in range(4))]
                  for j in range(4)]
    chain_rows.append(["top's own", "16 to 19", ", ".join(str(chains[k]) for k in range(16, 20))])

    # Open items
    pending = []
    for line in Path(arguments.pending).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, reason = re.split(r"\s{2,}", line.strip(), maxsplit=1)
            pending.append([f"``{key}``", reason])

    # Page
    out = [
        ".. Generated by scripts/release_figures.py from the sign-off reports and the hand-off folder;",
        "   edit the script, not this file.",
        "",
        "Release figures",
        "===============",
        "",
        *textwrap.wrap("Every measured figure that :doc:`release_notes` relies on is listed here. All of them "
                       + f"come from run ``{arguments.run}``"
                       + (f", which places the partition of run ``{arguments.partition_run}``"
                          if arguments.partition_run else "")
                       + ": the whole sign-off of each level and the hand-off built from the same routed "
                       + f"layouts at commit {commit}.", 78),
        "",
    ]
    out += section("Sources")
    out += list_table(["Input", "Sign-off read", "Checksum", "Hand-off"], sources)
    for note in notes:
        out += textwrap.wrap(note, 78) + [""]
    out += section("Sign-off")
    out += list_table(["Figure", "``blff_harmonic``", "``blff_top``"], rows, "40 30 30")
    if misses:
        out += ["The items that failed:", ""]
        out += list_table(["Level", "Check", "Item", "Result"], misses, "12 12 26 50")
    out += section("Flat timing across both levels")
    out += [f"Both levels' routed netlists with the kit's maximum RC at {SLOW} and minimum",
            "RC at ff_n40C_1v95, as the hand-off carries them.", ""]
    out += list_table(["Mode", "Check", "Corner", "Worst slack", "Result"], flat)
    out += section("Clock tree across both levels")
    out += [f"Read at {SLOW} without derate, from the PLL's output pin. Overall: {clock_verdict}.", ""]
    out += list_table(["Check", "Result", "Verdict"], clock, "25 60 15")
    out += section("PLL halo and supply")
    out += [f"The check on the routed top gave {pll_verdict} over {len(pll_lines)} items"
            + (f", failing on {'; '.join(pll_failed)}." if pll_failed else "."), ""]
    out += section("Scan chains")
    out += ["Flops in each chain, traced on the routed netlists of the hand-off.", ""]
    out += list_table(["Chains of", "``scan_in`` and ``scan_out`` bits", "Flops"], chain_rows)
    out += section("Open items")
    out += [f"The rows of ``{arguments.pending}`` when the page was generated.", ""]
    out += list_table(["Key", "Reason"], pending, "25 75")
    out += section("Regenerating")
    out += ["Run the whole sign-off of both levels and the hand-off on one routed database,",
            "then name the run::", "",
            "   make signoff",
            "   python3 scripts/release_figures.py --run RUN --out doc/release_figures.rst", "",
            "The sign-off reports default to ``build/signoff/NAME/report.json``, where",
            "``make signoff`` writes them. Give others with ``--signoff-partition`` and",
            "``--signoff-top``.", ""]
    Path(arguments.out).write_text("\n".join(out))
    print(f"release figures: {len(rows)} sign-off rows, {len(flat)} flat timing rows, written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except (FiguresError, OSError, KeyError, ValueError) as error:
        print(f"release figures: FAIL: {error}")
        sys.exit(1)
