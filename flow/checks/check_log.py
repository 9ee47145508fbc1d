#!/usr/bin/env python3
"""Fails a flow stage whose log shows a constraint that matches nothing, an unconstrained endpoint,
an illegal macro, an unconnected supply or any tool error."""
import re
import sys

RULES = [
    (re.compile(r"^\[ERROR "), "tool error"),
    (re.compile(r"^Error: "), "tool error"),
    (re.compile(r"^\[WARNING STA-\d+\].*(not found|no .*match|matches no)", re.I), "constraint matches nothing"),
    (re.compile(r"unconstrained endpoints?", re.I), "unconstrained endpoint"),
    (re.compile(r"^\[WARNING (MPL|DPL)-\d+\].*(outside|overlap|not legal|illegal)", re.I), "illegal macro or cell"),
    (re.compile(r"^\[WARNING PSM-\d+\].*(unconnected|not connected|floating)", re.I), "unconnected supply"),
    (re.compile(r"^\[WARNING PDN-\d+\].*(unconnected|not connected)", re.I), "unconnected supply"),
]


def main(paths):
    if not paths:
        print("check_log: no log named")
        return 2
    failures = 0
    for path in paths:
        try:
            lines = open(path, errors="replace").read().splitlines()
        except OSError as error:
            print(f"check_log: cannot read {path}: {error}")
            return 2
        if not lines:
            print(f"check_log: {path} is empty")
            return 2
        for number, line in enumerate(lines, 1):
            for pattern, reason in RULES:
                if pattern.search(line):
                    print(f"check_log: {path}:{number}: {reason}: {line.strip()}")
                    failures += 1
                    break
    if failures:
        print(f"check_log: {failures} problems")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
