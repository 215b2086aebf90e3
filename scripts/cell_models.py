import re
import sys

# one model file of the LVT and SLVT cells from the platform's RVT models: each primitive once, each module per flavour
out_path, *sources = sys.argv[1:]
if not sources:
    sys.exit("usage: cell_models.py OUT MODELS...")
primitive_pattern = re.compile(r"^primitive\s+(\w+).*?^endprimitive\b", re.S | re.M)
module_pattern = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule\b", re.S | re.M)

# the edge-sensitive ifnone paths hold zero delays only, and the simulator warns of each
ifnone_pattern = re.compile(r"^\s*ifnone \(.*\) = 0;\n", re.M)
primitives = {}
modules = {}
for path in sources:
    with open(path) as source:
        text = source.read()
    for match in primitive_pattern.finditer(text):
        primitives.setdefault(match.group(1), match.group(0))
    for match in module_pattern.finditer(text):
        modules.setdefault(match.group(1), ifnone_pattern.sub("", match.group(0)))
if not modules:
    sys.exit("no cell modules found")
with open(out_path, "w") as out:
    out.write("`timescale 1ns/1ps\n\n")
    for block in primitives.values():
        out.write(block + "\n\n")
    for flavour in ("L", "SL"):
        for name, block in modules.items():
            out.write(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + flavour, block, count=1) + "\n\n")
print(f"{len(modules)} cells in 2 flavours, {len(primitives)} primitives")
