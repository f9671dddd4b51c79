#!/usr/bin/env python3
"""Partition mutants on copies of the RTL"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
BENCHES = {
    "top": ("blff_tb", "designs/blff_top.f", "+period_ns=40"),
    "partition": ("blff_harmonic_tb", "tb/blff_harmonic_tb.f", "+period_ns=13.333"),
}
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
            "-Wno-ZERODLY"]
OUTCOMES = ("caught", "survives")


def read_list(path):
    entries = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) < 4 or fields[1] not in OUTCOMES or fields[2] not in BENCHES:
                raise SystemExit("%s:%d: expected NAME caught|survives top|partition RUN..." % (path, number))
            entries.append((fields[0], fields[1], fields[2], fields[3:]))
    return entries


def all_runs(bench):
    """Every run that sign-off gives the bench, as comma-separated plusargs."""
    if bench == "top":
        with open(os.path.join(ROOT, "designs", "blff_top.json")) as source:
            runs = json.load(source)["bench"]["plusargs"]
    else:
        with open(os.path.join(ROOT, "signoff", "blff_harmonic.toml")) as source:
            block = source.read().split("[[extra_bench]]", 1)[1]
        runs = re.findall(r'"(\+test=[^"]*)"', block)
    if not runs:
        raise SystemExit("no runs found for the %s bench" % bench)
    return [",".join(word.lstrip("+") for word in run.split()) for run in runs]


def copy_rtl(name, work):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(folder, "rtl"))
    patch = os.path.join(HERE, name + ".patch")
    if not os.path.exists(patch):
        raise SystemExit("missing patch %s" % patch)
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-d", folder, "-i", patch],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("patch %s does not apply:\n%s%s" % (name, result.stdout, result.stderr))
    return folder


def build(folder, bench, jobs):
    top, listing, _ = BENCHES[bench]
    rtl = os.path.relpath(os.path.join(folder, "rtl"), ROOT)
    lines = []
    with open(os.path.join(ROOT, listing)) as source:
        for line in source:
            line = line.strip().replace("rtl/", rtl + "/").replace("-y rtl", "-y " + rtl)
            lines.append(os.path.expandvars(line))
    files = os.path.join(folder, bench + ".f")
    with open(files, "w") as out:
        out.write("\n".join(lines) + "\n")
    objects = os.path.join(folder, "obj_" + bench)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", top, "-f", files,
               "-Mdir", objects, "-o", "bench", "-j", str(jobs)] + WARNINGS
    with open(os.path.join(folder, "build_" + bench + ".log"), "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise SystemExit("build of %s failed, see %s" % (folder, log.name))
    return os.path.join(objects, "bench")


def run(binary, bench, plusargs, log_path, seconds):
    arguments = [binary] + ["+" + a for a in plusargs.split(",")] + [BENCHES[bench][2]]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(arguments, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=seconds)
        code = result.returncode
    except subprocess.TimeoutExpired:
        return "hangs"
    with open(log_path, errors="replace") as log:
        lines = [line.strip() for line in log if line.strip() and not line.startswith("- ")]
    passed = code == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
    return "passes" if passed else "fails"


def main():
    parser = argparse.ArgumentParser(description="Run the bench on copies of the RTL that carry one mutant each")
    parser.add_argument("--list", default=os.path.join(HERE, "mutants.txt"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants", "partition"))
    parser.add_argument("--only", nargs="*", help="names to run")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seconds", type=int, default=60)
    args = parser.parse_args()

    entries = read_list(args.list)
    if args.only:
        entries = [e for e in entries if e[0] in args.only]
        if not entries:
            raise SystemExit("no mutant of that name")
    os.makedirs(args.work, exist_ok=True)
    passed = failed = 0
    for name, expect, bench, runs in entries:
        began = time.time()
        folder = copy_rtl(name, args.work)
        binary = build(folder, bench, args.jobs)
        results = []
        if runs == ["all"]:
            runs = all_runs(bench)
        for plusargs in runs:
            log = os.path.join(folder, "run_%d.log" % len(results))
            results.append((plusargs, run(binary, bench, plusargs, log, args.seconds)))
        caught = any(outcome != "passes" for _, outcome in results)
        verdict = "caught" if caught else "survives"
        good = verdict == expect
        passed += good
        failed += not good
        failing = [plusargs for plusargs, outcome in results if outcome != "passes"]
        print("%-4s %-40s %-8s expected %-8s %s bench, %d runs, %s (%.0f s)"
              % ("ok" if good else "MISS", name, verdict, expect, bench, len(results),
                 "failing: " + " ".join(failing) if failing else "all pass", time.time() - began), flush=True)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
