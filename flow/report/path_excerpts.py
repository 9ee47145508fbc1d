#!/usr/bin/env python3
"""Worst setup and hold path of each mode from a level's sign-off timing reports."""
import pathlib
import re
import sys

MODES = ("func", "shift")
CHECKS = (("setup", "slow_1p08V_125C"), ("hold", "fast_1p32V_m40C"))
LONGEST = 120
GENERATOR = "flow/report/path_excerpts.py"

SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)")
NUMBER = re.compile(r"^-?\d+(?:\.\d+)?$")


class ReportError(Exception):
    pass


def read_paths(report):
    if not report.is_file():
        raise ReportError(f"{report}: report is missing")
    paths = []
    current = None
    for line in report.read_text().splitlines():
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"{report}: path {len(paths) + 1} has no slack line")
            current = [line]
            continue
        if current is None:
            continue
        current.append(line)
        match = SLACK.match(line)
        if match:
            paths.append((float(match.group(1)), current))
            current = None
    if current is not None:
        raise ReportError(f"{report}: path {len(paths) + 1} has no slack line")
    if not paths:
        raise ReportError(f"{report}: report holds no path")
    return paths


def columns(line):
    count = 0
    for token in line.split():
        if not NUMBER.match(token):
            break
        count += 1
    return count


def trim_clock_trees(lines):
    # A clock section runs from the line after "clock source latency" to the clock pin, which is
    # the first line with fewer columns than the clock source line (pins carry no fanout or cap).
    trimmed = []
    index = 0
    while index < len(lines):
        trimmed.append(lines[index])
        if "clock source latency" not in lines[index]:
            index += 1
            continue
        start = index + 1
        end = start
        width = columns(lines[start]) if start < len(lines) else 0
        while end < len(lines) and columns(lines[end]) >= width and width > 0:
            end += 1
        section = lines[start:end + 1]
        if len(section) > 6:
            cut = len(section) - 5
            trimmed.extend(section[:2])
            trimmed.append(f"          ... {cut} clock-tree lines cut by path_excerpts.py ...")
            trimmed.extend(section[-3:])
        else:
            trimmed.extend(section)
        index = end + 1
    return trimmed


def main():
    if len(sys.argv) != 3:
        print("usage: path_excerpts.py SIGNOFF_LEVEL_FOLDER OUTPUT_FOLDER", file=sys.stderr)
        return 2
    level_folder = pathlib.Path(sys.argv[1])
    output = pathlib.Path(sys.argv[2])
    level = level_folder.resolve().name

    # Read every report before writing anything
    excerpts = []
    try:
        for mode in MODES:
            for check, corner in CHECKS:
                report = level_folder / "timing" / mode / corner / f"{check}.rpt"
                paths = read_paths(report)
                worst = min(range(len(paths)), key=lambda number: paths[number][0])
                excerpts.append((mode, check, report, worst, paths))
    except ReportError as error:
        print(f"path_excerpts: {error}", file=sys.stderr)
        return 1

    # One file per mode and check
    output.mkdir(parents=True, exist_ok=True)
    for mode, check, report, worst, paths in excerpts:
        slack, lines = paths[worst]
        if len(lines) > LONGEST:
            lines = trim_clock_trees(lines)
        target = output / f"{level}_{mode}_{check}.txt"
        header = (f"Written by {GENERATOR} from {report}, "
                  f"path {worst + 1} of {len(paths)} (lowest slack)")
        target.write_text(header + "\n" + "\n".join(lines) + "\n")
        print(f"path_excerpts: {target} slack {slack:.4f} from path {worst + 1} of {len(paths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
