#!/usr/bin/env python3
"""Mutants of the top's RTL, each run on a patched copy"""

import argparse
import json
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
DESIGN = os.path.join(ROOT, "designs", "blff_top.json")
RUN_SECONDS = 120


def bench_runs(design):
    with open(design) as source:
        return [" ".join(a.split()) for a in json.load(source)["bench"]["plusargs"]]


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def read_outcomes(path):
    """Lines of name, check (bench or drive-status), expected outcome and the runs, 'all' for every one."""
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#")[0].strip()
            if not line:
                continue
            words = line.split()
            if len(words) < 3 or words[1] not in ("bench", "drive-status") or words[2] not in ("caught", "survives"):
                raise ValueError("%s line %d: expected NAME bench|drive-status caught|survives [RUN...]" % (path, number))
            entries.append((words[0], words[1], words[2], words[3:]))
    return entries


def prepare(name, folder):
    """Copy rtl/ beside links to the testbench, views, cases and file list, and apply the mutant's patch."""
    patch = os.path.join(ROOT, "tests", "mutants", "top", name + ".patch")
    if not os.path.isfile(patch):
        raise FileNotFoundError(patch)
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    for link in ("tb", "views", "tests", "designs"):
        os.symlink(os.path.join(ROOT, link), os.path.join(folder, link))
    applied = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", folder, "-i", patch],
                             capture_output=True, text=True, stdin=subprocess.DEVNULL)
    if applied.returncode != 0:
        raise RuntimeError("%s does not apply:\n%s%s" % (patch, applied.stdout, applied.stderr))


def build_bench(folder, jobs, file_list):
    log = os.path.join(folder, "build.log")
    with open(log, "w") as out:
        built = subprocess.run(["verilator", "--binary", "--timing", "--top-module", "blff_tb", "-f", file_list,
                                "-Mdir", "obj", "-o", "bench", "-j", str(jobs), "-Wno-fatal", "-Wno-lint",
                                "-Wno-style"], cwd=folder, stdout=out, stderr=subprocess.STDOUT)
    if built.returncode != 0 or not os.path.isfile(os.path.join(folder, "obj", "bench")):
        raise RuntimeError("bench build failed, see %s" % log)


def run_bench(folder, plusargs):
    """Run one bench run and return whether it passed."""
    log = os.path.join(folder, run_name(plusargs).replace("/", "_") + ".log")
    command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1", "+verilator+rand+reset+2"]
    command += plusargs.split() + ["+period_ns=40"]
    with open(log, "w") as out:
        try:
            finished = subprocess.run(command, cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                                      timeout=RUN_SECONDS)
            code = finished.returncode
        except subprocess.TimeoutExpired:
            code = None
    with open(log) as result:
        lines = result.read().splitlines()
    passed = code == 0 and "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)
    return passed, log


def run_drive_status(folder):
    """Run the summer's own hold check on the copy, and return whether it passed."""
    sources = ["rtl/blff_pkg.sv", "rtl/blff_reset_sync.sv", "rtl/blff_drive_summer.sv"]
    files = " ".join(os.path.join(folder, f) for f in sources)
    files += " tests/drive_status/blff_drive_status_tb.sv"
    log = os.path.join(folder, "drive_status.log")
    with open(log, "w") as out:
        finished = subprocess.run(["make", "-s", "check-drive-status", "DRIVE_STATUS_FILES=" + files,
                                   "CHECKS=" + os.path.join(folder, "checks")],
                                  cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    return finished.returncode == 0, log


def main():
    parser = argparse.ArgumentParser(description="Run the top's mutants on patched copies of rtl/")
    parser.add_argument("--outcomes", required=True, help="list of mutants and their expected outcomes")
    parser.add_argument("--out", required=True, help="folder for the patched copies and logs")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--design", default=DESIGN, help="design description whose bench runs are taken")
    args = parser.parse_args()

    # The level's testbench file list stands beside its design description
    design = os.path.abspath(args.design)
    file_list = os.path.relpath(os.path.splitext(design)[0] + ".f", ROOT)
    entries = read_outcomes(args.outcomes)
    everything = bench_runs(design)
    built = set()
    matched = 0
    missed = 0
    for name, check, expected, runs in entries:
        folder = os.path.abspath(os.path.join(args.out, name))
        if name not in built:
            print("mutant %s: patching a copy of rtl/ and building the bench" % name, flush=True)
            prepare(name, folder)
            build_bench(folder, args.jobs, file_list)
            built.add(name)
        if check == "bench":
            if runs == ["all"]:
                chosen = everything
            else:
                chosen = [r for r in everything if run_name(r).split(",")[0] in ["test=" + n for n in runs]]
                if len(chosen) != len(runs):
                    raise ValueError("%s: runs %s are not all in %s" % (name, " ".join(runs), design))
            failed = []
            for plusargs in chosen:
                passed, log = run_bench(folder, plusargs)
                print("  %s %s" % (run_name(plusargs), "passes" if passed else "fails, " + log), flush=True)
                if not passed:
                    failed.append(run_name(plusargs))
            outcome = "caught" if failed else "survives"
        else:
            passed, log = run_drive_status(folder)
            print("  drive status hold %s" % ("passes" if passed else "fails, " + log), flush=True)
            outcome = "survives" if passed else "caught"
        if outcome == expected:
            matched += 1
            print("mutant %s, %s: %s, as expected" % (name, check, outcome), flush=True)
        else:
            missed += 1
            print("mutant %s, %s: %s, expected %s" % (name, check, outcome, expected), flush=True)
    print("%d passed, %d failed" % (matched, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
