#!/usr/bin/env python3
"""DEF steps of the ECO's held-wire route (eco/held_route.tcl).

hold:   writes a copy of the changed database's DEF in which every routed net that is not to be
        routed becomes a special net whose wires are its routed shapes, as rectangles and via
        placements. The detailed router then routes the listed nets alone, around fixed metal.
        The guides are cut down to the listed nets, and the block to the corridor around their
        guides: cells, held shapes and connections farther away are left out, so that the
        router's passes over empty regions cost little.
near:   names the routed nets of a DEF whose shapes come within a distance of the boxes of a
        router's violation report, so that a further round can route them too.
tiles:  names the square tiles of the die that a guide of the listed nets touches, for the
        router's checker, which needs more memory than the machine has for the whole die.
splice: reads the listed nets' routing from the router's DEF and writes it as Tcl that builds
        each net's wire in the changed database with odb's wire encoder. A routed shape outside
        the corridor stops it, since the router did not see the metal there.

The technology file names each routing layer's width and each via's layers. A token that the
reader does not know stops it: nothing is skipped.
"""
import argparse
import re
import sys


class DefError(Exception):
    pass


def read_technology(path):
    widths, via_layers, rules = {}, {}, {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "layer" and len(fields) == 3:
                widths[fields[1]] = int(fields[2])
            elif fields[0] in ("techvia", "blockvia") and len(fields) == 4:
                via_layers[fields[1]] = (fields[0], fields[2], fields[3])
            elif fields[0] == "rule" and len(fields) == 4:
                rules.setdefault(fields[1], {})[fields[2]] = int(fields[3])
            elif fields[0] == "macro" and len(fields) == 2:
                rules.setdefault("", {})[fields[1]] = 0
            else:
                raise DefError(f"{path}:{number}: unparsed line '{line.strip()}'")
    if not widths or not via_layers:
        raise DefError(f"{path}: no layers or no vias")
    return widths, via_layers, rules


def read_names(path):
    with open(path) as stream:
        names = {line.strip() for line in stream if line.strip()}
    if not names:
        raise DefError(f"{path}: no net names")
    return names


SECTIONS = ("COMPONENTS", "NETS", "SPECIALNETS", "GROUPS")


def sections(lines):
    """Yields (name, first line, body lines) for the sections that the steps change, else (None, line, None)."""
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(\w+) (\d+) ;", line)
        if not match or match.group(1) not in SECTIONS:
            yield None, line, None
            index += 1
            continue
        end = lines.index(f"END {match.group(1)}\n", index)
        yield match.group(1), line, lines[index + 1:end]
        index = end + 1


def entries(body):
    """Splits a NETS section body into entries, each a list of tokens ending at ';'."""
    tokens = []
    for line in body:
        tokens.extend(line.split())
        if tokens and tokens[-1] == ";":
            yield tokens
            tokens = []
    if tokens:
        raise DefError("a net entry does not end with ';'")


WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
BIN = 1000
# A cell whose origin lies this far outside the corridor still reaches into it.
CELL_REACH = 5000
# A routed shape must lie this far inside the held metal that the router saw.
SEEN_MARGIN = 2000


class Corridor:
    """Bins of BIN database units that lie within a margin of a listed net's guide."""

    def __init__(self, path, route, margin):
        self.bins = set()
        self.guides = {}
        name, inside = None, False
        with open(path) as stream:
            for line in stream:
                fields = line.split()
                if not inside and len(fields) == 1 and fields[0] != "(":
                    name = fields[0]
                elif fields == ["("]:
                    inside = True
                elif fields == [")"]:
                    inside = False
                elif inside and len(fields) == 5:
                    if name in route:
                        box = tuple(int(value) for value in fields[:4])
                        self.guides.setdefault(name, []).append(line)
                        self.mark(box, margin)
                else:
                    raise DefError(f"{path}: unparsed guide line '{line.strip()}'")

    def mark(self, box, margin):
        x1, y1, x2, y2 = box
        for bx in range((x1 - margin) // BIN, (x2 + margin) // BIN + 1):
            for by in range((y1 - margin) // BIN, (y2 + margin) // BIN + 1):
                self.bins.add((bx, by))

    def touches(self, x1, y1, x2, y2):
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                if (bx, by) in self.bins:
                    return True
        return False

    def holds(self, x1, y1, x2, y2):
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                if (bx, by) not in self.bins:
                    return False
        return True


def split_entry(tokens):
    """Returns (name, header tokens, wiring tokens or None, rule name or None)."""
    if tokens[0] != "-":
        raise DefError(f"net entry starts with '{tokens[0]}'")
    name = tokens[1]
    header, wiring, rule = [], None, None
    index = 2
    while index < len(tokens) - 1:
        token = tokens[index]
        if token == "+" and tokens[index + 1] in WIRING:
            end = index + 2
            while end < len(tokens) - 1 and tokens[end] != "+":
                end += 1
            if wiring is not None:
                raise DefError(f"net {name} has two wiring statements")
            wiring = tokens[index + 2:end]
            index = end
            continue
        if token == "+" and tokens[index + 1] == "NONDEFAULTRULE":
            rule = tokens[index + 2]
            index += 3
            continue
        if token == "+" and tokens[index + 1] not in {"USE", "SOURCE", "WEIGHT", "FIXEDBUMP"}:
            raise DefError(f"net {name}: property '+ {tokens[index + 1]}' is not known")
        header.append(token)
        index += 1
    return name, header, wiring, rule


def paths(name, wiring):
    """Parses regular wiring into paths: (layer, taper, [items]) where an item is
    ('point', x, y, ext or None), ('via', name), ('rect', dx1, dy1, dx2, dy2) or ('virtual', x, y)."""
    result = []
    index = 0
    x = y = None
    while index < len(wiring):
        layer = wiring[index]
        index += 1
        taper = False
        items = []
        while index < len(wiring) and wiring[index] != "NEW":
            token = wiring[index]
            if token == "TAPER":
                taper = True
                index += 1
            elif token == "(":
                close = wiring.index(")", index)
                values = wiring[index + 1:close]
                if len(values) not in (2, 3):
                    raise DefError(f"net {name}: point ( {' '.join(values)} )")
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if x is None or y is None:
                    raise DefError(f"net {name}: '*' before any point")
                items.append(("point", x, y, int(values[2]) if len(values) == 3 else None))
                index = close + 1
            elif token == "RECT":
                if wiring[index + 1] != "(" or wiring[index + 6] != ")":
                    raise DefError(f"net {name}: RECT without four values")
                items.append(("rect",) + tuple(int(value) for value in wiring[index + 2:index + 6]))
                index += 7
            elif token == "VIRTUAL":
                if wiring[index + 1] != "(" or wiring[index + 4] != ")":
                    raise DefError(f"net {name}: VIRTUAL without a point")
                x, y = int(wiring[index + 2]), int(wiring[index + 3])
                items.append(("virtual", x, y))
                index += 5
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                raise DefError(f"net {name}: {token} is not handled")
            elif re.match(r"^[A-Za-z_]", token):
                items.append(("via", token))
                index += 1
            else:
                raise DefError(f"net {name}: unparsed token '{token}'")
        result.append((layer, taper, items))
        index += 1
    return result


def shapes(name, wiring, rule, technology):
    """Rectangles and via placements of a net's regular wiring."""
    widths, via_layers, rules = technology
    rects, vias = [], []
    for layer, taper, items in paths(name, wiring):
        current = layer
        previous = None
        for item in items:
            if current not in widths:
                raise DefError(f"net {name}: layer {current} has no width")
            width = widths[current]
            if rule is not None and not taper:
                width = rules.get(rule, {}).get(current, width)
            half = width // 2
            if item[0] == "point":
                _, px, py, ext = item
                ext = half if ext is None else ext
                if previous is not None:
                    qx, qy, qext = previous
                    if qx == px:
                        low, high = sorted(((qy, qext), (py, ext)))
                        rects.append((current, px - half, low[0] - low[1], px + half, high[0] + high[1]))
                    elif qy == py:
                        low, high = sorted(((qx, qext), (px, ext)))
                        rects.append((current, low[0] - low[1], py - half, high[0] + high[1], py + half))
                    else:
                        raise DefError(f"net {name}: diagonal segment on {current}")
                previous = (px, py, ext)
            elif item[0] == "via":
                if previous is None:
                    raise DefError(f"net {name}: via {item[1]} without a point")
                if item[1] not in via_layers:
                    raise DefError(f"net {name}: via {item[1]} is not known")
                kind, bottom, top = via_layers[item[1]]
                if current not in (bottom, top):
                    raise DefError(f"net {name}: via {item[1]} does not touch {current}")
                vias.append((current, item[1], previous[0], previous[1]))
                current = top if current == bottom else bottom
                previous = (previous[0], previous[1], None)
            elif item[0] == "rect":
                if previous is None:
                    raise DefError(f"net {name}: RECT without a point")
                px, py = previous[0], previous[1]
                rects.append((current, px + item[1], py + item[2], px + item[3], py + item[4]))
            elif item[0] == "virtual":
                previous = (item[1], item[2], half)
    return rects, vias


def connections(header, kept):
    """Header tokens without the connections to cells that are left out."""
    result, index = [], 0
    while index < len(header):
        if header[index] == "(":
            close = header.index(")", index)
            if close != index + 3:
                raise DefError(f"connection ( {' '.join(header[index + 1:close])} ) is not handled")
            if header[index + 1] in ("PIN", "*") or header[index + 1] in kept:
                result.extend(header[index:close + 1])
            index = close + 1
        else:
            result.append(header[index])
            index += 1
    return result


def location(tokens):
    for index, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[index + 1] == "(":
            return int(tokens[index + 2]), int(tokens[index + 3])
    raise DefError(f"component {tokens[1]} has no location")


def hold(args):
    technology = read_technology(args.technology)
    macros = set(technology[2].get("", {}))
    route = read_names(args.route)
    shape_area = Corridor(args.guides_in, route, args.margin)
    cell_area = Corridor(args.guides_in, route, args.margin + CELL_REACH)
    missing = route - set(shape_area.guides)
    if missing:
        raise DefError(f"{len(missing)} nets to route have no guide in {args.guides_in}, such as {sorted(missing)[0]}")
    with open(args.guides_out, "w") as target:
        for name in sorted(shape_area.guides):
            target.write(f"{name}\n(\n" + "".join(shape_area.guides[name]) + ")\n")
    with open(args.def_in) as stream:
        lines = stream.readlines()
    kept_cells = set()
    counts = {"cells": 0, "cells left out": 0, "held": 0, "held left out": 0, "regular": 0}
    found = set()
    parts = {}
    output = []
    for section, first, body in sections(lines):
        if section is None:
            output.append(first)
            continue
        if section == "COMPONENTS":
            kept = []
            for tokens in entries(body):
                x, y = location(tokens)
                if tokens[2] in macros or cell_area.touches(x, y, x, y):
                    kept_cells.add(tokens[1])
                    kept.append("    " + " ".join(tokens) + "\n")
                else:
                    counts["cells left out"] += 1
            counts["cells"] = len(kept)
            output.append(f"COMPONENTS {len(kept)} ;\n")
            output.extend(kept)
            output.append("END COMPONENTS\n")
        elif section == "SPECIALNETS":
            output.append(("SPECIALNETS", first, body))
        elif section == "GROUPS":
            continue
        else:
            regular, held = [], []
            for tokens in entries(body):
                name, header, wiring, rule = split_entry(tokens)
                if name in route:
                    found.add(name)
                    trimmed = connections(header, kept_cells)
                    if trimmed != header:
                        raise DefError(f"net {name} reaches a cell outside the corridor")
                    regular.append("    " + " ".join(tokens) + "\n")
                    continue
                header = connections(header, kept_cells)
                if wiring is None:
                    if "(" in header:
                        regular.append("    - " + name + " " + " ".join(header) + " ;\n")
                    continue
                rects, vias = shapes(name, wiring, rule, technology)
                rects = [rect for rect in rects if shape_area.touches(*rect[1:])]
                vias = [via for via in vias if shape_area.touches(via[2], via[3], via[2], via[3])]
                if not rects and not vias and "(" not in header:
                    counts["held left out"] += 1
                    continue
                text = ["    - " + name + " " + " ".join(header) + "\n"]
                for layer, x1, y1, x2, y2 in rects:
                    text.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
                for index, (layer, via, x, y) in enumerate(vias):
                    text.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {layer} 0 ( {x} {y} ) {via}\n")
                text.append("    ;\n")
                held.append("".join(text))
            counts["held"] = len(held)
            counts["regular"] = len(regular)
            parts["held"] = held
            output.append(f"NETS {len(regular)} ;\n")
            output.extend(regular)
            output.append("END NETS\n")
    missing = route - found
    if missing:
        raise DefError(f"{len(missing)} nets to route are not in {args.def_in}, such as {sorted(missing)[0]}")
    if "held" not in parts:
        raise DefError("the DEF has no NETS section")
    with open(args.def_out, "w") as stream:
        for item in output:
            if isinstance(item, str):
                stream.write(item)
                continue
            _, first, body = item
            stream.write(f"SPECIALNETS {int(first.split()[1]) + len(parts['held'])} ;\n")
            stream.writelines(body)
            stream.writelines(parts["held"])
            stream.write("END SPECIALNETS\n")
    print("held: " + ", ".join(f"{value} {key}" for key, value in counts.items()) + f", {len(route)} nets to route")


def tcl_name(name):
    """A net name in braces, which keep its backslashes, or None where braces cannot hold it."""
    return None if re.search(r"[{}]", name) or name.endswith("\\") else "{" + name + "}"


def splice(args):
    technology = read_technology(args.technology)
    widths, via_layers, rules = technology
    route = read_names(args.route)
    seen = Corridor(args.guides, route, args.margin - SEEN_MARGIN)
    with open(args.def_in) as stream:
        lines = stream.readlines()
    found = set()
    with open(args.tcl, "w") as out:
        out.write("# Generated by eco/held_route.py splice from the held-wire route's DEF.\n")
        for section, first, body in sections(lines):
            if section != "NETS":
                continue
            for tokens in entries(body):
                name, header, wiring, rule = split_entry(tokens)
                if name not in route:
                    continue
                if wiring is None:
                    raise DefError(f"net {name} was not routed")
                quoted = tcl_name(name)
                if quoted is None:
                    raise DefError(f"net {name} cannot be quoted in Tcl")
                found.add(name)
                rects, vias = shapes(name, wiring, rule, technology)
                for layer, x1, y1, x2, y2 in rects + [(via[0], via[2], via[3], via[2], via[3]) for via in vias]:
                    if not seen.holds(x1, y1, x2, y2):
                        raise DefError(f"net {name} was routed on {layer} at ( {x1} {y1} ) ( {x2} {y2} ), "
                                       "where the router did not see all the held metal")
                out.write(f"held_wire_begin {quoted} {rule if rule else '{}'}\n")
                for layer, taper, items in paths(name, wiring):
                    out.write(f"held_wire_path {layer} {1 if taper else 0}\n")
                    for item in items:
                        if item[0] == "point":
                            out.write(f"held_wire_point {item[1]} {item[2]}" + (f" {item[3]}" if item[3] is not None else "") + "\n")
                        elif item[0] == "via":
                            if item[1] not in via_layers:
                                raise DefError(f"net {name}: via {item[1]} is not known")
                            out.write(f"held_wire_via {via_layers[item[1]][0]} {item[1]}\n")
                        elif item[0] == "rect":
                            out.write("held_wire_rect " + " ".join(str(value) for value in item[1:]) + "\n")
                        else:
                            raise DefError(f"net {name}: a virtual wire is not handled")
                out.write("held_wire_end\n")
    missing = route - found
    if missing:
        raise DefError(f"{len(missing)} routed nets are not in {args.def_in}, such as {sorted(missing)[0]}")
    print(f"splice: {len(found)} nets")


def violation_boxes(path):
    """The boxes of a detailed router's violation report, in database units (1000 per um), with their layer."""
    boxes = []
    pattern = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
    with open(path) as stream:
        for line in stream:
            if "bbox" in line:
                match = pattern.search(line)
                if not match:
                    raise DefError(f"{path}: unparsed box line '{line.strip()}'")
                boxes.append(tuple(round(float(value) * 1000) for value in match.groups()[:4]) + (match.group(5),))
    if not boxes:
        raise DefError(f"{path}: no violation box")
    return boxes


def layer_level(name):
    match = re.match(r"^[MV](\d+)$", name)
    if not match:
        raise DefError(f"layer {name} is not a metal or via layer")
    return int(match.group(1))


def cell_boxes(path):
    """Boxes of changed cells, one a line: x1 y1 x2 y2 layer, in database units."""
    boxes = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) != 5:
                raise DefError(f"{path}:{number}: unparsed line '{line.strip()}'")
            boxes.append(tuple(int(value) for value in fields[:4]) + (fields[4],))
    return boxes


def near(args):
    """Nets with a shape within the distance of a box: signal nets near a violation's box on its
    metal or the metal next to it, or with --cells any net near a changed cell's pin or obstruction
    on that metal alone (a via on either of its metals)."""
    technology = read_technology(args.technology)
    via_layers = technology[1]
    boxes = violation_boxes(args.report) if args.report else cell_boxes(args.cells)
    reach = 0 if args.cells else 1
    bins = {}
    for index, (x1, y1, x2, y2, layer) in enumerate(boxes):
        for bx in range((x1 - args.distance) // BIN, (x2 + args.distance) // BIN + 1):
            for by in range((y1 - args.distance) // BIN, (y2 + args.distance) // BIN + 1):
                bins.setdefault((bx, by), []).append(index)

    def close(levels, x1, y1, x2, y2):
        for bx in range(x1 // BIN, x2 // BIN + 1):
            for by in range(y1 // BIN, y2 // BIN + 1):
                for index in bins.get((bx, by), ()):
                    bx1, by1, bx2, by2, box_layer = boxes[index]
                    if any(abs(layer_level(box_layer) - level) <= reach for level in levels) \
                            and x1 <= bx2 + args.distance and x2 >= bx1 - args.distance \
                            and y1 <= by2 + args.distance and y2 >= by1 - args.distance:
                        return True
        return False

    with open(args.def_in) as stream:
        lines = stream.readlines()
    names = []
    for section, first, body in sections(lines):
        if section != "NETS":
            continue
        for tokens in entries(body):
            name, header, wiring, rule = split_entry(tokens)
            if wiring is None or (args.report and "CLOCK" in header):
                continue
            rects, vias = shapes(name, wiring, rule, technology)
            if any(close((layer_level(r[0]),), *r[1:]) for r in rects) or any(
                    close((layer_level(via_layers[v[1]][1]), layer_level(via_layers[v[1]][2])), v[2], v[3], v[2], v[3])
                    for v in vias):
                names.append(name)
    with open(args.out, "w") as stream:
        stream.write("".join(name + "\n" for name in names))
    print(f"near: {len(names)} signal nets within {args.distance} of the boxes of {args.report or args.cells}")


def tiles(args):
    route = read_names(args.route)
    x1, y1, x2, y2 = args.die
    touched = set()
    for path in args.guides:
        area = Corridor(path, route, 0)
        for lines in area.guides.values():
            for line in lines:
                gx1, gy1, gx2, gy2 = (int(value) for value in line.split()[:4])
                for tx in range((gx1 - x1) // args.size, (gx2 - x1) // args.size + 1):
                    for ty in range((gy1 - y1) // args.size, (gy2 - y1) // args.size + 1):
                        touched.add((tx, ty))
    if not touched:
        raise DefError("no guide of a listed net")
    with open(args.out, "w") as stream:
        for tx, ty in sorted(touched):
            box = (x1 + tx * args.size, y1 + ty * args.size,
                   min(x2, x1 + (tx + 1) * args.size), min(y2, y1 + (ty + 1) * args.size))
            stream.write(" ".join(str(value) for value in box) + "\n")
    print(f"tiles: {len(touched)} tiles of {args.size} touched by the guides of {len(route)} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("hold")
    step.add_argument("--def-in", required=True)
    step.add_argument("--def-out", required=True)
    step.add_argument("--guides-in", required=True)
    step.add_argument("--guides-out", required=True)
    step.add_argument("--route", required=True)
    step.add_argument("--technology", required=True)
    step.add_argument("--margin", type=int, default=5000, help="held metal kept around the guides, database units")
    step = steps.add_parser("near")
    step.add_argument("--def-in", required=True)
    boxes = step.add_mutually_exclusive_group(required=True)
    boxes.add_argument("--report", help="a detailed router's violation report")
    boxes.add_argument("--cells", help="boxes of changed cells: x1 y1 x2 y2 layer a line")
    step.add_argument("--technology", required=True)
    step.add_argument("--distance", type=int, required=True, help="database units")
    step.add_argument("--out", required=True)
    step = steps.add_parser("tiles")
    step.add_argument("--route", required=True)
    step.add_argument("--guides", nargs="+", required=True)
    step.add_argument("--die", type=int, nargs=4, required=True)
    step.add_argument("--size", type=int, required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("splice")
    step.add_argument("--guides", required=True)
    step.add_argument("--margin", type=int, default=5000)
    step.add_argument("--def-in", required=True)
    step.add_argument("--route", required=True)
    step.add_argument("--technology", required=True)
    step.add_argument("--tcl", required=True)
    args = parser.parse_args()
    try:
        {"hold": hold, "near": near, "tiles": tiles, "splice": splice}[args.step](args)
    except (DefError, ValueError, IndexError) as error:
        sys.exit(f"eco/held_route.py {args.step}: {error}")


if __name__ == "__main__":
    main()
