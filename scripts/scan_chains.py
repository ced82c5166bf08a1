#!/usr/bin/env python3
"""Chains of a level from its chain report, as options for the shift bench."""

import argparse
import re
import sys
from pathlib import Path


def scan_width(netlist, top):
    """Width of the scan_in port of module top, read from its header."""
    in_top = False
    with open(netlist) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                in_top = words[1].split("(")[0] == top
            elif in_top:
                match = re.match(r"\s*input\s+\[(\d+):(\d+)\]\s+scan_in\s*;", line)
                if match:
                    return abs(int(match.group(1)) - int(match.group(2))) + 1
                if re.match(r"\s*input\s+scan_in\s*;", line):
                    return 1
                if words[0] == "endmodule":
                    break
    return None


def read_report(path):
    """Chains with their segments, checking that the lengths add up."""
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "chain":
                fields = dict(zip(words[2::2], words[3::2]))
                chains.append({"port": int(words[1]), "length": int(fields["length"]),
                               "domain": fields.get("domain", "?"), "segments": [], "line": number})
            elif words[0] == "segment" and chains:
                length = int(words[words.index("length") + 1])
                chains[-1]["segments"].append({"own": words[1] == "own", "length": length, "flops": 0})
            elif words[0] == "flop" and chains and chains[-1]["segments"]:
                chains[-1]["segments"][-1]["flops"] += 1
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--options", required=True, help="options file to write")
    args = parser.parse_args()

    if not Path(args.report).is_file():
        sys.exit(f"scan_chains: FAIL, no chain report found: {args.report}")
    if not Path(args.netlist).is_file():
        sys.exit(f"scan_chains: FAIL, no netlist: {args.netlist}")
    chains = read_report(args.report)
    if not chains:
        sys.exit(f"scan_chains: FAIL, no chains in {args.report}")
    width = scan_width(args.netlist, args.top)
    if width is None:
        sys.exit(f"scan_chains: FAIL, no scan_in port on {args.top} in {args.netlist}")

    # Every scan port has exactly one chain, whose segments add up
    errors = []
    ports = [chain["port"] for chain in chains]
    for port in range(width):
        if ports.count(port) != 1:
            errors.append(f"scan port {port} has {ports.count(port)} chains in the report")
    for chain in chains:
        if chain["port"] >= width:
            errors.append(f"chain {chain['port']} has no scan port (width {width})")
        if chain["segments"] and sum(segment["length"] for segment in chain["segments"]) != chain["length"]:
            errors.append(f"chain {chain['port']}: segment lengths do not add up to {chain['length']}")
        for segment in chain["segments"]:
            if segment["own"] and segment["flops"] != segment["length"]:
                errors.append(f"chain {chain['port']}: a segment of length {segment['length']} "
                              f"lists {segment['flops']} flops")
    for error in errors:
        print(f"scan_chains: {error}")
    if errors:
        sys.exit(f"scan_chains: FAIL, {len(errors)} errors in {args.report}")

    table = Path(args.options).with_suffix(".chains")
    table.write_text("".join(f"{chain['port']} {chain['port']} {chain['length']}\n" for chain in chains))
    Path(args.options).write_text(f"+define+SCAN_TOP={args.top}\n+define+SCAN_WIDTH={width}\n+chains={table}\n")
    for chain in chains:
        print(f"scan_chains: chain {chain['port']} on {chain['domain']}, {chain['length']} flops, "
              f"{len(chain['segments'])} segments")


if __name__ == "__main__":
    main()
