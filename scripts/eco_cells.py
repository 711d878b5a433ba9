"""Lists the cells that an ECO added or resized, fill left out, for scripts/layout_png.tcl.

    openroad -python -no_splash -exit scripts/eco_cells.py START.odb ECO.odb OUT.txt
"""
import sys

import odb


def cells(path):
    database = odb.dbDatabase.create()
    database = odb.read_db(database, path)
    if database is None:
        sys.exit(f"eco_cells: cannot read {path}")
    return {inst.getName(): inst.getMaster().getName() for inst in database.getChip().getBlock().getInsts()
            if not inst.getName().startswith("FILLER")}


start, eco, out = sys.argv[1:4]
before = cells(start)
after = cells(eco)
added = [name for name in after if name not in before]
resized = [name for name in after if name in before and before[name] != after[name]]
with open(out, "w") as stream:
    stream.write("".join(name + "\n" for name in sorted(added + resized)))
print(f"eco_cells: {len(added)} added, {len(resized)} resized")
