#!/usr/bin/env python3
"""Fail on any cell of a netlist, DEF or ODB that the approved list does not hold."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
APPROVED = ROOT / "flow" / "library" / "approved_cells.txt"

# Kit memories and the project's hardened blocks are macros, allowed by name. A chip netlist names its
# own macros (pads, other hard blocks) with --macro.
MACROS = ["RM_IHPSG13_*", "hazard_strip", "hazard_engine"]

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"}


class Unreadable(Exception):
    pass


def read_approved(path):
    if not path.is_file():
        raise Unreadable(f"no approved list at {path}")
    lines = path.read_text().splitlines()
    if not lines or "make_library.py" not in lines[0]:
        raise Unreadable(f"{path} does not start with the generator's line")
    cells = {line.strip() for line in lines if line.strip() and not line.startswith("#")}
    if not cells:
        raise Unreadable(f"{path} lists no cell")
    return cells


# Structural Verilog

def verilog_statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    # Escaped names end at white space and may hold any other character.
    names = {}

    def keep(match):
        number = names.setdefault(match.group(0), len(names))
        return f" __escaped{number} "

    text = re.sub(r"\\\S+", keep, text)
    statements = []
    for part in re.split(r"(;|\bendmodule\b)", text):
        if part.strip():
            statements.append(part.strip())
    return statements, {f"__escaped{number}": name[1:] for name, number in names.items()}


def verilog_modules(path):
    """Each module of the netlist with the count of every cell or module it instantiates."""
    statements, escaped = verilog_statements(path.read_text())
    modules = {}
    inside = None
    for statement in statements:
        head = statement.split()[0]
        if head == "endmodule":
            inside = None
        elif head == ";":
            continue
        elif head == "module":
            name = re.match(r"module\s+(__escaped\d+|[A-Za-z_][\w$]*)", statement)
            if not name:
                raise Unreadable(f"{path}: unread module header: {statement[:80]}")
            inside = modules.setdefault(escaped.get(name.group(1), name.group(1)), Counter())
        elif inside is None:
            raise Unreadable(f"{path}: text outside a module: {statement[:80]}")
        elif head in DECLARATIONS or head in ("assign", "parameter", "localparam", "genvar"):
            continue
        else:
            instance = re.match(r"(__escaped\d+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(__escaped\d+|[A-Za-z_][\w$]*)"
                                r"\s*(\[[^\]]*\]\s*)?\(", statement, re.S)
            if not instance:
                raise Unreadable(f"{path}: unread statement: {statement[:80]}")
            inside[escaped.get(instance.group(1), instance.group(1))] += 1
    if inside is not None:
        raise Unreadable(f"{path}: a module has no endmodule")
    if not modules:
        raise Unreadable(f"{path}: no module found")
    return modules


def verilog_cells(path):
    modules = verilog_modules(path)
    used = Counter()
    for counts in modules.values():
        used.update({cell: count for cell, count in counts.items() if cell not in modules})
    return used


# DEF

def def_cells(path):
    text = path.read_text()
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not section:
        raise Unreadable(f"{path}: no COMPONENTS section")
    used = Counter()
    entries = [entry.strip() for entry in section.group(2).split(";") if entry.strip()]
    for entry in entries:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            raise Unreadable(f"{path}: unread component: {entry[:80]}")
        used[words[2]] += 1
    if sum(used.values()) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS says {section.group(1)}, found {sum(used.values())}")
    return used


# ODB, through OpenROAD

def odb_cells(path):
    script = (
        f"read_db {{{path}}}\n"
        "set block [ord::get_db_block]\n"
        "puts \"instances [llength [$block getInsts]]\"\n"
        "foreach inst [$block getInsts] { puts \"cell [[$inst getMaster] getName]\" }\n"
    )
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", handle.name],
                                capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Unreadable(f"{path}: openroad did not run: {error}")
    finally:
        os.unlink(handle.name)
    if result.returncode != 0:
        raise Unreadable(f"{path}: openroad failed: {result.stderr.strip()[-400:]}")
    total = re.search(r"^instances (\d+)$", result.stdout, re.M)
    used = Counter(re.findall(r"^cell (\S+)$", result.stdout, re.M))
    if not total or sum(used.values()) != int(total.group(1)):
        raise Unreadable(f"{path}: openroad's cell list is incomplete")
    return used


def read_cells(path):
    if not path.is_file():
        raise Unreadable(f"no file {path}")
    if path.name.endswith((".v", ".sv", ".vg")):
        return verilog_cells(path)
    if path.suffix == ".def":
        return def_cells(path)
    if path.suffix == ".odb":
        return odb_cells(path)
    raise Unreadable(f"{path}: not a Verilog netlist, DEF or ODB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", type=Path)
    parser.add_argument("--approved", type=Path, default=APPROVED)
    parser.add_argument("--macro", action="append", default=[], metavar="PATTERN",
                        help="a further macro's cell name, * allowed; repeat for each")
    arguments = parser.parse_args()
    patterns = MACROS + arguments.macro

    failed = False
    try:
        approved = read_approved(arguments.approved)
        for path in arguments.files:
            used = read_cells(path)
            if not used:
                raise Unreadable(f"{path}: no cell instance found")
            macros = {cell for cell in used if any(fnmatch.fnmatchcase(cell, pattern) for pattern in patterns)}
            wrong = sorted(cell for cell in used if cell not in approved and cell not in macros)
            for cell in wrong:
                print(f"{path}: unapproved cell {cell} ({used[cell]} instances)")
            cells = sum(count for cell, count in used.items() if cell not in macros)
            verdict = "FAIL" if wrong else "PASS"
            print(f"{verdict} {path}: {cells} cells of {len(used) - len(macros)} kinds, "
                  f"{sum(used[cell] for cell in macros)} macros, {len(wrong)} unapproved kinds")
            failed |= bool(wrong)
            unmatched = [pattern for pattern in arguments.macro
                         if not any(fnmatch.fnmatchcase(cell, pattern) for cell in used)]
            for pattern in unmatched:
                print(f"{path}: note: --macro {pattern} matches no cell here")
    except (Unreadable, OSError, UnicodeDecodeError) as error:
        print(f"check_cells: {error}", file=sys.stderr)
        return 2
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
