#!/usr/bin/env python3
import sys

# Each line of the case names a chain and two positions whose flops trade places in the list.
case_path, chains_path, output_path = sys.argv[1:4]
swaps = []
with open(case_path) as case:
    for line in case:
        fields = line.split()
        if fields and fields[0] == 'chain':
            swaps.append((fields[1], int(fields[3]), int(fields[4])))

chains = {}
order = []
with open(chains_path) as chain_file:
    for line in chain_file:
        if line.startswith('chain '):
            current = line.split()[1]
            chains[current] = [line]
            order.append(current)
        elif line.strip():
            chains[current].append(line)

for chain, first, second in swaps:
    flops = chains[chain]
    flops[first + 1], flops[second + 1] = flops[second + 1], flops[first + 1]

with open(output_path, 'w') as output:
    for chain in order:
        output.writelines(chains[chain])
