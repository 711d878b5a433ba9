import re
import sys

import pya

# Run by KLayout with -rd gds=FILE -rd def_file=FILE -rd tech_lef=FILE.
layout = pya.Layout()
layout.read(gds)  # noqa: F821
top = layout.top_cell()
failures = []
if top is None or top.name != "cotopaxi_jm":
    failures.append("top cell is not cotopaxi_jm")

# COMPONENTS
with open(def_file) as handle:  # noqa: F821
    text = handle.read()
components = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
instances = sum(1 for _ in top.each_inst()) if top else 0
placed = 0
if top:
    for inst in top.each_inst():
        if not inst.cell.name.startswith("VIA"):
            placed += inst.size()
print(f"DEF components {components}, GDS cell instances in the top cell {placed}")
if placed != components:
    failures.append(f"GDS has {placed} cell instances for {components} DEF components")

# EMPTY CELLS
for cell in layout.each_cell():
    if cell.is_empty() and not cell.name.startswith("fake"):
        failures.append(f"cell {cell.name} has no shapes")

# LEF VIAS
# A technology file whose LEF paths miss loses every via that the LEF defines, with only a
# warning, so each LEF via that the DEF uses must come out as a cell with shapes.
with open(tech_lef) as handle:  # noqa: F821
    lef_vias = re.findall(r"^VIA (\S+)", handle.read(), re.M)
used = [name for name in lef_vias if re.search(r"\s" + re.escape(name) + r"\s", text)]
cells = {cell.name: cell for cell in layout.each_cell()}
for name in used:
    cell = cells.get("VIA_" + name)
    if cell is None or cell.is_empty():
        failures.append(f"LEF via {name} is used in the DEF but has no shapes in the GDS")
print(f"LEF vias used in the DEF: {len(used)} ({' '.join(used)})")
if not used:
    failures.append("the DEF uses no LEF via, so the technology file cannot be judged")

for failure in failures[:20]:
    print(f"GDS check failed: {failure}")
sys.exit(1 if failures else 0)
