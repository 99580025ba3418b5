#!/usr/bin/env python3
"""Compares the hand-off views of two revisions of rmsc: their LEF abstracts and Liberty port arcs."""

import argparse
import re
import sys


class Unreadable(Exception):
    pass


# LEF abstract

def read_lef(path):
    """Macro name, units, size, pins and obstructions of a block abstract, in database units."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    units = 1000
    macro = size = None
    pins = {}
    obstructions = {}
    pin = layer = None
    in_obstructions = False
    for number, line in enumerate(lines, 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        if words[:2] == ["DATABASE", "MICRONS"]:
            units = int(words[2])
        elif words[0] == "MACRO":
            if macro is not None:
                raise Unreadable(f"{path}: more than one MACRO")
            macro = words[1]
        elif words[0] == "SIZE" and pin is None:
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": set()}
        elif pin and words[0] == "DIRECTION":
            pins[pin]["direction"] = words[1]
        elif pin and words[0] == "USE":
            pins[pin]["use"] = words[1]
        elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
            pin = layer = None
        elif words[0] == "OBS":
            in_obstructions, layer = True, None
        elif words[0] == "END" and in_obstructions and len(words) == 1:
            in_obstructions = False
        elif words[0] == "LAYER" and (pin or in_obstructions):
            layer = words[1]
        elif words[0] == "RECT" and (pin or in_obstructions):
            numbers = words[3:7] if words[1] == "MASK" else words[1:5]
            try:
                box = tuple(round(float(word) * units) for word in numbers)
            except ValueError:
                raise Unreadable(f"{path}:{number}: unreadable RECT: {line.strip()}")
            if layer is None or len(box) != 4:
                raise Unreadable(f"{path}:{number}: RECT without a layer or four numbers")
            if pin:
                pins[pin]["shapes"].add((layer, box))
            else:
                obstructions.setdefault(layer, []).append(box)
        elif words[0] == "POLYGON" and (pin or in_obstructions):
            raise Unreadable(f"{path}:{number}: POLYGON shapes are not read")
    if macro is None or size is None:
        raise Unreadable(f"{path}: no MACRO or SIZE")
    if not pins or not obstructions:
        raise Unreadable(f"{path}: no pins or no obstructions")
    return {"macro": macro, "units": units, "size": size, "pins": pins, "obstructions": obstructions}


class Grid:
    """Cells between every x and y that a set of boxes uses, to compare areas exactly."""

    def __init__(self, boxes):
        self.xs = sorted({box[0] for box in boxes} | {box[2] for box in boxes})
        self.ys = sorted({box[1] for box in boxes} | {box[3] for box in boxes})
        self.column = {x: i for i, x in enumerate(self.xs)}
        self.row = {y: i for i, y in enumerate(self.ys)}

    def cells(self, boxes):
        covered = set()
        for x0, y0, x1, y1 in boxes:
            for i in range(self.column[x0], self.column[x1]):
                for j in range(self.row[y0], self.row[y1]):
                    covered.add((i, j))
        return covered

    def area(self, cells):
        return sum((self.xs[i + 1] - self.xs[i]) * (self.ys[j + 1] - self.ys[j]) for i, j in cells)

    def rectangles(self, cells):
        """Cells as rectangles: runs along each row, joined across rows of the same runs."""
        runs_by_row = []
        for j in range(len(self.ys) - 1):
            runs, start = [], None
            for i in range(len(self.xs)):
                filled = (i, j) in cells
                if filled and start is None:
                    start = i
                if not filled and start is not None:
                    runs.append((start, i))
                    start = None
            runs_by_row.append(runs)
        result, open_runs = [], {}
        for j, runs in enumerate(runs_by_row + [[]]):
            for run in list(open_runs):
                if run not in runs:
                    result.append((self.xs[run[0]], self.ys[open_runs.pop(run)], self.xs[run[1]], self.ys[j]))
            for run in runs:
                open_runs.setdefault(run, j)
        return sorted(result, key=lambda box: (box[1], box[0]))


def microns(value, units):
    text = f"{value / units:.4f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def box_text(box, units):
    return "(" + " ".join(microns(value, units) for value in box) + ")"


def compare_lef(base, other, reach_um):
    """Faults and notes between two abstracts."""
    faults, notes = [], []
    units = base["units"]
    if other["units"] != units:
        raise Unreadable(f"the abstracts have {units} and {other['units']} units a micron")
    if base["macro"] != other["macro"]:
        faults.append(f"macro {base['macro']} against {other['macro']}")
    if base["size"] != other["size"]:
        faults.append(f"SIZE {box_text(base['size'], units)} against {box_text(other['size'], units)}")

    # Outline: everything that the abstract covers on any layer
    def cover(lef):
        boxes = [box for boxes in lef["obstructions"].values() for box in boxes]
        return boxes + [box for pin in lef["pins"].values() for _, box in pin["shapes"]]

    grid = Grid(cover(base) + cover(other))
    base_outline, other_outline = grid.cells(cover(base)), grid.cells(cover(other))
    outline_text = ", ".join(box_text(box, units) for box in grid.rectangles(base_outline))
    if base_outline != other_outline:
        differ = grid.rectangles(base_outline ^ other_outline)
        faults.append(f"outline differs by {grid.area(base_outline ^ other_outline) / units / units:.4f} um2 in "
                      + ", ".join(box_text(box, units) for box in differ[:4]))
    else:
        notes.append(f"outline {outline_text} in both")

    # Pins: names, directions, uses and shapes
    for name in sorted(set(base["pins"]) - set(other["pins"])):
        faults.append(f"pin {name} is missing from the second abstract")
    for name in sorted(set(other["pins"]) - set(base["pins"])):
        faults.append(f"pin {name} is not in the first abstract")
    moved = 0
    for name in sorted(set(base["pins"]) & set(other["pins"])):
        first, second = base["pins"][name], other["pins"][name]
        for key in ("direction", "use"):
            if first[key] != second[key]:
                faults.append(f"pin {name}: {key} {first[key]} against {second[key]}")
        if first["shapes"] != second["shapes"]:
            moved += 1
            lost = ", ".join(f"{layer} {box_text(box, units)}" for layer, box in sorted(first["shapes"] - second["shapes"]))
            found = ", ".join(f"{layer} {box_text(box, units)}" for layer, box in sorted(second["shapes"] - first["shapes"]))
            faults.append(f"pin {name} moved: {lost or 'nothing'} against {found or 'nothing'}")
    common = len(set(base["pins"]) & set(other["pins"]))
    if not moved and set(base["pins"]) == set(other["pins"]):
        notes.append(f"{common} pins with the same names, directions, uses, layers and places")

    # Obstructions: the same on every layer but in the access strips, whose metal is each layout's own
    reach = round(reach_um * units)
    layers = sorted(set(base["obstructions"]) | set(other["obstructions"]))
    for layer in sorted(set(base["obstructions"]) ^ set(other["obstructions"])):
        faults.append(f"obstructions on {layer} in one abstract only")
    strip_notes = []
    for layer in sorted(set(base["obstructions"]) & set(other["obstructions"])):
        zones = [(x0 - reach, y0 - reach, x1 + reach, y1 + reach)
                 for lef in (base, other) for pin in lef["pins"].values() if pin["use"] == "SIGNAL"
                 for shape_layer, (x0, y0, x1, y1) in pin["shapes"] if shape_layer == layer]
        first, second = base["obstructions"][layer], other["obstructions"][layer]
        grid = Grid(first + second + zones)
        differ = grid.cells(first) ^ grid.cells(second)
        if not differ:
            continue
        inside = differ & grid.cells(zones)
        outside = differ - inside
        if outside:
            faults.append(f"obstructions on {layer} differ outside the access strips by "
                          f"{grid.area(outside) / units / units:.4f} um2 in "
                          + ", ".join(box_text(box, units) for box in grid.rectangles(outside)[:4]))
        if inside:
            strip_notes.append(f"obstructions on {layer} differ by {grid.area(inside) / units / units:.6f} um2 "
                               "within the access strips: " +
                               ", ".join(box_text(box, units) for box in grid.rectangles(inside)[:4]))
    if not any(fault.startswith("obstructions") for fault in faults):
        notes.append(f"obstructions on {len(layers)} layers, the same outside the access strips")
    return faults, notes + strip_notes


# Liberty timing models

TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def first(self, name, default=None):
        values = self.attributes.get(name)
        return values[0] if values else default


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    pattern = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    return pattern.findall(text)


def parse_liberty(text, path):
    """The group tree of a Liberty file."""
    words = tokens(text)
    root = Group("file", [])
    stack = [root]
    position = 0

    def fail(message):
        raise Unreadable(f"{path}: {message} near token {position} ({' '.join(words[position:position + 6])})")

    while position < len(words):
        word = words[position]
        if word == "}":
            if len(stack) == 1:
                fail("unbalanced braces")
            stack.pop()
            position += 1
            continue
        following = words[position + 1] if position + 1 < len(words) else ""
        if following == ":":
            end = position + 2
            while end < len(words) and words[end] not in (";", "}"):
                end += 1
            value = " ".join(word.strip('"') for word in words[position + 2:end])
            stack[-1].attributes.setdefault(word, []).append(value)
            position = end + 1 if end < len(words) and words[end] == ";" else end
        elif following == "(":
            end = position + 2
            depth = 1
            while end < len(words) and depth:
                depth += {"(": 1, ")": -1}.get(words[end], 0)
                end += 1
            arguments = [word.strip('"') for word in words[position + 2:end - 1] if word != ","]
            if end < len(words) and words[end] == "{":
                group = Group(word, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                stack[-1].attributes.setdefault(word, []).append(arguments)
                position = end + 1 if end < len(words) and words[end] == ";" else end
        else:
            fail("unexpected token")
    if len(stack) != 1:
        raise Unreadable(f"{path}: {len(stack) - 1} groups are not closed")
    return root


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    def __init__(self, variables, indices, values):
        self.variables = variables
        self.indices = indices
        self.values = values

    def at(self, point):
        """Value at a point, interpolated and, past the last index, extrapolated linearly."""
        def bracket(index, x):
            if len(index) == 1:
                return 0, 0, 0.0
            k = 0
            while k < len(index) - 2 and x > index[k + 1]:
                k += 1
            return k, k + 1, (x - index[k]) / (index[k + 1] - index[k])

        if not self.indices:
            return self.values[0][0]
        i0, i1, u = bracket(self.indices[0], point[0])
        if len(self.indices) == 1:
            row = self.values[0] if len(self.values) == 1 else [row[0] for row in self.values]
            return row[i0] + u * (row[i1] - row[i0])
        j0, j1, v = bracket(self.indices[1], point[1])
        low = self.values[i0][j0] + v * (self.values[i0][j1] - self.values[i0][j0])
        high = self.values[i1][j0] + v * (self.values[i1][j1] - self.values[i1][j0])
        return low + u * (high - low)


TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


def read_model(path):
    """Library name, cell, pins and timing arcs of a timing model, times in ps."""
    with open(path) as handle:
        root = parse_liberty(handle.read(), path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    unit = library.first("time_unit", "1ns").replace(" ", "")
    if unit not in TIME_UNITS:
        raise Unreadable(f"{path}: time unit {unit} is not read")
    scale = TIME_UNITS[unit]
    load = library.attributes.get("capacitive_load_unit")
    if not load or load[0][1].lower() != "ff":
        raise Unreadable(f"{path}: capacitive load unit is not fF")
    load_scale = float(load[0][0])
    templates = {}
    for group in library.groups:
        if group.kind == "lu_table_template":
            variables = [group.first(f"variable_{n}") for n in (1, 2) if group.first(f"variable_{n}")]
            indices = [numbers(group.first(f"index_{n}")[0]) for n in (1, 2) if group.first(f"index_{n}")]
            templates[group.arguments[0]] = (variables, indices)
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells, not one")
    cell = cells[0]

    pins = {}
    arcs = {}

    def read_pin(pin):
        name = pin.arguments[0]
        pins[name] = pin.first("direction")
        for timing in (group for group in pin.groups if group.kind == "timing"):
            related = timing.first("related_pin", "")
            kind = timing.first("timing_type", "combinational")
            early = timing.first("sdf_cond") is not None
            key = (name, related, kind + (" early" if early else ""))
            if key in arcs:
                raise Unreadable(f"{path}: two timing groups {key}")
            tables = {}
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                template = table.arguments[0] if table.arguments else "scalar"
                variables, indices = templates.get(template, ([], []))
                override = [numbers(table.first(f"index_{n}")[0]) for n in (1, 2) if table.first(f"index_{n}")]
                indices = override or indices
                rows = [numbers(row) for row in (table.first("values") or [[]])]
                if not rows or not rows[0]:
                    raise Unreadable(f"{path}: {key} {table.kind} has no values")
                indices = [[value * (load_scale if "capacitance" in variable else scale) for value in index]
                           for variable, index in zip(variables, indices)]
                tables[table.kind] = Table(variables, indices, [[value * scale for value in row] for row in rows])
            arcs[key] = tables

    for group in cell.groups:
        if group.kind == "pin":
            read_pin(group)
        elif group.kind == "bus":
            for pin in (child for child in group.groups if child.kind == "pin"):
                read_pin(pin)
    return {"library": library.arguments[0], "cell": cell.arguments[0], "pins": pins, "arcs": arcs}


# Points at which the tables are compared: transitions in ps and loads in fF
POINTS = {"transition": (0.0, 40.0, 160.0), "capacitance": (5.0, 20.0, 80.0)}


def table_points(table):
    axes = [POINTS["capacitance" if "capacitance" in variable else "transition"] for variable in table.variables]
    if not axes:
        return [()]
    return [tuple(axis[k] for axis in axes) for k in range(3)]


def arc_kind(key, table):
    kind = key[2]
    if table.endswith("transition"):
        return "output transition"
    if kind.startswith("setup"):
        return "setup"
    if kind.startswith("hold"):
        return "hold"
    if kind.endswith("edge early"):
        return "clock to output, earliest"
    if kind.endswith("edge"):
        return "clock to output, latest"
    names = {"min_pulse_width": "clock pulse width", "minimum_period": "least period",
             "max_clock_tree_path": "clock tree delay, latest", "min_clock_tree_path": "clock tree delay, earliest"}
    return names.get(kind, kind)


def compare_models(base, other):
    """Faults, and for every table of every common arc the largest difference over the points."""
    faults = []
    if base["cell"] != other["cell"]:
        faults.append(f"cell {base['cell']} against {other['cell']}")
    for name in sorted(set(base["pins"]) ^ set(other["pins"])):
        faults.append(f"pin {name} in the {'first' if name in base['pins'] else 'second'} model only")
    for name in sorted(set(base["pins"]) & set(other["pins"])):
        if base["pins"][name] != other["pins"][name]:
            faults.append(f"pin {name}: direction {base['pins'][name]} against {other['pins'][name]}")
    for key in sorted(set(base["arcs"]) ^ set(other["arcs"])):
        faults.append(f"arc {key[1] or '-'} to {key[0]} ({key[2]}) in the {'first' if key in base['arcs'] else 'second'} "
                      "model only")
    differences = []
    for key in sorted(set(base["arcs"]) & set(other["arcs"])):
        first, second = base["arcs"][key], other["arcs"][key]
        for table in sorted(set(first) ^ set(second)):
            faults.append(f"arc {key[1] or '-'} to {key[0]} ({key[2]}): {table} in one model only")
        for table in sorted(set(first) & set(second)):
            worst = None
            for point in table_points(first[table]):
                difference = second[table].at(point) - first[table].at(point)
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, point, first[table].at(point))
            differences.append((key, table, *worst))
    return faults, differences


def point_text(point):
    return "(" + ", ".join(f"{value:g}" for value in point) + ")" if point else "(scalar)"


# Bad copies for the check's own bad-input cases

def move_pin(text, pin, dx, dy):
    """The LEF text with every shape of one pin moved by dx and dy um."""
    lines, inside, moved = [], False, 0
    for line in text.splitlines(keepends=True):
        words = line.replace(";", " ").split()
        if words[:1] == ["PIN"]:
            inside = words[1] == pin
        elif words[:1] == ["END"] and inside and words[1:2] == [pin]:
            inside = False
        elif inside and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {x0 + dx:g} {y0 + dy:g} {x1 + dx:g} {y1 + dy:g} ;\n"
            moved += 1
        lines.append(line)
    if not moved:
        raise Unreadable(f"no shape of pin {pin}")
    return "".join(lines)


def closing_brace(text, opening):
    depth = 0
    for match in re.finditer(r"[{}]", text[opening:]):
        depth += 1 if match.group() == "{" else -1
        if depth == 0:
            return opening + match.start()
    raise Unreadable("unbalanced braces")


def timing_group(text, pin, related, kind):
    """Start and end of the timing group of one arc, the latest where it has two, in a Liberty text."""
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise Unreadable(f"no pin {pin}")
    end_of_pin = closing_brace(text, text.index("{", start))
    position = start
    while True:
        position = text.find("timing() {", position + 1, end_of_pin)
        if position < 0:
            raise Unreadable(f"no {kind} arc from {related} at {pin}")
        end = closing_brace(text, text.index("{", position)) + 1
        group = text[position:end]
        if f"timing_type : {kind};" in group and f'related_pin : "{related}";' in group and "sdf_cond" not in group:
            return position, end


def drop_arc(text, pin, related, kind):
    start, end = timing_group(text, pin, related, kind)
    return text[:start].rstrip(" ") + text[end:].removeprefix("\n")


def shift_arc(text, pin, related, kind, amount):
    """The Liberty text with every table value of one arc larger by amount ps."""
    start, end = timing_group(text, pin, related, kind)

    def shifted(match):
        values = ", ".join('"' + ",".join(f"{float(value) + amount:g}" for value in row.split(",")) + '"'
                           for row in re.findall(r'"([^"]*)"', match.group(1)))
        return f"values({values})"

    group = re.sub(r"values\((.*?)\);", lambda match: shifted(match) + ";", text[start:end], flags=re.S)
    return text[:start] + group + text[end:]


def alter(args):
    with open(args.source) as handle:
        text = handle.read()
    if args.move_pin:
        text = move_pin(text, args.move_pin[0], float(args.move_pin[1]), float(args.move_pin[2]))
    if args.drop_arc:
        text = drop_arc(text, *args.drop_arc)
    if args.shift_arc:
        text = shift_arc(text, *args.shift_arc[:3], float(args.shift_arc[3]))
    with open(args.out, "w") as handle:
        handle.write(text)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    compare = commands.add_parser("compare", help="compare two revisions' views")
    compare.add_argument("--base", required=True, help="path and name stem of the first revision's views, e.g. build/views/rmsc")
    compare.add_argument("--other", required=True, help="the same for the second revision")
    compare.add_argument("--corners", default="ss tt ff")
    compare.add_argument("--strip-reach", type=float, required=True,
                         help="how far (um) an access strip reaches past its pin, where obstructions may differ")
    compare.add_argument("--report", required=True, help="file for every difference of every arc")
    bad = commands.add_parser("alter", help="write a copy of a view with one fault")
    bad.add_argument("source")
    bad.add_argument("out")
    bad.add_argument("--move-pin", nargs=3, metavar=("PIN", "DX", "DY"), help="move a LEF pin by DX and DY um")
    bad.add_argument("--drop-arc", nargs=3, metavar=("PIN", "RELATED", "TYPE"), help="take a Liberty arc out")
    bad.add_argument("--shift-arc", nargs=4, metavar=("PIN", "RELATED", "TYPE", "PS"),
                     help="add PS to every value of a Liberty arc")
    args = parser.parse_args()
    if args.command == "alter":
        try:
            return alter(args)
        except (OSError, Unreadable, ValueError) as error:
            print(f"views compare alter: {error}", file=sys.stderr)
            return 1

    faults = []
    lines = [f"views compare: {args.base} against {args.other}"]
    report = list(lines)
    try:
        base_lef, other_lef = read_lef(args.base + ".lef"), read_lef(args.other + ".lef")
        lef_faults, notes = compare_lef(base_lef, other_lef, args.strip_reach)
        faults += [f"abstract: {fault}" for fault in lef_faults]
        lines += [f"abstract: {note}" for note in notes]

        for corner in args.corners.split():
            base_model = read_model(f"{args.base}_{corner}.lib")
            other_model = read_model(f"{args.other}_{corner}.lib")
            model_faults, differences = compare_models(base_model, other_model)
            faults += [f"liberty {corner}: {fault}" for fault in model_faults]
            common = set(base_model["arcs"]) & set(other_model["arcs"])
            lines.append(f"liberty {corner}: {base_model['library']} against {other_model['library']}, cell "
                         f"{base_model['cell']}, {len(set(base_model['pins']) & set(other_model['pins']))} pins and "
                         f"{len(common)} arcs in both")
            largest = {}
            for key, table, difference, point, value in differences:
                kind = arc_kind(key, table)
                if kind not in largest or abs(difference) > abs(largest[kind][0]):
                    largest[kind] = (difference, key, table, point)
                if difference != 0:
                    report.append(f"{corner} {kind:26s} {key[1] or '-':6s} {key[0]:18s} {table:16s} "
                                  f"{value:9.2f} ps, {difference:+8.2f} ps at {point_text(point)}")
            changed = len({key for key, _, difference, _, _ in differences if difference != 0})
            lines.append(f"liberty {corner}: {changed} of {len(common)} arcs differ at the compared points")
            for kind, (difference, key, table, point) in sorted(largest.items()):
                where = (f"({key[1] or '-'} to {key[0]}, {table} at {point_text(point)})" if difference
                         else "on every arc")
                lines.append(f"liberty {corner}:   largest {kind:26s} {difference:+8.2f} ps {where}")
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print("\n".join(lines))
        print(f"VIEWS COMPARE FAILED: {error}")
        return 1

    with open(args.report, "w") as handle:
        handle.write("\n".join(report + lines + [f"fault: {fault}" for fault in faults]) + "\n")
    print("\n".join(lines))
    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"VIEWS COMPARE FAILED: {len(faults)} faults between {args.base} and {args.other}")
        return 1
    print(f"VIEWS COMPARE PASSED: the same outline, pins, obstructions and arcs in {args.base} and {args.other}; "
          f"every timing difference is in {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
