#!/usr/bin/env python3
"""Four-state simulation of the hazard_engine RTL in Icarus: no X or Z on a control output after reset."""
import argparse
import json
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
MEMORY_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", default=ROOT, help="folder that holds the design's rtl/")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)

    # Sources and the kit's models
    design = json.load(open(os.path.join(ROOT, "designs/hazard_engine.json")))
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    files = [os.path.join(arguments.sources, name) for name in design["files"]]
    files += [f"{kit}/sg13g2_sram/verilog/{name}.v" for name in MACROS + MEMORY_CORES]
    files += [f"{kit}/sg13g2_stdcell/verilog/sg13g2_stdcell.v", f"{kit}/sg13g2_stdcell/verilog/sg13g2_udp.v"]
    files.append(os.path.join(HERE, "four_state_tb.sv"))
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print(f"four_state: FAIL, missing {' '.join(missing)}")
        return 1

    # Build and run
    image = os.path.join(arguments.out, "four_state.vvp")
    log = os.path.join(arguments.out, "four_state.log")
    with open(log, "w") as output:
        try:
            built = subprocess.run(["iverilog", "-g2012", "-gno-specify", "-DFUNCTIONAL", "-s", "four_state_tb",
                                    "-o", image] + files, stdout=output, stderr=subprocess.STDOUT,
                                   timeout=arguments.timeout)
            status = built.returncode
            if status == 0:
                status = subprocess.run(["vvp", "-n", image], stdout=output, stderr=subprocess.STDOUT,
                                        timeout=arguments.timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {arguments.timeout} s\n")
            status = -1
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("four_state_tb:"):
            print(line)
    summary = re.search(r"four_state_tb: (\d+) cycles sampled, (\d+) with an X or Z", text)
    if status != 0 or summary is None:
        print(f"four_state: FAIL, the simulation did not finish (exit {status}), see {log}")
        return 1
    sampled, unknown = int(summary.group(1)), int(summary.group(2))
    if sampled == 0 or unknown != 0:
        print(f"four_state: FAIL, {unknown} of {sampled} sampled cycles with an X or Z on a control output")
        return 1
    print(f"four_state: PASS, {sampled} cycles sampled after reset, no X or Z on a control output")
    return 0


if __name__ == "__main__":
    sys.exit(main())
