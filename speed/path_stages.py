"""Stages of each class's worst path from speed/class_timing.tcl's log: start, logic, wire, setup."""
import re
import sys

HEADER = re.compile(r'^class (\S+): (\d+) ends, (\d+) failing, worst (\S+) ps')
PIN = re.compile(r'^\s*(?:(\d+)\s+(\S+)\s+)?(\S+)\s+(\S+)\s+(\S+)\s+([v^])\s+(\S+)\s+\((\S+)\)')


def stages(lines):
    points = []
    setup = None
    required = None
    for line in lines:
        if 'library setup time' in line or 'output external delay' in line:
            setup = -float(line.split()[0])
        elif 'data required time' in line and required is None:
            required = float(line.split()[0])
        match = PIN.match(line)
        if match and required is None:
            fanout, cap, slew, delay, time, edge, pin, cell = match.groups()
            points.append((pin, cell, float(delay), fanout is not None))
    if not points or setup is None:
        raise ValueError('path without points or setup time')
    start = points[1][2] if len(points) > 1 else 0.0
    logic = sum(delay for pin, cell, delay, output in points[2:] if output)
    wire = sum(delay for pin, cell, delay, output in points[1:] if not output)
    cells = sum(1 for point in points[2:] if point[3])
    return points[0], points[-1], start, logic, wire, setup, cells


def main(path):
    text = open(path).read().split('\n')
    headers = {}
    for line in text:
        match = HEADER.match(line)
        if match:
            headers[match.group(1)] = match.groups()[1:]
    print(f"{'class':20s} {'ends':>6s} {'fail':>5s} {'slack':>7s} {'start':>6s} {'logic':>6s} {'wire':>6s} {'setup':>6s} {'cells':>5s}  start cell -> end")
    status = 0
    for name, (ends, failing, worst) in headers.items():
        try:
            begin = text.index(f'path of {name}')
            end = text.index(f'end of {name}')
        except ValueError:
            print(f'{name}: no path report')
            status = 1
            continue
        first, last, start, logic, wire, setup, cells = stages(text[begin:end])
        print(f'{name:20s} {ends:>6s} {failing:>5s} {float(worst):7.1f} {start:6.1f} {logic:6.1f} {wire:6.1f} {setup:6.1f} {cells:5d}  '
              f'{first[0]} ({first[1]}) -> {last[0]}')
    return status


if __name__ == '__main__':
    sys.exit(main(sys.argv[1]))
