#!/usr/bin/env python3
"""Write a copy of a level's constraints with scan_en left at 1 in the capture cycle.

The bad input of 'make check-capture-sdc': the case analysis line that holds
scan_en low in scan_capture, found by the comment above it, is set to 1.
Exactly one line must change, or the script fails.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
parser.add_argument("--sdc", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = open(args.sdc).read().split("\n")
changed = 0
for number, line in enumerate(lines):
    if "scan_en low in the capture cycle" in line:
        for later in range(number + 1, min(number + 4, len(lines))):
            new = re.sub(r"set_case_analysis 0 (\[get_ports scan_en\])", r"set_case_analysis 1 \1", lines[later])
            if new != lines[later]:
                lines[later] = new
                changed += 1
                break
if changed != 1:
    print(f"{args.sdc}: {changed} capture scan_en lines changed, not one")
    sys.exit(1)
open(args.out, "w").write("\n".join(lines))
print(f"{args.out}: scan_en left at 1 in scan_capture")
