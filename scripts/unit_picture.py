#!/usr/bin/env python3
"""Floorplan picture of a placed or routed DEF: cells by unit, density regions and their densities."""

import argparse
import glob
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import floorplan_check  # noqa: E402
from floorplan_check import numbers, tcl_split  # noqa: E402

# Units by the first level of the instance name, in pipeline order
UNITS = [
    ("u_axis_in", ["u_axis_in"], "#8c564b"),
    ("u_line_ctrl", ["u_line_ctrl"], "#17becf"),
    ("g_bank[0-7]", ["g_bank"], "#1f77b4"),
    ("u_window", ["u_window"], "#ff7f0e"),
    ("u_pd", ["u_pd"], "#e377c2"),
    ("u_gradient", ["u_gradient"], "#2ca02c"),
    ("u_direction", ["u_direction"], "#d62728"),
    ("u_interp", ["u_interp"], "#9467bd"),
    ("u_axis_out", ["u_axis_out"], "#bcbd22"),
    ("u_regs, u_cdc, u_rst_*", ["u_regs", "u_cdc", "u_rst_core", "u_rst_apb"], "#e7ba52"),
]
SPARE_COLORS = ["#393b79", "#637939", "#843c39", "#7b4173", "#3182bd", "#e6550d"]
BUFFER_COLOR = "#7f7f7f"
PHYSICAL_COLOR = "#dadada"
LOOSE_COLOR = "#3c3c3c"
MACRO_FILL = "#c9d1dc"
MACRO_EDGE = "#56606e"
INK = "#000000"

SYNTHESIS_NAME = re.compile(r"^_\d+_$")
HIERARCHY = re.compile(r"(?<!\\)[./]")
SCAN_PINS = ("SI", "SE")
DENSITY_LINE = re.compile(r"^(PASS|FAIL) density (\S+): (\d+) um2 of cells in (\d+) um2 = ([\d.]+)%, budget (\d+)%$")


# Glyph advance of the viewer's sans font, in text sizes, measured on rendered strings
ADVANCE = {}
for glyphs, advance in (("ijlI", 0.43), ("t.,:;", 0.53), ("fr()[]", 0.67), ("vy *", 0.76), ("sJLT", 0.81),
                        ("cexzF", 0.86), ("CDGHKNOQU", 1.05), ("/", 1.1), ("wM%", 1.14), ("W-", 1.24),
                        ("m", 1.48)):
    ADVANCE.update(dict.fromkeys(glyphs, advance))


def text_width(text, size):
    return size * sum(ADVANCE.get(c, 0.95) for c in text)


def write_notes(picture, x, y, notes, size, panel):
    """Notes in grey below a legend, each wrapped to the panel; returns the y below the last."""
    ink = picture.layer("#303030")
    note_size = 0.85 * size
    for note in notes:
        for line in wrap(note, note_size, panel):
            picture.text(ink, x, y, line, note_size)
            y -= 1.3 * note_size
        y -= 0.6 * note_size
    return y


def wrap(text, size, width):
    lines = []
    for word in text.split():
        if lines and text_width(f"{lines[-1]} {word}", size) <= width:
            lines[-1] += f" {word}"
        else:
            lines.append(word)
    return lines


class Picture:
    def __init__(self, name, pixel):
        self.pixel = pixel
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell(name)
        self.styles = []
        self.covers = defaultdict(list)

    def layer(self, color):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((len(self.styles) + 1, color))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def frame(self, layer, box, width, dash=None):
        """Outline of a box, dashed at a pitch of dash um where given."""
        x0, y0, x1, y1 = box
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1), (x0, y0)]
        for (ax, ay), (bx, by) in zip(corners, corners[1:]):
            length = abs(bx - ax) + abs(by - ay)
            if length == 0:
                continue
            pitch, mark = (dash, 0.6 * dash) if dash else (length, length)
            along_x, along_y = (bx - ax) / length, (by - ay) / length
            start = 0.0
            while start < length:
                end = min(start + mark, length)
                points = [db.DPoint(ax + along_x * start, ay + along_y * start),
                          db.DPoint(ax + along_x * end, ay + along_y * end)]
                self.top.shapes(layer).insert(db.DPath(points, width, width / 2, width / 2))
                start += pitch

    def text(self, layer, x, y, string, size, vertical=False, under="#ffffff"):
        # Each text is drawn twice, one pixel apart, because the font's hairlines are too thin at 1000 px.
        for offset in (0.0, self.pixel):
            shift = db.DVector(0, offset) if vertical else db.DVector(offset, 0)
            placement = db.DTrans(db.DTrans.R90 if vertical else db.DTrans.R0, db.DVector(x, y) + shift)
            label = db.DText(string, placement)
            label.size = size
            self.top.shapes(layer).insert(label)
        # The viewer marks every text's origin with a dot, a quarter of the text size ahead of the
        # first glyph. A speck of the background color, drawn last, hides it.
        reach = 0.15 * size + self.pixel
        self.covers[under].append((x - 0.15 * size, y - 0.15 * size, x + reach, y + reach))

    def tag(self, back, ink, x, y, string, size, vertical=False):
        """A label on a white card; x, y is the card's lower left corner."""
        pad = 0.35 * size
        length = text_width(string, size) + 2 * pad
        depth = 1.4 * size + 2 * pad
        if vertical:
            self.box(back, x, y, x + depth, y + length)
            self.text(ink, x + depth - pad - 0.3 * size, y + pad, string, size, vertical=True)
        else:
            self.box(back, x, y, x + length, y + depth)
            self.text(ink, x + pad, y + pad + 0.3 * size, string, size)

    def save(self, path, area, width, threads):
        for color, boxes in self.covers.items():
            layer = self.layer(color)
            for box in boxes:
                self.box(layer, *box)
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-font", "2")
        view.set_config("apply-text-trans", "true")
        view.set_config("drawing-workers", str(threads))
        view.show_layout(self.layout, False)
        for number, color in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            value = int(color.lstrip("#"), 16)
            node.fill_color = value
            node.frame_color = value
            node.dither_pattern = 0
            node.width = 1
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        height = round(width * area.height() / area.width())
        view.save_image_with_options(path, width, height, 0, 1, 0, area, False)


# Inputs

def output_pins(paths):
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return outputs


def region_densities(options, lefs):
    """Densities as the floorplan check prints them for the same DEF."""
    command = [sys.executable, str(ROOT / "checks" / "floorplan_check.py"), "--def", options.def_file,
               "--params", options.params, "--stage", options.stage, "--settings", options.settings]
    if options.budgets:
        command += ["--budgets", options.budgets]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    densities, failures, placed = {}, [], None
    for line in result.stdout.splitlines():
        match = DENSITY_LINE.match(line)
        if match:
            verdict, name, used, free, density, budget = match.groups()
            densities[name] = {"verdict": verdict, "used": int(used), "free": int(free),
                               "density": float(density), "budget": int(budget)}
        elif line.startswith("FAIL"):
            failures.append(line)
        count = re.match(r"^\w+ placement: (\d+) standard cells", line)
        if count:
            placed = int(count.group(1))
    return densities, failures, placed, result


# Units and attribution

def first_level(name):
    parts = HIERARCHY.split(name, maxsplit=1)
    if len(parts) < 2:
        return None
    return re.sub(r"\\?\[\d+\\?\]$", "", parts[0].replace("\\", ""))


def attribute(cells, nets, outputs, order):
    """Unit of every cell that synthesis or repair left without one.

    Each such cell takes the most common unit among the cells its outputs drive, nearest first, so
    the logic in front of a register goes with the register. Buffers pass a unit through without
    showing it. Cells that reach no register forward take the unit of their drivers instead.
    """
    sinks, sources = defaultdict(list), defaultdict(list)
    for connections in nets.values():
        cells_on_net = [(owner, pin) for owner, pin in connections if owner in cells]
        drivers = [owner for owner, pin in cells_on_net if pin in outputs.get(cells[owner]["master"], ())]
        loads = [owner for owner, pin in cells_on_net
                 if pin not in outputs.get(cells[owner]["master"], ()) and pin not in SCAN_PINS]
        for driver in drivers:
            sinks[driver].extend(loads)
            for load in loads:
                sources[load].append(driver)

    units = {name: cell["unit"] for name, cell in cells.items() if cell["unit"]}
    method = {}
    pending = [name for name, cell in cells.items() if cell["kind"] in ("logic", "buffer")]
    for neighbours, how in ((sinks, "load"), (sources, "driver")):
        while pending:
            found = {}
            for name in pending:
                votes = Counter(units[n] for n in neighbours[name] if n in units)
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
            if not found:
                break
            units.update(found)
            method.update(dict.fromkeys(found, how))
            pending = [name for name in pending if name not in found]
    return units, method


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--params", default="flow/floorplan_params.tcl", help="the floorplan's region file")
    parser.add_argument("--stage", choices=["placed", "final"], default="final")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--budgets", help="a revision's own budgets over --params, for the floorplan check")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology, cell and macro LEF files (default: the kit's in $FLOW_HOME)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title")
    parser.add_argument("--level", help="level named in the title and notes (default: the DEF's design)")
    parser.add_argument("--run", help="layout run named in the title and notes (default: the folder under build/)")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()

    run = options.run or run_name(options.def_file)
    if not run:
        print(f"unit_picture: no run is named for {options.def_file}, give --run")
        return 1
    options.level = options.level or design_name(options.def_file)
    lefs = options.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7", "lef", "*.lef")))
    try:
        params = floorplan_check.read_params(options.params)
        masters = floorplan_check.read_lef_masters(lefs)
        outputs = output_pins(lefs)
        design = floorplan_check.read_def(options.def_file)
        regions = [tcl_split(r) for r in tcl_split(params["regions"])]
    except KeyError as error:
        print(f"unit_picture: {options.params} sets no floorplan({error.args[0]})")
        return 1
    except (OSError, floorplan_check.Unreadable, ValueError, IndexError) as error:
        print(f"unit_picture: cannot read the inputs: {error}")
        return 1

    # Densities from the floorplan check
    densities, failures, placed_count, result = region_densities(options, lefs)
    missing = [r[0] for r in regions if r[0] not in densities]
    if missing or placed_count is None:
        print(f"unit_picture: the floorplan check gave no density for {', '.join(missing) or 'any region'}"
              f" or no cell count (exit {result.returncode})")
        print("\n".join((result.stdout + result.stderr).splitlines()[-10:]))
        return 1

    # Cells by kind and unit
    groups = {label: index for index, (label, _, _) in enumerate(UNITS)}
    prefix_group = {prefix: label for label, prefixes, _ in UNITS for prefix in prefixes}
    colors = {label: color for label, _, color in UNITS}
    cells, macros, unknown = {}, [], set()
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["width"] is None:
            unknown.add(component["master"])
            continue
        if not component["placed"]:
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        level = first_level(name)
        if master["class"].startswith("BLOCK"):
            macros.append((name, HIERARCHY.split(name, maxsplit=1)[0].replace("\\", ""), box))
            kind = "macro"
        elif (any(word in master["class"] for word in floorplan_check.EXCLUDED_CLASSES)
              or floorplan_check.EXCLUDED_NAMES.match(component["master"])):
            kind = "physical"
        elif level:
            kind = "named"
        elif floorplan_check.BUFFERS.match(component["master"]) and not SYNTHESIS_NAME.match(name):
            kind = "buffer"
        else:
            kind = "logic"
        unit = None
        if level:
            if level not in prefix_group:
                label = level
                prefix_group[level] = label
                groups[label] = len(groups)
                colors[label] = SPARE_COLORS[(len(groups) - len(UNITS) - 1) % len(SPARE_COLORS)]
            unit = prefix_group[level]
        cells[name] = {"master": component["master"], "box": box, "kind": kind, "unit": unit,
                       "area": width * height}
    if unknown:
        print(f"unit_picture: masters missing from the LEF files: {', '.join(sorted(unknown)[:5])}")
        return 1

    units, method = attribute(cells, design["nets"], outputs, groups)
    standard = [c for c in cells.values() if c["kind"] in ("named", "buffer", "logic")]
    if len(standard) != placed_count:
        print(f"unit_picture: {len(standard)} standard cells here against {placed_count} in the floorplan check")
        return 1

    # Table of units
    rows = defaultdict(lambda: {"named": 0, "load": 0, "driver": 0, "area": 0.0})
    loose = {"count": 0, "area": 0.0}
    buffers = {"count": 0, "area": 0.0}
    for name, cell in cells.items():
        if cell["kind"] == "named":
            rows[cell["unit"]]["named"] += 1
            rows[cell["unit"]]["area"] += cell["area"]
        elif cell["kind"] == "logic":
            if name in units:
                rows[units[name]][method[name]] += 1
                rows[units[name]]["area"] += cell["area"]
            else:
                loose["count"] += 1
                loose["area"] += cell["area"]
        elif cell["kind"] == "buffer":
            buffers["count"] += 1
            buffers["area"] += cell["area"]
    print(f"{'unit':24} {'by name':>8} {'by load':>8} {'by driver':>9} {'area um2':>9}")
    for label in sorted(rows, key=groups.get):
        row = rows[label]
        print(f"{label:24} {row['named']:8} {row['load']:8} {row['driver']:9} {row['area']:9.0f}")
    print(f"{'buffers (gray)':24} {buffers['count']:8} {'':8} {'':9} {buffers['area']:9.0f}")
    print(f"{'no unit found':24} {loose['count']:8} {'':8} {'':9} {loose['area']:9.0f}")

    # Drawing
    outline = design["die"]
    die_x1, die_y1 = max(p[0] for p in outline), max(p[1] for p in outline)
    size = die_x1 / 60
    legend_x = die_x1 + 2 * size
    panel = 30 * size
    picture = Picture(os.path.basename(options.def_file), (legend_x + panel + size) / options.width)
    physical_layer = picture.layer(PHYSICAL_COLOR)
    buffer_layer = picture.layer(BUFFER_COLOR)
    loose_layer = picture.layer(LOOSE_COLOR)
    unit_layers = {label: picture.layer(colors[label]) for label in sorted(groups, key=groups.get)}
    for name, cell in cells.items():
        if cell["kind"] == "physical":
            layer = physical_layer
        elif cell["kind"] == "buffer":
            layer = buffer_layer
        elif name in units:
            layer = unit_layers[units[name]]
        elif cell["kind"] == "macro":
            continue
        else:
            layer = loose_layer
        picture.box(layer, *cell["box"])

    macro_layer = picture.layer(MACRO_FILL)
    macro_edge = picture.layer(MACRO_EDGE)
    macro_ink = picture.layer(MACRO_EDGE)
    for name, level, box in macros:
        picture.box(macro_layer, *box)
        picture.frame(macro_edge, box, 0.25)
        tall = box[3] - box[1] > box[2] - box[0]
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half = text_width(level, size) / 2
        if tall:
            picture.text(macro_ink, middle_x + 0.5 * size, middle_y - half, level, size, vertical=True,
                         under=MACRO_FILL)
        else:
            picture.text(macro_ink, middle_x - half, middle_y - 0.5 * size, level, size, under=MACRO_FILL)

    # Outline, wall, keep-outs and density regions
    ink = picture.layer(INK)
    wall_ink = picture.layer("#404040")
    points = outline + outline[:1]
    picture.top.shapes(ink).insert(db.DPath([db.DPoint(x, y) for x, y in points], 0.4))
    core = list(zip(*[iter(numbers(tcl_split(params["core"])))] * 2))
    core_x0, core_y0 = min(p[0] for p in core), min(p[1] for p in core)
    core_y1 = max(p[1] for p in core)
    wall = (core_x0, core_y0, float(params["wall_east"]), core_y1) if "wall_east" in params else None
    if wall:
        picture.frame(wall_ink, wall, 0.5, dash=3.0)
    keep_outs = [(words[0], numbers(words[1:])) for words in map(tcl_split, tcl_split(params.get("keep_outs", "")))]
    for _, box in keep_outs:
        picture.frame(wall_ink, box, 0.5, dash=3.0)
    region_boxes = []
    for region in regions:
        boxes = [numbers(tcl_split(b)) for b in tcl_split(region[3])]
        region_boxes.append((region[0], boxes))
        for box in boxes:
            picture.frame(ink, box, 0.6)

    # Labels on cards
    card = picture.layer("#ffffff")
    card_ink = picture.layer(INK)
    margin = 1.0
    for name, boxes in region_boxes:
        text = f"{name} {densities[name]['density']:.1f}%"
        for box in boxes:
            if text_width(text, size) + size < box[2] - box[0]:
                picture.tag(card, card_ink, box[0] + margin, box[3] - margin - 2.1 * size, text, size)
            else:
                length = text_width(text, size) + 0.7 * size
                picture.tag(card, card_ink, box[0] + margin, box[3] - margin - length, text, size, vertical=True)
    if wall:
        picture.tag(card, card_ink, wall[0] + margin, wall[1] + margin, "west wall", size)
    for name, box in keep_outs:
        text = f"{name} (keep-out)"
        picture.tag(card, card_ink, (box[0] + box[2] - text_width(text, size)) / 2 - 0.35 * size,
                    (box[1] + box[3]) / 2 - 1.05 * size, text, size)

    # Title, legend and notes
    state = "routed" if options.stage == "final" else "placed"
    title = options.title or (f"{options.level}, run {run}: cells by unit, {state}"
                              f" ({os.path.basename(options.def_file)})")
    title_ink = picture.layer(INK)
    picture.text(title_ink, 0, die_y1 + 1.2 * size, title, 1.3 * size)

    row = 1.9 * size
    y = die_y1 - size
    entries = [(f"{label} ({rows[label]['area']:,.0f} um2)", colors[label])
               for label in sorted(groups, key=groups.get) if label in rows]
    entries.append((f"clock tree, hold, repair and port buffers ({buffers['area']:,.0f} um2)", BUFFER_COLOR))
    if loose["count"]:
        entries.append((f"logic with no unit found ({loose['area']:,.0f} um2)", LOOSE_COLOR))
    entries.append(("taps and fill", PHYSICAL_COLOR))
    entries.append(("SRAM macros", MACRO_FILL))
    legend_ink = picture.layer(INK)
    swatches = {}
    for label, color in entries:
        if color not in swatches:
            swatches[color] = picture.layer(color)
        picture.box(swatches[color], legend_x, y, legend_x + size, y + size)
        picture.frame(ink, (legend_x, y, legend_x + size, y + size), 0.15)
        lines = wrap(label, size, panel - 1.8 * size)
        for number, line in enumerate(lines):
            picture.text(legend_ink, legend_x + 1.8 * size, y + 0.05 * size - number * 1.3 * size, line, size)
        y -= row + (len(lines) - 1) * 1.3 * size
    picture.frame(ink, (legend_x, y, legend_x + size, y + size), 0.6)
    picture.text(legend_ink, legend_x + 1.8 * size, y + 0.05 * size, "density region", size)
    y -= row
    picture.frame(wall_ink, (legend_x, y, legend_x + size, y + size), 0.4, dash=size / 2)
    picture.text(legend_ink, legend_x + 1.8 * size, y + 0.05 * size, "wall and keep-out", size)

    budgets = ", ".join(f"{name} {densities[name]['budget']}%" for name, _ in region_boxes)
    notes = [f"Density is placed cell area over free area, from the floorplan check ({options.stage}) of this DEF."
             f" Budgets: {budgets}.",
             "Registers carry their unit in their names. Synthesis logic takes the unit of the registers it"
             " drives, or else of its drivers.",
             f"Drawn by scripts/unit_picture.py from the {state} DEF of {options.level}, run {run}."]
    y -= 1.6 * row
    y = write_notes(picture, legend_x, y, notes, size, panel)

    area = db.DBox(-size, min(y, 0) - 2 * size, legend_x + panel, die_y1 + 3.2 * size)
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    picture.save(options.out, area, options.width, options.threads)

    # Caption
    print("caption: region density, placed cell area over free area, from the floorplan check"
          f" ({options.stage}) of {options.def_file}:")
    for name, _ in region_boxes:
        entry = densities[name]
        print(f"  {name}: {entry['used']} um2 of cells in {entry['free']} um2 = {entry['density']:.1f}%,"
              f" budget {entry['budget']}% ({entry['verdict']})")
    for line in failures:
        print(f"  floorplan check: {line}")
    print(f"wrote {options.out}")
    return 0


def run_name(path):
    parts = Path(path).parts
    return parts[parts.index("build") + 1] if "build" in parts[:-1] else None


def design_name(path):
    with open(path) as source:
        for line in source:
            match = re.match(r"^DESIGN (\S+) ;", line)
            if match:
                return match.group(1)
    return "design"


if __name__ == "__main__":
    sys.exit(main())
