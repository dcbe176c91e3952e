#!/usr/bin/env python3
# Clock-to-output of the timing views by corner

import argparse
import re
import sys

GROUP = re.compile(r'^(\w+)\s*\(([^()]*)\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*(.+?)\s*;$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;$', re.S)


def statements(path):
    """Yield (line number, statement) with comments removed and continued lines joined."""
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'/\*.*?\*/', lambda match: '\n' * match.group(0).count('\n'), text, flags=re.S)
    pending, start = '', 0
    for number, line in enumerate(text.split('\n'), 1):
        line = line.strip()
        if not line and not pending:
            continue
        if not pending:
            start = number
        if line.endswith('\\'):
            pending += line[:-1]
            continue
        pending += line
        if pending.endswith('{') or pending.endswith(';') or pending == '}':
            yield start, pending
            pending = ''
        elif pending.count('(') == pending.count(')') and not pending.endswith(','):
            yield start, pending
            pending = ''
    if pending:
        raise SystemExit(f'{path}: statement from line {start} is not closed')


def clock_to_output(path):
    """{(pin, clock, side, table): least value} of the rising-edge arcs; side is early or late."""
    arcs = {}
    stack = []
    timing = None
    for number, statement in statements(path):
        if statement == '}':
            if not stack:
                raise SystemExit(f'{path}:{number}: unmatched closing brace')
            kind, _ = stack.pop()
            if kind == 'timing' and timing is not None:
                if timing['type'] == 'rising_edge':
                    pin = next(name for kind, name in reversed(stack) if kind == 'pin')
                    side = 'early' if timing['early'] else 'late'
                    for table, values in timing['tables'].items():
                        arcs[(pin, timing['clock'], side, table)] = min(values)
                timing = None
            continue
        match = GROUP.match(statement)
        if match:
            kind, argument = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, argument))
            if kind == 'timing':
                timing = {'type': None, 'clock': None, 'early': False, 'tables': {}}
            continue
        match = SIMPLE.match(statement)
        if match:
            if timing is not None and stack[-1][0] == 'timing':
                name, value = match.group(1), match.group(2).strip('"')
                if name == 'timing_type':
                    timing['type'] = value
                elif name == 'related_pin':
                    timing['clock'] = value
                elif name == 'sdf_cond':
                    timing['early'] = True
            continue
        match = COMPLEX.match(statement)
        if match:
            if match.group(1) == 'values' and timing is not None and stack[-1][0] in ('cell_rise', 'cell_fall'):
                numbers = [float(value) for value in re.findall(r'[-+0-9.eE]+', match.group(2))]
                timing['tables'][stack[-1][0]] = numbers
            continue
        raise SystemExit(f'{path}:{number}: cannot read "{statement[:80]}"')
    if stack:
        raise SystemExit(f'{path}: {len(stack)} groups are not closed')
    return arcs


def main():
    parser = argparse.ArgumentParser(description='Compares the clock-to-output arcs of a slow and a fast timing view.')
    parser.add_argument('slow')
    parser.add_argument('fast')
    parser.add_argument('--typical')
    arguments = parser.parse_args()

    views = {'slow': clock_to_output(arguments.slow), 'fast': clock_to_output(arguments.fast)}
    if arguments.typical:
        views['typical'] = clock_to_output(arguments.typical)
    for name, arcs in views.items():
        if not arcs:
            raise SystemExit(f'views: the {name} view has no clock-to-output arc')
        late = [value for key, value in arcs.items() if key[2] == 'late']
        early = [value for key, value in arcs.items() if key[2] == 'early']
        print(f'views: {name:8} {len(arcs):4d} clock-to-output tables, late {min(late):7.1f} to {max(late):7.1f} ps, '
              f'early {min(early):7.1f} to {max(early):7.1f} ps (least entry of each table)')

    slow, fast = views['slow'], views['fast']
    if set(slow) != set(fast):
        print(f'views: the slow and fast views differ in their arcs, {len(set(slow) ^ set(fast))} apart')
        return 1
    failures = [key for key in sorted(slow) if fast[key] >= slow[key]]
    for key in failures[:20]:
        print(f'views: {key[0]} from {key[1]} {key[2]} {key[3]}: fast {fast[key]:.2f} ps, slow {slow[key]:.2f} ps')
    ratios = sorted(fast[key] / slow[key] for key in slow if slow[key] > 0)
    print(f'views: fast over slow clock-to-output, median {ratios[len(ratios) // 2]:.2f}, '
          f'range {ratios[0]:.2f} to {ratios[-1]:.2f}')
    if failures:
        print(f'views: {len(failures)} of {len(slow)} fast arcs are not faster than the slow ones')
        return 1
    print(f'views: every one of {len(slow)} fast clock-to-output tables is faster than the slow one')
    return 0


if __name__ == '__main__':
    sys.exit(main())
