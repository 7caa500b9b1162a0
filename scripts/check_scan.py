#!/usr/bin/env python3
# ============================================================================
# check_scan.py
# Scan shift through every chain of a placed level
# ============================================================================
"""Shift a pattern through every chain of a placed netlist in scan mode and
hold each chain's length and inversion to the flow's stitch report. The
bench then drops scan_en for one capture cycle and raises it again, and
asserts that each change lies in a clock period of at least the 9.43 ns
that the flow's multicycle on scan_en assumes.

    check_scan.py --simulator CMD --work DIR --level cb_top \\
        --netlist TOP.v --netlist BANK.v --netlist COMP.v \\
        --chains top=build/cb_top/scan_chains.rpt --chains u_comp=... ...

The --chains options are given in the order of the level's scan bits.
"""

import argparse
import os
import re
import shlex
import subprocess
import sys

from gate_models import cell_models, macro_models

BENCH = "tests/scan_shift/cb_scan_shift_tb.sv"
BENCH_TOP = "cb_scan_shift_tb"
PASS_LINE = "SCAN CHECK PASS"


def read_report(path):
    """Length and inversion of each chain, in chain order."""
    chains = []
    for line in open(path):
        words = line.split()
        if len(words) >= 3 and words[0].isdigit():
            chains.append((int(words[1]), words[2] == "yes"))
    if not chains:
        sys.exit(f"scan check: {path} lists no chain")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True, help="command of the simulation hook")
    parser.add_argument("--work", required=True, help="folder for the bench header, file list and log")
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--chains", action="append", required=True, metavar="NAME=REPORT")
    parser.add_argument("--capture-half-period", type=float, default=5.0, metavar="NS",
                        help="half period of clk while scan_en changes (5 ns, the shift clock)")
    args = parser.parse_args()

    for path in args.netlist:
        if not os.path.exists(path):
            sys.exit(f"scan check: no netlist {path}")

    # Expected chains, by scan bit
    expected = []
    for entry in args.chains:
        owner, path = entry.split("=", 1)
        for index, (length, inverted) in enumerate(read_report(path)):
            expected.append((f"{owner} chain {index}", length, inverted))

    os.makedirs(args.work, exist_ok=True)
    with open(os.path.join(args.work, "scan_chains.svh"), "w") as out:
        out.write(f"`define SCAN_LEVEL {args.level}\n")
        out.write(f"localparam int CHAINS = {len(expected)};\n")
        out.write(f"localparam int LONGEST = {max(length for _, length, _ in expected)};\n")
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n"
                  % ", ".join(str(length) for _, length, _ in expected))
        out.write("localparam bit INVERTED [CHAINS] = '{%s};\n"
                  % ", ".join(str(int(inverted)) for _, _, inverted in expected))
        out.write(f"localparam realtime CAPTURE_HALF_NS = {args.capture_half_period};\n")

    files = cell_models(os.path.join(args.work, "cells")) + macro_models() + args.netlist + [BENCH]
    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as out:
        out.write("\n".join(files) + "\n")

    log_path = os.path.join(args.work, "sim.log")
    command = shlex.split(args.simulator) + ["--gates", BENCH_TOP, file_list, args.work]
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    lines = open(log_path).read().splitlines()

    # One line a chain, named by its owner
    reported = 0
    scan_en_lines = [line for line in lines if line.startswith("SCAN_EN")]
    for line in scan_en_lines:
        print(f"{args.level} {line}")
    for line in lines:
        match = re.match(r"SCAN CHAIN (\d+): (.*)", line)
        if match:
            bit = int(match.group(1))
            print(f"{args.level} scan_out[{bit}], {expected[bit][0]}: {match.group(2)}")
            reported += 1
    passed = (result.returncode == 0 and PASS_LINE in lines and reported == len(expected)
              and any(line.startswith("SCAN_EN: 2 changes checked, 0 ") for line in scan_en_lines)
              and not any("SCAN CHECK FAIL" in line for line in lines))
    if not passed:
        if reported == 0:
            print("\n".join(lines[-20:]))
        sys.exit(f"scan check FAILED on {args.level} (log {log_path})")
    print(f"scan check passed on {args.level}: {len(expected)} chains")


if __name__ == "__main__":
    main()
