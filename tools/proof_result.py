#!/usr/bin/env python3
# Result of a paired equivalence job
import json
import os
import re
import sys


def unread_bits(record):
    count = 0
    with open(record) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if not line.startswith("#") and len(fields) > 1 and fields[1] == "removed":
                count += 1
    return count


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: proof_result.py JOB_FOLDER [DIFFERS_AT]", file=sys.stderr)
        return 1
    job = sys.argv[1]
    differs_at = sys.argv[2].strip() if len(sys.argv) == 3 else ""

    # Read the exit code and the checker's report
    try:
        with open(os.path.join(job, "exit.txt")) as handle:
            status = int(handle.read().strip())
        with open(os.path.join(job, "report.json")) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"fail: no verdict could be read in {job} ({error})")
        return 0
    why = " ".join(str(report.get("why", "")).split())[:300]

    # A difference expected at the registers whose names match DIFFERS_AT: every point that differs
    # is one of them or its pin, and so is every register of either side that has no partner
    if differs_at:
        try:
            register = re.compile(r"(?:" + differs_at + r")(\[\d+\])?(\$|$)")
        except re.error as error:
            print(f"fail: DIFFERS_AT '{differs_at}' is no regular expression ({error})")
            return 0
        points = [item.get("golden", "") for item in report.get("comparison", {}).get("differences", [])]
        unmatched = [item.get("register", "") for item in (report.get("diagnosis") or {}).get("unmatched", [])]
        alone = "".join(f", {name} without partner" for name in unmatched)
        if status == 1 and points and all(register.match(point) for point in points + unmatched):
            print(f"pass: differs at {differs_at} alone, as it must ({', '.join(points)}{alone}; exit 1)")
        else:
            print(f"fail: did not differ at {differs_at} alone (exit {status}, {verdict}; "
                  f"{', '.join(points) or why}{alone})")
        return 0

    # A pass pairs every register by its own name and polarity
    registers = report.get("registers") or {}
    counted = report.get("counted") or {}
    if status == 0 and not ("paired" in registers and "outputs_compared" in counted):
        print(f"fail: exit 0, but the report holds no count of paired registers or compared points ({job})")
        return 0
    renamed = registers.get("renamed_count", 0) + registers.get("turned_count", 0)
    unpaired = sum(registers.get("unpaired", [0, 0]))
    if status != 0 or verdict != "EQUIVALENT" or renamed or unpaired:
        print(f"fail: not proved (exit {status}, {verdict}; {why or f'{renamed} renamed, {unpaired} unpaired'})")
        return 0

    # Name the unread bits that synthesis left out on either side
    dropped = ""
    golden_unread = unread_bits(os.path.join(job, "..", "golden", "registers.tsv"))
    candidate_unread = unread_bits(os.path.join(job, "..", "candidate", "registers.tsv"))
    if golden_unread or candidate_unread:
        dropped = f" ({golden_unread} and {candidate_unread} unread bits left out)"
    print(f"pass: {registers['paired']} registers paired by name{dropped}, "
          f"{counted['outputs_compared']} outputs and {counted['box_pins_compared']} box pins compared, "
          f"{report.get('resources', {}).get('wall_s', 0):.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
