#!/usr/bin/env python3
# Judges an equivalence job that must fail: exit 1, a refuted difference, and every difference that
# the report lists at a compare point whose name matches PATTERN on both sides. The suspects of the
# checker's diagnosis are printed but not judged, because the diagnosis runs for a share of wall time
# after the first difference and names fewer suspects on a loaded machine.
import json
import os
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: first_difference.py JOB_FOLDER PATTERN", file=sys.stderr)
        return 1
    job, pattern = sys.argv[1], sys.argv[2]
    try:
        point = re.compile(pattern)
        with open(os.path.join(job, "exit.txt")) as handle:
            status = int(handle.read().strip())
        with open(os.path.join(job, "report.json")) as handle:
            report = json.load(handle)
        verdict = report["verdict"]
        comparison = report["comparison"]
        differences = comparison["differences"]
        kind = comparison.get("difference_kind", "")
    except (OSError, ValueError, KeyError, TypeError, re.error) as error:
        print(f"fail: no verdict or difference could be read in {job} ({error})")
        return 1

    names = [f"{item.get('golden', '')}/{item.get('candidate', '')}" for item in differences]
    suspects = [item.get("should_be", "") for item in (report.get("diagnosis") or {}).get("suspects", [])]
    named = sorted({text for text in suspects if text})
    print(f"  suspects named by the diagnosis ({len(suspects)}, not judged): {'; '.join(named) or 'none'}")
    matched = differences and all(point.fullmatch(str(item.get("golden", ""))) and
                                  point.fullmatch(str(item.get("candidate", ""))) for item in differences)
    if status == 1 and verdict == "NOT-EQUIVALENT" and kind == "refuted" and matched:
        print(f"pass: not equivalent (exit 1), refuted at {', '.join(names)}, which matches {pattern}")
        return 0
    print(f"fail: not the expected difference (exit {status}, {verdict}, {kind or 'no kind'}; "
          f"differences at {', '.join(names) or 'none'}; expected {pattern})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
