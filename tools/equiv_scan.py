#!/usr/bin/env python3
"""Copy of a stitched netlist for the equivalence check: equiv_scan.py IN OUT [BOX...]"""

import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: equiv_scan.py IN OUT [BOX...]")
    source, target, boxes = sys.argv[1], sys.argv[2], sys.argv[3:]
    with open(source) as handle:
        text = handle.read()

    # scan_out becomes a wire of the top module
    start = text.index("module ")
    open_paren = text.index("(", start)
    close_paren = text.index(");", open_paren)
    ports = [port.strip() for port in text[open_paren + 1:close_paren].split(",")]
    if "scan_out" in ports:
        ports.remove("scan_out")
        text = text[:open_paren + 1] + ",\n    ".join(ports) + text[close_paren:]
        text, count = re.subn(r"\boutput(\s*\[\d+:\d+\])?\s+scan_out\s*;", r"wire\1 scan_out;", text, count=1)
        if count != 1:
            sys.exit(f"equiv_scan: no scan_out declaration in {source}")

    # The partitions' scan_in pins are tied low again, as in the RTL
    if boxes:
        def tie(match):
            bits = match.group(1).strip()
            width = bits.count(",") + 1 if bits.startswith("{") else 1
            return f".scan_in({width}'b0)"

        text, count = re.subn(r"\.scan_in\((\{[^}]*\}|[^()]*)\)", tie, text)
        if count == 0:
            sys.exit(f"equiv_scan: no scan_in pin of {' '.join(boxes)} in {source}")

    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
