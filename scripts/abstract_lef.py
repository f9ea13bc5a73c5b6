# usage: ABSTRACT_RAW=RAW.lef ABSTRACT_DESIGN=FILE.odb ABSTRACT_OUT=OUT.lef
#        openroad -python -no_init -exit scripts/abstract_lef.py (from the project root)
import os
import re
import sys
from pathlib import Path

import odb

root = Path(__file__).resolve().parent.parent
blocked_layers = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
free_layers = ["TopVia2", "TopMetal2"]
supply_pins = {"VDD": "POWER", "VSS": "GROUND"}
supply_layer = "TopMetal1"
pins_per_edge = 3
edge_margin = 12.0
grid = 1000


def microns(value):
    return round(float(value) * grid)


def text_of(value):
    return f"{value / grid:.3f}".rstrip("0").rstrip(".")


def die_size():
    match = re.search(r"^export DIE_AREA = 0 0 (\S+) (\S+)", (root / "flow/config.mk").read_text(), re.M)
    return microns(match.group(1)), microns(match.group(2))


def design_ports(block):
    return {bterm.getName(): bterm.getIoType() for bterm in block.getBTerms()
            if bterm.getSigType() not in ("POWER", "GROUND")}


def edge_shapes(block, width, height):
    margin = microns(edge_margin)

    def near(box):
        return box.xMin() < margin or box.yMin() < margin or box.xMax() > width - margin or box.yMax() > height - margin

    found = []
    path = odb.dbWirePath()
    segment = odb.dbWirePathShape()
    for net in block.getNets():
        if net.getWire() is not None:
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            while paths.getNextPath(path):
                while paths.getNextShape(segment):
                    shape = segment.shape
                    if not near(shape):
                        continue
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        layers = [via.getTopLayer().getName(), via.getBottomLayer().getName()]
                    else:
                        layers = [shape.getTechLayer().getName()]
                    for layer in layers:
                        found.append((net.getName(), layer, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
        for wire in net.getSWires():
            for box in wire.getWires():
                if near(box) and box.getTechLayer() is not None:
                    found.append((net.getName(), box.getTechLayer().getName(),
                                  (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    return found


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def layer_rects(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            found.append((layer, tuple(microns(value) for value in words[1:5])))
    return found


def read_pins(text):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", body).group(1)
        use = re.search(r"USE (\w+)", body).group(1)
        shapes = [shape for port in re.findall(r"PORT\n(.*?)END", body, re.S) for shape in layer_rects(port)]
        pins[name] = (direction, use, shapes)
    return pins


def edge(rect, width, height):
    x1, y1, x2, y2 = rect
    if y1 == 0:
        return "south"
    if y2 == height:
        return "north"
    if x1 == 0:
        return "west"
    if x2 == width:
        return "east"
    return None


def subtract(outline, holes):
    # bands cut at every hole edge in y, with equal spans of adjacent bands merged
    x1, y1, x2, y2 = outline
    cuts = sorted({y1, y2} | {value for hole in holes for value in (hole[1], hole[3]) if y1 < value < y2})
    bands = []
    for low, high in zip(cuts, cuts[1:]):
        covering = sorted((hole[0], hole[2]) for hole in holes if hole[1] <= low and hole[3] >= high)
        spans = []
        start = x1
        for left, right in covering:
            if left > start:
                spans.append((start, left))
            start = max(start, right)
        if start < x2:
            spans.append((start, x2))
        bands.append((low, high, spans))
    rects = []
    open_rects = {}
    for low, high, spans in bands:
        following = {}
        for span in spans:
            rect = open_rects.get(span)
            following[span] = (rect[0], high) if rect and rect[1] == low else (low, high)
        for span, rect in open_rects.items():
            if span not in following or following[span][0] != rect[0]:
                rects.append((span[0], rect[0], span[1], rect[1]))
        open_rects = following
    rects += [(span[0], rect[0], span[1], rect[1]) for span, rect in open_rects.items()]
    return sorted(rects, key=lambda rect: (rect[1], rect[0]))


def failed(problems):
    for problem in problems:
        print(f"FAIL  abstract: {problem}")
    return 1


def main():
    text = Path(os.environ["ABSTRACT_RAW"]).read_text()
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["ABSTRACT_DESIGN"])
    block = database.getChip().getBlock()
    problems = []
    width, height = die_size()

    # outline and pins
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not re.search(r"^MACRO pingtung_af$", text, re.M) or "CLASS BLOCK ;" not in text:
        problems.append("no block macro pingtung_af")
    if not size or (microns(size.group(1)), microns(size.group(2))) != (width, height):
        problems.append(f"size {size.groups() if size else None} differs from the die {width / grid} x {height / grid}")
    pins = read_pins(text)
    ports = design_ports(block)
    for name, direction in ports.items():
        if name not in pins:
            problems.append(f"signal pin {name} missing")
            continue
        found, use, shapes = pins[name]
        if found != direction or use != "SIGNAL":
            problems.append(f"pin {name} is {found} {use}, the design has {direction} SIGNAL")
        if not shapes or any(edge(rect, width, height) is None for layer, rect in shapes):
            problems.append(f"pin {name} has a shape off the block edge")
    for name in sorted(set(pins) - set(ports) - set(supply_pins)):
        problems.append(f"pin {name} is not a port of the design")
    for name, use in supply_pins.items():
        found, pin_use, shapes = pins.get(name, (None, None, []))
        edges = [edge(rect, width, height) for layer, rect in shapes]
        if pin_use != use or {layer for layer, rect in shapes} != {supply_layer} \
                or sorted(edges) != ["north"] * pins_per_edge + ["south"] * pins_per_edge:
            problems.append(f"{name} is not {pins_per_edge} {supply_layer} pins on each of the north and south edges")

    # obstructions
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    layers = {}
    for layer, rect in layer_rects(obstruction.group(1) if obstruction else ""):
        layers.setdefault(layer, []).append(rect)
    for layer in blocked_layers:
        if (0, 0, width, height) not in layers.get(layer, []):
            problems.append(f"no obstruction over the whole block on {layer}")
    for layer in free_layers:
        if layer in layers or any(shape_layer == layer for _, _, shapes in pins.values() for shape_layer, _ in shapes):
            problems.append(f"shapes on {layer}, which must stay free")
    if problems:
        return failed(problems)

    # Each pin stands inside the obstruction of its own layer, which is cut back to the pin's own shape. The
    # block's wires pass within a spacing of its edge pins, so the cut is not widened. A cut that would uncover
    # metal of another net fails the abstract.
    shapes = edge_shapes(block, width, height)
    lines = ["  OBS"]
    for layer in blocked_layers:
        holes = [rect for _, _, pin_shapes in pins.values() for shape_layer, rect in pin_shapes if shape_layer == layer]
        for name, (_, _, pin_shapes) in pins.items():
            for shape_layer, rect in pin_shapes:
                uncovered = [net for net, other_layer, shape in shapes
                             if other_layer == layer == shape_layer and net != name and overlaps(shape, rect)]
                if uncovered:
                    problems.append(f"pin {name} on {layer} overlaps net {uncovered[0]}")
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(text_of(value) for value in rect)} ;"
                  for rect in subtract((0, 0, width, height), holes)]
    lines.append("  END")
    if problems:
        return failed(problems)
    text = text[:obstruction.start()] + "\n".join(lines) + "\n" + text[obstruction.end():]
    text = "# generated by scripts/abstract_lef.py from OpenROAD's abstract\n" + text
    Path(os.environ["ABSTRACT_OUT"]).write_text(text)
    print(f"PASS  abstract: {len(ports)} signal pins on the block edges, {pins_per_edge * 2} {supply_layer} pins"
          f" for each of {' and '.join(supply_pins)}, obstructions on {blocked_layers[0]} to {blocked_layers[-1]} cut back"
          f" to the pins, {' and '.join(free_layers)} free")
    return 0


sys.exit(main())
