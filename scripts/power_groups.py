#!/usr/bin/env python3
# Power by group from a sign-off power run

import argparse
import collections
import csv
import re
import sys

REGISTER = re.compile(r'^(SDF|DFF)')
CLOCK_GATE = re.compile(r'^ICG')
TREE_CELL = re.compile(r'^(BUF|INV|HB)')
PHYSICAL = re.compile(r'^(FILLER|DECAP|TAPCELL)')
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$', re.S)
PIN = re.compile(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', re.S)


def fail(message):
    print(f'power-groups: {message}', file=sys.stderr)
    sys.exit(1)


def clean(name):
    return name[1:] if name.startswith('\\') else name


# Read the instances' power
def read_instances(path):
    rows = {}
    with open(path) as handle:
        reader = csv.DictReader(handle, delimiter='\t')
        wanted = {'instance', 'cell', 'internal_w', 'switching_w', 'leakage_w', 'total_w'}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            fail(f'{path} lacks the columns {sorted(wanted)}')
        for line, row in enumerate(reader, start=2):
            try:
                rows[row['instance']] = (row['cell'], float(row['internal_w']), float(row['switching_w']),
                                         float(row['leakage_w']), float(row['total_w']))
            except (TypeError, ValueError):
                fail(f'{path}:{line}: unreadable row')
    if not rows:
        fail(f'{path} holds no instance')
    return rows


# Read the toggle rate and high share of each pin
def read_activity(path):
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            if not line.strip():
                continue
            if line.startswith('foreach {objects setter}'):
                break
            match = ACTIVITY.match(line.rstrip('\n'))
            if not match:
                fail(f'{path}:{number}: unparsed line')
            activity[match.group(1).replace('\\', '')] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f'{path} holds no pin')
    return activity


# Read the cells and their pin nets from the netlist
def read_netlist(path):
    text = open(path).read()
    start = text.find(');')
    end = text.rfind('endmodule')
    if start < 0 or end < 0:
        fail(f'{path} holds no module')
    cells = {}
    for statement in text[start + 2:end].split(';'):
        statement = statement.strip()
        if not statement or statement.split()[0] in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        match = INSTANCE.match(statement)
        if not match:
            fail(f'{path}: unparsed statement {statement[:80]!r}')
        pins = {}
        for pin, net in PIN.findall(match.group(3)):
            pins[pin] = [clean(n.strip()) for n in net.strip('{}').split(',') if n.strip()]
        cells[clean(match.group(2))] = (match.group(1), pins)
    return cells


def output_pin(master, pin):
    return pin in ('Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'rd_out')


def unit_of(name):
    if name.startswith('spare_'):
        return 'spare cells'
    parts = name.split('.')
    if parts[0] in ('u_front_end', 'u_back_end') and len(parts) > 2:
        return '.'.join(parts[:2])
    if parts[0].startswith('u_') and len(parts) > 1:
        return parts[0]
    return None


def group_of(name):
    key = re.sub(r'\[\d+\]', '[*]', name.split('$')[0])
    return re.sub(r'\.(g_\w+)\[\*\]', r'.\1', key)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--instances', required=True)
    parser.add_argument('--activity', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--macro-mw', action='append', default=[], help='MASTER=MW, as the power check adds')
    parser.add_argument('--clock', action='append', default=[], help='PORT=PERIOD_NS')
    parser.add_argument('--top-groups', type=int, default=12)
    args = parser.parse_args()

    assumed = {}
    for item in args.macro_mw:
        master, _, value = item.partition('=')
        assumed[master] = float(value)
    periods = {}
    for item in args.clock:
        port, _, value = item.partition('=')
        periods[port] = float(value)
    if not periods:
        fail('no --clock given')

    print(f'power-groups: reading {args.instances}')
    power = read_instances(args.instances)
    print(f'power-groups: reading {args.activity}')
    activity = read_activity(args.activity)
    print(f'power-groups: reading {args.netlist}')
    cells = read_netlist(args.netlist)

    missing = [name for name, row in power.items() if not PHYSICAL.match(row[0]) and name not in cells]
    if missing:
        fail(f'{len(missing)} instances of the power run are not in the netlist, such as {missing[0]}')

    # Index the sinks of every net
    sinks = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if not output_pin(master, pin):
                for net in nets:
                    sinks[net].append((name, pin))

    # Walk each clock tree from its port, counting buffer levels
    tree_level = {}
    gate_level = {}
    for port in periods:
        frontier = [(port, 0)]
        while frontier:
            net, level = frontier.pop()
            for name, pin in sinks.get(net, []):
                master = cells[name][0]
                if TREE_CELL.match(master) and pin == 'A' and name not in tree_level:
                    tree_level[name] = (port, level + 1)
                    frontier.append((cells[name][1]['Y'][0], level + 1))
                elif CLOCK_GATE.match(master) and pin == 'CLK' and name not in gate_level:
                    gate_level[name] = (port, level)
                    frontier.append((cells[name][1]['GCLK'][0], 0))
    leaves = set()
    for name in tree_level:
        for sink, pin in sinks.get(cells[name][1]['Y'][0], []):
            if REGISTER.match(cells[sink][0]) and pin == 'CLK':
                leaves.add(name)

    # Attribute each unnamed cell to the unit of the first named cell that it drives
    memo = {}

    def attribute(name):
        stack = [name]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            own = unit_of(current)
            if own:
                memo[current] = own
                stack.pop()
                continue
            master, pins = cells[current]
            pending = []
            found = None
            for pin, nets in pins.items():
                if not output_pin(master, pin):
                    continue
                for net in nets:
                    for sink, _ in sinks.get(net, []):
                        if sink in memo:
                            found = found or memo[sink]
                        elif sink not in stack:
                            pending.append(sink)
            if found or not pending:
                memo[current] = found or 'ports'
                stack.pop()
            else:
                stack.extend(pending[:1])
                if len(stack) > 10000:
                    fail(f'no named cell found behind {name}')
        return memo[name]

    totals = collections.Counter()
    table = collections.defaultdict(lambda: [0, 0.0])
    macros = []
    registers = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for name, (master, internal, switching, leakage, total) in sorted(power.items()):
        totals['leakage'] += leakage
        totals['all'] += total
        if PHYSICAL.match(master):
            key = ('physical cells', 'decap, filler and tap')
        elif master in assumed:
            pins = cells[name][1]
            enable = pins['ce_in'][0] if 'ce_in' in pins else None
            duty = activity.get(f'{name}.ce_in', activity.get(enable, (None, None)))[1]
            macros.append((name, master, total, assumed[master], duty))
            key = ('macros', 'Liberty')
        elif name in tree_level:
            port, level = tree_level[name]
            kind = 'leaf' if name in leaves else f'level {level}'
            key = ('clock tree', f'{port} {kind}')
        elif name in gate_level:
            key = ('clock gates', gate_level[name][0])
        elif REGISTER.match(master):
            unit = unit_of(name) or 'other'
            key = ('registers', unit)
            group = registers[group_of(name)]
            group[0] += 1
            group[1] += total
            clock = activity.get(f'{name}.CLK', (0.0, 0.0))[0]
            output = activity.get(f'{name}.QN', activity.get(f'{name}.Q', (0.0, 0.0)))[0]
            group[2] += clock
            group[3] += output
        elif re.match(r'^(rebuffer|split|hold|sram_hold|input|output|port|wire|max_)', name):
            key = ('repair and hold buffers', re.match(r'^[a-z]+(_[a-z]+)?', name).group(0))
        else:
            key = ('combinational', attribute(name))
        table[key][0] += 1
        table[key][1] += total

    macro_liberty = sum(m[2] for m in macros)
    macro_assumed = sum(m[3] for m in macros) * 1e-3
    print()
    print(f'all instances {totals["all"] * 1e3:.3f} mW, leakage {totals["leakage"] * 1e3:.3f} mW, '
          f'macros by Liberty {macro_liberty * 1e3:.3f} mW, assumed {macro_assumed * 1e3:.3f} mW')
    print(f'power_mw {(totals["all"] + macro_assumed) * 1e3:.3f}, macro_power_mw '
          f'{(macro_liberty + macro_assumed) * 1e3:.3f}, logic {(totals["all"] - macro_liberty) * 1e3:.3f} mW')

    print()
    print('macro\tmaster\tLiberty mW\tassumed mW\tchip enable high')
    for name, master, total, mw, duty in macros:
        shown = 'unknown' if duty is None else f'{duty:.3f}'
        print(f'{name}\t{master}\t{total * 1e3:.3f}\t{mw:.1f}\t{shown}')

    print()
    print('group\tpart\tcells\tmW')
    for (group, part), (count, total) in sorted(table.items(), key=lambda item: (item[0][0], -item[1][1])):
        print(f'{group}\t{part}\t{count}\t{total * 1e3:.3f}')

    print()
    print('register group\tflops\tmW\tclocked share of cycles\tnew value share of cycles')
    period = min(periods.values()) * 1e-9
    for name, (count, total, clock, output) in sorted(registers.items(), key=lambda item: -item[1][1])[:args.top_groups]:
        print(f'{name}\t{count}\t{total * 1e3:.3f}\t{clock * period / 2 / count:.3f}\t{output * period / count:.3f}')


if __name__ == '__main__':
    main()
