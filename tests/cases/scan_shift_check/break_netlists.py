#!/usr/bin/env python3
"""Writes two broken copies for the scan shift check's failing runs: a strip netlist with one chain link
cut, and an engine netlist whose u_strip1 takes its reset from the last reset stage, before the test_mode
bypass, as in review item DR-5."""
import re
import sys

if len(sys.argv) != 5:
    sys.exit("usage: break_netlists.py ENGINE STRIP BROKEN_ENGINE BROKEN_STRIP")
engine_path, strip_path, broken_engine_path, broken_strip_path = sys.argv[1:]

# Chain link cut
# The SCD pin of the strip's hundredth scan flop is tied low.
strip = open(strip_path).read()
links = list(re.finditer(r"\.SCD\(([^()]*)\)", strip))
if len(links) < 100:
    sys.exit(f"{strip_path}: only {len(links)} SCD pins")
link = links[99]
strip = strip[:link.start()] + ".SCD(1'b0)" + strip[link.end():]
open(broken_strip_path, "w").write(strip)
print(f"{broken_strip_path}: SCD of the 100th scan flop, was {link.group(1).strip()}, tied low")

# Strip reset behind the bypass
engine = open(engine_path).read()
instance = re.search(r" hazard_strip u_strip1 \(.*?\);", engine, flags=re.S)
if instance is None or r"\reset_stage[1] " not in engine:
    sys.exit(f"{engine_path}: no u_strip1 or no reset_stage[1] net")
text, count = re.subn(r"\.rst_n\([^()]*\)", r".rst_n(\\reset_stage[1] )", instance.group(0))
if count != 1:
    sys.exit(f"{engine_path}: u_strip1 has {count} rst_n connections")
engine = engine[:instance.start()] + text + engine[instance.end():]
open(broken_engine_path, "w").write(engine)
print(f"{broken_engine_path}: u_strip1 reset from reset_stage[1]")
