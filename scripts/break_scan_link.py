#!/usr/bin/env python3
"""Copy a stitched netlist with one scan link tied low."""

import argparse
import re
import sys

SCAN_DATA = re.compile(r"\.SCD\(\s*([^()]*?)\s*\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Links from one flop to the next, not those from a scan input
    links = [match for match in SCAN_DATA.finditer(text)
             if match.group(1) and not match.group(1).startswith(("scan_in", "1'b"))]
    if not links:
        sys.exit(f"break_scan_link: no scan link in {args.netlist}")

    # The middle link, so that the break sits inside a chain
    link = links[len(links) // 2]
    text = text[:link.start()] + ".SCD(1'b0)" + text[link.end():]
    open(args.output, "w").write(text)
    line = text.count("\n", 0, link.start()) + 1
    print(f"break_scan_link: tied .SCD({link.group(1)}) low at line {line} of {args.output}")


if __name__ == "__main__":
    main()
