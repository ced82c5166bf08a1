#!/usr/bin/env python3
"""List every instance outside the approved cell list in netlists, DEFs and GDS files."""

import argparse
import re
import sys
from pathlib import Path

MACRO_PATTERN = re.compile(r"^RM_IHPSG13_\w+$")
PARTITIONS = {"iex_channel"}
KIT_PREFIX = "sg13g2_"

VERILOG_KEYWORDS = {
    "wire", "input", "output", "inout", "assign", "reg", "logic", "tri",
    "supply0", "supply1", "parameter", "localparam", "defparam", "specify",
    "endspecify", "initial", "always", "genvar", "generate", "endgenerate",
}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(
    rf"^({IDENTIFIER})\s*(?:#\s*\(.*\)\s*)?({IDENTIFIER})\s*(?:\[[^\]]*\]\s*)?\(", re.S
)


class InputError(Exception):
    pass


def allowed(cell, approved, local_modules=()):
    return (
        cell in approved
        or cell in PARTITIONS
        or cell in local_modules
        or MACRO_PATTERN.match(cell) is not None
    )


def strip_verilog_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def verilog_instances(path):
    text = strip_verilog_comments(path.read_text(errors="replace"))
    # Attributes carry no instances
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = re.findall(rf"\bmodule\s+({IDENTIFIER})(.*?)\bendmodule\b", text, flags=re.S)
    if not modules:
        raise InputError("no module found")
    names = {name for name, _ in modules}
    found = []
    for module, body in modules:
        header_end = body.find(";")
        if header_end < 0:
            raise InputError(f"module {module} has no header")
        for statement in body[header_end + 1:].split(";"):
            statement = statement.strip()
            if not statement:
                continue
            first = statement.split(None, 1)[0]
            if first in VERILOG_KEYWORDS or first.startswith("`"):
                continue
            match = INSTANCE.match(statement)
            if match is None:
                raise InputError(f"cannot read statement in module {module}: {statement[:80]!r}")
            found.append((f"{module}/{match.group(2)}", match.group(1).lstrip("\\")))
    return found, names


def def_instances(path):
    text = path.read_text(errors="replace")
    if not re.search(r"^\s*DESIGN\s+\S+\s*;", text, flags=re.M):
        raise InputError("no DESIGN statement")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.M | re.S)
    if section is None:
        if re.search(r"^\s*COMPONENTS\b", text, flags=re.M):
            raise InputError("COMPONENTS section has no end")
        return []
    expected = int(section.group(1))
    found = []
    for entry in section.group(2).split(";"):
        entry = entry.strip()
        if not entry:
            continue
        words = entry.split()
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"cannot read component {entry[:80]!r}")
        found.append((words[1], words[2]))
    if len(found) != expected:
        raise InputError(f"COMPONENTS says {expected}, {len(found)} read")
    return found


def gds_instances(path, approved):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise InputError(f"klayout module missing: {error}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise InputError(str(error))
    tops = layout.top_cells()
    if not tops:
        raise InputError("no top cell")
    found = []
    seen = set()

    def walk(cell, trail):
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            name = child.name
            where = f"{trail}/{name}@({instance.dcplx_trans.disp.x:g},{instance.dcplx_trans.disp.y:g})"
            if name in approved or MACRO_PATTERN.match(name):
                found.append((where, name))
                continue
            if name.startswith(KIT_PREFIX):
                found.append((where, name))
                continue
            if name in PARTITIONS:
                found.append((where, name))
            # Wrappers and via cells are opened once each
            if child.cell_index() not in seen:
                seen.add(child.cell_index())
                walk(child, f"{trail}/{name}")

    for top in tops:
        walk(top, top.name)
    return found


def check(path, approved):
    suffix = "".join(path.suffixes[-2:]) if path.name.endswith(".gz") else path.suffix
    local = set()
    if suffix in (".v", ".sv"):
        found, local = verilog_instances(path)
    elif suffix == ".def":
        found = def_instances(path)
    elif suffix in (".gds", ".gds2", ".gdsii"):
        found = gds_instances(path, approved)
    else:
        raise InputError("unknown kind of file (expected .v, .def or .gds)")
    bad = [(instance, cell) for instance, cell in found if not allowed(cell, approved, local)]
    return found, bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--approved", required=True, type=Path, help="approved.txt from approved_cells.tcl")
    parser.add_argument("--limit", type=int, default=50, help="offenders printed per file")
    parser.add_argument("files", nargs="+", type=Path)
    args = parser.parse_args()

    try:
        approved = {line.strip() for line in args.approved.read_text().splitlines() if line.strip()}
    except OSError as error:
        print(f"check_cells: cannot read the approved list: {error}", file=sys.stderr)
        return 2
    if not approved:
        print(f"check_cells: {args.approved} is empty", file=sys.stderr)
        return 2

    status = 0
    for path in args.files:
        try:
            if not path.is_file():
                raise InputError("missing")
            found, bad = check(path, approved)
        except (InputError, OSError, UnicodeError) as error:
            print(f"check_cells: {path}: {error}", file=sys.stderr)
            status = max(status, 2)
            continue
        if not found:
            print(f"check_cells: {path}: no instances", file=sys.stderr)
            status = max(status, 2)
            continue
        for instance, cell in bad[:args.limit]:
            print(f"{path}: {instance} {cell}")
        if len(bad) > args.limit:
            print(f"{path}: ... {len(bad) - args.limit} more")
        verdict = "FAIL" if bad else "ok"
        print(f"check_cells: {path}: {len(found)} instances, {len(bad)} outside the list: {verdict}")
        if bad:
            status = max(status, 1)
    return status


if __name__ == "__main__":
    sys.exit(main())
