# ============================================================================
# gate_models.py
# Kit cell models for every threshold flavour
# ============================================================================
"""The kit ships behavioural models of its RVT cells only. The LVT and SLVT
cells share their function, so each model file is copied with the flavour
suffix renamed. The copies are written to a build folder, never to the
repository."""

import glob
import os
import re

FLAVOURS = ("L", "R", "SL")
SUFFIX = re.compile(r"_ASAP7_75t_R\b")


def cell_models(target):
    """Write one copy of each model file per flavour and return their paths."""
    stdcell = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                           "platforms/asap7/verilog/stdcell")
    # The kit's dff.v is left out, because it repeats flops of the full models.
    sources = sorted(glob.glob(os.path.join(stdcell, "asap7sc7p5t_*.v")))
    sources.append(os.path.join(stdcell, "empty.v"))
    os.makedirs(target, exist_ok=True)
    paths = []
    for source in sources:
        text = open(source).read()
        stem = os.path.splitext(os.path.basename(source))[0]
        for flavour in FLAVOURS:
            path = os.path.join(target, f"{stem}_{flavour}.v")
            renamed = SUFFIX.sub(f"_ASAP7_75t_{flavour}", text)
            if not os.path.exists(path) or open(path).read() != renamed:
                with open(path, "w") as out:
                    out.write(renamed)
            paths.append(path)
    return paths


def macro_models():
    return ["rtl/models/fakeregfile_128x64.v", "rtl/models/fakeregfile_64x64.v"]


def rtl_cell_models():
    """Own models of the kit cells that the RTL instantiates. A netlist run
    takes the kit's models instead, so these must not join cell_models()."""
    return ["rtl/models/ICGx1_ASAP7_75t_L.v"]
