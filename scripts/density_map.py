#!/usr/bin/env python3
"""Placement density map of a level's DEF, written as a PNG through ImageMagick.

Each bin's shade is the share of its area that standard cells cover (white
empty, black full, macros in blue), and the cells of named units are tinted,
so that a crowded end of the spine shows which unit fills it. Fill and tap
cells do not count.
"""
import argparse
import re
import subprocess
import sys

import numpy as np


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            fields = line.split()
            if len(fields) >= 2 and fields[0] == 'MACRO':
                name = fields[1]
            elif name and len(fields) >= 4 and fields[0] == 'SIZE':
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('def_file')
    parser.add_argument('png')
    parser.add_argument('--lef', action='append', required=True)
    parser.add_argument('--bin', type=float, default=20.0, help='bin size in um')
    parser.add_argument('--crop', action='store_true', help='only the rows that are at least a fifth occupied')
    parser.add_argument('--unit', action='append', default=[],
                        help='NAME=R,G,B: tint for instances whose name starts with NAME')
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    text = open(args.def_file).read()
    units = int(re.search(r'UNITS DISTANCE MICRONS (\d+)', text).group(1))
    die = re.search(r'DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)', text)
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    columns, rows = int(width / args.bin) + 1, int(height / args.bin) + 1
    area = np.zeros((rows, columns))
    tint = np.zeros((rows, columns, 3))
    macro = np.zeros((rows, columns), bool)
    tints = []
    for entry in args.unit:
        name, colour = entry.split('=')
        tints.append((name, np.array([float(c) for c in colour.split(',')]) / 255.0))

    start = text.index('\nCOMPONENTS')
    end = text.index('END COMPONENTS')
    pattern = re.compile(r'^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)', re.M | re.S)
    placed = 0
    for match in pattern.finditer(text, start, end):
        name, master = match.group(1).replace('\\', ''), match.group(2)
        if master not in sizes:
            sys.exit(f'density_map: no LEF size for {master}')
        if re.search(r'fill|tap|decap', master):
            continue
        x, y = int(match.group(3)) / units, int(match.group(4)) / units
        cell_width, cell_height = sizes[master]
        if match.group(5) in ('E', 'W', 'FE', 'FW'):
            cell_width, cell_height = cell_height, cell_width
        if cell_width * cell_height > 5000:
            macro[int(y / args.bin):int((y + cell_height) / args.bin) + 1,
                  int(x / args.bin):int((x + cell_width) / args.bin) + 1] = True
            continue
        row, column = min(int(y / args.bin), rows - 1), min(int(x / args.bin), columns - 1)
        area[row, column] += cell_width * cell_height
        for prefix, colour in tints:
            if name.startswith(prefix):
                tint[row, column] += colour * cell_width * cell_height
                break
        placed += 1
    if placed == 0:
        sys.exit('density_map: no placed cells in ' + args.def_file)

    density = np.clip(area / (args.bin * args.bin), 0.0, 1.0)
    shade = 1.0 - density
    image = np.repeat(shade[:, :, None], 3, axis=2)
    tinted = area > 0
    mix = np.zeros_like(tint)
    mix[tinted] = tint[tinted] / area[tinted][:, None]
    weight = np.clip(mix.sum(axis=2, keepdims=True), 0.0, 1.0)
    image = image * (1.0 - 0.6 * weight) + 0.6 * weight * mix * (1.0 - 0.5 * density[:, :, None])
    image[macro] = (0.55, 0.65, 0.9)
    if args.crop:
        occupied = np.nonzero(tinted.mean(axis=1) > 0.2)[0]
        image = image[occupied.min():occupied.max() + 1]
    pixels = (np.flipud(image) * 255).astype(np.uint8)
    header = b'P6 %d %d 255\n' % (image.shape[1], image.shape[0])
    subprocess.run(['convert', 'ppm:-', '-scale', '200%', args.png], input=header + pixels.tobytes(), check=True)
    print(f'density_map: {placed} cells, {columns} x {rows} bins of {args.bin:g} um, '
          f'largest bin {100 * density.max():.0f}%, mean over occupied bins {100 * density[tinted].mean():.0f}%')


if __name__ == '__main__':
    main()
