#!/usr/bin/env python3
import re
import sys

# scan_shift_damage.py NETLIST REPORT CHAIN OUTPUT
# Swaps the SI connections of flops 100 and 200 of one chain, which cuts flops 100 to 199 out
# of the chain into a loop of their own.
netlist, report, chain, output = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4]

flops = []
with open(report) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 2 and fields[0] == chain:
            flops.append(fields[1].replace("\\[", "[").replace("\\]", "]"))
if len(flops) < 201:
    sys.exit(f"damage: chain {chain} has {len(flops)} flops, 201 needed")

with open(netlist) as file:
    text = file.read()

nets = []
spans = []
for name in (flops[100], flops[200]):
    pattern = re.compile(r"(\\" + re.escape(name) + r" |\b" + re.escape(name) + r"\b)\s*\((.*?)\);", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit(f"damage: {name} is not in {netlist}")
    pin = re.search(r"\.SI\((\\\S+ |[^()\s]+)\)", match.group(2))
    if not pin:
        sys.exit(f"damage: {name} has no SI connection")
    nets.append(pin.group(1))
    spans.append((match.start(2) + pin.start(1), match.start(2) + pin.end(1)))

(first_start, first_end), (second_start, second_end) = sorted(spans)
first_net, second_net = (nets if spans[0] < spans[1] else nets[::-1])
text = text[:first_start] + second_net + text[first_end:second_start] + first_net + text[second_end:]
with open(output, "w") as file:
    file.write(text)
print(f"damage: SI of {flops[100]} and {flops[200]} in chain {chain} swapped ({nets[0].strip()}, {nets[1].strip()})")
