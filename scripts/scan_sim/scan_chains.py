#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r'^SDFH')
CLOCK_BUFFER = re.compile(r'^(BUF|HB|CKINV|INV)')
CLOCK_GATE = re.compile(r'^ICG')
SIMPLE_NAME = re.compile(r'^[A-Za-z_][A-Za-z0-9_$]*$')
INSTANCE = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);', re.M | re.S)
PIN = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\(\s*(\\\S+|[^(){}\s,]*)\s*\)')


# NETLIST
def read_netlist(path):
    cells = {}
    drivers = {}
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(');') + 2:]
    for match in INSTANCE.finditer(body):
        master, name, connections = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        name = name[1:] if name.startswith('\\') else name
        pins = {pin: net.lstrip('\\') for pin, net in PIN.findall(connections)}
        cells[name] = (master, pins)
        if CLOCK_BUFFER.match(master) and 'Y' in pins:
            drivers[pins['Y']] = name
        elif CLOCK_GATE.match(master) and 'GCLK' in pins:
            drivers[pins['GCLK']] = name
    return cells, drivers


def clock_path(cells, drivers, flop):
    """Clock gates between the flop and its clock root, and the number of inversions."""
    gates = []
    inversions = 0
    net = cells[flop][1].get('CLK')
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        master, pins = cells[drivers[net]]
        if CLOCK_GATE.match(master):
            gates.append(drivers[net])
            net = pins.get('CLK')
        else:
            if master.startswith(('INV', 'CKINV')):
                inversions += 1
            net = pins.get('A')
    return gates, inversions


# CHAIN LIST
def read_chains(path):
    chains = []
    with open(path) as chain_file:
        for line in chain_file:
            if line.startswith('chain '):
                fields = line.split()
                chains.append({'port': int(fields[1]), 'flops': [], 'stated': int(fields[fields.index('flops') + 1])})
            elif line.strip():
                chains[-1]['flops'].append(line.strip().replace('\\', ''))
    return chains


def reference(scope, name):
    if SIMPLE_NAME.match(name):
        return f'{scope}.{name}'
    return f'{scope}.\\{name} '


# CHECKS AGAINST THE NETLIST
def check_level(chains, cells, label):
    problems = []
    on_chain = set()
    for chain in chains:
        if chain['stated'] != len(chain['flops']):
            problems.append(f'{label} chain {chain["port"]}: header says {chain["stated"]} flops, lists {len(chain["flops"])}')
        for flop in chain['flops']:
            if flop not in cells:
                problems.append(f'{label} chain {chain["port"]}: {flop} is not in the netlist')
            elif not SCAN_FLOP.match(cells[flop][0]):
                problems.append(f'{label} chain {chain["port"]}: {flop} is a {cells[flop][0]}, not a scan flop')
            if flop in on_chain:
                problems.append(f'{label} chain {chain["port"]}: {flop} is listed twice')
            on_chain.add(flop)
    missing = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master) and name not in on_chain]
    if missing:
        problems.append(f'{label}: {len(missing)} scan flops are on no chain, such as {missing[0]}')
    return problems


# BENCH INCLUDES
def write_includes(folder, level, chains, scan_ports):
    longest = max(len(chain['flops']) for chain in chains)
    lines = []
    add = lines.append
    if level == 'srg_slice':
        add('`define SCAN_SIM_SLICE')
    add(f'localparam int SCAN_PORTS = {scan_ports};')
    add(f'localparam int CHAINS = {len(chains)};')
    add(f'localparam int LONGEST = {longest};')
    add(f'localparam int FLOPS = {sum(len(chain["flops"]) for chain in chains)};')
    add('int chain_port [CHAINS] = \'{' + ', '.join(str(chain['port']) for chain in chains) + '};')
    add('int chain_length [CHAINS] = \'{' + ', '.join(str(len(chain['flops'])) for chain in chains) + '};')
    add('int chain_phase [CHAINS] = \'{' + ', '.join(str(chain['phase']) for chain in chains) + '};')
    add('string chain_group [CHAINS] = \'{' + ', '.join(f'"{chain["group"]}"' for chain in chains) + '};')
    # Inversions between scan_in and each flop, and between each flop and scan_out. Every
    # link from a flop's QN to the next SI inverts, and so does the last QN; the link
    # from a scan stage of the top into a slice does not.
    load_rows = []
    unload_rows = []
    for chain in chains:
        count = len(chain['flops'])
        plain = chain.get('plain_links', set())
        before = [0] * count
        for i in range(1, count):
            before[i] = before[i - 1] + (0 if i - 1 in plain else 1)
        after = [0] * count
        after[count - 1] = 1
        for i in range(count - 2, -1, -1):
            after[i] = after[i + 1] + (0 if i in plain else 1)
        padding = [0] * (longest - count)
        load_rows.append('\'{' + ', '.join(str(v % 2) for v in before + padding) + '}')
        unload_rows.append('\'{' + ', '.join(str(v % 2) for v in after + padding) + '}')
    add('bit chain_load_parity [CHAINS][LONGEST] = \'{' + ', '.join(load_rows) + '};')
    add('bit chain_unload_parity [CHAINS][LONGEST] = \'{' + ', '.join(unload_rows) + '};')
    gated = ', '.join('\'{%d, %d}' % (bool(chain['gates'][0]), bool(chain['gates'][-1])) for chain in chains)
    add(f'bit edge_gated [CHAINS][2] = \'{{{gated}}};')
    with open(f'{folder}/scan_sim_sizes.svh', 'w') as include:
        include.write('\n'.join(lines) + '\n')

    lines = []
    add = lines.append
    add('task automatic force_state();')
    for c, chain in enumerate(chains):
        for i, flop in enumerate(chain['flops']):
            add(f'  force {reference(chain["scopes"][i], flop)}.QN = ~state[{c}][{i}];')
    add('endtask')
    add('')

    add('task automatic release_state();')
    for c, chain in enumerate(chains):
        for i, flop in enumerate(chain['flops']):
            add(f'  release {reference(chain["scopes"][i], flop)}.QN;')
    add('endtask')
    add('')

    # A flop behind a clock gate captures only when the gate is open.
    add('task automatic sample_capture(int pattern);')
    for c, chain in enumerate(chains):
        for i, flop in enumerate(chain['flops']):
            gates = chain['gates'][i]
            enable = ' & '.join(f'({reference(chain["scopes"][i], gate)}.ENA | {reference(chain["scopes"][i], gate)}.SE)'
                                for gate in gates) or "1'b1"
            add(f'  capture_data[pattern][{c}][{i}] = {reference(chain["scopes"][i], flop)}.D;')
            add(f'  capture_enable[pattern][{c}][{i}] = {enable};')
    add('endtask')
    add('')

    add('task automatic check_state(string step);')
    for c, chain in enumerate(chains):
        for i, flop in enumerate(chain['flops']):
            add(f'  if ({reference(chain["scopes"][i], flop)}.QN !== ~state[{c}][{i}]) '
                f'report_state(step, {c}, {i}, "{chain["scopes"][i]}.{flop}");')
    add('endtask')
    add('')

    for c, chain in enumerate(chains):
        for i, flop in enumerate(chain['flops']):
            add(f'always @(posedge {reference(chain["scopes"][i], flop)}.CLK) note_flop_edge({c});')
    add('')

    for c, chain in enumerate(chains):
        first = chain['flops'][0]
        last = chain['flops'][-1]
        add(f'always @(posedge {reference(chain["scopes"][0], first)}.CLK) note_edge({c}, 0);')
        add(f'always @(posedge {reference(chain["scopes"][-1], last)}.CLK) note_edge({c}, 1);')

    with open(f'{folder}/scan_sim_hooks.svh', 'w') as include:
        include.write('\n'.join(lines) + '\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--level', required=True, choices=['srg_slice', 'srg'])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--chains', required=True)
    parser.add_argument('--slice-netlist')
    parser.add_argument('--slice-chains')
    parser.add_argument('--output-dir', required=True)
    arguments = parser.parse_args()

    cells, drivers = read_netlist(arguments.netlist)
    own = read_chains(arguments.chains)
    problems = check_level(own, cells, arguments.level)
    for chain in own:
        chain['scopes'] = ['dut'] * len(chain['flops'])
        chain['phase'] = 0
        chain['group'] = arguments.level if arguments.level == 'srg_slice' else 'top'
        chain['gates'] = []
        for flop in chain['flops']:
            gates, inversions = clock_path(cells, drivers, flop) if flop in cells else ([], 0)
            if inversions % 2:
                problems.append(f'{arguments.level} chain {chain["port"]}: {flop} is clocked on the falling edge')
            chain['gates'].append(gates)

    # Slice k shifts on test_clk<k> and owns scan ports 8k to 8k+7.
    chains = []
    if arguments.level == 'srg':
        slice_cells, slice_drivers = read_netlist(arguments.slice_netlist)
        slice_chains = read_chains(arguments.slice_chains)
        problems += check_level(slice_chains, slice_cells, 'srg_slice')
        ports_per_slice = len(slice_chains)
        # Each slice chain starts in the top's scan stage register on the slice's clock.
        for index in range(4):
            for chain in slice_chains:
                stage_pattern = re.compile(rf'^u_slice{index}_scan_stage\.scan_stage\[{chain["port"]}\]')
                stages = [name for name in cells if stage_pattern.match(name)]
                if len(stages) != 1:
                    problems.append(f'slice {index} chain {chain["port"]}: {len(stages)} scan stage registers at the top')
                    continue
                chains.append({
                    'port': ports_per_slice * index + chain['port'],
                    'flops': stages + chain['flops'],
                    'scopes': ['dut'] + [f'dut.u_slice{index}'] * len(chain['flops']),
                    'plain_links': {0},
                    'phase': index,
                    'group': f'slice{index}',
                    'gates': [clock_path(cells, drivers, stages[0])[0]] +
                             [clock_path(slice_cells, slice_drivers, flop)[0] if flop in slice_cells else []
                              for flop in chain['flops']],
                })
        scan_ports = 4 * ports_per_slice + len(own)
    else:
        scan_ports = len(own)
    chains += own

    for problem in problems[:20]:
        print(f'SCAN SIM chain list: {problem}')
    if problems:
        print(f'SCAN SIM FAIL: {len(problems)} problems in the chain list')
        return 1

    write_includes(arguments.output_dir, arguments.level, chains, scan_ports)
    gated = sum(1 for chain in chains for gates in chain['gates'] if gates)
    print(f'SCAN SIM {arguments.level}: {len(chains)} chains, {sum(len(c["flops"]) for c in chains)} flops, '
          f'longest {max(len(c["flops"]) for c in chains)}, {gated} behind clock gates')
    return 0


if __name__ == '__main__':
    sys.exit(main())
