#!/usr/bin/env python3
"""Holds the LEF abstract of rmsc to the outline and pins of its routed DEF."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


# Routed DEF

def read_def(path):
    """Units, die polygon and pins (name, use, shapes as layer and box) of a DEF."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M | re.S)
    pins = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not pins:
        raise Unreadable(f"{path}: UNITS, DIEAREA or PINS is missing")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        points = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]

    shapes = {}
    uses = {}
    entries = [entry for entry in pins.group(2).split(";") if entry.strip()]
    for entry in entries:
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            raise Unreadable(f"{path}: unparsed pin entry {entry.strip()[:60]}")
        name = name.group(1)
        use = re.search(r"\+\s+USE\s+(\S+)", entry)
        uses[name] = use.group(1) if use else "SIGNAL"
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not place:
            raise Unreadable(f"{path}: pin {name} is not placed")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            raise Unreadable(f"{path}: pin {name} has orientation {orient}, which this check does not turn")
        boxes = re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+"
                           r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if not boxes or "POLYGON" in entry:
            raise Unreadable(f"{path}: pin {name} has no rectangle or a polygon")
        shapes.setdefault(name, set()).update(
            (layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)) for layer, x0, y0, x1, y1 in boxes)
    if len(shapes) != int(pins.group(1)):
        raise Unreadable(f"{path}: PINS says {pins.group(1)}, {len(shapes)} read")
    return int(units.group(1)), points, shapes, uses


# LEF abstract

def read_lef(path, units):
    """Size, origin, pins and obstructions of the one macro of a LEF, in database units."""
    with open(path) as handle:
        lines = handle.readlines()

    def dbu(word):
        return round(float(word) * units)

    size = foreign = None
    pins, obstructions = {}, {}
    pin = layer = None
    section = None
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            size = (dbu(words[1]), dbu(words[3]))
        elif key == "FOREIGN":
            foreign = (dbu(words[2]), dbu(words[3])) if len(words) >= 4 else (0, 0)
        elif key == "PIN":
            pin, section = words[1], "pin"
            pins.setdefault(pin, set())
        elif key == "OBS":
            section = "obs"
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif key == "RECT" and section in ("pin", "obs"):
            if layer is None:
                raise Unreadable(f"{path}:{number}: RECT before any LAYER")
            numbers = [word for word in words[1:] if word != "MASK"]
            if words[1] == "MASK":
                numbers = numbers[1:]
            box = tuple(dbu(word) for word in numbers[:4])
            if section == "pin":
                pins[pin].add((layer,) + box)
            else:
                obstructions.setdefault(layer, set()).add(box)
        elif key == "POLYGON" and section in ("pin", "obs"):
            raise Unreadable(f"{path}:{number}: POLYGON shapes are not read by this check")
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            pin = layer = section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = layer = None
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    return size, foreign or (0, 0), pins, obstructions


def read_readback(path):
    """The abstract as OpenROAD read it (flow/abstract_readback.tcl)."""
    size = units = None
    pins, obstructions = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "units" and len(words) == 2:
                units = int(words[1])
            elif words[0] == "size" and len(words) == 3:
                size = (int(words[1]), int(words[2]))
            elif words[0] == "pin" and len(words) == 7:
                pins.setdefault(words[1], set()).add((words[2],) + tuple(int(w) for w in words[3:]))
            elif words[0] == "obs" and len(words) == 6:
                obstructions.setdefault(words[1], set()).add(tuple(int(w) for w in words[2:]))
            else:
                raise Unreadable(f"{path}:{number}: unparsed line {line.strip()}")
    if size is None or units is None:
        raise Unreadable(f"{path}: no units or size")
    return units, size, pins, obstructions


# Outline on a compressed grid

class Outline:
    """Cells of a grid on every coordinate in use, each inside or outside the die polygon."""

    def __init__(self, points, boxes):
        self.points = points
        self.xs = sorted({x for x, _ in points} | {b[0] for b in boxes} | {b[2] for b in boxes})
        self.ys = sorted({y for _, y in points} | {b[1] for b in boxes} | {b[3] for b in boxes})
        self.inside = [[self.contains((x0 + x1) / 2, (y0 + y1) / 2)
                        for x0, x1 in zip(self.xs, self.xs[1:])]
                       for y0, y1 in zip(self.ys, self.ys[1:])]

    def contains(self, x, y):
        crossings = 0
        for (xa, ya), (xb, yb) in zip(self.points, self.points[1:] + self.points[:1]):
            if xa == xb and min(ya, yb) < y < max(ya, yb) and xa > x:
                crossings += 1
        return crossings % 2 == 1

    def cells(self, box):
        x0, y0, x1, y1 = box
        columns = range(self.xs.index(x0), self.xs.index(x1))
        rows = range(self.ys.index(y0), self.ys.index(y1))
        return [(row, column) for row in rows for column in columns]

    def outside_cells(self, box):
        return [cell for cell in self.cells(box) if not self.inside[cell[0]][cell[1]]]

    def area(self, cell):
        row, column = cell
        return (self.xs[column + 1] - self.xs[column]) * (self.ys[row + 1] - self.ys[row])

    def edges(self):
        return list(zip(self.points, self.points[1:] + self.points[:1]))


def touching_edge(box, outline):
    """The outline edge that one side of the box lies on, or None."""
    x0, y0, x1, y1 = box
    for (xa, ya), (xb, yb) in outline.edges():
        if ya == yb and min(xa, xb) <= x0 and x1 <= max(xa, xb) and ya in (y0, y1):
            return (xa, ya), (xb, yb)
        if xa == xb and min(ya, yb) <= y0 and y1 <= max(ya, yb) and xa in (x0, x1):
            return (xa, ya), (xb, yb)
    return None


def nearest_edge(box, outline):
    """The outline edge closest to a box, for a pin that an access strip joins to it."""
    x0, y0, x1, y1 = box

    def distance(edge):
        (xa, ya), (xb, yb) = edge
        if ya == yb:
            return abs(ya - (y0 + y1) / 2) if min(xa, xb) <= x0 and x1 <= max(xa, xb) else float("inf")
        return abs(xa - (x0 + x1) / 2) if min(ya, yb) <= y0 and y1 <= max(ya, yb) else float("inf")

    return min(outline.edges(), key=distance)


def edge_name(edge, bounds, outline):
    """The edge as the integrator sees it: a side of the bounding box, or a side of the notch."""
    (xa, ya), (xb, yb) = edge
    left, bottom, right, top = bounds
    if xa == xb:
        if xa in (left, right):
            return "west" if xa == left else "east"
        return "notch, west side" if not outline.contains(xa + 0.5, (ya + yb) / 2) else "notch, east side"
    if ya in (bottom, top):
        return "south" if ya == bottom else "north"
    return "notch, south side" if not outline.contains((xa + xb) / 2, ya + 0.5) else "notch, north side"


def neighbours(cell):
    row, column = cell
    return [(row + 1, column), (row - 1, column), (row, column + 1), (row, column - 1)]


def open_strips(outline, covered):
    """Connected groups of cells inside the outline that no obstruction of a layer covers."""
    open_cells = {(row, column) for row, cells in enumerate(outline.inside)
                  for column, inside in enumerate(cells) if inside and (row, column) not in covered}
    strips = []
    while open_cells:
        todo = [open_cells.pop()]
        strip = set(todo)
        while todo:
            for cell in neighbours(todo.pop()):
                if cell in open_cells:
                    open_cells.remove(cell)
                    strip.add(cell)
                    todo.append(cell)
        strips.append(strip)
    return strips


def meets_outside(outline, cells):
    rows, columns = len(outline.ys) - 1, len(outline.xs) - 1
    for cell in cells:
        for row, column in neighbours(cell):
            if not (0 <= row < rows and 0 <= column < columns) or not outline.inside[row][column]:
                return True
    return False


def strip_box(outline, cells):
    rows = [row for row, _ in cells]
    columns = [column for _, column in cells]
    return (outline.xs[min(columns)], outline.ys[min(rows)],
            outline.xs[max(columns) + 1], outline.ys[max(rows) + 1])


def read_layer_numbers(path):
    """GDS layer and datatype of each drawn metal, from KLayout's layer properties."""
    numbers = {}
    with open(path) as handle:
        for name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s+drawing\s*</name>", handle.read()):
            numbers[name[2]] = (int(name[0]), int(name[1]))
    if not numbers:
        raise Unreadable(f"{path}: no drawn layers")
    return numbers


def foreign_metal(gds_path, layer_numbers, strips, units):
    """For each access strip, the GDS shapes on its layer in its open part that do not reach its pin.

    Metal under an obstruction of the abstract is seen by the top's router, so only the open cells
    of a strip must be clear.
    """
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = 1.0 / (units * layout.dbu)
    findings = []
    for layer, box, pin, pin_box, open_boxes in strips:
        if layer not in layer_numbers:
            raise Unreadable(f"no GDS layer for {layer}")
        index = layout.find_layer(*layer_numbers[layer])
        if index is None:
            raise Unreadable(f"{gds_path} has no layer {layer} {layer_numbers[layer]}")
        strip = kdb.Box(*(round(value * scale) for value in box))
        open_region = kdb.Region()
        for open_box in open_boxes:
            open_region.insert(kdb.Box(*(round(value * scale) for value in open_box)))
        open_region.merge()
        pin_region = kdb.Region(kdb.Box(*(round(value * scale) for value in pin_box)))
        window = strip.enlarged(round(units * scale), round(units * scale))
        metal = kdb.Region(top.begin_shapes_rec_touching(index, window)) & kdb.Region(window)
        metal.merge()
        inside = metal.interacting(open_region) - metal.interacting(pin_region)
        inside = inside & open_region
        if not inside.is_empty():
            findings.append((layer, pin, [str(polygon.bbox()) for polygon in inside.each()][:3]))
    return findings


def layout_in_notch(gds_path, layer_numbers, boxes, units):
    """Drawn layers of the GDS that have shapes outside the outline, within the bounding box."""
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    scale = 1.0 / (units * layout.dbu)
    notch = kdb.Region()
    for box in boxes:
        notch.insert(kdb.Box(*(round(value * scale) for value in box)))
    notch.merge()
    found = []
    for name, numbers in sorted(layer_numbers.items()):
        index = layout.find_layer(*numbers)
        if index is None:
            continue
        shapes = kdb.Region(top.begin_shapes_rec_overlapping(index, notch.bbox())) & notch
        if not shapes.is_empty():
            found.append((name, str(shapes.bbox())))
    return found


def microns(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--readback", required=True, help="dump of flow/abstract_readback.tcl")
    parser.add_argument("--gds", help="layout that the access strips are held against")
    parser.add_argument("--layer-properties", help="KLayout layer properties (.lyp) naming the GDS layers")
    args = parser.parse_args()

    faults = []
    try:
        units, points, def_pins, uses = read_def(args.def_path)
        size, foreign, lef_pins, obstructions = read_lef(args.lef, units)
        read_units, read_size, read_pins, read_obstructions = read_readback(args.readback)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"VIEWS CHECK FAILED: {error}")
        return 1

    left, bottom = min(x for x, _ in points), min(y for _, y in points)
    right, top = max(x for x, _ in points), max(y for _, y in points)

    # The open tool reads what the text says
    if read_units != units:
        faults.append(f"OpenROAD works in {read_units} units a micron, the DEF in {units}")
    if read_size != size:
        faults.append(f"OpenROAD read size {read_size}, the LEF says {size}")
    if read_pins != lef_pins:
        faults.append("OpenROAD read other pin shapes than the LEF holds: "
                      + ", ".join(sorted(set(read_pins) ^ set(lef_pins) or
                                         [n for n in lef_pins if lef_pins[n] != read_pins.get(n)]))[:400])
    if read_obstructions != obstructions:
        faults.append("OpenROAD read other obstructions than the LEF holds")

    # Size and origin
    if size != (right - left, top - bottom):
        faults.append(f"SIZE {size} is not the die's bounding box {(right - left, top - bottom)}")
    if foreign != (0, 0):
        faults.append(f"FOREIGN origin {foreign} is not 0 0")

    # Every DEF pin in the LEF at the same place
    shifted = {name: {(layer, x0 - left, y0 - bottom, x1 - left, y1 - bottom)
                      for layer, x0, y0, x1, y1 in boxes} for name, boxes in def_pins.items()}
    for name in sorted(set(shifted) - set(lef_pins)):
        faults.append(f"pin {name} of the DEF is missing from the LEF")
    for name in sorted(set(lef_pins) - set(shifted)):
        faults.append(f"pin {name} of the LEF is not in the DEF")
    for name in sorted(set(shifted) & set(lef_pins)):
        if shifted[name] != lef_pins[name]:
            moved = sorted(shifted[name] ^ lef_pins[name])[:2]
            faults.append(f"pin {name} differs between DEF and LEF: {moved}")

    # Obstructions inside the outline, each layer covering it all but its access strips
    local_points = [(x - left, y - bottom) for x, y in points]
    all_boxes = [box for boxes in obstructions.values() for box in boxes]
    all_boxes += [box[1:] for boxes in lef_pins.values() for box in boxes]
    all_boxes += [box[1:] for boxes in shifted.values() for box in boxes]
    outline = Outline(local_points, all_boxes)
    inside_area = sum(outline.area((row, column))
                      for row, cells in enumerate(outline.inside)
                      for column, inside in enumerate(cells) if inside)
    notch_area = (right - left) * (top - bottom) - inside_area
    if not obstructions:
        faults.append("the LEF has no obstruction")
    pin_shapes = [(name, box[0], box[1:]) for name, boxes in shifted.items()
                  if uses[name] not in ("POWER", "GROUND") for box in boxes]
    strips = []
    for layer, boxes in sorted(obstructions.items()):
        covered = set()
        for box in boxes:
            outside = outline.outside_cells(box)
            if outside:
                area = sum(outline.area(cell) for cell in outside)
                faults.append(f"obstruction on {layer} at {[microns(v, units) for v in box]} covers "
                              f"{area / units / units:.1f} um2 outside the outline (the notch)")
            covered.update(outline.cells(box))

        # Open parts of the outline must be access strips from a pin to the outside
        for cells in open_strips(outline, covered):
            box = strip_box(outline, cells)
            served = [(name, pin_box) for name, pin_layer, pin_box in pin_shapes if pin_layer == layer
                      and any(cell in cells or any(n in cells for n in neighbours(cell))
                              for cell in outline.cells(pin_box))]
            if len(served) != 1 or not meets_outside(outline, cells):
                area = sum(outline.area(cell) for cell in cells)
                faults.append(f"{area / units / units:.3f} um2 of the outline open on {layer} at "
                              f"{[microns(v, units) for v in box]} is no access strip from one pin to the outside")
                continue
            open_boxes = [(outline.xs[column], outline.ys[row], outline.xs[column + 1], outline.ys[row + 1])
                          for row, column in cells]
            strips.append((layer, box, served[0][0], served[0][1], open_boxes))

    # The layout has nothing in a strip but its own pin's metal
    if args.gds and strips:
        try:
            findings = foreign_metal(args.gds, read_layer_numbers(args.layer_properties), strips, units)
        except (OSError, Unreadable, RuntimeError) as error:
            print(f"VIEWS CHECK FAILED: {error}")
            return 1
        for layer, pin, shapes in findings:
            faults.append(f"the access strip of {pin} on {layer} holds other metal of the layout: {shapes}")
    elif strips:
        faults.append(f"{len(strips)} access strips and no GDS to hold them against")

    # Nor anything in the notch
    notch_boxes = [(outline.xs[column], outline.ys[row], outline.xs[column + 1], outline.ys[row + 1])
                   for row, cells in enumerate(outline.inside) for column, inside in enumerate(cells)
                   if not inside]
    if args.gds and notch_boxes:
        try:
            found = layout_in_notch(args.gds, read_layer_numbers(args.layer_properties), notch_boxes, units)
        except (OSError, Unreadable, RuntimeError) as error:
            print(f"VIEWS CHECK FAILED: {error}")
            return 1
        for name, extent in found:
            faults.append(f"the layout has shapes on {name} in the notch, within {extent}")
    reached = {strip[2] for strip in strips}

    # Signal pins on the outline, so that they are reached from outside
    groups = {}
    for name, boxes in sorted(shifted.items()):
        if uses[name] in ("POWER", "GROUND"):
            continue
        for box in boxes:
            if outline.outside_cells(box[1:]):
                faults.append(f"pin {name} lies partly outside the outline")
            edge = touching_edge(box[1:], outline)
            if edge is None and name in reached:
                edge = nearest_edge(box[1:], outline)
            if edge is None:
                faults.append(f"pin {name} on {box[0]} touches no edge of the outline and no access strip")
                continue
            port = re.sub(r"\[\d+\]$", "", name)
            along = (box[1] + box[3]) // 2 if edge[0][1] == edge[1][1] else (box[2] + box[4]) // 2
            group = groups.setdefault(edge_name(edge, (0, 0, right - left, top - bottom), outline), {})
            entry = group.setdefault(port, [0, along, along, set()])
            entry[0] += 1
            entry[1], entry[2] = min(entry[1], along), max(entry[2], along)
            entry[3].add(box[0])

    print(f"outline: {len(points)} corners, bounding box {microns(right - left, units)} by "
          f"{microns(top - bottom, units)} um, area {inside_area / units / units:.1f} um2, "
          f"notch {notch_area / units / units:.1f} um2")
    print(f"obstructions on {len(obstructions)} layers: {' '.join(sorted(obstructions))}")
    for edge, ports in sorted(groups.items()):
        for port, (count, low, high, layers) in sorted(ports.items(), key=lambda item: item[1][1]):
            print(f"  {edge:24s} {port:16s} {count:3d} pins on {'/'.join(sorted(layers)):6s} "
                  f"from {microns(low, units)} to {microns(high, units)} um")
    supplies = sorted(name for name in shifted if uses[name] in ("POWER", "GROUND"))
    for name in supplies:
        layers = sorted({box[0] for box in shifted[name]})
        print(f"  supply {name}: {len(shifted[name])} shapes on {'/'.join(layers)}")

    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"VIEWS CHECK FAILED: {len(faults)} faults in {args.lef}")
        return 1
    print(f"  {len(strips)} access strips, each from one pin to the outside and clear of other metal")
    print(f"VIEWS CHECK PASSED: {len(shifted)} pins of the DEF in {args.lef} at their places, "
          f"no obstruction in the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
