#!/usr/bin/env python3
import re
import sys
from pathlib import Path

model_dir = Path(sys.argv[1])
out_path = Path(sys.argv[2])
flavours = sys.argv[3:] or ["R", "L", "SL"]

block = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b", re.S | re.M)
primitives = {}
modules = {}
for path in sorted(model_dir.glob("asap7sc7p5t_*_RVT_*.v")) + [model_dir / "empty.v"]:
    for match in block.finditer(path.read_text()):
        kind, name = match.group(1), match.group(2)
        # the sequential file defines its primitives twice
        if kind == "primitive":
            primitives.setdefault(name, match.group(0))
        else:
            modules.setdefault(name, match.group(0))

if not modules:
    sys.exit(f"no cell models in {model_dir}")

with open(out_path, "w") as out:
    out.write("`timescale 1ns/10ps\n\n")
    for text in primitives.values():
        out.write(text + "\n\n")
    # the kit has RVT models only, and the other threshold flavours share their function
    for flavour in flavours:
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            renamed = name[: -len("R")] + flavour
            out.write("`celldefine\n" + text.replace(name, renamed, 1) + "\n`endcelldefine\n\n")
print(f"{len(modules)} cells in {len(flavours)} flavours, {len(primitives)} primitives, in {out_path}")
