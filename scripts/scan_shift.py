#!/usr/bin/env python3
import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

CHAINS = 9
CORE_CHAINS = 8
MARGIN = 256
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}

failures = []


def fail(message):
    failures.append(message)
    print(f"scan shift: FAIL {message}", flush=True)


def stop(message):
    print(f"scan shift: FAIL {message}")
    sys.exit(1)


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


def read_report(path):
    header = re.compile(r"chain (\d+) clock (\w+) length (\d+) scan_in\[(\d+)\] -> (\S+) \.\.\. (\S+) -> scan_out\[(\d+)\]$")
    member = re.compile(r"(\d+) (\S+)$")
    chains = {}
    flops = collections.defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = header.match(line)
            if match:
                index, clock, length, port_in, first, last, port_out = match.groups()
                if not (index == port_in == port_out):
                    stop(f"{path}:{number}: chain {index} runs from scan_in[{port_in}] to scan_out[{port_out}]")
                chains[int(index)] = {"clock": clock, "length": int(length),
                                      "first": unescape(first), "last": unescape(last)}
                continue
            match = member.match(line)
            if match:
                flops[int(match.group(1))].append(unescape(match.group(2)))
                continue
            stop(f"{path}:{number}: unparsed line: {line}")

    if sorted(chains) != list(range(CHAINS)):
        stop(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for index, chain in chains.items():
        members = flops.get(index, [])
        expected_clock = "clk" if index < CORE_CHAINS else "hclk"
        if chain["clock"] != expected_clock:
            stop(f"chain {index} is on {chain['clock']}, expected {expected_clock}")
        if len(members) != chain["length"] or not members:
            stop(f"chain {index} has length {chain['length']} but {len(members)} flops are listed")
        if members[0] != chain["first"] or members[-1] != chain["last"]:
            stop(f"chain {index}: its first or last flop differs between header and list")
        chain["flops"] = members
    return chains


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    if not re.search(r"^\s*module ptm\s*\(", text, re.M):
        stop(f"{path} holds no module ptm")

    # union of nets joined by assign statements
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s)?)\s*=\s*(\S+(?:\s)?)\s*;", text, re.M):
        left, right = find(unescape(left)), find(unescape(right))
        if left != right:
            alias[left] = right

    instances = {}
    loads = collections.defaultdict(list)
    drivers = {}
    statement = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
    for master, name, body in statement.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        name = unescape(name)
        pins = {}
        for pin, net in connection.findall(body):
            if net:
                net = find(unescape(net))
                pins[pin] = net
                if pin in OUTPUT_PINS:
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
        instances[name] = (master, pins)
    return instances, loads, find


def is_buffer(master):
    return master.startswith(("BUF", "HB")) or master.startswith("INV")


# the path through buffers and inverters from a net to a pin or another net
def follow(instances, loads, start, target):
    queue = collections.deque([(start, 0)])
    seen = {start}
    while queue:
        net, inversions = queue.popleft()
        if isinstance(target, str) and net == target:
            return inversions
        for name, pin in loads.get(net, []):
            if (name, pin) == target:
                return inversions
            master, pins = instances[name]
            if is_buffer(master) and pin == "A" and "Y" in pins and pins["Y"] not in seen:
                seen.add(pins["Y"])
                queue.append((pins["Y"], inversions + (1 if master.startswith("INV") else 0)))
    return None


# each flop inverts, and so does each inverter between flops
def trace(chains, instances, loads, find):
    parity = {}
    for index, chain in chains.items():
        inverters = 0
        broken = None
        net = find(f"scan_in[{index}]")
        for position, flop in enumerate(chain["flops"]):
            if flop not in instances:
                broken = f"flop {flop} is not in the netlist"
                break
            master, pins = instances[flop]
            if not master.startswith("SDFH") or "QN" not in pins:
                broken = f"{flop} is a {master}, not an SDFH scan flop"
                break
            found = follow(instances, loads, net, (flop, "SI"))
            if found is None:
                source = "scan_in" if position == 0 else chain["flops"][position - 1]
                broken = f"flop {position} ({flop}) is not reached from {source}"
                break
            inverters += found
            net = pins["QN"]
        else:
            found = follow(instances, loads, net, find(f"scan_out[{index}]"))
            if found is None:
                broken = f"scan_out[{index}] is not reached from the last flop"
            else:
                inverters += found
        if broken:
            fail(f"chain {index} structure: {broken}")
            inverters = 0
        chain["inverters"] = inverters
        parity[index] = (chain["length"] + inverters) % 2
    return parity


def simulate(netlist, directory, cycles, seconds):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(f"{tool} is not on PATH")
    cells = os.path.join(directory, "cells")
    if subprocess.run(["scripts/fourstate_cells.sh", cells]).returncode != 0:
        stop("the cell models could not be copied")
    models = sorted(os.path.join(cells, name) for name in os.listdir(cells) if name.endswith(".v"))
    binary = os.path.join(directory, "scan_shift.vvp")
    with open(os.path.join(directory, "compile.log"), "w") as log:
        compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary,
                                   "tests/scan_shift_tb.sv", netlist] + models,
                                  stdout=log, stderr=subprocess.STDOUT)
    if compiled.returncode != 0:
        stop(f"compilation failed, see {directory}/compile.log")

    start = time.time()
    run_log = os.path.join(directory, "run.log")
    try:
        with open(run_log, "w") as log:
            ran = subprocess.run(["vvp", "-n", binary, f"+cycles={cycles}"], stdout=log,
                                 stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        stop(f"vvp timed out after {seconds} s")
    if ran.returncode != 0:
        stop(f"vvp ended with status {ran.returncode}, see {run_log}")

    inputs, outputs = [], []
    done = False
    line_format = re.compile(r"shift (\d+) ([01]{9}) ([01xz]{9})$")
    with open(run_log) as file:
        for line in file:
            line = line.rstrip("\n")
            # the SRAMs see unknown addresses while shifting, which the shift doesn't read
            if line.startswith("warning: ce_in=1") or line.startswith("tests/scan_shift_tb.sv") or not line:
                continue
            if line == "scan shift: done":
                done = True
                continue
            match = line_format.match(line)
            if not match or int(match.group(1)) != len(inputs):
                stop(f"{run_log}: unparsed line: {line}")
            inputs.append(match.group(2)[::-1])
            outputs.append(match.group(3)[::-1])
    if not done or len(inputs) != cycles:
        stop(f"{run_log}: the run stopped after {len(inputs)} of {cycles} cycles")
    return inputs, outputs, time.time() - start


# the bit driven in cycle c is taken at edge c + 1 and shows at scan_out after L edges
def judge(chains, parity, inputs, outputs):
    for index, chain in chains.items():
        length = chain["length"]
        bits_in = [int(word[index]) for word in inputs]
        bits_out = [word[index] for word in outputs]
        compared = 0
        first_bad = None
        for cycle in range(length - 1, len(bits_out)):
            expected = str(bits_in[cycle - length + 1] ^ parity[index])
            compared += 1
            if bits_out[cycle] != expected and first_bad is None:
                first_bad = cycle
        known = next((cycle for cycle, bit in enumerate(bits_out) if bit in "01"), None)
        known = "no known output" if known is None else f"first known output after {known + 1} edges"
        inverted = "inverted" if parity[index] else "not inverted"
        summary = (f"chain {index} on {chain['clock']}: {length} flops, {chain['inverters']} inverters, "
                   f"expected {inverted} after {length} edges")
        if first_bad is not None or compared < MARGIN:
            seen = measured_latency(bits_in, bits_out)
            fail(f"{summary}, first mismatch in cycle {first_bad} of {len(bits_out)}, "
                 f"{known}, {seen}")
        else:
            print(f"scan shift: {summary}, {compared} bits out as expected, {known}")


def measured_latency(bits_in, bits_out):
    tail = len(bits_out) - MARGIN // 2
    for latency in range(1, tail + 1):
        for polarity in (0, 1):
            if all(bits_out[cycle] == str(bits_in[cycle - latency + 1] ^ polarity)
                   for cycle in range(tail, len(bits_out))):
                return f"the pattern comes out after {latency} edges{' inverted' if polarity else ''}"
    return "the pattern does not come out at any latency"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--seconds", type=int, default=1800)
    args = parser.parse_args()

    for path in (args.netlist, args.report, "tests/scan_shift_tb.sv"):
        if not os.path.isfile(path):
            stop(f"missing {path}")
    os.makedirs(args.dir, exist_ok=True)

    chains = read_report(args.report)
    instances, loads, find = read_netlist(args.netlist)
    parity = trace(chains, instances, loads, find)
    cycles = max(chain["length"] for chain in chains.values()) + MARGIN
    inputs, outputs, seconds = simulate(args.netlist, args.dir, cycles, args.seconds)
    print(f"scan shift: {cycles} shift cycles at 100 MHz simulated in {seconds:.0f} s")
    judge(chains, parity, inputs, outputs)

    if failures:
        print(f"scan shift: FAIL, {len(failures)} failures")
        sys.exit(1)
    flops = sum(chain["length"] for chain in chains.values())
    print(f"scan shift: PASS, {CHAINS} chains, {flops} flops")


if __name__ == "__main__":
    main()
