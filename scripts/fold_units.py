#!/usr/bin/env python3
# Units of the register-name proof
import argparse
import os
import re
import sys

NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_]*$")
PARAMETER = re.compile(r"^([A-Za-z_][A-Za-z0-9_]*)=([0-9]+)$")
CONTROLS = ("plain", "muxed")


class ListError(Exception):
    pass


class Proof:
    def __init__(self, number, whole, module, clocks, controls, parameters, reason):
        self.number = number
        self.whole = whole
        self.module = module
        self.clocks = clocks
        self.controls = controls
        self.parameters = parameters
        self.reason = reason
        self.boxes = []

    @property
    def name(self):
        parts = [self.module] + [key + value for key, value in self.parameters]
        if self.whole:
            parts.append("whole")
        return "_".join(parts)

    @property
    def label(self):
        text = ("whole " if self.whole else "") + self.module
        if self.parameters:
            text += " " + " ".join(f"{key}={value}" for key, value in self.parameters)
        return text


# Read the list

def read_list(path):
    proofs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                proofs.append(parse_line(number, text))
    if not proofs:
        raise ListError(f"{path}: no proof is listed")

    names = {}
    for proof in proofs:
        if proof.name in names:
            raise ListError(f"line {proof.number}: {proof.label} is listed already on line {names[proof.name]}")
        names[proof.name] = proof.number

    # Box the other units, or in a whole proof only other levels and the units taken off
    modules = {proof.module for proof in proofs}
    levels = {proof.module for proof in proofs if proof.whole}
    taken_off = {proof.module for proof in proofs if proof.reason}
    for proof in proofs:
        boxed = (levels | taken_off) if proof.whole else modules
        proof.boxes = sorted(boxed - {proof.module})
    return proofs


def parse_line(number, text):
    reason = ""
    if "off:" in text:
        text, reason = (part.strip() for part in text.split("off:", 1))
        if not reason:
            raise ListError(f"line {number}: a unit taken off needs its reason after off:")
    words = text.split()
    whole = bool(words) and words[0] == "whole"
    if whole:
        words = words[1:]
    if len(words) < 3:
        raise ListError(f"line {number}: expected MODULE CLOCKS CONTROLS, read '{text}'")

    module, clock_list, controls = words[:3]
    if not NAME.match(module):
        raise ListError(f"line {number}: '{module}' is no module name")
    clocks = clock_list.split(",")
    if not all(NAME.match(clock) for clock in clocks):
        raise ListError(f"line {number}: '{clock_list}' is no comma list of clock ports")
    if controls not in CONTROLS:
        raise ListError(f"line {number}: controls must be plain or muxed, read '{controls}'")

    parameters = []
    for word in words[3:]:
        match = PARAMETER.match(word)
        if not match:
            raise ListError(f"line {number}: '{word}' is no NAME=VALUE parameter")
        parameters.append(match.groups())
    return Proof(number, whole, module, clocks, controls, parameters, reason)


# Print the listed proofs for make, one word each

def print_proofs(proofs):
    words = []
    for proof in proofs:
        if proof.reason:
            continue
        fields = [
            proof.name,
            proof.module,
            ",".join(proof.clocks),
            proof.controls,
            ",".join(f"{key}={value}" for key, value in proof.parameters) or "-",
            ",".join(proof.boxes) or "-",
        ]
        words.append("|".join(fields))
    print(" ".join(words))


# Report the results and judge them

def report(proofs, folder):
    proved = []
    failed = []
    left_out = []
    for proof in proofs:
        if proof.reason:
            left_out.append(f"{proof.label}: {proof.reason}")
            continue
        result = os.path.join(folder, proof.name, "result.txt")
        if os.path.isfile(result):
            with open(result) as handle:
                line = handle.readline().strip()
        else:
            line = f"fail: no result in {result}"
        verdict, _, detail = line.partition(":")
        if verdict == "pass":
            proved.append(proof.label)
        else:
            failed.append(f"{proof.label}:{detail}")

    print(f"proved ({len(proved)}): {', '.join(proved) or 'none'}")
    print(f"left out ({len(left_out)}){':' if left_out else ': none'}")
    for line in left_out:
        print(f"  {line}")
    if failed:
        print(f"FAILED ({len(failed)}):")
        for line in failed:
            print(f"  {line}")
    print(f"units: {len(proved)} proved, {len(failed)} failed, {len(left_out)} left out")
    return not failed and bool(proved)


def main():
    parser = argparse.ArgumentParser(description="Units of the register-name proof")
    parser.add_argument("command", choices=("proofs", "report"))
    parser.add_argument("list")
    parser.add_argument("folder", nargs="?")
    arguments = parser.parse_args()

    try:
        proofs = read_list(arguments.list)
    except (ListError, OSError) as error:
        print(f"unit list: {error}", file=sys.stderr)
        return 1

    if arguments.command == "proofs":
        print_proofs(proofs)
        return 0
    if not arguments.folder:
        print("unit list: report needs the folder of the proofs", file=sys.stderr)
        return 1
    return 0 if report(proofs, arguments.folder) else 1


if __name__ == "__main__":
    sys.exit(main())
