#!/usr/bin/env python3
# Scan capture proof
import argparse
import concurrent.futures
import fnmatch
import os
import re
import shutil
import subprocess
import sys

from netlist import CheckError, Netlist, read_liberty

BUFFER_FUNCTIONS = {"A": 0, "(A)": 0, "!A": 1, "(!A)": 1}
STEP_LIMIT = 1000


def group_end(text, start):
    """Index just past the brace group that opens at or after start."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError("unbalanced braces in Liberty")


def cell_groups(text, pattern):
    """{cell name: cell group text} for every cell whose name matches the pattern."""
    found = {}
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text, flags=re.M):
        if fnmatch.fnmatchcase(match.group(1), pattern):
            found[match.group(1)] = text[match.start():group_end(text, match.start())]
    return found


def attribute(text, key):
    match = re.search(rf'\b{key}\s*:\s*"([^"]*)"\s*;', text)
    return match.group(1).strip() if match else None


def scan_flop(name, text):
    """Pins, clock edge and held inputs of one mux-D scan flop, as its Liberty group states them."""
    # Drop the test_cell group, whose flop has no scan mux.
    test = re.search(r"\btest_cell\s*\(\s*\)\s*\{", text)
    if test:
        text = text[:test.start()] + text[group_end(text, test.start()):]

    directions = {}
    functions = {}
    for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        body = text[match.start():group_end(text, match.start())]
        direction = re.search(r'\bdirection\s*:\s*"?(\w+)"?\s*;', body)
        directions[match.group(1)] = direction.group(1) if direction else None
        functions[match.group(1)] = attribute(body, "function")
    flops = list(re.finditer(r'\bff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)\s*\{', text))
    if len(flops) != 1:
        raise CheckError(f"{name}: {len(flops)} ff groups, expected one")
    state, inverted_state = flops[0].groups()
    flop = text[flops[0].start():group_end(text, flops[0].start())]

    for pin in ("D", "SCD", "SCE"):
        if directions.get(pin) != "input":
            raise CheckError(f"{name}: no input {pin}, so no mux-D scan flop")
    clocked_on = attribute(flop, "clocked_on")
    clock = re.fullmatch(r"\(?(!?)(\w+)\)?", clocked_on or "")
    if not clock or directions.get(clock.group(2)) != "input":
        raise CheckError(f"{name}: clocked_on '{clocked_on}' is no single clock pin")
    edge = "negedge" if clock.group(1) else "posedge"

    # hold each asynchronous input at the level that keeps its clear or preset off
    held = {"SCE": "1'b1"}
    for key in ("clear", "preset"):
        expression = attribute(flop, key)
        if expression is None:
            continue
        literal = re.fullmatch(r"\(?(!?)(\w+)\)?", expression)
        if not literal or directions.get(literal.group(2)) != "input":
            raise CheckError(f"{name}: {key} '{expression}' is no single pin")
        held[literal.group(2)] = "1'b1" if literal.group(1) else "1'b0"

    free = {"D": "data", "SCD": "scan_data", clock.group(2): "clock"}
    others = [pin for pin, direction in directions.items()
              if direction == "input" and pin not in free and pin not in held]
    if others:
        raise CheckError(f"{name}: inputs {', '.join(others)} that the proof does not know how to hold")

    outputs = {}
    for pin, direction in directions.items():
        if direction != "output":
            continue
        function = functions[pin]
        if function == state:
            outputs[pin] = False
        elif function == inverted_state:
            outputs[pin] = True
        else:
            raise CheckError(f"{name}: output {pin} has function '{function}', not the flop's state")
    if not outputs:
        raise CheckError(f"{name}: no output follows the flop's state")
    return {"edge": edge, "free": free, "held": held, "outputs": outputs}


def harness(name, flop):
    connections = [f".{pin}({signal})" for pin, signal in flop["free"].items()]
    connections += [f".{pin}({value})" for pin, value in flop["held"].items()]
    connections += [f".{pin}(out_{pin})" for pin in flop["outputs"]]
    checks = [f"      assert (out_{pin} == {'!' if inverted else ''}expected);"
              for pin, inverted in flop["outputs"].items()]
    wires = "\n".join(f"  wire out_{pin};" for pin in flop["outputs"])
    return f"""module scan_capture_proof (
  input clock,
  input data,
  input scan_data
);

{wires}

  {name} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  reg expected;
  reg data_at_edge;
  reg primed = 1'b0;

  always @({flop['edge']} clock) begin
    expected <= scan_data;
    data_at_edge <= data;
    primed <= 1'b1;
  end

  always @* begin
    if (primed) begin
{chr(10).join(checks)}
      cover (data_at_edge != expected);
    end
  end

endmodule
"""


def job(liberty_path, depth):
    return f"""[tasks]
prove
cover

[options]
prove: mode prove
cover: mode cover
depth {depth}
multiclock on

[engines]
smtbmc yices

[script]
read_liberty -ignore_miss_func {os.path.abspath(liberty_path)}
read_verilog -formal scan_capture_proof.sv
prep -top scan_capture_proof

[files]
scan_capture_proof.sv
"""


def prove(library, liberty_path, name, flop, out, depth, time_limit):
    folder = os.path.join(out, library, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    with open(os.path.join(folder, "scan_capture_proof.sv"), "w") as file:
        file.write(harness(name, flop))
    with open(os.path.join(folder, "scan_capture.sby"), "w") as file:
        file.write(job(liberty_path, depth))
    results = {}
    for task in ("prove", "cover"):
        try:
            run = subprocess.run(["sby", "-f", "scan_capture.sby", task], cwd=folder, capture_output=True,
                                 text=True, timeout=time_limit)
        except subprocess.TimeoutExpired:
            results[task] = "TIMEOUT"
            continue
        with open(os.path.join(folder, f"{task}.log"), "w") as file:
            file.write(run.stdout + run.stderr)
        status = re.findall(r"DONE \((\w+), rc=", run.stdout)
        results[task] = status[-1] if status else f"ERROR (exit {run.returncode})"
    return results


def check_scan_enable(netlist, pattern, scan_enable):
    """Every scan flop's SCE reaches the scan enable port through buffers and an even number of inverters."""
    failures = []
    flops = [instance for instance in netlist.instances.values() if fnmatch.fnmatchcase(instance.cell, pattern)]
    for instance in flops:
        net = instance.connections.get("SCE", [None])[0]
        inverted = 0
        for _step in range(STEP_LIMIT):
            driver = netlist.driver.get(net)
            if driver is None:
                failures.append(f"{instance.name}: SCE net {net} has no driver")
                break
            name, pin = driver
            if name == "port":
                if pin != scan_enable or inverted:
                    failures.append(f"{instance.name}: SCE comes from port {pin}{', inverted' if inverted else ''}")
                break
            source = netlist.instances[name]
            function = "A" if source.cell == "assign" else netlist.cells[source.cell].functions.get(pin)
            if function not in BUFFER_FUNCTIONS:
                failures.append(f"{instance.name}: SCE comes from {name} ({source.cell}), no buffer or inverter")
                break
            inverted ^= BUFFER_FUNCTIONS[function]
            net = source.connections["A"][0]
        else:
            failures.append(f"{instance.name}: SCE traced past {STEP_LIMIT} cells")
    return flops, failures


def main():
    parser = argparse.ArgumentParser(description="prove that a scan flop with SCE at 1 takes SCD whatever D is")
    parser.add_argument("--lib", action="append", required=True, help="Liberty files; matching cells are proved")
    parser.add_argument("--cells", default="sky130_fd_sc_hd__sdf*", help="cell name pattern, as the SDC names it")
    parser.add_argument("--netlist", help="netlist whose matching flops must have SCE on the scan enable port")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--out", required=True)
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--time-limit", type=int, default=120, help="seconds for each solver run")
    arguments = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("yosys") is None:
        raise CheckError("sby or yosys not found")
    os.makedirs(arguments.out, exist_ok=True)

    # collect the scan flops of each Liberty file
    work = []
    for path in arguments.lib:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read Liberty {path}: {error}")
        library = re.sub(r"\.lib$", "", os.path.basename(path))
        cells = cell_groups(text, arguments.cells)
        print(f"{library}: {len(cells)} cells like {arguments.cells}")
        for name, group in sorted(cells.items()):
            work.append((library, path, name, scan_flop(name, group)))
    if not work:
        raise CheckError(f"no cell like {arguments.cells} in the Liberty files given")

    # prove each cell, both tasks
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        runs = {pool.submit(prove, library, path, name, flop, arguments.out, arguments.depth,
                            arguments.time_limit): (library, name)
                for library, path, name, flop in work}
        for run in concurrent.futures.as_completed(runs):
            library, name = runs[run]
            results = run.result()
            passed = results.get("prove") == "PASS" and results.get("cover") == "PASS"
            print(f"  {library} {name}: proof {results.get('prove')}, cover {results.get('cover')}")
            if not passed:
                failures.append(f"{library} {name}: proof {results.get('prove')}, cover {results.get('cover')}")

    # every such flop in the netlist has SCE on the scan enable
    if arguments.netlist:
        print(f"reading {arguments.netlist}")
        cells = read_liberty(arguments.lib)
        netlist = Netlist(arguments.netlist, cells)
        if arguments.scan_enable not in netlist.ports:
            raise CheckError(f"no port {arguments.scan_enable} in {arguments.netlist}")
        flops, wrong = check_scan_enable(netlist, arguments.cells, arguments.scan_enable)
        print(f"  {len(flops)} flops like {arguments.cells}, {len(flops) - len(wrong)} with SCE on "
              f"{arguments.scan_enable}")
        if not flops:
            wrong.append(f"no flop like {arguments.cells} in {arguments.netlist}")
        failures.extend(wrong)

    if failures:
        for failure in failures[:20]:
            print(f"  fail: {failure}")
        print(f"scan capture: FAIL ({len(failures)})")
        sys.exit(1)
    print(f"scan capture: PASS ({len(work)} cells proved)")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"  error: {error}")
        print("scan capture: FAIL (could not run)")
        sys.exit(1)
