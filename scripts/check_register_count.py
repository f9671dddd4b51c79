#!/usr/bin/env python3
# Sample-path register count
import argparse
import re
import sys

from netlist import CheckError, Netlist, read_liberty, register_name, report

TRACE_LIMIT = 40

# The filter and decimator are not counted. The count into a partition stops at the
# demodulator's output register, which the first CIC integrator reads (the CIC input
# register, so d_n enters the filter in cycle n + 5). The count out of it starts behind
# the vector, gain and cross term registers of the frame MAC, which the rotator reads. All
# are the last registers that hold one value per sample or per frame outside the filter's
# loops. The frame MAC holds the vector and gain as the sums that the rotator multiplies
# (vector_sum, gain_sum) and forms the rotator's product k2 on its own multiplier
# (cross_q), each written with the vector.
FILTER_INPUT = r"^u_demod\.demod_[iq]\["
ROTATOR_INPUT = r"^u_frame_mac\.(vector_(sum|q)|gain_(i|sum)|cross_q)\["

# Stages in the specification's order, with the registers that form them
TOP_WEST = [("input register at the west pins", r"^adc_data_q$"),
            ("distribution register", r"^smp_data$")]
PARTITION_IN = [("partition input register", r"^sample$"),
                ("demodulator multiply", r"^u_demod\.sample_used$"),
                ("demodulator multiply", r"^u_demod\.demod_[iq]$")]
PARTITION_OUT = [("gain rotation", r"^u_rotator\.scaled_[iq]$"),
                 ("gain rotation", r"^u_rotator\.rotated_[iq]$"),
                 ("remodulator multiply and I/Q sum", r"^u_remod\.scaled$"),
                 ("remodulator multiply and I/Q sum", r"^u_remod\.contribution$"),
                 ("partition output register", r"^contrib_data$")]
TOP_EAST = [("summer landing register", r"^u_summer\.landed_data$"),
            ("summer output register at the east pins", r"^u_summer\.dac_data$")]
EXPECTED_TOTAL = 12


def trace(netlist, start_nets, boundary, sources=frozenset(), options=None):
    """Follow data forward from start_nets through logic and flop D pins, counting flops.

    Returns the register counts seen at each endpoint (output port bit, macro pin or
    boundary flop), the flops met at each count and the side registers met. A flop's path
    back to its own D pin (an enable) and paths back into the source flops are holds, not
    stages. The trace stops at a side register."""
    held_pins = options.held_pins if options else set()
    side_patterns = options.side_registers if options else []
    endpoints = {}
    levels = {}
    sides = set()
    frontier = [(net, 0, None) for net in start_nets]
    seen = set(frontier)
    while frontier:
        net, depth, last = frontier.pop()
        for name, pin in netlist.loads.get(net, []):
            if name == "port":
                endpoints.setdefault(pin, set()).add(depth)
                continue
            instance = netlist.instances[name]
            kind = netlist.kind(instance)
            if kind == "macro":
                endpoints.setdefault(f"{name}/{pin}", set()).add(depth)
                continue
            if kind == "clock_gate":
                continue
            count = depth
            origin = last
            if kind == "flop":
                if pin not in netlist.cells[instance.cell].data_pins or pin in held_pins or name == last \
                        or name in sources:
                    continue
                if any(re.search(pattern, register_name(name)) for pattern in side_patterns):
                    sides.add(name)
                    continue
                count = depth + 1
                origin = name
                levels.setdefault(count, set()).add(name)
                if name in boundary:
                    endpoints.setdefault(name, set()).add(count)
                    continue
                if count > TRACE_LIMIT:
                    raise CheckError(f"more than {TRACE_LIMIT} registers on a path through {name}: a loop")
            for output_pin, bits in instance.connections.items():
                if netlist.pin_direction(instance, output_pin) != "output":
                    continue
                for bit in bits:
                    if (bit, count, origin) not in seen:
                        seen.add((bit, count, origin))
                        frontier.append((bit, count, origin))
    return endpoints, levels, sides


def judge(label, netlist, start_nets, boundary, wanted_endpoints, stages, failures, sources=frozenset(),
          options=None):
    """Check one stretch: every wanted endpoint reached by exactly len(stages) registers, in order."""
    endpoints, levels, sides = trace(netlist, start_nets, boundary, sources, options)
    print(f"  {label}: {len(start_nets)} start bits, {len(wanted_endpoints)} end bits")
    if sides:
        check_sides(label, netlist, sides, wanted_endpoints, failures, options)
    counts = set()
    missing = [end for end in wanted_endpoints if end not in endpoints]
    if missing:
        failures.append(f"{label}: {len(missing)} end bits not reached, such as {missing[:3]}")
    for end in wanted_endpoints:
        counts |= endpoints.get(end, set())
    if counts != {len(stages)}:
        failures.append(f"{label}: register counts {sorted(counts)} at the end bits, expected {len(stages)}")
    for level, (stage, pattern) in enumerate(stages, start=1):
        registers = sorted({register_name(name) for name in levels.get(level, set())})
        strays = [register for register in registers if not re.search(pattern, register)]
        print(f"    register {level}: {', '.join(registers) or 'none'} ({stage})")
        if not registers or strays:
            failures.append(f"{label}: register {level} is {registers}, expected {pattern} ({stage})")
    return max(counts) if counts else 0


def check_sides(label, netlist, sides, wanted_endpoints, failures, options):
    """Side registers take the path's value without lying on it: none may reach an end bit."""
    outputs = flop_outputs(netlist, [netlist.instances[name] for name in sorted(sides)])
    endpoints, _levels, _sides = trace(netlist, outputs, set(), sides, options)
    reached = sorted(end for end in wanted_endpoints if end in endpoints)
    registers = sorted({register_name(name) for name in sides})
    print(f"    side registers: {', '.join(registers)} ({len(sides)} flops), reaching {len(endpoints)} "
          f"end points, {len(reached)} of them end bits of this stretch")
    if reached:
        failures.append(f"{label}: side registers {registers} reach end bits such as {reached[:3]}")


def bits_of(netlist, pattern):
    return sorted(bit for bit in netlist.driver if re.search(pattern, bit) and netlist.driver[bit][0] == "port")


def flop_outputs(netlist, instances):
    outputs = []
    for instance in instances:
        outputs.extend(instance.connections["Q"])
    return outputs


def main():
    parser = argparse.ArgumentParser(description="count the registers on the sample path")
    parser.add_argument("--top", required=True, help="synthesized top netlist")
    parser.add_argument("--partition", required=True, help="synthesized partition netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--held-pin", action="append", default=[], dest="held_pins",
                        help="flop pin that carries no data in func, such as SCD and SCE of a scan flop, repeated")
    parser.add_argument("--side-register", action="append", default=[], dest="side_registers",
                        help="pattern of a register that takes the path's value without lying on it, repeated")
    arguments = parser.parse_args()
    options = argparse.Namespace(held_pins=set(arguments.held_pins), side_registers=arguments.side_registers)

    failures = []
    print("reading Liberty files")
    cells = read_liberty(arguments.lib)

    # partition
    print(f"reading {arguments.partition}")
    partition = Netlist(arguments.partition, cells)
    filter_input = {i.name for i in partition.find(FILTER_INPUT, "flop")}
    rotator_input = partition.find(ROTATOR_INPUT, "flop")
    if not filter_input or not rotator_input:
        raise CheckError("filter boundary registers not found in the partition netlist")
    print(f"  filter boundary: {len(filter_input)} CIC input flops, {len(rotator_input)} rotator input flops")
    partition_in = judge("smp_data to the CIC input register", partition, bits_of(partition, r"^smp_data\["),
                         filter_input, sorted(filter_input), PARTITION_IN, failures, options=options)
    contrib_bits = [bit for bit in partition.loads if re.match(r"^contrib_data\[\d+\]$", bit)
                    and ("port", bit) in partition.loads[bit]]
    partition_out = judge("rotator input register to contrib_data", partition,
                          flop_outputs(partition, rotator_input), set(), contrib_bits, PARTITION_OUT, failures,
                          {i.name for i in rotator_input}, options)

    # top
    print(f"reading {arguments.top}")
    top = Netlist(arguments.top, cells)
    partitions = sorted(i.name for i in top.instances.values() if i.cell == "blff_harmonic")
    if len(partitions) != 4:
        raise CheckError(f"{len(partitions)} partitions in the top netlist, expected 4")
    west = []
    for name in partitions:
        ends = [f"{name}/smp_data[{index}]" for index in range(14)]
        west.append(judge(f"adc_data to {name} smp_data", top, bits_of(top, r"^adc_data\["), set(), ends,
                          TOP_WEST, failures, options=options))
    east = []
    dac_bits = [bit for bit in top.loads if re.match(r"^dac_data\[\d+\]$", bit)]
    for name in partitions:
        start = top.instances[name].connections["contrib_data"]
        east.append(judge(f"{name} contrib_data to dac_data", top, start, set(), dac_bits, TOP_EAST, failures,
                          options=options))

    # phase distribution
    phase = top.find(r"^u_accum\.phase\[", "flop")
    if not phase:
        raise CheckError("accumulator phase register u_accum.phase not found")
    phase_counts = []
    endpoints, _levels, _sides = trace(top, flop_outputs(top, phase), set(), {i.name for i in phase}, options)
    for name in partitions:
        counts = set()
        for index in range(32):
            counts |= endpoints.get(f"{name}/nco_phase[{index}]", set())
        print(f"  u_accum.phase to {name} nco_phase: {sorted(counts)} registers")
        phase_counts.append(counts)
    if any(len(counts) != 1 for counts in phase_counts) or len({min(c) for c in phase_counts if c}) != 1:
        failures.append(f"phase register counts differ: {[sorted(c) for c in phase_counts]}")

    # total
    total = west[0] + partition_in + partition_out + east[0]
    print(f"  total: {west[0]} (top, west) + {partition_in} (partition, to the filter) + "
          f"{partition_out} (partition, from the filter) + {east[0]} (top, east) = {total}, "
          f"specification {EXPECTED_TOTAL}")
    stages = []
    for stage, _pattern in TOP_WEST + PARTITION_IN + PARTITION_OUT + TOP_EAST:
        if stages and stages[-1][0] == stage:
            stages[-1][1] += 1
        else:
            stages.append([stage, 1])
    print("  by stage: " + ", ".join(f"{stage} {count}" for stage, count in stages))
    if total != EXPECTED_TOTAL or len(set(west)) != 1 or len(set(east)) != 1:
        failures.append(f"total {total} registers (west {west}, east {east}), expected {EXPECTED_TOTAL}")
    report(failures, "register count")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"  error: {error}")
        print("register count: FAIL (could not run)")
        sys.exit(1)
