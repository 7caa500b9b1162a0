#!/usr/bin/env python3
# ============================================================================
# early_setup.py
# Copy of a timing view asking less setup time
# ============================================================================

import re
import sys

NUMBER = re.compile(r"-?\d+(\.\d+)?")


def main():
    source, target, relief = sys.argv[1], sys.argv[2], float(sys.argv[3])
    setup = False
    changed = 0
    lines = []
    with open(source) as handle:
        for line in handle:
            if "timing_type" in line or "timing()" in line:
                setup = "setup_rising" in line
            if setup and "values(" in line or setup and line.lstrip().startswith('"'):
                line = NUMBER.sub(lambda match: "%g" % (float(match.group(0)) - relief), line)
                changed += 1
            lines.append(line)
    if not changed:
        sys.exit(f"no setup check in {source}")
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"{changed} lines of setup checks lowered by {relief} ps")


if __name__ == "__main__":
    main()
