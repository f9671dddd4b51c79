#!/usr/bin/env python3
"""Gate area on the input pins of a macro's LEF, for the antenna rules.

An SRAM's LEF, the PLL's and the abstract of a hardened partition state no
gate area on their input pins. The router's antenna check and repair then
take a net into such a pin as one with no gate, and pass it whatever its
metal. With a gate area on each input pin, the check measures the net and
the repair protects it.

  lef_antenna.py IN OUT      copy IN to OUT, adding ANTENNAGATEAREA AREA to
                             each signal input pin that has none
  lef_antenna.py --check IN  fail unless every signal input pin of IN has
                             an ANTENNAGATEAREA

A pin with no DIRECTION, a PIN or MACRO without its END, or a file with no
macro or no input pin stops either mode with an error.
"""
import argparse
import re
import sys

DEFAULT_AREA = 0.06


class LefError(Exception):
    pass


def parse_pins(lines):
    """Yield (macro, pin, first line index, last line index) of each pin."""
    macro = None
    pin = None
    start = None
    for index, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO" and len(words) > 1:
            if macro is not None:
                raise LefError(f"line {index + 1}: MACRO {words[1]} inside MACRO {macro}")
            macro = words[1]
        elif words[0] == "PIN" and len(words) > 1 and macro is not None:
            if pin is not None:
                raise LefError(f"line {index + 1}: PIN {words[1]} inside PIN {pin} of {macro}")
            pin = words[1]
            start = index
        elif words[0] == "END" and len(words) > 1:
            if pin is not None and words[1] == pin:
                yield macro, pin, start, index
                pin = None
            elif pin is None and macro is not None and words[1] == macro:
                macro = None
    if pin is not None:
        raise LefError(f"PIN {pin} of {macro} has no END")
    if macro is not None:
        raise LefError(f"MACRO {macro} has no END")


def pin_fields(lines, start, end):
    """Direction, use and the line of DIRECTION of one pin, and whether it has a gate area."""
    direction = use = None
    direction_line = None
    gate_area = False
    for index in range(start + 1, end):
        words = lines[index].replace(";", " ; ").split()
        if not words:
            continue
        if words[0] == "PORT":
            break
        if words[0] == "DIRECTION" and len(words) > 1:
            direction = words[1]
            direction_line = index
        elif words[0] == "USE" and len(words) > 1:
            use = words[1]
        elif words[0] == "ANTENNAGATEAREA":
            gate_area = True
    # A gate area may also stand after the ports, as some writers put it
    for index in range(start + 1, end):
        if re.match(r"\s*ANTENNAGATEAREA\b", lines[index]):
            gate_area = True
    return direction, use, direction_line, gate_area


def input_pins(lines):
    """Every signal input pin: (macro, pin, line of DIRECTION, has a gate area)."""
    pins = []
    macros = set()
    for macro, pin, start, end in parse_pins(lines):
        macros.add(macro)
        direction, use, direction_line, gate_area = pin_fields(lines, start, end)
        if direction is None:
            raise LefError(f"PIN {pin} of {macro} (line {start + 1}) has no DIRECTION")
        if direction != "INPUT" or use in ("POWER", "GROUND"):
            continue
        pins.append((macro, pin, direction_line, gate_area))
    if not macros:
        raise LefError("no MACRO with pins")
    if not pins:
        raise LefError("no signal input pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("lef")
    parser.add_argument("out", nargs="?")
    parser.add_argument("--check", action="store_true", help="fail unless every signal input pin has a gate area")
    parser.add_argument("--area", type=float, default=DEFAULT_AREA, help="gate area in um2 (default %(default)s)")
    args = parser.parse_args()
    if args.check == (args.out is not None):
        parser.error("give OUT, or --check alone")
    try:
        with open(args.lef) as file:
            lines = file.read().splitlines()
        pins = input_pins(lines)
    except (OSError, LefError) as error:
        print(f"FAIL lef_antenna {args.lef}: {error}")
        return 1

    if args.check:
        missing = [f"{macro}/{pin}" for macro, pin, _, has in pins if not has]
        if missing:
            print(f"FAIL lef_antenna {args.lef}: {len(missing)} of {len(pins)} input pins have no "
                  f"ANTENNAGATEAREA: {', '.join(missing[:8])}{' ...' if len(missing) > 8 else ''}")
            return 1
        print(f"PASS lef_antenna {args.lef}: all {len(pins)} input pins have an ANTENNAGATEAREA")
        return 0

    added = {}
    for macro, pin, direction_line, has in pins:
        if not has:
            indent = re.match(r"\s*", lines[direction_line]).group(0)
            added[direction_line] = f"{indent}ANTENNAGATEAREA {args.area:g} ;"
    out = []
    for index, line in enumerate(lines):
        out.append(line)
        if index in added:
            out.append(added[index])
    with open(args.out, "w") as file:
        file.write("\n".join(out) + "\n")
    print(f"lef_antenna {args.out}: ANTENNAGATEAREA {args.area:g} added to {len(added)} of "
          f"{len(pins)} input pins, from {args.lef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
