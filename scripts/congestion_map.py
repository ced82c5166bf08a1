#!/usr/bin/env python3
"""Congestion map of a level, written as a PNG through ImageMagick.

Reads the global router's congestion report (each gcell edge over its
capacity, with its direction and its excess) and, optionally, the detailed
router's violation report. Each bin shows the excess of horizontal edges in
red and of vertical edges in blue, and router violations in green, on a
black die. A report line that cannot be read stops the script.
"""
import argparse
import re
import subprocess
import sys

import numpy as np


def items(path):
    text = open(path).read()
    parts = text.split('violation type:')
    if parts[0].strip():
        sys.exit(f'{path}: does not start with a violation')
    return parts[1:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('congestion', help="global router's congestion report")
    parser.add_argument('png')
    parser.add_argument('--drc', help="detailed router's violation report")
    parser.add_argument('--die', nargs=2, type=float, required=True, metavar=('WIDTH', 'HEIGHT'))
    parser.add_argument('--bin', type=float, default=14.4, help='bin size in um')
    parser.add_argument('--gain', type=float, default=25.0, help='shade per unit of excess')
    args = parser.parse_args()

    width, height = args.die
    columns, rows = int(width / args.bin) + 1, int(height / args.bin) + 1
    image = np.zeros((rows, columns, 3))
    box = re.compile(r'bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\s*\)')

    edges = 0
    for item in items(args.congestion):
        kind = item.split('\n', 1)[0]
        excess = re.search(r'congestion:(\d+)', item)
        where = box.search(item)
        if 'Horizontal' in kind:
            channel = 0
        elif 'Vertical' in kind:
            channel = 2
        else:
            sys.exit(f'{args.congestion}: unknown entry {kind.strip()!r}')
        if not excess or not where:
            sys.exit(f'{args.congestion}: entry without excess or box: {kind.strip()!r}')
        x, y = float(where.group(1)), float(where.group(2))
        image[int(y / args.bin), int(x / args.bin), channel] += int(excess.group(1))
        edges += 1

    violations = 0
    if args.drc:
        for item in items(args.drc):
            where = box.search(item)
            if not where:
                sys.exit(f'{args.drc}: violation without a box: {item.splitlines()[0].strip()!r}')
            x, y = float(where.group(1)), float(where.group(2))
            image[int(y / args.bin), int(x / args.bin), 1] += 3
            violations += 1

    pixels = np.clip(image * args.gain, 0, 255)[::-1].astype(np.uint8)
    header = b'P6 %d %d 255\n' % (columns, rows)
    subprocess.run(['convert', 'ppm:-', '-scale', '300%', args.png],
                   input=header + pixels.tobytes(), check=True)
    print(f'{args.png}: {edges} congested gcell edges, {violations} router violations')


if __name__ == '__main__':
    main()
