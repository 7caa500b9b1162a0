#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py
# Tap spread, insertion delay and register skew limits
# ============================================================================

import argparse
import sys

LIMITS = {
    "tap_spread_ps": 20.0,
    "register_skew_ps": 100.0,
}
SLOW_LIMITS = {
    "insertion_mean_ps": 595.0,
}


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "tap" and len(fields) == 3:
                continue
            if len(fields) != 2:
                raise ValueError(f"{path}:{number}: unparsed line: {line.strip()}")
            figures[fields[0]] = float(fields[1])
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", action="append", required=True,
                        help="CORNER=FILE written by the flat timing run")
    args = parser.parse_args()

    failed = False
    for item in args.figures:
        corner, path = item.split("=", 1)
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            print(f"clock tree: {error}")
            failed = True
            continue

        limits = dict(LIMITS)
        if corner == "slow":
            limits.update(SLOW_LIMITS)

        if figures.get("taps", 0) < 1 or figures.get("registers", 0) < 1:
            print(f"clock tree {corner}: no taps or no registers in {path}")
            failed = True
        if figures.get("unclocked_registers", 1) != 0:
            print(f"clock tree {corner}: {figures.get('unclocked_registers')} registers without a clock")
            failed = True

        # Registers behind clock gates count like any other.
        for name in ("clock_gates", "gated_registers"):
            if name not in figures:
                print(f"clock tree {corner}: {name} missing from {path}")
                failed = True
        gates = figures.get("clock_gates", 0)
        gated = figures.get("gated_registers", 0)
        if gates and not gated:
            print(f"clock tree {corner}: {gates:.0f} clock gates, but no register behind them")
            failed = True
        print(f"clock tree {corner}: {figures.get('registers', 0):.0f} registers, "
              f"{gated:.0f} of them behind {gates:.0f} clock gates")

        for name, limit in limits.items():
            if name not in figures:
                print(f"clock tree {corner}: {name} missing from {path}")
                failed = True
                continue
            verdict = "ok" if figures[name] <= limit else "FAIL"
            if verdict == "FAIL":
                failed = True
            print(f"clock tree {corner}: {name} {figures[name]:.1f} (at most {limit:.0f}) {verdict}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
