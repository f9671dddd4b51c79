#!/usr/bin/env python3
# Bad netlists for the SRAM pin check
import argparse
import os
import re
import sys


def instance_span(text, name):
    """Return the start and end of the connection list of one instance."""
    match = re.search(r"\\" + re.escape(name) + r"\s+\(", text)
    if not match:
        sys.exit(f"instance {name} not found")
    end = text.index(");", match.end())
    return match.end(), end


def connection(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not match:
        sys.exit(f"{name} has no pin {pin}")
    return match.group(1).strip()


def reconnect(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", lambda _: f".{pin}({net} )", text[start:end])
    if count != 1:
        sys.exit(f"{name}: {count} connections of {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description="write copies of a synthesized top with one SRAM clock wired wrong")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    text = open(arguments.netlist).read()
    os.makedirs(arguments.out, exist_ok=True)

    # clk1 of u_sram_gain2 on the free-running clock, as release 1.5 wired it
    clock = connection(text, "u_sram_gain2.u_port1_gate.u_cell", "CLK")
    bad = {"ungated": reconnect(text, "u_sram_gain2.u_macro", "clk1", clock)}

    # port 0's gate of u_sram_gain2 opened by port 1's enable
    enable = connection(text, "u_sram_gain2.u_port1_gate.u_cell", "GATE")
    bad["other_enable"] = reconnect(text, "u_sram_gain2.u_port0_gate.u_cell", "GATE", enable)

    # test enable of port 1's gate of u_sram_freq tied low
    bad["test_low"] = reconnect(text, "u_sram_freq.u_port1_gate.u_cell", "SCE", "1'b0")

    for name, netlist in bad.items():
        path = os.path.join(arguments.out, f"{name}.v")
        with open(path, "w") as out:
            out.write(netlist)
        print(f"bad netlist {name}: {path}")


if __name__ == "__main__":
    main()
