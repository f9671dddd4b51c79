"""Compare a changed DEF with the released one: cells, supply wiring and rerouted nets"""

import argparse
import re
import sys

ROUTING = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b|\bNEW\b")


def read_section(path, name):
    """Statements of one DEF section by object name, checked against the section's count"""
    statements = {}
    count = None
    inside = False
    current = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not inside:
                if words[:1] == [name] and len(words) >= 2:
                    count = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", name]:
                break
            current.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(current)
                current = []
                if not text.startswith("- "):
                    sys.exit(f"{path}: unread statement in {name}: {text[:80]}")
                statements[text.split()[1]] = text
    if count is None:
        sys.exit(f"{path}: no {name} section")
    if current or len(statements) != count:
        sys.exit(f"{path}: {name} declares {count} objects, {len(statements)} read")
    return statements


def wiring(statement):
    """Routed segments of a net, in no particular order"""
    match = ROUTING.search(statement)
    if not match:
        return ()
    body = statement[match.start():].rstrip(";")
    segments = (" ".join(part.split()) for part in ROUTING.split(body))
    return tuple(sorted(segment for segment in segments if segment))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="released DEF")
    parser.add_argument("--changed", required=True, help="DEF of the changed top")
    parser.add_argument("--touched", required=True, help="nets that the mapping touches, one a line")
    parser.add_argument("--out", required=True, help="list of rerouted nets")
    arguments = parser.parse_args()

    # Cells and supply wiring must stand as released
    faults = []
    for section in ("COMPONENTS", "SPECIALNETS"):
        start = read_section(arguments.start, section)
        changed = read_section(arguments.changed, section)
        differing = sorted(name for name in start.keys() | changed.keys() if start.get(name) != changed.get(name))
        print(f"{section.lower()}: {len(start)} released, {len(changed)} now, {len(differing)} differ")
        for name in differing[:10]:
            print(f"  {section.lower()} differs: {name}")
        if differing:
            faults.append(f"{len(differing)} {section.lower()} differ from the released DEF")

    # Nets whose wiring differs, new nets with wire among them
    touched = {line.split()[0] for line in open(arguments.touched) if line.strip()}
    start = read_section(arguments.start, "NETS")
    changed = read_section(arguments.changed, "NETS")
    rerouted = sorted(name for name in start.keys() | changed.keys()
                      if wiring(start.get(name, "")) != wiring(changed.get(name, "")))
    unrouted = sorted(name for name in changed if not wiring(changed[name]) and wiring(start.get(name, "")))
    own = [name for name in rerouted if name in touched]
    with open(arguments.out, "w") as file:
        for name in rerouted:
            file.write(f"{name} {'touched' if name in touched else 'neighbour'}\n")
    print(f"nets rerouted: {len(rerouted)} ({len(own)} touched by the mapping, {len(rerouted) - len(own)} neighbours)")
    print(f"FIGURE nets_rerouted {len(rerouted)}")
    if unrouted:
        faults.append(f"nets that lost all their wire: {unrouted[:10]}")
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)


if __name__ == "__main__":
    main()
