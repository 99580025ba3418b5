#!/usr/bin/env python3
"""Floorplan generator for rmsc: outline, macro wall, pins, regions and grid pitches."""

import argparse
import heapq
import math
import os
import sys
from collections import deque
from fractions import Fraction

# Kit grid, in um
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACKS = {
    # layer: (direction of the wires, pitch, offset)
    "M4": ("horizontal", 0.048, 0.012),
    "M5": ("vertical", 0.048, 0.012),
    "M6": ("horizontal", 0.064, 0.016),
    "M7": ("vertical", 0.064, 0.016),
}
LAYER_WIDTH = {"M4": 0.024, "M5": 0.024, "M6": 0.032, "M7": 0.032}

# Outline targets
UTILIZATION = 0.44
UTILIZATION_BAND = 0.03
# Cell area that the clock tree, hold repair and port buffers add after placement, measured as
# 7,549 um2 routed against 6,978 um2 placed (runs pnr_g10b and pnr). The outline is sized from
# the routed area, so a placed design reads this much less.
ROUTED_GROWTH = 571.0
NOTCH_WIDTH_SHARE = Fraction(1, 3)
NOTCH_HEIGHT_SHARE = Fraction(2, 5)

# Macro wall
LINE_SRAM = "fakeram_256x128"
DIRECTION_SRAM = "fakeram_256x64"
LINE_SRAMS = 8
PIN_CHANNEL = 8.0
WALL_GAP = 8.0
MACRO_HALO = 1.0
# The middle columns stand back to back, half a micron apart: where two macros' obstructions
# touch, the router's checker marks the pair.
BACK_TO_BACK = 0.5
WINDOW_DEPTH = 8.0

# The core sits one row inside the die on every side. With no margin the rails and the vias on
# the core's edges stand 9 to 23 nm outside the die, and along the notch's lower edge, where the
# core's edge is an inner edge of the polygon, the grid draws no rail at all.
CORE_MARGIN = ROW_HEIGHT

# Cells by unit, first estimate, and the region that each unit is placed in
UNIT_CELLS = {
    "line buffer": (4500, "channels"),
    "window former": (2500, "middle"),
    "phase-detect corrector": (3000, "middle"),
    "gradient unit": (12000, "middle"),
    "direction choice": (2500, "middle"),
    "interpolator": (10000, "middle"),
    "input and output stages": (2500, "middle"),
    "register bank and crossings": (3000, "north"),
}

# Highest density that the floorplan check allows in each region. The middle is planned at about
# 52% and may reach 55%, which leaves the final revision's 8% more logic under 60%. The channels
# and the north strip stay at half, because their cells sit among macro pins.
DENSITY_BUDGET = {"middle": 0.55, "channels": 0.50, "north": 0.50}

# Timing repair after global placement added a tenth to the cell area in the first placements,
# so global placement caps the middle that much below its budget. The other regions are capped
# at their budgets: with no cap, the cells that the middle turned away filled the north strip to
# 75%, and with caps as low as the middle's, a netlist 8% over the planned size found no room.
REPAIR_GROWTH = 0.10
GROWTH_CAPPED = ("middle",)

# Power grid: stripe width, spacing between the VDD and VSS stripes, pitch and offset
GRID = {
    "M1": (0.018, 0.0, 0.54, 0.0),
    "M2": (0.018, 0.0, 0.54, 0.0),
    "M5": (0.12, 0.072, 5.4, 0.3),
    "M6": (0.288, 0.096, 5.4, 0.513),
    "M7": (0.544, 0.544, 10.8, 1.0),
    "M8": (1.6, 1.6, 10.8, 1.0),
}
# Ports per pin group, from the interface: the generator stops if a group lacks room
GROUP_PORTS = {"pixel_input": 36, "core_clock": 2, "bayer_output": 36, "apb": 84,
               "phase_detect_tap": 33, "scan": 33}
PIN_SPACING_TRACKS = 2
PIN_DEPTH = 0.2
# The router takes the notch for an obstruction, so a pin that reaches the notch's edge shorts
# with it. The tap's pins stop this far short of the edge.
NOTCH_PIN_INSET = 0.1
STRIPE_CLEARANCE = 0.1


def snap(value, step, mode="nearest"):
    count = value / step
    if mode == "down":
        count = math.floor(count + 1e-9)
    elif mode == "up":
        count = math.ceil(count - 1e-9)
    else:
        count = round(count)
    return round(count * step, 3)


def lef_macro(platform, name):
    """Size of a macro and the edge its signal pins sit on, from the kit's LEF."""
    path = os.path.join(platform, "lef", name + ".lef")
    with open(path) as lef:
        lines = lef.read().splitlines()
    size = None
    pin_x = set()
    in_pin = False
    supply = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            in_pin, supply = True, False
        elif words[0] == "USE" and in_pin:
            supply = words[1] in ("POWER", "GROUND")
        elif words[0] == "RECT" and in_pin and not supply:
            pin_x.add((float(words[1]), float(words[3])))
        elif words[0] == "END" and in_pin and len(words) > 1:
            in_pin = False
    if size is None or not pin_x:
        sys.exit(f"floorplan: cannot read the size and pins of {name} in {path}")
    if all(left == 0.0 for left, _ in pin_x):
        side = "west"
    elif all(abs(right - size[0]) < 1e-6 for _, right in pin_x):
        side = "east"
    else:
        sys.exit(f"floorplan: {name} has signal pins on more than one edge")
    return {"width": size[0], "height": size[1], "pins": side}


def outline(cell_area, utilization, line_sram, direction_sram):
    """The L: the wall fixes the height, the area gives the width. Every edge lies on the
    row and site grid, so that the core is one polygon of whole rows."""
    macro_area = LINE_SRAMS * line_sram["width"] * line_sram["height"] \
        + direction_sram["width"] * direction_sram["height"]
    free_area = cell_area / utilization
    core_area = free_area + macro_area
    height = snap(2 * line_sram["height"] + WALL_GAP, ROW_HEIGHT, "up")
    filled = 1 - float(NOTCH_WIDTH_SHARE * NOTCH_HEIGHT_SHARE)
    width = snap(core_area / (height * filled), SITE_WIDTH, "up")
    notch_width = snap(width * float(NOTCH_WIDTH_SHARE), SITE_WIDTH)
    notch_height = snap(height * float(NOTCH_HEIGHT_SHARE), ROW_HEIGHT)
    area = width * height - notch_width * notch_height

    # Core from (m, m); the die one margin further out on every side
    m = CORE_MARGIN
    core = {"x0": m, "y0": m, "x1": round(m + width, 3), "y1": round(m + height, 3),
            "notch_x": round(m + width - notch_width, 3), "notch_y": round(m + height - notch_height, 3)}
    die = {"width": round(width + 2 * m, 3), "height": round(height + 2 * m, 3),
           "notch_x": round(core["notch_x"] + m, 3), "notch_y": round(core["notch_y"] + m, 3)}
    die["polygon"] = [(0, 0), (die["width"], 0), (die["width"], die["notch_y"]),
                      (die["notch_x"], die["notch_y"]), (die["notch_x"], die["height"]), (0, die["height"])]
    core["polygon"] = [(core["x0"], core["y0"]), (core["x1"], core["y0"]), (core["x1"], core["notch_y"]),
                       (core["notch_x"], core["notch_y"]), (core["notch_x"], core["y1"]),
                       (core["x0"], core["y1"])]
    return {
        "width": width, "height": height, "notch_width": notch_width, "notch_height": notch_height,
        "core": core, "die": die, "area": area, "macro_area": macro_area, "free_area": area - macro_area,
    }


def macro_wall(shape, line_sram):
    """Four columns of two, pins facing across the two channels, the middle pair back to back."""
    width, height = line_sram["width"], line_sram["height"]
    facing_east = "MY" if line_sram["pins"] == "west" else "R0"
    facing_west = "R0" if line_sram["pins"] == "west" else "MY"
    core = shape["core"]
    columns = []
    x = core["x0"]
    for column, orient in enumerate([facing_east, facing_west, facing_east, facing_west]):
        columns.append((round(x, 3), orient))
        x += width
        if column in (0, 2):
            x += PIN_CHANNEL
        elif column == 1:
            x += BACK_TO_BACK
    wall_east = round(x, 3)

    # Rows of macro pins must land on M4 tracks, so the lower edges sit on multiples of the pitch.
    m4_pitch = TRACKS["M4"][1]
    bottom = snap(core["y0"], m4_pitch, "up")
    top = snap(core["y1"] - height, m4_pitch, "down")
    if top - bottom - height < WALL_GAP - 1e-6:
        sys.exit(f"floorplan: the gap through the wall is {top - bottom - height:.3f} um")
    slots = []
    for column, (x, orient) in enumerate(columns):
        for level, y in enumerate((bottom, top)):
            slots.append({"name": f"line_{column}_{level}", "x": x, "y": y, "orient": orient,
                          "width": width, "height": height})
    channels = [(columns[0][0] + width, columns[1][0]), (columns[2][0] + width, columns[3][0])]
    gap = (core["x0"], round(bottom + height, 3), wall_east, top)
    return slots, wall_east, channels, gap


def direction_slot(shape, direction_sram, m4_pitch):
    core = shape["core"]
    orient = "R0" if direction_sram["pins"] == "west" else "MY"
    x = round(core["notch_x"] - direction_sram["width"], 3)
    y = snap(core["y1"] - direction_sram["height"], m4_pitch, "down")
    return {"name": "direction", "x": x, "y": y, "orient": orient,
            "width": direction_sram["width"], "height": direction_sram["height"]}


def pin_edge_point(slot, pins):
    """Middle of a macro's pin edge, half a micron out into the channel."""
    flipped = slot["orient"] in ("MY", "R180")
    west = (pins == "west") != flipped
    x = slot["x"] - 0.5 if west else slot["x"] + slot["width"] + 0.5
    return (round(x, 3), round(slot["y"] + slot["height"] / 2, 3))


# Free space partition and detours
#
# The free space (the L less the macros) is cut into regions that are convex in the rectilinear
# sense, that is, every horizontal and every vertical line meets a region in one piece. Inside
# such a region the shortest rectilinear path between two points is as long as their Manhattan
# distance, so the regions and their common edges form a small graph in which the shortest path
# is searched. This follows the generalized free areas and the generalized connection graph of
# Zhou, Jiang, Huang and Gu, "Finding obstacle-avoiding shortest path using generalized connection
# graph with Theta(t) edges" (sections 2 and 4). The regions here come from vertical slabs merged
# while they stay convex, not from the paper's sweep, and do not always meet its conditions for
# crossing each edge at the nearest point; the crossings are therefore tried on every line of the
# obstacles' edges, and the result is held against a maze search on a fine grid.

def free_intervals(x0, x1, y_low, y_high, obstacles):
    """The parts of a vertical slab that no obstacle covers."""
    blocked = sorted((o[1], o[3]) for o in obstacles if o[0] < x1 and o[2] > x0)
    free = []
    y = y_low
    for low, high in blocked:
        if low > y:
            free.append((y, min(low, y_high)))
        y = max(y, high)
        if y >= y_high:
            break
    if y < y_high:
        free.append((y, y_high))
    return [(a, b) for a, b in free if b - a > 1e-9]


def stays_convex(lows, highs):
    """A run of slab intervals is rectilinearly convex when its lower edge falls then rises
    and its upper edge rises then falls."""
    def valley(values):
        turned = False
        for before, after in zip(values, values[1:]):
            if after > before + 1e-9:
                turned = True
            elif after < before - 1e-9 and turned:
                return False
        return True
    return valley(lows) and valley([-h for h in highs])


def partition(width, height, obstacles):
    xs = sorted({0.0, width} | {o[0] for o in obstacles} | {o[2] for o in obstacles})
    xs = [x for x in xs if 0.0 <= x <= width]
    slabs = []
    for x0, x1 in zip(xs, xs[1:]):
        if x1 - x0 > 1e-9:
            slabs.append((x0, x1, free_intervals(x0, x1, 0.0, height, obstacles)))

    regions = []
    open_regions = {}
    for index, (x0, x1, cells) in enumerate(slabs):
        previous = slabs[index - 1][2] if index else []
        new_open = {}
        for cell in cells:
            touching = [p for p in previous if p[0] < cell[1] - 1e-9 and p[1] > cell[0] + 1e-9]
            merged = False
            if len(touching) == 1 and touching[0] in open_regions:
                before = touching[0]
                followers = [c for c in cells if c[0] < before[1] - 1e-9 and c[1] > before[0] + 1e-9]
                region = open_regions[before]
                if len(followers) == 1 and stays_convex(
                        [s[2] for s in region["slabs"]] + [cell[0]],
                        [s[3] for s in region["slabs"]] + [cell[1]]):
                    region["slabs"].append((x0, x1, cell[0], cell[1]))
                    new_open[cell] = region
                    merged = True
            if not merged:
                region = {"id": len(regions), "slabs": [(x0, x1, cell[0], cell[1])]}
                regions.append(region)
                new_open[cell] = region
        open_regions = new_open

    # Common edges: a vertical stretch where the last slab of one region meets the first of another
    portals = []
    by_right = {}
    for region in regions:
        for x0, x1, low, high in region["slabs"]:
            by_right.setdefault(x1, []).append((region["id"], low, high))
    for region in regions:
        for x0, x1, low, high in region["slabs"]:
            for other, other_low, other_high in by_right.get(x0, []):
                if other == region["id"]:
                    continue
                top, bottom = min(high, other_high), max(low, other_low)
                if top - bottom > 1e-9:
                    portals.append((other, region["id"], x0, bottom, top))
    return regions, portals


def locate(regions, point):
    x, y = point
    for region in regions:
        for x0, x1, low, high in region["slabs"]:
            if x0 - 1e-9 <= x <= x1 + 1e-9 and low - 1e-9 <= y <= high + 1e-9:
                return region["id"]
    return None


def formal_path_length(regions, portals, obstacles, source, target):
    """Shortest path over the region graph. On each common edge the path may cross where it
    stands, or on a line through an obstacle edge, the source or the target: a rectilinear
    shortest path among rectangles can always be drawn on those lines."""
    start, goal = locate(regions, source), locate(regions, target)
    if start is None or goal is None:
        return None
    lines = sorted({source[1], target[1]} | {o[1] for o in obstacles} | {o[3] for o in obstacles})
    links = {}
    for a, b, x, low, high in portals:
        links.setdefault(a, []).append((b, x, low, high))
        links.setdefault(b, []).append((a, x, low, high))
    settled = set()
    queue = [(0.0, start, source)]
    while queue:
        cost, region, point = heapq.heappop(queue)
        if region < 0:
            return cost
        key = (region, round(point[0], 3), round(point[1], 3))
        if key in settled:
            continue
        settled.add(key)
        if region == goal:
            heapq.heappush(queue, (cost + abs(point[0] - target[0]) + abs(point[1] - target[1]), -1, target))
        for other, x, low, high in links.get(region, []):
            crossings = {min(max(point[1], low), high)} | {y for y in lines if low <= y <= high}
            for y in crossings:
                step = abs(point[0] - x) + abs(point[1] - y)
                heapq.heappush(queue, (cost + step, other, (x, y)))
    return None


def maze_length(width, height, obstacles, source, target, step=0.25):
    """Breadth-first search over a grid of step-sized squares, for comparison."""
    columns, rows = int(round(width / step)), int(round(height / step))
    blocked = bytearray(columns * rows)
    for x0, y0, x1, y1 in obstacles:
        for column in range(max(0, int(math.ceil(x0 / step))), min(columns, int(math.floor(x1 / step)))):
            start = max(0, int(math.ceil(y0 / step)))
            stop = min(rows, int(math.floor(y1 / step)))
            for row in range(start, stop):
                blocked[column * rows + row] = 1

    def cell(point):
        return (min(columns - 1, int(point[0] / step)), min(rows - 1, int(point[1] / step)))
    origin, goal = cell(source), cell(target)
    distance = {origin: 0}
    queue = deque([origin])
    while queue:
        here = queue.popleft()
        if here == goal:
            return distance[here] * step
        for dx, dy in ((1, 0), (-1, 0), (0, 1), (0, -1)):
            there = (here[0] + dx, here[1] + dy)
            if 0 <= there[0] < columns and 0 <= there[1] < rows \
                    and not blocked[there[0] * rows + there[1]] and there not in distance:
                distance[there] = distance[here] + 1
                queue.append(there)
    return None


# Pins

def stripe_spans(layer, extent):
    """The grid counts its stripes' offsets from the core's corner."""
    width, spacing, pitch, offset = GRID[layer]
    spans = []
    x = CORE_MARGIN + offset
    while x < extent:
        spans.append((x, x + width))
        spans.append((x + width + spacing, x + 2 * width + spacing))
        x += pitch
    return spans


def pin_positions(layer, low, high):
    """Track centres between low and high, two tracks apart, clear of the layer's stripes."""
    _, pitch, offset = TRACKS[layer]
    step = pitch * PIN_SPACING_TRACKS
    half = LAYER_WIDTH[layer] / 2
    blocked = stripe_spans(layer, high + 20) if layer in GRID else []
    positions = []
    track = math.ceil((low - offset) / pitch - 1e-9)
    coordinate = offset + track * pitch
    while coordinate <= high + 1e-9:
        clear = all(coordinate + half + STRIPE_CLEARANCE <= a or coordinate - half - STRIPE_CLEARANCE >= b
                    for a, b in blocked)
        if clear:
            positions.append(round(coordinate, 3))
            coordinate += step
        else:
            coordinate += pitch
    return positions


def pin_groups(shape, wall_east, gap, direction):
    core, die = shape["core"], shape["die"]
    edge_margin = MACRO_HALO + 0.5
    groups = []

    # West, in the gap through the wall: pixel input
    groups.append(("pixel_input", "left", 0.0, ["s_axis_*"],
                   [("M4", y) for y in pin_positions("M4", gap[1] + edge_margin, gap[3] - edge_margin)]))

    # South, under the middle: Bayer output with the core clock and reset at its centre
    south = pin_positions("M5", wall_east + edge_margin, core["x1"] - edge_margin)
    centre = (wall_east + core["x1"]) / 2
    south.sort(key=lambda x: abs(x - centre))
    clock_spots = sorted(south[:2])
    bayer_spots = sorted(south[2:2 + 2 * GROUP_PORTS["bayer_output"]])
    groups.append(("core_clock", "bottom", 0.0, ["clk", "rst_n"], [("M5", x) for x in clock_spots]))
    groups.append(("bayer_output", "bottom", 0.0, ["m_axis_*"], [("M5", x) for x in bayer_spots]))

    # North, between the wall and the direction SRAM: APB, its clock and reset, the interrupt
    low, high = wall_east + edge_margin, direction["x"] - edge_margin
    north = [("M5", x) for x in pin_positions("M5", low, high)] \
        + [("M7", x) for x in pin_positions("M7", low, high)]
    north.sort(key=lambda spot: spot[1])
    groups.append(("apb", "top", die["height"], ["apb_*", "pclk", "presetn", "irq"], north))

    # Notch, lower edge: the phase-detect tap
    groups.append(("phase_detect_tap", "notch_bottom", round(die["notch_y"] - NOTCH_PIN_INSET, 3), ["pdaf_*"],
                   [("M5", x) for x in pin_positions("M5", core["notch_x"] + edge_margin,
                                                     core["x1"] - edge_margin)]))

    # East, below the notch: scan
    groups.append(("scan", "right", die["width"], ["scan_*"],
                   [("M4", y) for y in pin_positions("M4", core["y0"] + edge_margin,
                                                     core["notch_y"] - edge_margin)]))
    return groups


# Regions and budgets

def regions_and_budgets(shape, wall_east, channels, keep_outs, slots, direction, cell_area):
    core = shape["core"]
    areas = {
        "channels": [(c[0], core["y0"], c[1], core["y1"]) for c in channels],
        "middle": [(wall_east, core["y0"], core["x1"], core["notch_y"])],
        "north": [(wall_east, core["notch_y"], core["notch_x"], core["y1"])],
    }
    footprints = [(s["x"], s["y"], s["x"] + s["width"], s["y"] + s["height"]) for s in slots + [direction]]
    boxes_out = [box for _, box in keep_outs]

    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))

    total = sum(cells for cells, _ in UNIT_CELLS.values())
    budgets = {}
    for name, boxes in areas.items():
        free = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        free -= sum(overlap(b, f) for b in boxes for f in footprints + boxes_out)
        share = sum(cells for cells, region in UNIT_CELLS.values() if region == name) / total
        budgets[name] = {"boxes": boxes, "free": free, "share": share,
                         "planned": share * cell_area / free, "budget": DENSITY_BUDGET[name]}
    return budgets


# Output

def tcl_list(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_list(v) for v in value) + "}"
    if isinstance(value, float):
        return f"{value:.3f}".rstrip("0").rstrip(".") if value != int(value) else str(int(value))
    return str(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cell-area", type=float, default=6000.0,
                        help="placed standard-cell area in um2, taps, fill and decap excluded")
    parser.add_argument("--source", default="the specification's first estimate",
                        help="where the cell area comes from, recorded in the output")
    parser.add_argument("--utilization", type=float, default=UTILIZATION)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    parser.add_argument("--tcl", default=os.path.join(os.path.dirname(__file__), "floorplan_params.tcl"))
    parser.add_argument("--make", default=os.path.join(os.path.dirname(__file__), "floorplan_params.mk"))
    parser.add_argument("--no-maze", action="store_true", help="skip the maze comparison of the detours")
    options = parser.parse_args()

    line_sram = lef_macro(options.platform, LINE_SRAM)
    direction_sram = lef_macro(options.platform, DIRECTION_SRAM)
    shape = outline(options.cell_area, options.utilization, line_sram, direction_sram)
    slots, wall_east, channels, gap = macro_wall(shape, line_sram)
    direction = direction_slot(shape, direction_sram, TRACKS["M4"][1])
    core, die = shape["core"], shape["die"]
    keep_outs = [("gap", gap)]
    budgets = regions_and_budgets(shape, wall_east, channels, keep_outs, slots, direction,
                                  options.cell_area)
    groups = pin_groups(shape, wall_east, gap, direction)
    for name, _, _, _, spots in groups:
        if len(spots) < GROUP_PORTS[name]:
            sys.exit(f"floorplan: pin group {name} has {len(spots)} spots for {GROUP_PORTS[name]} ports")

    # Paths from each macro's pins to the logic it feeds
    # The targets are the window former, on the middle's west side at the gap's height, and the
    # direction choice in the middle's centre. Wires on M5 to M7 may cross the macros, so these are
    # the lengths that the lower layers and the placer see.
    width, height = die["width"], die["height"]
    footprints = [(s["x"], s["y"], s["x"] + s["width"], s["y"] + s["height"]) for s in slots + [direction]]
    obstacles = footprints + [(die["notch_x"], die["notch_y"], width, height)]
    regions, portals = partition(width, height, obstacles)
    window = (round(wall_east + WINDOW_DEPTH, 3), round((gap[1] + gap[3]) / 2, 3))
    choice = (round((wall_east + core["x1"]) / 2, 3), round((core["y0"] + core["notch_y"]) / 2, 3))
    detours = []
    for slot in slots + [direction]:
        pins = line_sram["pins"] if slot is not direction else direction_sram["pins"]
        source = pin_edge_point(slot, pins)
        target = window if slot is not direction else choice
        length = formal_path_length(regions, portals, obstacles, source, target)
        if length is None:
            sys.exit(f"floorplan: no path from {slot['name']} to its logic")
        manhattan = abs(source[0] - target[0]) + abs(source[1] - target[1])
        maze = None if options.no_maze else maze_length(width, height, obstacles, source, target)
        if maze is not None and abs(maze - length) > 1.0:
            sys.exit(f"floorplan: {slot['name']}: the partition gives {length:.1f} um, the maze {maze:.1f} um")
        detours.append((slot["name"], length, manhattan, maze))

    # Parameter file for the hooks
    tcl = []
    tcl.append(f"# Generated by flow/floorplan.py from a placed cell area of {options.cell_area:.0f} um2"
               f" ({options.source}); edit the generator, not this file.")
    tcl.append(f"set floorplan(cell_area) {options.cell_area:.1f}")
    tcl.append(f"set floorplan(utilization) {options.utilization}")
    tcl.append(f"set floorplan(utilization_band) {UTILIZATION_BAND}")
    tcl.append(f"set floorplan(routed_growth) {ROUTED_GROWTH}")
    tcl.append("")
    tcl.append("# Outline: die and core polygons, and the notch of each")
    tcl.append(f"set floorplan(outline) {tcl_list([c for p in die['polygon'] for c in p])}")
    tcl.append(f"set floorplan(core) {tcl_list([c for p in core['polygon'] for c in p])}")
    tcl.append(f"set floorplan(notch) {tcl_list([die['notch_x'], die['notch_y'], width, height])}")
    tcl.append(f"set floorplan(core_notch) {tcl_list([core['notch_x'], core['notch_y'], core['x1'], core['y1']])}")
    tcl.append(f"set floorplan(core_area) {shape['area']:.1f}")
    tcl.append(f"set floorplan(macro_area) {shape['macro_area']:.1f}")
    tcl.append("")
    tcl.append("# Macros: slot, master, x, y, orientation (lower left corner in um)")
    macro_rows = [[s["name"], LINE_SRAM, s["x"], s["y"], s["orient"]] for s in slots]
    macro_rows.append([direction["name"], DIRECTION_SRAM, direction["x"], direction["y"], direction["orient"]])
    tcl.append(f"set floorplan(macros) {tcl_list(macro_rows)}")
    tcl.append(f"set floorplan(macro_halo) {MACRO_HALO}")
    tcl.append(f"set floorplan(wall_east) {tcl_list(wall_east)}")
    tcl.append(f"set floorplan(channels) {tcl_list([list(c) for c in channels])}")
    tcl.append("")
    tcl.append("# Keep-outs, without rows: the gap through the wall")
    tcl.append(f"set floorplan(keep_outs) {tcl_list([[name] + list(box) for name, box in keep_outs])}")
    tcl.append("")
    tcl.append("# Regions: name, density budget, cap in global placement, boxes")
    tcl.append("set floorplan(regions) " + tcl_list(
        [[name, round(b["budget"], 3),
          math.floor(100 * b["budget"] / (1 + REPAIR_GROWTH)) / 100 if name in GROWTH_CAPPED else b["budget"],
          [list(box) for box in b["boxes"]]] for name, b in budgets.items()]))
    tcl.append("")
    tcl.append("# Pins: group, edge, edge coordinate, port patterns, spots as layer and coordinate along the edge")
    tcl.append(f"set floorplan(pin_depth) {PIN_DEPTH}")
    tcl.append("set floorplan(pins) {")
    for name, edge, coordinate, patterns, spots in groups:
        tcl.append("  " + tcl_list([name, edge, coordinate, patterns, [list(s) for s in spots]]))
    tcl.append("}")
    tcl.append("")
    tcl.append("# Power grid: layer, width, spacing, pitch, offset from the core's corner")
    tcl.append("set floorplan(grid) " + tcl_list([[layer] + list(values) for layer, values in GRID.items()]))
    tcl.append("")
    tcl.append("# Shortest paths around the macros and the notch: slot, path, Manhattan distance (um)")
    tcl.append("set floorplan(detours) " + tcl_list(
        [[name, round(length, 1), round(manhattan, 1)] for name, length, manhattan, _ in detours]))
    with open(options.tcl, "w") as out:
        out.write("\n".join(tcl) + "\n")

    # Settings that the flow reads before any hook
    make = [
        f"# Generated by flow/floorplan.py ({options.source}); edit the generator, not this file.",
        "export DIE_AREA = " + " ".join(tcl_list(c) for p in die["polygon"] for c in p),
        "export CORE_AREA = " + " ".join(tcl_list(c) for p in core["polygon"] for c in p),
        f"export MACRO_ROWS_HALO_X = {MACRO_HALO}",
        f"export MACRO_ROWS_HALO_Y = {MACRO_HALO}",
        f"export PLACE_DENSITY = {math.floor(100 * DENSITY_BUDGET['middle'] / (1 + REPAIR_GROWTH)) / 100:.2f}",
    ]
    with open(options.make, "w") as out:
        out.write("\n".join(make) + "\n")

    # Summary
    print(f"die {width} x {height} um, notch {width - die['notch_x']:.3f} x {height - die['notch_y']:.3f} um;"
          f" core {shape['width']} x {shape['height']} um, notch {shape['notch_width']} x {shape['notch_height']} um,"
          f" {shape['area']:.0f} um2, macros {shape['macro_area']:.0f} um2,"
          f" free {shape['free_area']:.0f} um2, utilization {options.cell_area / shape['free_area']:.1%}")
    print(f"wall east edge {wall_east} um, gap y {gap[1]} to {gap[3]} um")
    for name, b in budgets.items():
        print(f"region {name:9s} free {b['free']:7.0f} um2, {b['share']:.0%} of the cells,"
              f" planned {b['planned']:.0%}, budget {b['budget']:.0%}")
    for name, edge, _, patterns, spots in groups:
        print(f"pins {name:17s} {edge:12s} {len(spots):4d} spots for {' '.join(patterns)}")
    print(f"free space in {len(regions)} convex regions with {len(portals)} common edges")
    for name, length, manhattan, maze in detours:
        maze_text = "" if maze is None else f", maze {maze:.1f}"
        print(f"path {name:10s} {length:6.1f} um, Manhattan {manhattan:6.1f},"
              f" detour {max(0.0, length - manhattan):5.1f}{maze_text}")


if __name__ == "__main__":
    main()
