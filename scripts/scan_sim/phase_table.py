#!/usr/bin/env python3
import argparse
import re
import sys

CHAIN_LINE = re.compile(r'^SCAN SIM chain (\d+) (\S+) phase (\d+) flops (\d+) edges (\d+) '
                        r'earliest (\S+) latest (\S+) errors (\d+) (\d+) (\d+)$')
GROUP_NAMES = {'srg_slice': 'srg_slice alone', 'top': 'top'}

parser = argparse.ArgumentParser()
parser.add_argument('--step', type=float, required=True)
parser.add_argument('--tolerance', type=float, required=True)
parser.add_argument('--output', required=True)
parser.add_argument('logs', nargs='+', help='NETLIST=LOG, one for each part of each run')
arguments = parser.parse_args()

# CHAIN LINES OF EVERY PART
groups = {}
problems = []
for item in arguments.logs:
    netlist, path = item.split('=', 1)
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError:
        problems.append(f'{path} is missing')
        continue
    chain_lines = [CHAIN_LINE.match(line) for line in lines if line.startswith('SCAN SIM chain ')]
    if not chain_lines or not all(chain_lines):
        problems.append(f'{path} has no complete chain results')
        continue
    for match in chain_lines:
        port, group, phase, flops, edges, earliest, latest, state, unload, edge = match.groups()
        entry = groups.setdefault((netlist, group), {'phase': int(phase), 'chains': {}, 'edges': 0,
                                                     'earliest': [], 'latest': [], 'load': 0, 'edge': 0,
                                                     'parts': 0})
        entry['chains'][int(port)] = int(flops)
        entry['edges'] += int(edges)
        if int(edges):
            entry['earliest'].append(float(earliest))
            entry['latest'].append(float(latest))
        entry['load'] += int(state) + int(unload)
        entry['edge'] += int(edge)
        if entry['phase'] != int(phase):
            problems.append(f'{netlist} {group}: chains on more than one phase')
    for key in {(netlist, match.group(2)) for match in chain_lines}:
        groups[key]['parts'] += 1

# TABLE
def group_order(key):
    netlist, group = key
    return (netlist != 'srg_slice', group == 'top', group)


def group_name(group):
    return GROUP_NAMES.get(group, re.sub(r'^slice(\d+)$', r'slice \1', group))


header = ['Netlist', 'Logic', 'Chains', 'Flops', 'Earliest (ns)', 'Latest (ns)', 'Expected (ns)', 'Phase',
          'Load and unload', 'Parts']
rows = []
failed = bool(problems)
for key in sorted(groups, key=group_order):
    netlist, group = key
    entry = groups[key]
    expected = arguments.step * entry['phase']
    if entry['earliest']:
        earliest = min(entry['earliest'])
        latest = max(entry['latest'])
        phase_ok = (entry['edge'] == 0 and earliest >= expected - arguments.tolerance
                    and latest <= expected + arguments.tolerance)
        times = [f'{earliest:.3f}', f'{latest:.3f}']
    else:
        phase_ok = False
        times = ['none', 'none']
    load_ok = entry['load'] == 0
    failed |= not (phase_ok and load_ok)
    rows.append([netlist, group_name(group), str(len(entry['chains'])), f'{sum(entry["chains"].values()):,}',
                 *times, f'{expected:.3f}',
                 'pass' if phase_ok else f'FAIL ({entry["edge"]:,} edges)',
                 'pass' if load_ok else f'FAIL ({entry["load"]:,} bits)', str(entry['parts'])])

widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
rule = '  '.join('=' * width for width in widths)
table = [rule, '  '.join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
table += ['  '.join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
table.append(rule)
with open(arguments.output, 'w') as output:
    output.write('\n'.join(table) + '\n')
print('\n'.join(table))

# VERDICT
for problem in problems:
    print(f'scan-sim phases: {problem}')
if not groups:
    print('scan-sim phases: FAIL, no chain results')
    sys.exit(1)
print(f'scan-sim phases: {"FAIL" if failed else "PASS"} (within {arguments.tolerance:.3f} ns of k x {arguments.step:.3f} ns)')
sys.exit(1 if failed else 0)
