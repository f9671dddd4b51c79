#!/usr/bin/env python3
# Copy of a netlist with one macro's read data cut
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="macro instance, as the netlist names it without escape")
    parser.add_argument("--pin", required=True, help="bus pin whose connection is cut, such as dout1")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()

    # Find the instance's connection list, then its pin's connection in it
    head = re.search(r"^\s*\S+\s+\\?" + re.escape(arguments.instance) + r"\s+\(", text, re.M)
    if not head:
        sys.exit(f"no instance {arguments.instance} in {arguments.netlist}")
    end = text.index(");", head.end())
    body = text[head.end():end]
    cut, count = re.subn(r"\." + re.escape(arguments.pin) + r"\((\{[^}]*\}|[^()]*)\)", f".{arguments.pin}()", body)
    if count != 1:
        sys.exit(f"{arguments.instance} has {count} connections of {arguments.pin}, where one is cut")
    with open(arguments.out, "w") as file:
        file.write(text[:head.end()] + cut + text[end:])
    print(f"{arguments.instance}/{arguments.pin} cut in {arguments.out}")


if __name__ == "__main__":
    main()
