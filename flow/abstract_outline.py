#!/usr/bin/env python3
"""Cuts the obstructions of a block's LEF abstract to the outline of its DEF."""

import argparse
import math
import re
import sys


class Unreadable(Exception):
    pass


def read_outline(def_path):
    """Die polygon of a DEF in database units, and the units per micron."""
    units = None
    points = None
    with open(def_path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
            if line.lstrip().startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
            if line.startswith("COMPONENTS"):
                break
    if units is None or not points:
        raise Unreadable(f"{def_path}: no UNITS or DIEAREA ahead of COMPONENTS")
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    if len(points) < 4:
        raise Unreadable(f"{def_path}: DIEAREA has {len(points)} points")
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa != xb and ya != yb:
            raise Unreadable(f"{def_path}: DIEAREA edge ({xa} {ya}) to ({xb} {yb}) is not rectilinear")
    return units, points


def polygon_rectangles(points):
    """A rectilinear polygon as rectangles that do not overlap, from horizontal slabs."""
    edges = [(xa, min(ya, yb), max(ya, yb))
             for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]) if xa == xb and ya != yb]
    levels = sorted({y for _, y in points})
    slabs = []
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        if len(crossings) % 2:
            raise Unreadable(f"odd number of edges across the slab from {low} to {high}")
        slabs.append((low, high, [tuple(crossings[i:i + 2]) for i in range(0, len(crossings), 2)]))

    # Slabs with the same spans in a row become one rectangle
    rectangles = []
    open_spans = {}
    for low, high, spans in slabs:
        for span in list(open_spans):
            if span not in spans:
                rectangles.append((span[0], open_spans.pop(span), span[1], low))
        for span in spans:
            open_spans.setdefault(span, low)
    top = levels[-1]
    for span, bottom in open_spans.items():
        rectangles.append((span[0], bottom, span[1], top))
    return sorted(rectangles, key=lambda box: (box[1], box[0]))


def inside(points, x, y):
    """Whether a point lies inside the polygon, by the vertical edges to its right."""
    crossings = 0
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and min(ya, yb) < y < max(ya, yb) and xa > x:
            crossings += 1
    return crossings % 2 == 1


def read_pins(lef_text, units):
    """Signal pin shapes of the abstract as (pin, layer, box) in database units."""
    shapes = []
    pin = layer = use = None
    for line in lef_text.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            pin, layer, use = words[1], None, "SIGNAL"
        elif pin and words[0] == "USE":
            use = words[1]
        elif pin and words[0] == "LAYER":
            layer = words[1]
        elif pin and words[0] == "RECT" and use == "SIGNAL":
            numbers = words[3:7] if words[1] == "MASK" else words[1:5]
            shapes.append((pin, layer, tuple(round(float(word) * units) for word in numbers)))
        elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return shapes


def access_strips(pins, points, reach, clearance):
    """For each pin that stops short of the outline, the strip between it and the outline.

    A wire of the top reaches such a pin through its strip, which is left open on the pin's layer.
    The strip is wider than the pin by the clearance on each side, because the router keeps its
    spacing to an obstruction as to any metal.
    """
    strips = []
    edges = list(zip(points, points[1:] + points[:1]))
    for pin, layer, (x0, y0, x1, y1) in pins:
        touching = False
        candidates = []
        for (xa, ya), (xb, yb) in edges:
            if ya == yb and min(xa, xb) <= x0 and x1 <= max(xa, xb):
                if ya in (y0, y1):
                    touching = True
                elif 0 < ya - y1 <= reach and not inside(points, (x0 + x1) / 2, ya + 0.5):
                    candidates.append((ya - y1, (x0 - clearance, y1, x1 + clearance, ya)))
                elif 0 < y0 - ya <= reach and not inside(points, (x0 + x1) / 2, ya - 0.5):
                    candidates.append((y0 - ya, (x0 - clearance, ya, x1 + clearance, y0)))
            elif xa == xb and min(ya, yb) <= y0 and y1 <= max(ya, yb):
                if xa in (x0, x1):
                    touching = True
                elif 0 < xa - x1 <= reach and not inside(points, xa + 0.5, (y0 + y1) / 2):
                    candidates.append((xa - x1, (x1, y0 - clearance, xa, y1 + clearance)))
                elif 0 < x0 - xa <= reach and not inside(points, xa - 0.5, (y0 + y1) / 2):
                    candidates.append((x0 - xa, (xa, y0 - clearance, x0, y1 + clearance)))
        if not touching and candidates:
            strips.append((pin, layer, min(candidates)[1], (x0, y0, x1, y1)))
    return strips


def layout_metal(gds_path, layer_properties, strips, units, origin):
    """For each access strip, the layout's metal inside it that is not its own pin's, as boxes.

    The block's router may run another net's wire or via pad beside a pin and past its end. Such
    metal stays under an obstruction, or the top's router would take it for free space.
    """
    import klayout.db as kdb

    with open(layer_properties) as handle:
        numbers = {name: (int(layer), int(datatype)) for layer, datatype, name in
                   re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*</name>", handle.read())}
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = 1.0 / (units * layout.dbu)

    def to_layout(box):
        x0, y0, x1, y1 = box
        return kdb.Box(round((x0 + origin[0]) * scale), round((y0 + origin[1]) * scale),
                       round((x1 + origin[0]) * scale), round((y1 + origin[1]) * scale))

    found = []
    for pin, layer, strip, pin_box in strips:
        index = layout.find_layer(*numbers[layer]) if layer in numbers else None
        if index is None:
            raise Unreadable(f"{gds_path}: no drawn layer for {layer}")
        window = to_layout(strip).enlarged(round(units * scale), round(units * scale))
        metal = kdb.Region(top.begin_shapes_rec_touching(index, window)) & kdb.Region(window)
        metal.merge()
        foreign = (metal - metal.interacting(kdb.Region(to_layout(pin_box)))) & kdb.Region(to_layout(strip))
        for polygon in foreign.each():
            box = polygon.bbox()
            found.append((pin, layer, (math.floor(box.left / scale) - origin[0],
                                       math.floor(box.bottom / scale) - origin[1],
                                       math.ceil(box.right / scale) - origin[0],
                                       math.ceil(box.top / scale) - origin[1])))
    return found


def grid_rectangles(rectangles, holes):
    """The area of the rectangles less the holes, as rectangles on the grid of their corners."""
    xs = sorted({box[0] for box in rectangles + holes} | {box[2] for box in rectangles + holes})
    ys = sorted({box[1] for box in rectangles + holes} | {box[3] for box in rectangles + holes})

    def covered(boxes, x, y):
        return any(box[0] <= x < box[2] and box[1] <= y < box[3] for box in boxes)

    runs_by_row = []
    for low, high in zip(ys, ys[1:]):
        runs, start = [], None
        for left, right in zip(xs, xs[1:]):
            filled = covered(rectangles, left, low) and not covered(holes, left, low)
            if filled and start is None:
                start = left
            if not filled and start is not None:
                runs.append((start, left))
                start = None
        if start is not None:
            runs.append((start, xs[-1]))
        runs_by_row.append((low, high, runs))

    result = []
    open_runs = {}
    for low, high, runs in runs_by_row:
        for run in list(open_runs):
            if run not in runs:
                result.append((run[0], open_runs.pop(run), run[1], low))
        for run in runs:
            open_runs.setdefault(run, low)
    for run, bottom in open_runs.items():
        result.append((run[0], bottom, run[1], ys[-1]))
    return sorted(result, key=lambda box: (box[1], box[0]))


def microns(value, units):
    text = f"{value / units:.6f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def cut_obstructions(lef_text, rectangles, strips, strip_metal, units, origin, top_layer):
    """The LEF text with every OBS layer up to top_layer covering the rectangles less the strips.

    The layout's own metal inside a strip (strip_metal) stays covered.
    """
    lines = lef_text.splitlines(keepends=True)
    starts = [i for i, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        raise Unreadable(f"the abstract has {len(starts)} OBS sections, not one")
    start = starts[0]
    end = next((i for i in range(start + 1, len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        raise Unreadable("the OBS section has no END")

    layers = []
    for line in lines[start + 1:end]:
        match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layers.append(match.group(1))
        elif not re.match(r"\s*(RECT|POLYGON)\b", line) and line.strip():
            raise Unreadable(f"unexpected line in OBS: {line.strip()}")
    if top_layer not in layers:
        raise Unreadable(f"the OBS section has no layer {top_layer}: {' '.join(layers)}")
    kept = layers[:layers.index(top_layer) + 1]

    indent = re.match(r"\s*", lines[start]).group(0)
    section = [lines[start]]
    local = [(x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1]) for x0, y0, x1, y1 in rectangles]
    for layer in kept:
        holes = []
        for pin, strip_layer, strip, _ in strips:
            if strip_layer != layer:
                continue
            metal = [box for metal_pin, metal_layer, box in strip_metal if metal_pin == pin and metal_layer == layer]
            holes += grid_rectangles([strip], metal) if metal else [strip]
        boxes = grid_rectangles(local, holes) if holes else local
        section.append(f"{indent}  LAYER {layer} ;\n")
        for box in boxes:
            section.append(f"{indent}   RECT  {' '.join(microns(value, units) for value in box)} ;\n")
    section.append(lines[end])
    return "".join(lines[:start] + section + lines[end + 1:]), kept, layers[len(kept):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF with the die polygon")
    parser.add_argument("--lef", required=True, help="abstract whose OBS covers the bounding box")
    parser.add_argument("--top-layer", required=True, help="highest layer that keeps an obstruction")
    parser.add_argument("--reach", type=float, default=0.2,
                        help="largest gap (um) between a pin and the outline that gets an access strip")
    parser.add_argument("--clearance", type=float, required=True,
                        help="opening (um) on each side of a pin's access strip")
    parser.add_argument("--gds", help="layout whose metal inside a strip stays under an obstruction")
    parser.add_argument("--layer-properties", help="KLayout layer properties (.lyp) naming the GDS layers")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.gds and not args.layer_properties:
        parser.error("--gds needs --layer-properties")

    try:
        units, points = read_outline(args.def_path)
        rectangles = polygon_rectangles(points)
        origin = (min(x for x, _ in points), min(y for _, y in points))
        with open(args.lef) as handle:
            lef_text = handle.read()
        local_points = [(x - origin[0], y - origin[1]) for x, y in points]
        strips = access_strips(read_pins(lef_text, units), local_points, round(args.reach * units),
                                   round(args.clearance * units))
        metal = layout_metal(args.gds, args.layer_properties, strips, units, origin) if args.gds else []
        text, kept, freed = cut_obstructions(lef_text, rectangles, strips, metal, units, origin, args.top_layer)
    except (OSError, Unreadable, RuntimeError) as error:
        print(f"abstract outline: {error}", file=sys.stderr)
        return 1

    with open(args.out, "w") as handle:
        handle.write(text)
    boxes = ", ".join(f"({' '.join(microns(v, units) for v in box)})" for box in rectangles)
    print(f"abstract outline: {len(rectangles)} rectangles {boxes} on {len(kept)} layers up to "
          f"{args.top_layer}; no obstruction on {' '.join(freed) or 'no layer'}")
    for pin, layer, box, _ in strips:
        print(f"abstract outline: access strip on {layer} for {pin} at ({' '.join(microns(v, units) for v in box)})")
    for pin, layer, box in metal:
        print(f"abstract outline: layout metal kept under an obstruction on {layer} in the strip of {pin} "
              f"at ({' '.join(microns(v, units) for v in box)})")
    if not args.gds:
        print("abstract outline: no layout given, so the strips are open whatever metal lies in them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
