#!/usr/bin/env python3
"""Cell count and area of a synthesized netlist, with and without the buffers that ABC inserts."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "library"))
from check_cells import Unreadable, verilog_modules  # noqa: E402


def liberty_areas(paths):
    areas = {}
    for path in paths:
        text = path.read_text()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{\s*\n\s*area\s*:\s*([0-9.]+)", text, re.M):
            areas[match.group(1)] = float(match.group(2))
    return areas


def flatten(modules, top):
    if top not in modules:
        raise Unreadable(f"no module {top} in the netlist")
    cells = Counter()

    def visit(name, copies, path):
        if name in path:
            raise Unreadable(f"the netlist instantiates {name} inside itself")
        for child, count in modules[name].items():
            if child in modules:
                visit(child, copies * count, path | {name})
            else:
                cells[child] += copies * count

    visit(top, 1, frozenset())
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", required=True)
    parser.add_argument("--out", type=Path)
    arguments = parser.parse_args()

    try:
        cells = flatten(verilog_modules(arguments.netlist), arguments.top)
        areas = liberty_areas(arguments.liberty)
    except (Unreadable, OSError) as error:
        print(f"synth_report: {error}", file=sys.stderr)
        return 2

    macros = {name: count for name, count in cells.items() if not name.startswith("sg13g2_")}
    standard = {name: count for name, count in cells.items() if name.startswith("sg13g2_")}
    missing = sorted(name for name in standard if name not in areas)
    if missing:
        print(f"synth_report: no area for {' '.join(missing)}", file=sys.stderr)
        return 2

    def total(names):
        return sum(standard[name] for name in names), sum(standard[name] * areas[name] for name in names)

    buffers = [name for name in standard if re.match(r"sg13g2_buf_\d+$", name)]
    ties = [name for name in standard if name in ("sg13g2_tiehi", "sg13g2_tielo")]
    flops = [name for name in standard if re.match(r"sg13g2_s?dfr", name)]
    rest = [name for name in standard if name not in buffers]
    lines = [
        f"design {arguments.top}",
        "cells {} area_um2 {:.1f}".format(*total(standard)),
        "buffers {} area_um2 {:.1f}".format(*total(buffers)),
        "cells_without_buffers {} area_um2 {:.1f}".format(*total(rest)),
        "ties {} area_um2 {:.1f}".format(*total(ties)),
        "flops {} area_um2 {:.1f}".format(*total(flops)),
        "macros {}".format(" ".join(f"{name}={count}" for name, count in sorted(macros.items())) or "none"),
    ]
    lines += [f"cell {name} {standard[name]}" for name in sorted(standard, key=lambda one: (-standard[one], one))]
    text = "\n".join(lines) + "\n"
    if arguments.out:
        arguments.out.write_text(text)
    print("\n".join(lines[:7]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
