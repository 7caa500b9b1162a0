#!/usr/bin/env python3
# ============================================================================
# drop_reset.py
# RTL copy whose AXI output slot loses its valid reset
# ============================================================================
"""Remove the reset of out_valid from cb_axi_slot.sv in a copy of the RTL,
so that axi_awvalid, axi_wvalid and axi_arvalid stay unknown after reset.

    drop_reset.py RTL_COPY_DIR
"""

import os
import re
import sys

RESET = re.compile(r"^[ \t]*out_valid[ \t]*<=[ \t]*1'b0;[ \t]*\n", re.M)


def main():
    path = os.path.join(sys.argv[1], "cb_axi_slot.sv")
    text = open(path).read()
    text, count = RESET.subn("", text, count=1)
    if count != 1:
        sys.exit(f"{path} has no reset of out_valid to remove")
    open(path, "w").write(text)
    print(f"reset of out_valid removed from {path}")


if __name__ == "__main__":
    main()
