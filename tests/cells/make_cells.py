#!/usr/bin/env python3
"""Kit cell models under all three Vt names: make_cells.py STDCELL_DIR OUT.v"""

import pathlib
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
FLAVOURS = ["R", "L", "SL"]
PHYSICAL_ONLY = ["TAPCELL_ASAP7_75t", "FILLERxp5_ASAP7_75t", "FILLER_ASAP7_75t"]

stdcell = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
module_name = re.compile(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", re.M)

parts = []
for name in KIT_FILES:
    text = (stdcell / name).read_text()
    if not module_name.search(text):
        sys.exit(f"no RVT cell found in {name}")
    for flavour in FLAVOURS:
        parts.append(f"// {name}, {flavour} names\n")
        parts.append(module_name.sub(rf"\1_ASAP7_75t_{flavour}", text))
        parts.append("\n")

# physical-only cells
for cell in PHYSICAL_ONLY:
    for flavour in FLAVOURS:
        parts.append(f"module {cell}_{flavour};\nendmodule\n")

target.parent.mkdir(parents=True, exist_ok=True)
target.write_text("".join(parts))
print(f"cells: {len(KIT_FILES)} kit files in {len(FLAVOURS)} flavours written to {target}")
