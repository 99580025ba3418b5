#!/usr/bin/env python3
"""Map of the static IR drop in one voltage file of the sign-off, with its worst point and the grid around it."""

import argparse
import csv
import glob
import math
import os
import re
import sys
from pathlib import Path

import numpy as np
import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import floorplan_check  # noqa: E402
from floorplan_check import Unreadable  # noqa: E402
from unit_picture import Picture, text_width, write_notes  # noqa: E402

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
REFERENCE_VOLTS = 0.7

# Sequential scale, low drop blue to high drop dark red
PALETTE = ["#30123b", "#4662d7", "#36aaf9", "#1ae4b6", "#72fe5e",
           "#c8ef34", "#faba39", "#f66b19", "#ca2a04", "#7a0403"]
MACRO_EDGE = "#56606e"
SOURCE_EDGE = "#808080"
INK = "#000000"


# Sign-off files beside the voltage file

def read_voltages(path):
    names, layers, points, terminals = [], [], [], set()
    with open(path, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header != HEADER:
            raise Unreadable(f"{path}: the header is {header}, not {','.join(HEADER)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(HEADER):
                    raise ValueError
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{','.join(row)[:80]}'") from None
            names.append(row[0].replace("\\", ""))
            layers.append(row[2])
            terminals.add(row[1])
    if len(terminals) != 1:
        raise Unreadable(f"{path}: the nodes are of {len(terminals)} nets, not one")
    return names, layers, np.array(points), terminals.pop()


def read_script(path):
    """Supply voltage and source shapes that the analysis script sets."""
    with open(path) as source:
        text = source.read()
    volts = re.search(r'^set ::so::volts "([-\d.eE+]+)"', text, re.M)
    sources = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not volts or not sources:
        raise Unreadable(f"{path}: sets no ::so::volts or ::so::sources")
    shapes = [(layer, [int(v) for v in box]) for layer, *box in
              re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))]
    if not shapes:
        raise Unreadable(f"{path}: cannot read the sources")
    return float(volts.group(1)), shapes


def read_log(path):
    with open(path) as source:
        text = source.read()
    fields = {}
    for name in ("Net", "Supply voltage", "Worstcase IR drop"):
        match = re.search(rf"^{name}\s*:\s*(\S+)", text, re.M)
        if not match:
            raise Unreadable(f"{path}: no '{name}' line in the IR report")
        fields[name] = match.group(1)
    return fields


# Layout

def read_layout(path, masters, net):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    if not units or not die or not design:
        raise Unreadable(f"{path}: no DESIGN, UNITS or DIEAREA")
    dbu = float(units.group(1))
    outline = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    sections = floorplan_check.def_sections(text)
    if sections["COMPONENTS"] is None or sections["SPECIALNETS"] is None:
        raise Unreadable(f"{path}: no COMPONENTS or SPECIALNETS section")

    macros, physical = [], set()
    for statement in floorplan_check.statements(sections["COMPONENTS"]):
        words = statement.split()
        if len(words) < 3:
            raise Unreadable(f"{path}: cannot read the component '{statement[:80]}'")
        master = masters.get(words[2], {"class": ""})
        if (floorplan_check.EXCLUDED_NAMES.match(words[2])
                or any(word in master["class"] for word in floorplan_check.EXCLUDED_CLASSES)):
            physical.add(words[1].replace("\\", ""))
        if not master["class"].startswith("BLOCK"):
            continue
        status = next((w for w in words if w in ("PLACED", "FIXED")), None)
        if status is None:
            raise Unreadable(f"{path}: macro {words[1]} is not placed")
        at = words.index(status)
        x, y = int(words[at + 2]) / dbu, int(words[at + 3]) / dbu
        width, height = master["width"], master["height"]
        if words[at + 5] in ("W", "E", "FW", "FE"):
            width, height = height, width
        macros.append((words[1].replace("\\", ""), (x, y, x + width, y + height)))

    grid = read_grid(sections["SPECIALNETS"], net, dbu)
    return design.group(1), dbu, outline, macros, physical, grid


def read_grid(body, net, dbu):
    """Stripes by layer and the M2-to-M3 cuts of the rail-to-mesh stacks of one supply net."""
    block = re.search(rf"^\s*-\s+{net}\b(.*?)(?=^\s*-\s|\Z)", body, re.M | re.S)
    if not block:
        raise Unreadable(f"the DEF has no special net {net}")
    stripes, stacks, rails = {}, [], []
    shape = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*"
                       r"(?:\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)|(\w+))")
    for layer, width, kind, x, y, x_end, y_end, via in shape.findall(block.group(1)):
        x, y, half = int(x) / dbu, int(y) / dbu, int(width) / dbu / 2
        if via:
            if re.match(r"(?i)via_?2_?3", via):
                stacks.append((x, y))
            continue
        if kind not in ("STRIPE", "FOLLOWPIN"):
            continue
        x_end = x if x_end == "*" else int(x_end) / dbu
        y_end = y if y_end == "*" else int(y_end) / dbu
        if x == x_end:
            box = (x - half, min(y, y_end), x + half, max(y, y_end))
        else:
            box = (min(x, x_end), y - half, max(x, x_end), y + half)
        if kind == "FOLLOWPIN":
            rails.append(box)
        else:
            stripes.setdefault(layer, []).append(box)
    if not stripes or not stacks or not rails:
        raise Unreadable(f"special net {net} has no stripes, rails or M2-to-M3 cuts")
    use = re.search(r"\+\s*USE\s+(POWER|GROUND)\b", block.group(1))
    if not use:
        raise Unreadable(f"special net {net} is used neither as POWER nor as GROUND")
    return {"stripes": stripes, "stacks": np.array(stacks), "rails": rails, "power": use.group(1) == "POWER"}


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


def grid_context(grid, sources, dbu, x, y):
    """Lines on the rail-to-mesh stacks, stripes and sources nearest to a point."""
    lines = []
    stacks = grid["stacks"]
    rail = next((box for box in grid["rails"] if distance(box, x, y) < 1e-6), None)
    if rail:
        on_rail = stacks[(np.abs(stacks[:, 1] - y) < 1e-3) & (stacks[:, 0] >= rail[0]) & (stacks[:, 0] <= rail[2])]
        west, east = on_rail[on_rail[:, 0] <= x], on_rail[on_rail[:, 0] > x]
        sides = []
        if len(west):
            sides.append(f"{x - west[:, 0].max():.3f} um west (x {west[:, 0].max():.3f})")
        if len(east):
            sides.append(f"{east[:, 0].min() - x:.3f} um east (x {east[:, 0].min():.3f})")
        lines.append(f"rail from x {rail[0]:.3f} to {rail[2]:.3f} at y {y:.3f}, rail-to-mesh stacks on it:"
                     f" {len(on_rail)}{', ' if sides else ''}{', '.join(sides)}")
    else:
        nearest = stacks[np.argmin(np.hypot(stacks[:, 0] - x, stacks[:, 1] - y))]
        lines.append(f"not on a rail; nearest rail-to-mesh stack at ({nearest[0]:.3f}, {nearest[1]:.3f}),"
                     f" {math.hypot(nearest[0] - x, nearest[1] - y):.3f} um")
    fed = {layer for layer, _ in sources}
    for layer in sorted(grid["stripes"], key=lambda name: int(re.sub(r"\D", "", name) or 0)):
        if layer in fed:
            continue
        box = min(grid["stripes"][layer], key=lambda b: distance(b, x, y))
        on_it = stacks[(stacks[:, 0] >= box[0]) & (stacks[:, 0] <= box[2])
                       & (stacks[:, 1] >= box[1]) & (stacks[:, 1] <= box[3])]
        extra = f", rail-to-mesh stacks on it: {len(on_it)}" if layer == "M5" else ""
        lines.append(f"nearest {layer} stripe {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}:"
                     f" {distance(box, x, y):.3f} um{extra}")
    source = min(sources, key=lambda s: distance([v / dbu for v in s[1]], x, y))
    box = [v / dbu for v in source[1]]
    lines.append(f"nearest source ({source[0]}) {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}:"
                 f" {distance(box, x, y):.3f} um")
    return lines


# Drawing

def bins(points, drop, pitch, outline):
    x_end = max(p[0] for p in outline)
    y_end = max(p[1] for p in outline)
    columns, rows = int(math.ceil(x_end / pitch)), int(math.ceil(y_end / pitch))
    worst = np.full((columns, rows), -np.inf)
    # Rails sit on multiples of the pitch; the small term keeps them off the squares' edges.
    i = np.clip(np.floor(points[:, 0] / pitch + 1e-6).astype(int), 0, columns - 1)
    j = np.clip(np.floor(points[:, 1] / pitch + 1e-6).astype(int), 0, rows - 1)
    np.maximum.at(worst, (i, j), drop)

    # A wide cell leaves the squares over its own body empty; they take the value west of them.
    empty = ~np.isfinite(worst)
    for column in range(1, columns):
        inside = empty[column] & np.isfinite(worst[column - 1])
        ahead = np.zeros(rows, dtype=bool)
        for reach in range(1, 5):
            if column + reach < columns:
                ahead |= ~empty[column + reach]
        worst[column, inside & ahead] = worst[column - 1, inside & ahead]
    return worst


def draw(options, design, net, power, outline, macros, sources, dbu, drop, points, worst_index, names, supply, scale):
    pitch = options.pitch
    die_x1, die_y1 = max(p[0] for p in outline), max(p[1] for p in outline)
    size = die_x1 / 60
    legend_x = die_x1 + 2 * size
    panel = 30 * size
    picture = Picture(f"ir_{net}", (legend_x + panel + size) / options.width)

    # Drop per bin, runs of one color merged along x
    layers = [picture.layer(color) for color in PALETTE]
    worst = bins(points, drop, pitch, outline)
    steps = len(PALETTE)
    level = np.full(worst.shape, -1)
    filled = np.isfinite(worst)
    level[filled] = np.clip((worst[filled] / scale * steps).astype(int), 0, steps - 1)
    columns, rows = level.shape
    for j in range(rows):
        i = 0
        while i < columns:
            color = level[i, j]
            start = i
            while i < columns and level[i, j] == color:
                i += 1
            if color >= 0:
                picture.box(layers[color], start * pitch, j * pitch, i * pitch, (j + 1) * pitch)

    # Sources, macros and outline
    source_ink = picture.layer(SOURCE_EDGE)
    for _, box in sources:
        picture.frame(source_ink, [v / dbu for v in box], 0.15, dash=2.0)
    macro_edge = picture.layer(MACRO_EDGE)
    for name, box in macros:
        picture.frame(macro_edge, box, 0.35)
        label = name.split(".")[0]
        tall = box[3] - box[1] > box[2] - box[0]
        middle_x, middle_y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        half = text_width(label, size) / 2
        if tall:
            picture.text(macro_edge, middle_x + 0.5 * size, middle_y - half, label, size, vertical=True)
        else:
            picture.text(macro_edge, middle_x - half, middle_y - 0.5 * size, label, size)
    ink = picture.layer(INK)
    picture.top.shapes(ink).insert(db.DPath([db.DPoint(x, y) for x, y in outline + outline[:1]], 0.4))

    # Worst point: ring and card
    x, y = points[worst_index, 0], points[worst_index, 1]
    ring = [db.DPoint(x + 4 * math.cos(a), y + 4 * math.sin(a)) for a in np.linspace(0, 2 * math.pi, 49)]
    picture.top.shapes(ink).insert(db.DPath(ring, 0.6))
    card = picture.layer("#ffffff")
    card_ink = picture.layer(INK)
    worst_mv = drop[worst_index] * 1e3
    text = f"worst {worst_mv:.2f} mV"
    card_x = x + 5 if x + 5 + text_width(text, size) + size < die_x1 else x - 5 - text_width(text, size) - size
    picture.tag(card, card_ink, card_x, y - 1.05 * size, text, size)

    # Title, scale and notes
    title_ink = picture.layer(INK)
    named = options.level or design
    if options.run:
        named += f", run {options.run}"
    title = options.title or f"{named}: static IR drop on {net}"
    picture.text(title_ink, 0, die_y1 + 1.2 * size, title, 1.3 * size)
    legend_ink = picture.layer(INK)
    y_legend = die_y1 - size
    picture.text(legend_ink, legend_x, y_legend + 0.05 * size, f"drop on {net}, mV", size)
    y_legend -= 1.9 * size
    for step in reversed(range(steps)):
        picture.box(layers[step], legend_x, y_legend, legend_x + size, y_legend + 1.3 * size)
        low, high = scale * step / steps * 1e3, scale * (step + 1) / steps * 1e3
        label = f"{low:.2f} to {high:.2f}" if step < steps - 1 else f"{low:.2f} and more"
        picture.text(legend_ink, legend_x + 1.8 * size, y_legend + 0.2 * size, label, size)
        y_legend -= 1.3 * size
    y_legend -= 1.2 * size
    picture.frame(source_ink, (legend_x, y_legend, legend_x + size, y_legend + size), 0.15, dash=size / 2)
    picture.text(legend_ink, legend_x + 1.8 * size, y_legend + 0.05 * size, "source (ideal supply)", size)
    y_legend -= 1.9 * size
    picture.frame(macro_edge, (legend_x, y_legend, legend_x + size, y_legend + size), 0.35)
    picture.text(legend_ink, legend_x + 1.8 * size, y_legend + 0.05 * size, "SRAM macro", size)

    meaning = f"{supply:g} V less the node voltage" if power else "the node voltage"
    notes = [f"Worst: {names[worst_index]} at ({x:.3f}, {y:.3f}), {worst_mv:.3f} mV,"
             f" {worst_mv / (supply * 1e3):.2%} of the {supply:g} V supply,"
             f" {worst_mv / (REFERENCE_VOLTS * 1e3):.2%} of {REFERENCE_VOLTS:g} V.",
             f"The drop is {meaning}, at every cell's supply node. Each square of {pitch:g} um shows the worst"
             f" node in it.",
             f"Drawn by scripts/ir_map.py from the sign-off's voltage files of {named}."]
    y_legend -= 2.4 * size
    y_legend = write_notes(picture, legend_x, y_legend, notes, size, panel)

    area = db.DBox(-size, min(y_legend, 0) - 2 * size, legend_x + panel, die_y1 + 3.2 * size)
    Path(options.out).parent.mkdir(parents=True, exist_ok=True)
    picture.save(options.out, area, options.width, options.threads)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the sign-off's IR run; NET.tcl and NET.log must be beside it")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF that the run analysed")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files of the macros and cells (default: the kit's in $FLOW_HOME)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title")
    parser.add_argument("--level", help="level named in the title and notes (default: the DEF's design)")
    parser.add_argument("--run", help="layout run named in the title and notes")
    parser.add_argument("--scale-mv", type=float, help="drop at the top of the color scale (default: the worst)")
    parser.add_argument("--pitch", type=float, default=0.54, help="square size of the map in um")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--threads", type=int, default=1)
    options = parser.parse_args()

    voltages = Path(options.voltages)
    stem = voltages.name.removesuffix(".voltage.csv")
    options.run_folder = str(voltages.parent)
    lefs = options.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7", "lef", "*.lef")))
    try:
        names, layers, table, net = read_voltages(voltages)
        supply, sources = read_script(voltages.parent / f"{stem}.tcl")
        report = read_log(voltages.parent / f"{stem}.log")
        if report["Net"] != net:
            raise Unreadable(f"{stem}.log reports the net {report['Net']}, the voltage file {net}")
        masters = floorplan_check.read_lef_masters(lefs)
        design, dbu, outline, macros, physical, grid = read_layout(options.def_file, masters, net)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"ir_map: cannot read the inputs: {error}")
        return 1
    if not macros:
        print("ir_map: no macro of the DEF is in the LEF files given")
        return 1

    points = table[:, :2]
    power = grid["power"]
    drop = supply - table[:, 2] if power else table[:, 2]
    # The file gives volts to 1 uV, so fill and tap cells often tie with the cell beside them.
    # The worst point is the first working cell among the nodes that tie.
    worst = drop.max()
    tied = np.flatnonzero(drop >= worst - 0.5e-6)
    worst_index = int(next((i for i in tied if names[i] not in physical), tied[0]))
    x, y = points[worst_index]
    print(f"ir_map: {len(drop)} nodes of {net} in {voltages}")
    print(f"ir_map: supply {supply:g} V as {stem}.tcl sets it ({stem}.log: supply {report['Supply voltage']} V);"
          f" the drop on {net} is {'the supply less the node voltage' if power else 'the node voltage'}")
    print(f"worst: {names[worst_index]} layer {layers[worst_index]} at ({x:.3f}, {y:.3f}): {worst * 1e3:.3f} mV,"
          f" {worst / REFERENCE_VOLTS:.2%} of {REFERENCE_VOLTS:g} V, {worst / supply:.3%} of {supply:g} V")

    # The report rounds to three digits; the worst drop here must round the same way.
    logged = float(report["Worstcase IR drop"])
    unit = 10 ** (math.floor(math.log10(abs(logged))) - 2) if logged else 1e-6
    if abs(worst - logged) > 0.5 * unit + 1e-12:
        print(f"ir_map: the worst drop here, {worst:.6f} V, is not the {logged:g} V of {stem}.log")
        return 1
    print(f"ir_map: {stem}.log reports a worst drop of {report['Worstcase IR drop']} V, the same")

    for line in grid_context(grid, sources, dbu, x, y):
        print(f"grid: {line}")

    scale = options.scale_mv / 1e3 if options.scale_mv else worst
    draw(options, design, net, power, outline, macros, sources, dbu, drop, points, worst_index, names, supply, scale)
    print(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
