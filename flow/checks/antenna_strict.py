#!/usr/bin/env python3
"""Antenna check with the kit's deck made stricter, as the sign-off command's tool notes describe
('signoff help closing', section ihp-sg13g2).

The kit's antenna deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) clears a gate whose net holds a
diode anywhere, even a diode that only a higher metal joins. The stricter form, written at run time from the
installed kit into the output folder (no kit file is kept in the repository), counts a diode only on the
layers where it already joins the gate, so it also flags a gate that a long lower-metal segment charges
before the diode or the driver is connected. Sign-off does not run it.

Usage: antenna_strict.py GDS TOPCELL OUTDIR [--threads N]
Exit 0 with no marker, 1 with markers (each gate listed with its worst cumulative ratio), 2 when the deck
cannot be written or KLayout fails or leaves no report.
"""
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict

# (pattern, replacement, how many times it must match in the kit's deck)
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def strict_deck(kit_deck, out_path):
    text = open(kit_deck).read()
    for pattern, replacement, count in EDITS:
        text, found = re.subn(pattern, lambda _match: replacement, text)
        if found != count:
            raise RuntimeError(f"{kit_deck}: '{pattern}' matched {found} times, expected {count}")
    deck_dir = os.path.dirname(kit_deck)
    text, found = re.subn(r"^ *script_dir = .*$", f"script_dir = '{deck_dir}'", text, flags=re.M)
    if found != 1:
        raise RuntimeError(f"{kit_deck}: script_dir matched {found} times, expected 1")
    with open(out_path, "w") as handle:
        handle.write(text)


def read_markers(report):
    root = ET.parse(report).getroot()
    gates = defaultdict(lambda: {"rules": set(), "ratio": 0.0})
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if value.startswith(("polygon", "box", "edge"))]
        if not rule or not shapes:
            raise RuntimeError(f"{report}: a marker without a rule or a shape")
        ratios = [float(match.group(1)) for value in values
                  for match in [re.match(r"\[#sum_\w+\] float: (\S+)", value)] if match]
        gate = gates[shapes[0]]
        gate["rules"].add(rule)
        gate["ratio"] = max([gate["ratio"]] + ratios)
    return gates


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    kit_deck = os.path.join(pdk_root or "", "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc")
    if not pdk_root or not os.path.isfile(kit_deck):
        print(f"antenna_strict: no kit deck at {kit_deck}")
        return 2
    if not os.path.isfile(args.gds):
        print(f"antenna_strict: no GDS {args.gds}")
        return 2
    os.makedirs(args.outdir, exist_ok=True)
    deck = os.path.join(args.outdir, "antenna_strict.drc")
    report = os.path.join(args.outdir, f"{args.topcell}_antenna_strict.lyrdb")
    log = os.path.join(args.outdir, f"{args.topcell}_antenna_strict.log")
    try:
        strict_deck(kit_deck, deck)
    except (OSError, RuntimeError) as error:
        print(f"antenna_strict: {error}")
        return 2
    if os.path.exists(report):
        os.unlink(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
               "-rd", f"topcell={args.topcell}", "-rd", f"report={os.path.abspath(report)}",
               "-rd", f"threads={args.threads}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.isfile(report):
        print(f"antenna_strict: klayout failed (exit {result.returncode}); see {log}")
        return 2
    try:
        gates = read_markers(report)
    except (ET.ParseError, RuntimeError, ValueError) as error:
        print(f"antenna_strict: {error}")
        return 2
    for shape, gate in sorted(gates.items(), key=lambda entry: -entry[1]["ratio"]):
        print(f"antenna_strict: {args.topcell}: gate {shape}: worst cumulative ratio {gate['ratio']:.1f}, "
              f"rules {', '.join(sorted(gate['rules']))}")
    if gates:
        print(f"antenna_strict: FAIL {args.topcell}: {len(gates)} gate shapes with markers; report {report}")
        return 1
    print(f"antenna_strict: PASS {args.topcell}: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
