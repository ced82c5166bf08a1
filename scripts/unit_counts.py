#!/usr/bin/env python3
"""Cells and flip-flops of each unit, from a netlist that keeps its modules."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = words[1].split("(")[0]
                modules[current] = []
            elif words[0] == "endmodule":
                current = None
            elif current is not None and words[0] not in KEYWORDS:
                match = INSTANCE.match(line)
                if match:
                    modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_macro(cell):
    return cell.startswith("RM_")


def totals(modules, name, memo):
    if name in memo:
        return memo[name]
    cells = flops = macros = 0
    for master, _ in modules[name]:
        if master in modules:
            sub_cells, sub_flops, sub_macros = totals(modules, master, memo)
            cells += sub_cells
            flops += sub_flops
            macros += sub_macros
        elif is_macro(master):
            macros += 1
        else:
            cells += 1
            flops += is_flop(master)
    memo[name] = (cells, flops, macros)
    return memo[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", nargs="+", required=True,
                        help="instance names below the top that count as units; the rest is glue")
    parser.add_argument("--optional", nargs="*", default=[],
                        help="units that a parameter may leave out")
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        print(f"unit_counts: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 1

    memo = {}
    rows = []
    glue_cells = glue_flops = 0
    found = set()
    for master, instance in modules[args.top]:
        if master in modules:
            cells, flops, _ = totals(modules, master, memo)
        elif is_macro(master) or master not in modules and not master.startswith("sg13g2_"):
            continue
        else:
            cells, flops = 1, int(is_flop(master))
        unit = next((u for u in args.units if instance == u or instance.startswith(u + ".")), None)
        if unit is None:
            glue_cells += cells
            glue_flops += flops
        else:
            found.add(unit)
            rows.append((instance, master.split("$")[0], cells, flops))

    missing = [unit for unit in args.units if unit not in found and unit not in args.optional]
    if missing:
        print(f"unit_counts: no instance for {' '.join(missing)}", file=sys.stderr)
        return 1

    all_cells, all_flops, all_macros = totals(modules, args.top, memo)
    print(f"{'instance':<28} {'module':<24} {'cells':>7} {'flops':>6}")
    for instance, module, cells, flops in rows:
        print(f"{instance:<28} {module:<24} {cells:>7} {flops:>6}")
    print(f"{'glue':<28} {args.top:<24} {glue_cells:>7} {glue_flops:>6}")
    print(f"{'total':<28} {'':<24} {all_cells:>7} {all_flops:>6}  ({all_macros} macros aside)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
