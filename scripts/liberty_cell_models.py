#!/usr/bin/env python3
"""Verilog models of the standard cells, read from the kit's Liberty."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Flop outputs change this long after the clock edge, so that a flop deep in
# a zero-delay clock tree never sees its neighbour's new Q in the same time
# step, in whatever order a simulator runs the tree's events.
Q_DELAY_NS = 0.1

FLOP = re.compile(r"^\s*always @\(posedge ")
OUTPUT = re.compile(r"^(\s*)assign (\S+) = (\S+);$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("liberty")
    parser.add_argument("output")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as work:
        raw = Path(work) / "cells.v"
        command = [args.yosys, "-q", "-p",
                   f"read_liberty -ignore_miss_func {args.liberty}; write_verilog -noattr {raw}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0 or not raw.exists():
            sys.exit(f"liberty_cell_models: yosys failed\n{result.stderr}")
        text = raw.read_text()

    # Delay the output pins of every flop
    modules = re.split(r"(?m)^(?=module )", text)
    lines = ["`timescale 1ns/1ps", ""]
    flops = 0
    for module in modules:
        if not module.startswith("module "):
            continue
        ports = set(re.findall(r"^\s*output (?:\[[^]]*\] )?(\S+);", module, re.M))
        is_flop = any(FLOP.match(line) for line in module.splitlines())
        flops += is_flop
        for line in module.rstrip().splitlines():
            match = OUTPUT.match(line)
            if is_flop and match and match.group(2) in ports:
                line = f"{match.group(1)}assign #{Q_DELAY_NS} {match.group(2)} = {match.group(3)};"
            lines.append(line)
        lines.append("")

    Path(args.output).write_text("\n".join(lines))
    print(f"liberty_cell_models: {len(modules) - 1} cells, {flops} flops, to {args.output}")


if __name__ == "__main__":
    main()
