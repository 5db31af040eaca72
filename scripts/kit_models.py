#!/usr/bin/env python3
"""Usage: kit_models.py KIT OUT_FOLDER  (prints the model files for a gate-level run)"""

import os
import re
import sys

kit, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)

if kit == "ihp":
    models = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v")
    if not os.path.isfile(models):
        sys.exit(f"no cell models at {models}")
    print(models)
    sys.exit(0)
if kit != "asap7":
    sys.exit(f"unknown kit {kit}")

# The kit models only its RVT cells. The LVT and SLVT cells behave alike, so
# each gets a renamed copy of its RVT module. The primitives stay in the
# original files, once.
folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
sources = sorted(os.path.join(folder, name) for name in os.listdir(folder) if re.match(r"asap7sc7p5t_.*RVT.*\.v$", name))
if len(sources) != 5:
    sys.exit(f"expected five RVT model files in {folder}, found {len(sources)}")
files = list(sources) + [os.path.join(folder, "empty.v")]
for suffix in ("L", "SL"):
    text = []
    for source in sources:
        with open(source) as model:
            content = model.read()
        for module in re.findall(r"`timescale[^\n]*\n`celldefine\nmodule .*?endmodule\n`endcelldefine", content, re.S):
            text.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module))
    copy = os.path.join(out, f"asap7_{suffix.lower()}vt_cells.v")
    with open(copy, "w") as model:
        model.write("\n\n".join(text) + "\n")
    files.append(copy)
print("\n".join(files))
