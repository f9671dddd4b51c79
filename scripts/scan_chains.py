#!/usr/bin/env python3
# Scan chain tracer
import argparse
import re
import sys

from netlist import CheckError, Netlist, read_liberty

BUFFER_FUNCTIONS = {"A": 0, "(A)": 0, "!A": 1, "(!A)": 1}
STEP_LIMIT = 200000


def trace_chain(netlist, net, chains_below, members=None):
    """Walk back from a scan output net to a scan_in port: flops, inversions and the input bit."""
    flops = 0
    inverted = 0
    for _step in range(STEP_LIMIT):
        driver = netlist.driver.get(net)
        if driver is None:
            raise CheckError(f"net {net} has no driver")
        name, pin = driver
        if name == "port":
            if not re.match(r"^scan_in\[\d+\]$", pin):
                raise CheckError(f"chain starts at port {pin}, not at scan_in")
            return flops, inverted, pin
        instance = netlist.instances[name]
        kind = netlist.kind(instance)
        if kind == "flop":
            if "SCD" not in instance.connections:
                raise CheckError(f"chain passes {name} ({instance.cell}), which is no scan flop")
            flops += 1
            if members is not None:
                members.append(name)
            inverted ^= 1 if pin == "Q_N" else 0
            net = instance.connections["SCD"][0]
        elif kind == "logic":
            function = netlist.cells[instance.cell].functions.get(pin)
            if function not in BUFFER_FUNCTIONS:
                raise CheckError(f"chain passes {name} ({instance.cell}), which is neither buffer nor inverter")
            inverted ^= BUFFER_FUNCTIONS[function]
            net = instance.connections["A"][0]
        elif kind == "macro" and instance.cell in chains_below:
            match = re.match(r"^scan_out\[(\d+)\]$", pin)
            if not match:
                raise CheckError(f"chain passes {name} pin {pin}")
            index = int(match.group(1))
            below_flops, below_inverted, below_input = chains_below[instance.cell][index]
            flops += below_flops
            inverted ^= below_inverted
            below_index = int(re.search(r"\d+", below_input).group())
            width = len(instance.connections["scan_in"])
            net = instance.connections["scan_in"][width - 1 - below_index]
        else:
            raise CheckError(f"chain passes {kind} {name} ({instance.cell})")
    raise CheckError(f"chain from {net} longer than {STEP_LIMIT} steps: a loop")


def clock_root(netlist, instance):
    """Walk back from a flop's clock pin through buffers, inverters and clock gates to the cell that drives it."""
    net = instance.connections["CLK"][0]
    for _step in range(STEP_LIMIT):
        driver = netlist.driver.get(net)
        if driver is None:
            return f"undriven net {net}"
        name, pin = driver
        if name == "port":
            return f"port {pin}"
        source = netlist.instances[name]
        kind = netlist.kind(source)
        if kind == "clock_gate":
            net = source.connections["CLK"][0]
        elif kind == "logic" and netlist.cells[source.cell].functions.get(pin) in BUFFER_FUNCTIONS:
            net = source.connections["A"][0]
        else:
            return name
    raise CheckError(f"clock of {instance.name} traced past {STEP_LIMIT} cells")


def check_domains(netlist, index, flops):
    """All flops of one chain take their clock from one cell, and the chain ends on no synchronizer's first stage."""
    roots = sorted({clock_root(netlist, netlist.instances[name]) for name in flops})
    print(f"  chain {index}: clock from {', '.join(roots)}")
    if len(roots) != 1:
        raise CheckError(f"chain {index} mixes the clocks of {', '.join(roots)}")
    if flops and re.search(r"sync.*\.stage1", flops[0]):
        raise CheckError(f"chain {index} ends on {flops[0]}, a synchronizer's first stage")


def chains_of(netlist, count, chains_below, every_flop=False, one_domain=False):
    chains = []
    members = []
    for index in range(count):
        output = f"scan_out[{index}]"
        if output not in netlist.loads:
            raise CheckError(f"no port {output} in {netlist.path}")
        first = len(members)
        flops, inverted, start = trace_chain(netlist, output, chains_below, members)
        if one_domain and len(members) > first:
            check_domains(netlist, index, members[first:])
        if start != f"scan_in[{index}]":
            raise CheckError(f"{output} traces back to {start}")
        print(f"  chain {index}: {flops} flops from {start} to {output}{', inverting' if inverted else ''}")
        chains.append((flops, inverted, start))
    if every_flop:
        check_membership(netlist, members)
    return chains


def check_membership(netlist, members):
    """Every flop of the netlist lies in exactly one chain."""
    flops = sorted(name for name, instance in netlist.instances.items() if netlist.kind(instance) == "flop")
    chained = set(members)
    outside = [name for name in flops if name not in chained]
    repeated = sorted({name for name in members if members.count(name) > 1}) if len(chained) < len(members) else []
    print(f"  {len(flops)} flops in {netlist.path}, {len(chained)} of them in a chain")
    if outside or repeated:
        raise CheckError(f"{len(outside)} flops outside every chain, such as {outside[:5]}, "
                         f"and {len(repeated)} in more than one, such as {repeated[:5]}")


def compare_lengths(chains, path):
    try:
        words = [int(line, 16) for line in open(path).read().split()]
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read chain file {path}: {error}")
    if len(words) != len(chains):
        raise CheckError(f"{path} holds {len(words)} chains, {len(chains)} traced")
    for index, ((flops, _inverted, _start), word) in enumerate(zip(chains, words)):
        other = word & 0xFFFFFF
        print(f"  chain {index}: {flops} flops, {other} in {path} ({flops - other:+d})")


def main():
    parser = argparse.ArgumentParser(description="trace the scan chains of a placed netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--partition", help="placed partition netlist, for chains through its copies")
    parser.add_argument("--partition-chains", type=int, default=4)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--out", required=True, help="chain file for the testbench")
    parser.add_argument("--every-flop", action="store_true", help="fail unless every flop lies in one chain")
    parser.add_argument("--compare", help="chain file of another netlist, whose lengths are listed beside these")
    parser.add_argument("--one-domain", action="store_true",
                        help="fail when a chain's own flops take their clock from two cells or it ends on a "
                        "synchronizer's first stage")
    arguments = parser.parse_args()

    print("reading Liberty files")
    cells = read_liberty(arguments.lib)
    chains_below = {}
    if arguments.partition:
        print(f"reading {arguments.partition}")
        partition = Netlist(arguments.partition, cells)
        module = re.search(r"module\s+(\w+)", open(arguments.partition).read()).group(1)
        chains_below[module] = chains_of(partition, arguments.partition_chains, {}, arguments.every_flop)
    print(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, cells)
    chains = chains_of(netlist, arguments.chains, chains_below, arguments.every_flop, arguments.one_domain)
    if any(flops == 0 for flops, _inverted, _start in chains):
        raise CheckError("a chain holds no flop")
    if arguments.compare:
        compare_lengths(chains, arguments.compare)
    with open(arguments.out, "w") as file:
        for flops, inverted, _start in chains:
            file.write(f"{(inverted << 24) | flops:08x}\n")
    print(f"scan chains: {len(chains)} chains, {sum(c[0] for c in chains)} flops, written to {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"  error: {error}")
        print("scan chains: FAIL (could not trace)")
        sys.exit(1)
