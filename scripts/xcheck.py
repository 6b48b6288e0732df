#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# xcheck.py : four-state simulation of the RTL after reset
# ----------------------------------------------------------------------------
"""Run the unknown-value bench on the RTL and judge its verdict.

usage: xcheck.py --out DIR --simulate COMMAND [--patch FILE]

COMMAND runs the simulator on the file list DIR/files.f, written in place of
{files}. --patch applies a unified diff to a copy of the RTL first.
"""

import argparse
import json
import os
import shutil
import subprocess
import sys

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCK_GATE_MODELS = [
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True)
    parser.add_argument("--patch")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # RTL, or a patched copy of it
    rtl = json.load(open(os.path.join(PROJECT, "design.json")))["files"]
    rtl = [os.path.join(PROJECT, path) for path in rtl]
    if options.patch:
        copy = os.path.join(options.out, "rtl")
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(os.path.join(PROJECT, "rtl"), copy)
        with open(options.patch) as diff:
            subprocess.run(["patch", "-s", "-p1", "-d", options.out], stdin=diff, check=True)
        rtl = [os.path.join(copy, os.path.basename(path)) for path in rtl]

    files = rtl + sorted(os.path.join(PROJECT, "tb/models", name) for name in os.listdir(os.path.join(PROJECT, "tb/models")))
    files += [os.path.expandvars(path) for path in CLOCK_GATE_MODELS]
    files.append(os.path.join(PROJECT, "tb/xcheck_tb.sv"))
    file_list = os.path.join(options.out, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")

    # Simulation and verdict
    log_path = os.path.join(options.out, "sim.log")
    command = options.simulate.replace("{files}", file_list)
    with open(log_path, "w") as log:
        status = subprocess.run(command, shell=True, cwd=PROJECT, stdout=log, stderr=subprocess.STDOUT, timeout=1200)
    lines = open(log_path).read().splitlines()
    summary = next((line for line in lines if line.startswith("xcheck:")), "no summary in the log")
    for line in lines:
        if "unknown" in line and not line.startswith("xcheck:"):
            print(line)
    if status.returncode == 0 and "XCHECK PASS" in lines:
        print(f"xcheck: PASS, {summary[8:]}")
        return 0
    print(f"xcheck: FAIL, {summary[8:]} (exit {status.returncode}, log {log_path})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
