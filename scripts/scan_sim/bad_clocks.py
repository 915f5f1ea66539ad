#!/usr/bin/env python3
import re
import sys

# Each line of the case names two nets whose names trade places throughout the netlist.
# Renaming inside the module changes nothing, so only the ports end up swapped.
case_path, netlist_path, output_path = sys.argv[1:4]
swaps = []
with open(case_path) as case:
    for line in case:
        fields = line.split()
        if fields and fields[0] == 'swap':
            swaps.append((fields[1], fields[2]))
if not swaps:
    sys.exit(f'{case_path}: no swap')

with open(netlist_path) as netlist:
    text = netlist.read()
for first, second in swaps:
    name = re.compile(rf'(?<![\w$\\/.\[])({re.escape(first)}|{re.escape(second)})(?![\w$])')
    text, count = name.subn(lambda match: second if match.group(1) == first else first, text)
    if count == 0:
        sys.exit(f'{netlist_path}: no net {first} or {second}')

with open(output_path, 'w') as output:
    output.write(text)
