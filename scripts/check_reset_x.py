#!/usr/bin/env python3
# ============================================================================
# check_reset_x.py
# Control outputs known after reset, four-state
# ============================================================================
"""Run the reset bench on the top's RTL, or on its netlists with the kit's
cell models, and pass only on the bench's own pass line.

    check_reset_x.py --simulator CMD --work DIR [--rtl DIR] [--netlist FILE ...]
"""

import argparse
import json
import os
import shlex
import subprocess
import sys

from gate_models import cell_models, macro_models, rtl_cell_models

BENCH = "tests/reset_x/cb_reset_x_tb.sv"
BENCH_TOP = "cb_reset_x_tb"
PASS_LINE = "RESET CHECK PASS"


def rtl_files(rtl_dir):
    """The design's file list, taken from rtl_dir in place of rtl/."""
    design = json.load(open("designs/cb_top.json"))
    files = [os.path.join(rtl_dir, os.path.relpath(path, "rtl")) for path in design["files"]]
    return files, [rtl_dir]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command of the simulation hook")
    parser.add_argument("--work", required=True, help="folder for the file list and the log")
    parser.add_argument("--rtl", default="rtl", help="RTL folder, for a patched copy")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist of the top or of a partition; the RTL is run without one")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    command = shlex.split(args.simulator)
    if args.netlist:
        missing = [path for path in args.netlist if not os.path.exists(path)]
        if missing:
            sys.exit(f"reset check: no netlist {' '.join(missing)}")
        files = cell_models(os.path.join(args.work, "cells")) + macro_models() + args.netlist
        includes = []
        command.append("--gates")
        kind = "netlist " + " ".join(args.netlist)
    else:
        files, includes = rtl_files(args.rtl)
        files += [os.path.join(args.rtl, os.path.relpath(path, "rtl"))
                  for path in macro_models() + rtl_cell_models()]
        kind = f"RTL in {args.rtl}"
    files.append(BENCH)

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")

    log_path = os.path.join(args.work, "sim.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command + [BENCH_TOP, file_list] + includes,
                                stdout=log, stderr=subprocess.STDOUT)
    lines = open(log_path).read().splitlines()

    # Bench findings
    for line in lines:
        if line.startswith(("RESET FAULT", "RESET CHECK")) or "RESET CHECK FAIL" in line:
            print(line)
    passed = result.returncode == 0 and PASS_LINE in lines and not any(
        "RESET CHECK FAIL" in line for line in lines)
    if not passed:
        if not any(line.startswith("RESET") for line in lines):
            print("\n".join(lines[-20:]))
        sys.exit(f"reset check FAILED on the {kind} (log {log_path})")
    print(f"reset check passed on the {kind}")


if __name__ == "__main__":
    main()
