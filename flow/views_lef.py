import re
import sys

import odb

odb_file, abstract_file, lef_file = sys.argv[1:4]

db = odb.dbDatabase.create()
odb.read_db(db, odb_file)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width, height = die.xMax() - die.xMin(), die.yMax() - die.yMin()
if die.xMin() or die.yMin():
    sys.exit(f"views_lef: the die starts at ({die.xMin()}, {die.yMin()}), not at the origin")

# RESERVED M7 TRACKS
# Track 3k of the M7 grid stays free for the chip. Its channel is one wire with a spacing on
# each side, so the chip router can use the track and nothing next to it.
m7 = tech.findLayer("M7")
grids = [grid for grid in block.getTrackGrids() if grid.getTechLayer().getName() == "M7"]
if len(grids) != 1 or grids[0].getNumGridPatternsX() != 1:
    sys.exit("views_lef: expected one M7 track pattern")
origin, count, step = grids[0].getGridPatternX(0)
if (origin, step) != (round(0.016 * dbu), round(0.064 * dbu)):
    sys.exit(f"views_lef: M7 tracks start at {origin} with step {step}, not 16 and 64 nm")
clearance = m7.getWidth() // 2 + m7.getSpacing()
channels = [(center - clearance, center + clearance) for center in range(origin, width, 3 * step)]


def m7_shapes():
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if not box.isVia() and box.getTechLayer() == m7:
                    yield net.getName(), box.xMin(), box.xMax()
        wire = net.getWire()
        if wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        shape = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                box = shape.shape
                if box.isVia():
                    via = box.getTechVia() or box.getVia()
                    shift = box.xMin() - via.getBBox().xMin()
                    for via_box in via.getBoxes():
                        if via_box.getTechLayer() == m7:
                            yield net.getName(), via_box.xMin() + shift, via_box.xMax() + shift
                elif box.getTechLayer() == m7:
                    yield net.getName(), box.xMin(), box.xMax()
    for inst in block.getInsts():
        for box in inst.getMaster().getObstructions():
            if box.getTechLayer() == m7:
                yield inst.getName(), None, None


# BLOCK SHAPES IN THE CHANNELS
# The obstructions below claim the channels free, so every M7 shape of the block must keep out.
intrusions = []
for owner, x_min, x_max in m7_shapes():
    if x_min is None:
        intrusions.append(f"{owner}: its master has M7 obstructions")
        continue
    for low, high in channels:
        if x_min < high and x_max > low:
            intrusions.append(f"{owner}: M7 shape {x_min / dbu:.3f}-{x_max / dbu:.3f} um in the channel "
                              f"{low / dbu:.3f}-{high / dbu:.3f} um")
            break
if intrusions:
    print("\n".join(intrusions[:20]))
    sys.exit(f"views_lef: {len(intrusions)} M7 shapes lie in reserved channels")

# PINS OF THE ABSTRACT
with open(abstract_file) as handle:
    text = handle.read()
pin_boxes = {}
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)\n  END \1$", text, re.S | re.M):
    layer = None
    for line in body.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (round(float(word) * dbu) for word in words[1:5])
            pin_boxes.setdefault(layer, []).append((x0, y0, x1, y1))
if not pin_boxes:
    sys.exit(f"views_lef: no pins in {abstract_file}")


# OBSTRUCTIONS
# Each layer is the die less its holes, cut into columns at every hole edge.
def complement(holes):
    edges = sorted({0, width} | {x for hole in holes for x in (hole[0], hole[2]) if 0 < x < width})
    columns = []
    for x0, x1 in zip(edges, edges[1:]):
        spans = sorted((y0, y1) for hx0, y0, hx1, y1 in holes if hx0 <= x0 and hx1 >= x1)
        free, y = [], 0
        for y0, y1 in spans:
            if y0 > y:
                free.append((y, y0))
            y = max(y, y1)
        if y < height:
            free.append((y, height))
        if columns and columns[-1][1] == x0 and columns[-1][2] == free:
            columns[-1][1] = x1
        else:
            columns.append([x0, x1, free])
    return [(x0, y0, x1, y1) for x0, x1, free in columns for y0, y1 in free]


def pin_holes(layer_name):
    spacing = tech.findLayer(layer_name).getSpacing()
    return [(max(0, x0 - spacing), max(0, y0 - spacing), min(width, x1 + spacing), min(height, y1 + spacing))
            for x0, y0, x1, y1 in pin_boxes.get(layer_name, [])]


layers = {}
for level in range(1, 7):
    layers[f"M{level}"] = complement(pin_holes(f"M{level}"))
layers["M7"] = complement([(max(0, low), 0, min(width, high), height) for low, high in channels])
layers["M8"] = complement(pin_holes("M8"))
layers["M9"] = complement(pin_holes("M9"))
unexpected = set(pin_boxes) - set(layers)
if unexpected:
    sys.exit(f"views_lef: pins on {sorted(unexpected)}")

lines = ["  OBS"]
for layer, boxes in layers.items():
    lines.append(f"    LAYER {layer} ;")
    lines += [f"      RECT {x0 / dbu:.3f} {y0 / dbu:.3f} {x1 / dbu:.3f} {y1 / dbu:.3f} ;" for x0, y0, x1, y1 in boxes]
lines.append("  END")
text, replaced = re.subn(r"\n  OBS\n.*?\n  END\n(?=END cotopaxi_jm\n)", "\n" + "\n".join(lines) + "\n", text,
                         flags=re.S)
if replaced != 1:
    sys.exit(f"views_lef: no obstruction section in {abstract_file}")
with open(lef_file, "w") as handle:
    handle.write(text)
print(f"views_lef: {len(channels)} reserved M7 channels, " +
      ", ".join(f"{layer} {len(boxes)}" for layer, boxes in layers.items()) + " obstruction rectangles")
