import re
import sys

import odb
import openroad

tech_lef, block_lef, block_lib, wrapper, final_odb = sys.argv[1:6]
failures = []


def fail(message):
    failures.append(message)


# READ AND LINK
# The chip instantiates the block by its netlist's ports: the wrapper wires each one through by
# name, so linking it against the LEF and the Liberty view checks both.
tech = openroad.Tech()
tech.readLef(tech_lef)
tech.readLef(block_lef)
tech.readLiberty(block_lib)
design = openroad.Design(tech)
design.readVerilog(wrapper)
design.link("cotopaxi_jm_chip")
db = tech.getDB()
master = db.findMaster("cotopaxi_jm")
block = db.getChip().getBlock() if db.getChip() else None
instance = block.findInst("u_block") if block else None
if master is None or instance is None:
    sys.exit("FAIL: the LEF has no macro cotopaxi_jm, or the wrapper did not link\nread_back_lef: FAIL")
dbu = db.getTech().getDbUnitsPerMicron()
ports = {bterm.getName(): bterm.getIoType() for bterm in block.getBTerms()}

# FINAL DATABASE
final = odb.dbDatabase.create()
odb.read_db(final, final_odb)
final_block = final.getChip().getBlock()
die = final_block.getDieArea()
width, height = master.getWidth(), master.getHeight()
if (width, height) != (die.dx(), die.dy()):
    fail(f"size {width / dbu} x {height / dbu} um, the final die is {die.dx() / dbu} x {die.dy() / dbu} um")

# PORTS AGAINST THE NETLIST
signal_terms = {}
supply_terms = {}
for mterm in master.getMTerms():
    if mterm.getSigType() in ("POWER", "GROUND"):
        supply_terms[mterm.getName()] = mterm
    else:
        signal_terms[mterm.getName()] = mterm
for name, direction in sorted(ports.items()):
    if name not in signal_terms:
        fail(f"netlist port {name} has no LEF pin")
    elif signal_terms[name].getIoType() != direction:
        fail(f"pin {name} is {signal_terms[name].getIoType()} in the LEF and {direction} in the netlist")
for name in sorted(set(signal_terms) - set(ports)):
    fail(f"LEF pin {name} is not a netlist port")
for iterm in instance.getITerms():
    net = iterm.getNet()
    if iterm.getMTerm().getSigType() not in ("POWER", "GROUND") and (net is None or net.getName() != iterm.getMTerm().getName()):
        fail(f"u_block/{iterm.getMTerm().getName()} is linked to {net.getName() if net else 'nothing'}")


# PIN GEOMETRY
def boxes_of(mterm):
    return [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
            for mpin in mterm.getMPins() for box in mpin.getGeometry()]


def edge_of(x0, y0, x1, y1):
    touching = [edge for edge, hit in (("west", x0 == 0), ("east", x1 == width), ("south", y0 == 0),
                                       ("north", y1 == height)) if hit]
    return touching[0] if len(touching) == 1 else None


final_pins = {}
for bterm in final_block.getBTerms():
    final_pins[bterm.getName()] = sorted((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                                         for bpin in bterm.getBPins() for box in bpin.getBoxes())
pin_rects = {}
for name, mterm in {**signal_terms, **supply_terms}.items():
    boxes = boxes_of(mterm)
    for layer, *rect in boxes:
        pin_rects.setdefault(layer, []).append((name, tuple(rect)))
    if sorted(boxes) != final_pins.get(name):
        fail(f"pin {name}: LEF shapes {sorted(boxes)[:2]} differ from the final database's {final_pins.get(name, [])[:2]}")
    if name in signal_terms:
        layers = {layer for layer, *rect in boxes}
        if len(boxes) != 1 or layers & {"M8", "M9"}:
            fail(f"signal pin {name} has {len(boxes)} shapes on {sorted(layers)}")
        elif edge_of(*boxes[0][1:]) is None:
            fail(f"signal pin {name} does not sit on exactly one edge")
    elif {layer for layer, *rect in boxes} != {"M9"}:
        fail(f"supply pin {name} is on {sorted({layer for layer, *rect in boxes})}, not on M9 alone")
if set(supply_terms) != {"VDD", "VSS"}:
    fail(f"supply pins {sorted(supply_terms)}, expected VDD and VSS")

# OBSTRUCTIONS
# Every layer is checked for what the chip router may use: the uncovered parts of the block must
# be exactly the allowed openings, and no obstruction may lie over a pin.
obstructions = {}
for box in master.getObstructions():
    obstructions.setdefault(box.getTechLayer().getName(), []).append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def uncovered(rects):
    edges = sorted({0, width} | {x for rect in rects for x in (rect[0], rect[2]) if 0 < x < width})
    by_start = sorted(rects)
    active, index, pieces = [], 0, []
    for x0, x1 in zip(edges, edges[1:]):
        while index < len(by_start) and by_start[index][0] <= x0:
            active.append(by_start[index])
            index += 1
        active = [rect for rect in active if rect[2] > x0]
        spans = sorted((rect[1], rect[3]) for rect in active if rect[0] <= x0 and rect[2] >= x1)
        y = 0
        for y0, y1 in spans:
            if y0 > y:
                pieces.append((x0, y, x1, y0))
            y = max(y, y1)
        if y < height:
            pieces.append((x0, y, x1, height))
    return pieces


def inside(piece, rect):
    return rect[0] <= piece[0] and rect[1] <= piece[1] and piece[2] <= rect[2] and piece[3] <= rect[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


m7 = db.getTech().findLayer("M7")
clearance = m7.getWidth() // 2 + m7.getSpacing()
pitch = round(0.064 * dbu)
reserved = [(center - clearance, 0, center + clearance, height) for center in range(round(0.016 * dbu), width, 3 * pitch)]
for level in range(1, 10):
    layer = f"M{level}"
    spacing = db.getTech().findLayer(layer).getSpacing()
    pins = [rect for name, rect in pin_rects.get(layer, [])]
    openings = [(x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing) for x0, y0, x1, y1 in pins]
    required = list(pins)
    if layer == "M7":
        openings += reserved
        required += [(max(0, x0), y0, min(width, x1), y1) for x0, y0, x1, y1 in reserved]
    rects = obstructions.get(layer, [])
    stray = [piece for piece in uncovered(rects) if not any(inside(piece, opening) for opening in openings)]
    for x0, y0, x1, y1 in stray[:5]:
        fail(f"{layer}: {x0 / dbu:.3f}-{x1 / dbu:.3f} x {y0 / dbu:.3f}-{y1 / dbu:.3f} um is open to the chip router")
    if len(stray) > 5:
        fail(f"{layer}: {len(stray) - 5} more open places")
    rects_by_x = sorted(rects)
    blocked = []
    for opening in required:
        for rect in rects_by_x:
            if rect[0] >= opening[2]:
                break
            if overlaps(rect, opening):
                blocked.append(opening)
                break
    for x0, y0, x1, y1 in blocked[:5]:
        fail(f"{layer}: the opening {x0 / dbu:.3f}-{x1 / dbu:.3f} x {y0 / dbu:.3f}-{y1 / dbu:.3f} um is obstructed")
    if len(blocked) > 5:
        fail(f"{layer}: {len(blocked) - 5} more obstructed openings")

# VERDICT
print(f"lef: {master.getName()} {width / dbu} x {height / dbu} um, {len(signal_terms)} signal pins, "
      f"supply pins {', '.join(sorted(supply_terms))}, {len(reserved)} reserved M7 tracks, "
      f"{sum(len(rects) for rects in obstructions.values())} obstruction rectangles")
for message in failures[:40]:
    print(f"FAIL: {message}")
if failures:
    print(f"read_back_lef: FAIL ({len(failures)} failures)")
    sys.exit(1)
print(f"read_back_lef: PASS ({len(ports)} netlist ports linked to the LEF pins)")
