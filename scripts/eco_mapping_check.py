#!/usr/bin/env python3
# Local proof of the trigger edge mapping
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import CheckError, Netlist, read_liberty  # noqa: E402
from eco_study import (ADDRESS, CYCLE_START, LOADING, READ_REGISTER, RESET_SYNC, RETURN_VALID,  # noqa: E402
                       SEQ_STATUS, VALID, Logic, apply_mapping, read_mapping, register_output, repeater_copies,
                       table_of, variable_tables)


# Exhaustive comparison of one net against an expected function

def evaluate(logic, net, values, mask):
    """Value of a net for every row, where values holds the variables' tables."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current.startswith("const"):
            values[current] = mask if current == "const1" else 0
            stack.pop()
            continue
        gate = logic.gate(current)
        if gate is None:
            raise CheckError(f"net {current} lies outside the boundary of the check")
        instance, pins, code = gate
        inputs = [instance.connections[pin][0] for pin in pins]
        missing = [name for name in inputs if name not in values]
        if missing:
            stack.extend(missing)
            continue
        environment = {pin: values[name] for pin, name in zip(pins, inputs)}
        environment["ONE"] = mask
        environment["ZERO"] = 0
        values[current] = eval(code, {}, environment) & mask
        stack.pop()
    return values[net]


def first_difference(difference, variables):
    row = (difference & -difference).bit_length() - 1
    return ", ".join(f"{name}={(row >> index) & 1}" for index, name in enumerate(variables))


def check(label, got, expected, variables, failures):
    difference = got ^ expected
    rows = 1 << len(variables)
    if difference:
        count = bin(difference).count("1")
        failures.append(label)
        print(f"FAIL {label}: differs in {count} of {rows} cases, first at {first_difference(difference, variables)}")
    else:
        print(f"PASS {label}: equal in all {rows} cases of {len(variables)} boundary nets")


# Patched netlist as Verilog

def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def bit_text(bit):
    if bit.startswith("const"):
        return f"1'b{bit[5]}"
    match = re.fullmatch(r"(.*)\[(\d+)\]", bit)
    if match and match.group(1) and not re.search(r"[^\w$]", match.group(1)):
        return f"{match.group(1)}[{match.group(2)}]"
    return escape(bit)


def write_netlist(source, netlist, moved, declared, path, remove_scan_out, mapping):
    """Copy the routed netlist with the moved pins' instances written anew and the new nets declared."""
    text = open(source).read()
    changed = sorted({name for name, _pin, _old, _new in moved})
    for name in changed:
        instance = netlist.instances[name]
        pattern = re.compile(r"(^|\n)(\s*)(\S+)\s+" + re.escape(escape(name).strip()) + r"\s*\((?:[^;]*?)\);", re.S)
        matches = list(pattern.finditer(text))
        if len(matches) != 1:
            raise CheckError(f"{source}: found instance {name} {len(matches)} times")
        match = matches[0]
        pins = ",\n    ".join(f".{pin}({bit_text(bits[0])})" for pin, bits in instance.connections.items())
        statement = f"{match.group(1)}{match.group(2)}{instance.cell} {escape(name).strip()} ({pins});"
        text = text[:match.start()] + statement + text[match.end():]
    declarations = "".join(f" wire {escape(net)};\n" for net in sorted(declared))
    position = re.search(r"\n\s*(input|output|wire)\b", text)
    if position is None:
        raise CheckError(f"{source}: no declarations found")
    text = text[:position.start() + 1] + declarations + text[position.start() + 1:]

    # Take the scan outputs off the ports, as the equivalence check compares in functional mode
    if remove_scan_out:
        header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
        ports = [port.strip() for port in header.group(1).split(",")]
        if "scan_out" not in ports:
            raise CheckError(f"{source}: no port scan_out")
        kept = ",\n    ".join(port for port in ports if port != "scan_out")
        text = text[:header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(r"\boutput(\s*\[\d+:\d+\]\s*)scan_out\s*;", r"wire\1scan_out;", text)
        if count != 1:
            raise CheckError(f"{source}: scan_out declared {count} times")
    with open(path, "w") as file:
        file.write(f"// Routed netlist of release 1.3 with the spare cell mapping {mapping} applied\n")
        file.write(f"// Written by scripts/eco_mapping_check.py\n")
        file.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of release 1.3")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files, cells and macros")
    parser.add_argument("--mapping", required=True, help="mapping of the change onto spare cells")
    parser.add_argument("--cycle-start-last", required=True, help="spare flop that holds cs_last")
    parser.add_argument("--start-held", required=True, help="spare flop that holds START_HELD")
    parser.add_argument("--write-netlist", help="write the mapped netlist here, with a copy without scan_out beside it")
    parser.add_argument("--label", default="mapping", help="name of this run in the verdict")
    args = parser.parse_args()

    print(f"{args.label}: reading {args.netlist} twice, before and after {args.mapping}")
    cells = read_liberty(args.lib)
    released = Netlist(args.netlist, cells)
    mapped = Netlist(args.netlist, cells)
    operations = read_mapping(args.mapping)
    moved, declared = apply_mapping(mapped, operations, args.mapping)
    print(f"{args.label}: {len(operations)} operations, {len(declared)} new nets, {len(moved)} pins moved")
    old = Logic(released)
    new = Logic(mapped)
    failures = []

    # boundary registers
    cycle_start = register_output(mapped, CYCLE_START)[0]
    valid = register_output(mapped, VALID)[0]
    loading = register_output(mapped, LOADING)[0]
    return_valid = register_output(mapped, RETURN_VALID)[0]
    read_flop = register_output(mapped, READ_REGISTER)[1]
    address = [register_output(mapped, bit)[0] for bit in ADDRESS]
    last_flop = mapped.instances[args.cycle_start_last]
    held_flop = mapped.instances[args.start_held]
    last = last_flop.connections["Q"][0]
    held = held_flop.connections["Q"][0]

    # cs_last: the cycle start of the last valid sample
    variables = [cycle_start, valid, last]
    tables, mask = variable_tables(len(variables))
    values = dict(zip(variables, tables))
    got = evaluate(new, last_flop.connections["D"][0], values, mask)
    expected = table_of(lambda b: b[0] if b[1] else b[2], 3)
    check("cs_last next state", got, expected, ["adc_cycle_start_q", "adc_valid_q", "cs_last"], failures)

    # START_HELD: set by a held level, cleared by a trigger that starts a load frame
    variables = [cycle_start, valid, last, loading, held]
    tables, mask = variable_tables(len(variables))
    values = dict(zip(variables, tables))
    got = evaluate(new, held_flop.connections["D"][0], values, mask)
    expected = table_of(lambda b: (b[0] and b[1] and b[2]) or (b[4] and not (b[0] and b[1] and not b[2] and not b[3])), 5)
    check("START_HELD next state", got, expected,
          ["adc_cycle_start_q", "adc_valid_q", "cs_last", "u_seq.loading", "START_HELD"], failures)

    # resets of both flops: core_rst_sync_n, which is test_mode ? core_rst_n : the synchronizer's last stage
    stage = register_output(mapped, f"{RESET_SYNC}.stage2")[0]
    lock = next(net for net, driver in mapped.driver.items() if driver == ("u_pll", "locked"))
    variables = ["test_mode", "core_rst_n", lock, stage]
    expected = table_of(lambda b: b[1] if b[0] else b[3], 4)
    for name, flop in (("cs_last", last_flop), ("START_HELD", held_flop)):
        tables, mask = variable_tables(len(variables))
        values = dict(zip(variables, tables))
        got = evaluate(new, flop.connections["RESET_B"][0], values, mask)
        check(f"{name} reset is core_rst_sync_n", got, expected, ["test_mode", "core_rst_n", "u_pll/locked",
                                                                   f"{RESET_SYNC}.stage2"], failures)

    # every copy of the trigger and of start sees the edge
    # Each net computed in release 1.3 from the cycle start, the valid flag and
    # loading alone must now compute the same function of the edge.
    variables = [cycle_start, valid, loading, last]
    tables, mask = variable_tables(len(variables))
    level_nets = set(repeater_copies(released, old, cycle_start))
    queue = list(level_nets)
    seen = set(level_nets)
    copies = 0
    copy_nets = set()
    missed = 0
    while queue:
        net = queue.pop()
        for name, pin in released.loads.get(net, []):
            if name == "port":
                continue
            instance = released.instances[name]
            if instance.cell == "assign" or released.cells[instance.cell].kind != "logic":
                continue
            for out_pin, bits in instance.connections.items():
                output = bits[0]
                if released.pin_direction(instance, out_pin) != "output" or output in seen:
                    continue
                seen.add(output)
                support = old.support(output, 8)
                if support is None or not support <= {cycle_start, valid, loading}:
                    continue
                queue.append(output)
                copy_nets.add(output)
                released_values = dict(zip(variables, tables))
                released_values[cycle_start] = tables[0] & ~tables[3] & mask
                expected = evaluate(old, output, released_values, mask)
                got = evaluate(new, output, dict(zip(variables, tables)), mask)
                if got != expected:
                    missed += 1
                    failures.append(f"copy {output}")
                    print(f"FAIL trigger copy {output}: differs from its release 1.3 function of the edge, first at "
                          f"{first_difference(got ^ expected, ['cs', 'valid', 'loading', 'cs_last'])}")
                copies += 1
    if copies == 0:
        failures.append("no trigger copies")
        print("FAIL trigger copies: none found behind the cycle start")
    elif not missed:
        print(f"PASS trigger copies: {copies} nets of the trigger and start each equal their release 1.3 function "
              f"with the cycle start replaced by its edge, in all 16 cases")

    # loads of the cycle start: scan links and the new cells alone
    spare_cells = {name for name, _pin, _old, _new in moved if name.startswith("spare_g")}
    functional = []
    loads = 0
    for net in repeater_copies(mapped, new, cycle_start):
        for name, pin in mapped.loads.get(net, []):
            loads += 1
            if name == "port" or name in spare_cells:
                continue
            instance = mapped.instances[name]
            kind = "logic" if instance.cell == "assign" else mapped.cells[instance.cell].kind
            outputs = [bits[0] for out_pin, bits in instance.connections.items()
                       if mapped.pin_direction(instance, out_pin) == "output"]
            if kind == "flop" and pin == "SCD":
                continue
            if kind == "logic" and len(outputs) == 1 and len(instance.connections) == 2:
                continue
            functional.append(f"{name}/{pin}")
    if functional:
        failures.append("functional loads left")
        print(f"FAIL cycle start: functional loads still on the level: {', '.join(functional)}")
    else:
        print(f"PASS cycle start: its {loads} loads are repeaters, scan links and the new cells")

    # reach of the change
    # Registers, clock gates, macros and ports behind a changed net, other than
    # those behind the trigger's copies, must be the three of the change.
    starts = set(declared)
    for name, pin, _old, _new in moved:
        instance = mapped.instances[name]
        if mapped.pin_direction(instance, pin) == "input" and (instance.cell == "assign"
                                                                 or mapped.cells[instance.cell].kind == "logic"):
            starts.update(bits[0] for out_pin, bits in instance.connections.items()
                          if mapped.pin_direction(instance, out_pin) == "output")
    starts -= copy_nets
    expected_ends = {(last_flop.name, "D"), (held_flop.name, "D"), (read_flop.name, "D")}
    reached = set()
    queue = list(starts)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in mapped.loads.get(net, []):
            if name == "port":
                reached.add(("port", pin))
                continue
            instance = mapped.instances[name]
            kind = "logic" if instance.cell == "assign" else mapped.cells[instance.cell].kind
            if kind != "logic":
                reached.add((name, pin))
                continue
            for out_pin, bits in instance.connections.items():
                if mapped.pin_direction(instance, out_pin) == "output" and bits[0] not in seen and bits[0] not in copy_nets:
                    seen.add(bits[0])
                    queue.append(bits[0])
    unexpected = sorted(reached - expected_ends)
    if unexpected:
        failures.append("reach")
        print(f"FAIL reach of the change: also {', '.join(f'{name}/{pin}' for name, pin in unexpected)}")
    elif reached != expected_ends:
        failures.append("reach")
        print(f"FAIL reach of the change: {', '.join(f'{n}/{p}' for n, p in sorted(expected_ends - reached))} not reached")
    else:
        print(f"PASS reach of the change: besides the trigger's copies, only the D pins of cs_last, START_HELD and "
              f"{READ_REGISTER} lie behind the {len(starts)} changed nets")

    # bit 18 of the read value: START_HELD at 0xA05, return_valid first
    read_d = read_flop.connections["D"][0]
    released_read = released.instances[read_flop.name].connections["D"][0]
    support = old.support(released_read, 24)
    if support is None:
        raise CheckError(f"the D cone of {READ_REGISTER} reaches more than 24 registers")
    variables = sorted(support) + [held]
    for name in address + [return_valid]:
        if name not in variables:
            raise CheckError(f"the D cone of {READ_REGISTER} does not read {name}")
    tables, mask = variable_tables(len(variables))
    print(f"{args.label}: {READ_REGISTER} D over {len(variables)} boundary nets, {1 << len(variables)} cases")
    released_d = evaluate(old, released_read, dict(zip(variables, tables)), mask)
    got = evaluate(new, read_d, dict(zip(variables, tables)), mask)
    index = {name: position for position, name in enumerate(variables)}
    select = table_of(lambda b: sum(b[index[bit]] << position for position, bit in enumerate(address)) == SEQ_STATUS
                      and not b[index[return_valid]], len(variables))
    expected = (released_d & ~select | tables[index[held]] & select) & mask
    names = [("START_HELD" if name == held else name) for name in variables]
    check(f"{READ_REGISTER} next value (return_valid first, START_HELD at 0x{SEQ_STATUS:03X})", got, expected, names,
          failures)

    if args.write_netlist:
        base, extension = os.path.splitext(args.write_netlist)
        os.makedirs(os.path.dirname(os.path.abspath(args.write_netlist)), exist_ok=True)
        write_netlist(args.netlist, mapped, moved, declared, args.write_netlist, False, args.mapping)
        write_netlist(args.netlist, mapped, moved, declared, f"{base}_noscan{extension}", True, args.mapping)

        # read the written netlist back and compare every connection
        written = Netlist(args.write_netlist, cells)
        differences = [name for name, instance in mapped.instances.items()
                       if name not in written.instances or written.instances[name].connections != instance.connections]
        differences += [name for name in written.instances if name not in mapped.instances]
        if differences:
            failures.append("written netlist")
            print(f"FAIL written netlist: {len(differences)} instances differ from the mapping, first {differences[0]}")
        else:
            print(f"PASS written netlist: all {len(written.instances)} instances read back as mapped")
        print(f"{args.label}: mapped netlist written to {args.write_netlist} and {base}_noscan{extension}")

    if failures:
        print(f"{args.label}: FAIL ({len(failures)})")
        sys.exit(1)
    print(f"{args.label}: PASS")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"FAIL {error}")
        print("mapping check: FAIL")
        sys.exit(1)
