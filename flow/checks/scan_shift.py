#!/usr/bin/env python3
"""Scan shift simulation of every chain of a hazard_engine netlist with its four hazard_strip instances."""
import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {timeout} s\n")
            return -1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", default=os.environ.get("ENGINE_NETLIST"), help="hazard_engine netlist")
    parser.add_argument("--strip", default=os.environ.get("STRIP_NETLIST"), help="hazard_strip netlist")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--liberty", default=os.path.join(ROOT, "build/library/sg13g2_stdcell_typ_1p20V_25C.lib"))
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    if not arguments.engine or not arguments.strip:
        print("scan_shift: FAIL, name both netlists (--engine, --strip or ENGINE_NETLIST, STRIP_NETLIST)")
        return 1
    os.makedirs(arguments.out, exist_ok=True)

    # Chain lengths from the netlists
    try:
        lengths = scan_chains.chain_lengths(arguments.engine, arguments.strip)
    except (OSError, SyntaxError, ValueError, KeyError, IndexError) as error:
        print(f"scan_shift: FAIL, chains not traced: {error}")
        return 1
    print("scan_shift: chain lengths " + " ".join(str(length) for length in lengths))

    # Cell behaviour from the approved Liberty, empty memories
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
    cells = os.path.join(arguments.out, "cells.v")
    memories = os.path.join(arguments.out, "memories.v")
    script = os.path.join(arguments.out, "cells.ys")
    with open(script, "w") as output:
        output.write(f"read_liberty -ignore_miss_func {arguments.liberty}\n")
        output.write(f"write_verilog -noattr {cells}\n")
        output.write("design -reset\n")
        for macro in MACROS:
            output.write(f"read_liberty -lib {kit}/{macro}_typ_1p20V_25C.lib\n")
        output.write(f"write_verilog -blackboxes -noattr {memories}\n")
    if run(["yosys", "-q", "-s", script], os.path.join(arguments.out, "cells.log"), 300) != 0:
        print(f"scan_shift: FAIL, cell models not written, see {arguments.out}/cells.log")
        return 1

    # Verilator build
    # The build starts afresh, since Verilator skips an unchanged build and with it the warnings read below.
    objects = os.path.join(arguments.out, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    build = ["verilator", "--binary", "--timing", "-O1", "--x-assign", "unique", "--x-initial", "unique",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wwarn-MULTIDRIVEN", "--top-module", "scan_shift_tb",
             "-j", str(arguments.threads), "--build-jobs", str(arguments.threads), "--Mdir", objects,
             "-o", "scan_shift", cells, memories, os.path.join(HERE, "clock_gate_models.v"),
             arguments.strip, arguments.engine, os.path.join(HERE, "scan_shift_tb.sv")]
    build_log = os.path.join(arguments.out, "build.log")
    if run(build, build_log, 1800) != 0:
        print(f"scan_shift: FAIL, Verilator build failed, see {build_log}")
        return 1

    # Two-state simulation settles a net with two drivers on one of them, so any such net fails the run.
    warnings = [line.split(" ", 1)[1] for line in open(build_log).read().splitlines()
                if line.startswith("%Warning-MULTIDRIVEN:") and "scan_shift_tb.sv" not in line.split(" ")[1]]
    contention = sorted(set(re.sub(r"\.? This can cause.*", "", warning) for warning in warnings))
    if contention:
        for warning in contention[:10]:
            print(f"scan_shift: more than one driver: {warning}")
        print(f"scan_shift: {len(contention)} multiply driven nets in the netlists, see {build_log}")

    # Shift
    # Flops start from random values, so nothing before a chain's first full length is compared.
    log = os.path.join(arguments.out, "shift.log")
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    status = run([os.path.join(objects, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7"] + plusargs,
                 log, 600)
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("chain "):
            print(line)
    summary = re.search(r"scan_shift_tb: (\d+) of 8 chains failed", text)
    if status != 0 or summary is None:
        print(f"scan_shift: FAIL, simulation did not finish (exit {status}), see {log}")
        return 1
    if int(summary.group(1)) != 0 or contention:
        print(f"scan_shift: FAIL, {summary.group(1)} of 8 chains lose or reorder bits, "
              f"{len(contention)} nets with more than one driver")
        return 1
    print("scan_shift: PASS, every chain shifts 0011 and random bits out after its own length")
    return 0


if __name__ == "__main__":
    sys.exit(main())
