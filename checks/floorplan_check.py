#!/usr/bin/env python3
"""Holds a placed DEF of rmsc to the floorplan and scan targets of the flow's settings."""

import argparse
import glob
import os
import re
import sys

EXCLUDED_CLASSES = ("WELLTAP", "SPACER", "ENDCAP")
EXCLUDED_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP)")
ORIENT_NAMES = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
ALLOWED_ORIENTS = {"N", "FN", "S", "FS"}
SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_")
PLAIN_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL)")
BUFFERS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")


class Unreadable(Exception):
    pass


# Tcl parameter file

def tcl_split(text):
    """Elements of a Tcl list: braces group, whitespace separates."""
    words, depth, word, started = [], 0, [], False
    for char in text:
        if char == "{":
            if depth:
                word.append(char)
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise Unreadable("unbalanced braces in a parameter")
            if depth:
                word.append(char)
        elif char.isspace() and depth == 0:
            if started or word:
                words.append("".join(word))
            word, started = [], False
        else:
            word.append(char)
            started = True
    if depth:
        raise Unreadable("unbalanced braces in a parameter")
    if started or word:
        words.append("".join(word))
    return words


def read_params(path):
    params = {}
    with open(path) as source:
        text = source.read()
    command, depth = [], 0
    for line in text.splitlines(keepends=True):
        if depth == 0 and (not line.strip() or line.lstrip().startswith("#")):
            continue
        command.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            words = tcl_split("".join(command))
            command = []
            match = re.match(r"^floorplan\((\w+)\)$", words[1]) if len(words) == 3 and words[0] == "set" else None
            if not match:
                raise Unreadable(f"{path}: cannot read the command {' '.join(words)[:60]}")
            params[match.group(1)] = words[2]
    if depth:
        raise Unreadable(f"{path}: unbalanced braces")
    return params


# A settings file names its own folder with this make idiom.
OWN_FOLDER = "$(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))"


def expand(value, settings):
    """A value with its $(NAME) references to earlier plain settings replaced."""
    def replace(match):
        if match.group(1) not in settings:
            raise Unreadable(f"the settings use $({match.group(1)}) before it is set")
        return settings[match.group(1)]
    return re.sub(r"\$\((\w+)\)", replace, value)


def read_settings(path, settings=None):
    """Settings of a make file, with the files that it includes read in their place."""
    settings = {} if settings is None else settings
    with open(path) as source:
        for line in source:
            include = re.match(r"^\s*include\s+(\S+)\s*$", line)
            if include:
                read_settings(os.path.normpath(expand(include.group(1), settings)), settings)
                continue
            match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                value = match.group(2)
                settings[match.group(1)] = (os.path.dirname(path) or ".") if value == OWN_FOLDER else value
    return settings


def read_budgets(path, params):
    """A revision's own budgets over the base's parameters: plain values, and region_budgets, a
    list of region name, density budget and cap in global placement."""
    overrides = read_params(path)
    for name, value in overrides.items():
        if name == "region_budgets":
            regions = {tcl_split(region)[0] for region in tcl_split(params["regions"])}
            for entry in map(tcl_split, tcl_split(value)):
                if len(entry) != 3 or entry[0] not in regions:
                    raise Unreadable(f"{path}: region_budgets entry {' '.join(entry)} names no region"
                                     f" of {sorted(regions)} with a budget and a cap")
                float(entry[1]), float(entry[2])
        elif name not in params:
            raise Unreadable(f"{path}: sets floorplan({name}), which the parameters do not have")
        params[name] = value


# LEF and DEF

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "width": None, "height": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["width"], masters[name]["height"] = float(words[1]), float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def def_sections(text):
    sections = {}
    for name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
        sections[name] = match.group(1) if match else None
    return sections


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def read_def(path):
    with open(path) as source:
        text = source.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA(.*?);", text, re.M | re.S)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    sections = def_sections(text)
    for name in ("COMPONENTS", "PINS", "NETS"):
        if sections[name] is None:
            raise Unreadable(f"{path}: no {name} section")

    components = {}
    for statement in statements(sections["COMPONENTS"]):
        words = statement.split()
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read the component '{statement[:80]}'")
        name, master = words[1], words[2]
        status = next((w for w in words if w in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
        if status is None:
            raise Unreadable(f"{path}: no placement for component {name}")
        if status == "UNPLACED":
            components[name] = {"master": master, "placed": False}
            continue
        at = words.index(status)
        if words[at + 1] != "(" or words[at + 4] != ")":
            raise Unreadable(f"{path}: cannot read the placement of {name}")
        components[name] = {"master": master, "placed": True, "status": status,
                            "x": int(words[at + 2]) / dbu, "y": int(words[at + 3]) / dbu,
                            "orient": words[at + 5]}

    pins = {}
    for statement in statements(sections["PINS"]):
        words = statement.split()
        if words[0] != "-":
            raise Unreadable(f"{path}: cannot read the pin '{statement[:80]}'")
        name = words[1]
        pin = {"special": "SPECIAL" in words, "ports": []}
        for port in re.split(r"\+ PORT\b", statement)[1:] or [statement]:
            layer = re.search(r"\+ LAYER (\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
            if not layer or not place:
                if pin["special"]:
                    continue
                raise Unreadable(f"{path}: pin {name} has no placed shape")
            x, y = int(place.group(1)) / dbu, int(place.group(2)) / dbu
            box = [int(v) / dbu for v in layer.group(2, 3, 4, 5)]
            pin["ports"].append({"layer": layer.group(1), "x": x, "y": y,
                                 "box": (x + box[0], y + box[1], x + box[2], y + box[3])})
        pins[name] = pin

    nets = {}
    layers = {}
    for statement in statements(sections["NETS"]):
        if not statement.startswith("-"):
            raise Unreadable(f"{path}: cannot read the net '{statement[:80]}'")
        name = statement.split()[1]
        head = statement.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)", statement):
            layers.setdefault(layer, set()).add(name)
    return {"dbu": dbu, "die": points, "components": components, "pins": pins, "nets": nets,
            "signal_layers": layers}


# Geometry

def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def polygon_area(points):
    area = 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def inside_l(box, outline, notch):
    xs = [p[0] for p in outline]
    ys = [p[1] for p in outline]
    if box[0] < min(xs) - 1e-6 or box[1] < min(ys) - 1e-6 or box[2] > max(xs) + 1e-6 or box[3] > max(ys) + 1e-6:
        return False
    return overlap(box, notch) <= 1e-9


def numbers(words):
    return [float(w) for w in words]


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail, misses=()):
        word = "PASS" if ok else "FAIL"
        print(f"{word} {name}: {detail}")
        for miss in list(misses)[:20]:
            print(f"     {miss}")
        if len(misses) > 20:
            print(f"     ... and {len(misses) - 20} more")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, reason):
        print(f"SKIP {name}: {reason}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--params", default="flow/floorplan_params.tcl")
    parser.add_argument("--stage", choices=["placed", "final"], default="final",
                        help="placed: before the clock tree, so without the repair growth")
    parser.add_argument("--settings", default="flow/config.mk")
    parser.add_argument("--budgets", help="budgets read over --params (default: FLOORPLAN_BUDGETS of the settings)")
    parser.add_argument("--lef", action="append", default=[],
                        help="LEF files of the cells and macros (default: the kit's in $FLOW_HOME)")
    options = parser.parse_args()

    try:
        params = read_params(options.params)
        params["stage"] = options.stage
        settings = read_settings(options.settings)
        budgets = options.budgets or (expand(settings["FLOORPLAN_BUDGETS"], settings)
                                      if "FLOORPLAN_BUDGETS" in settings else None)
        if budgets:
            read_budgets(budgets, params)
            print(f"note: budgets of {budgets} over {options.params}")
        lefs = options.lef or glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                     "platforms", "asap7", "lef", "*.lef"))
        if not lefs:
            raise Unreadable("no LEF files found")
        masters = read_lef_masters(lefs)
        design = read_def(options.def_file)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        print("0 passed, 1 failed")
        return 1

    check = Check()
    try:
        run_checks(check, params, settings, masters, design)
    except (KeyError, ValueError, IndexError, Unreadable) as error:
        check.item("inputs", False, f"cannot read a setting or an object: {error!r}")
    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


def run_checks(check, params, settings, masters, design):
    outline = list(zip(*[iter(numbers(tcl_split(params["outline"])))] * 2))
    core = list(zip(*[iter(numbers(tcl_split(params["core"])))] * 2))
    notch = numbers(tcl_split(params["notch"]))
    components = design["components"]

    # Outline
    def corners(points):
        return sorted((round(x, 3), round(y, 3)) for x, y in points)
    same = corners(outline) == corners(design["die"])
    check.item("outline", same, f"die corners {corners(design['die'])}, the floorplan's {corners(outline)}")

    # Cells
    cells, macros, unknown, unplaced = [], [], set(), []
    for name, component in components.items():
        master = masters.get(component["master"])
        if master is None or master["width"] is None:
            unknown.add(component["master"])
            continue
        if not component["placed"]:
            unplaced.append(name)
            continue
        width, height = master["width"], master["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        entry = {"name": name, "master": component["master"], "box": box, "area": width * height,
                 "orient": component["orient"]}
        if master["class"].startswith("BLOCK"):
            macros.append(entry)
        elif not (any(word in master["class"] for word in EXCLUDED_CLASSES) or EXCLUDED_NAMES.match(entry["master"])):
            cells.append(entry)
    if unknown:
        raise Unreadable(f"masters missing from the LEF files: {sorted(unknown)[:5]}")
    check.item("placement", not unplaced, f"{len(cells)} standard cells and {len(macros)} macros placed",
               unplaced)

    # Utilization on the L
    core_area = polygon_area(core)
    macro_area = sum(m["area"] for m in macros)
    cell_area = sum(c["area"] for c in cells)
    utilization = cell_area / (core_area - macro_area)
    target, band = float(params["utilization"]), float(params["utilization_band"])
    if params["stage"] == "placed":
        # the outline is sized for the routed block, which holds the repair growth on top
        free = core_area - macro_area
        target = (float(params["cell_area"]) - float(params["routed_growth"])) / free
    check.item("utilization", abs(utilization - target) <= band + 1e-9,
               f"{cell_area:.0f} um2 of cells over {core_area - macro_area:.0f} um2 of the core less macros"
               f" = {utilization:.1%}, target {target:.1%} +/- {band:.0%} ({params['stage']})")

    # Keep-outs and outline
    keep_outs = [(words[0], numbers(words[1:])) for words in map(tcl_split, tcl_split(params["keep_outs"]))]
    misses = []
    for cell in cells:
        for name, box in keep_outs:
            if overlap(cell["box"], box) > 1e-9:
                misses.append(f"{cell['name']} ({cell['master']}) lies in the {name}")
        if not inside_l(cell["box"], core, numbers(tcl_split(params["core_notch"]))):
            misses.append(f"{cell['name']} ({cell['master']}) lies outside the core or in the notch")
    check.item("keep-outs", not misses,
               f"no cell in the {', '.join(name for name, _ in keep_outs)} or in the notch", misses)

    # Macros: orientation and slot
    slots = [tcl_split(row) for row in tcl_split(params["macros"])]
    misses = []
    free_slots = [(row[0], row[1], float(row[2]), float(row[3]), ORIENT_NAMES.get(row[4], row[4])) for row in slots]
    for macro in sorted(macros, key=lambda m: m["name"]):
        if macro["orient"] not in ALLOWED_ORIENTS:
            misses.append(f"{macro['name']} is {macro['orient']}, not N, FN, S or FS")
        match = [s for s in free_slots if s[1] == macro["master"] and abs(s[2] - macro["box"][0]) < 5e-4
                 and abs(s[3] - macro["box"][1]) < 5e-4 and s[4] == macro["orient"]]
        if match:
            free_slots.remove(match[0])
        else:
            misses.append(f"{macro['name']} ({macro['master']}) at {macro['box'][0]:.3f} {macro['box'][1]:.3f}"
                          f" {macro['orient']} is in no slot of the floorplan")
    for slot in free_slots:
        misses.append(f"slot {slot[0]} ({slot[1]} at {slot[2]} {slot[3]} {slot[4]}) is empty")
    check.item("macros", not misses, f"{len(macros)} macros in {len(slots)} slots, N, FN, S or FS", misses)

    # Pin sides
    die_width = max(p[0] for p in outline)
    die_height = max(p[1] for p in outline)
    misses = []
    claimed = set()
    counted = 0
    for group in map(tcl_split, tcl_split(params["pins"])):
        name, edge, coordinate, patterns, spots = group[0], group[1], float(group[2]), tcl_split(group[3]), \
            [tcl_split(s) for s in tcl_split(group[4])]
        layers = {s[0] for s in spots}
        along = [float(s[1]) for s in spots]
        members = [p for p in design["pins"] if not design["pins"][p]["special"]
                   and any(re.fullmatch(re.escape(pat).replace(r"\*", ".*"), p) for pat in patterns)]
        if not members:
            misses.append(f"pin group {name} matches no pin")
        for pin in members:
            claimed.add(pin)
            counted += 1
            for port in design["pins"][pin]["ports"]:
                x0, y0, x1, y1 = port["box"]
                if edge in ("left", "right"):
                    on_edge = abs((x0 if edge == "left" else x1) - coordinate) < 1e-6
                    position = (y0 + y1) / 2
                else:
                    on_edge = abs((y0 if edge == "bottom" else y1) - coordinate) < 1e-6
                    position = (x0 + x1) / 2
                if not on_edge:
                    misses.append(f"{pin} is not on the {edge} edge at {coordinate}")
                elif not min(along) - 1e-6 <= position <= max(along) + 1e-6:
                    misses.append(f"{pin} at {position:.3f} is outside its stretch {min(along)} to {max(along)}")
                elif port["layer"] not in layers:
                    misses.append(f"{pin} is on {port['layer']}, not {' or '.join(sorted(layers))}")
    for pin in design["pins"]:
        if not design["pins"][pin]["special"] and pin not in claimed:
            misses.append(f"{pin} belongs to no pin group")
    check.item("pin sides", not misses, f"{counted} pins on their edges (die {die_width} x {die_height} um)", misses)

    # Region densities
    footprints = [m["box"] for m in macros]
    keep_boxes = [box for _, box in keep_outs]
    own_budgets = {entry[0]: float(entry[1]) for entry in map(tcl_split, tcl_split(params.get("region_budgets", "")))}
    for region in map(tcl_split, tcl_split(params["regions"])):
        name, budget = region[0], own_budgets.get(region[0], float(region[1]))
        boxes = [numbers(tcl_split(b)) for b in tcl_split(region[3])]
        free = sum((b[2] - b[0]) * (b[3] - b[1]) for b in boxes)
        free -= sum(overlap(b, f) for b in boxes for f in footprints + keep_boxes)
        used = sum(overlap(b, c["box"]) for b in boxes for c in cells)
        density = used / free if free > 0 else float("inf")
        check.item(f"density {name}", density <= budget + 1e-9,
                   f"{used:.0f} um2 of cells in {free:.0f} um2 = {density:.1%}, budget {budget:.0%}")

    # Routing layers
    limit = settings.get("MAX_ROUTING_LAYER")
    if limit is None:
        raise Unreadable("the settings name no MAX_ROUTING_LAYER")
    top = int(limit.lstrip("M"))
    misses = [f"MAX_ROUTING_LAYER is {limit}"] if top > 7 else []
    for pin, data in design["pins"].items():
        for port in data["ports"]:
            level = int(port["layer"].lstrip("M")) if port["layer"].startswith("M") else 99
            if data["special"] and port["layer"] != "M8":
                misses.append(f"supply pin {pin} has a shape on {port['layer']}, not M8")
            if not data["special"] and level > 7:
                misses.append(f"signal pin {pin} is on {port['layer']}")
    supply_pins = [p for p, d in design["pins"].items() if d["special"]]
    if not supply_pins:
        misses.append("the DEF has no supply pins")
    for layer, nets in design["signal_layers"].items():
        if int(layer.lstrip("M")) > 7:
            misses.append(f"{len(nets)} signal nets routed on {layer}")
    wired = sum(len(n) for n in design["signal_layers"].values())
    check.item("routing layers", not misses,
               f"signals up to {limit}, supply pins {' '.join(sorted(supply_pins))} on M8,"
               f" {wired} routed signal wires seen", misses)

    # Scan
    flops = [c for c in cells if SCAN_FLOP.match(c["master"])]
    plain = [f"{c['name']} ({c['master']})" for c in cells if PLAIN_SEQUENTIAL.match(c["master"])]
    check.item("full scan", not plain and bool(flops), f"{len(flops)} scan flops, {len(plain)} other flops or latches",
               plain)
    scan_chains(check, design, flops)


def scan_chains(check, design, flops):
    """Chains run from scan_in[i] through the flops to scan_out[i]."""
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pin_net[(owner, pin)] = net
    unstitched = [f["name"] for f in flops
                  if pin_net.get((f["name"], "SI")) is not None
                  and pin_net.get((f["name"], "SI")) == pin_net.get((f["name"], "D"))]
    scan_ins = sorted(p for p in design["pins"] if p.startswith("scan_in"))
    stitched_from_ports = [p for p in scan_ins if any(pin == "SI" for owner, pin in
                                                      design["nets"].get(pin_net.get(("PIN", p), ""), []))]
    # A port may reach its first flop through a buffer, so only scan inputs that all still take
    # their own data net mean that nothing is stitched.
    if len(unstitched) == len(flops):
        check.skip("scan chains", f"not stitched yet: {len(unstitched)} of {len(flops)} scan inputs take their"
                   f" flop's data net and {len(stitched_from_ports)} scan_in ports reach a flop")
        return

    # Follow each chain: a flop's QN net, through buffers and inverters, to the next SI or a scan_out port
    components = design["components"]
    flop_names = {f["name"] for f in flops}
    seen = {}
    misses = []
    lengths = []
    for port in scan_ins:
        chain = []
        net = pin_net.get(("PIN", port))
        steps = 0
        end = None
        while net is not None and steps < 200000:
            steps += 1
            found = []
            nets, visited = [net], set()
            while nets:
                current = nets.pop()
                if current in visited:
                    continue
                visited.add(current)
                for owner, pin in design["nets"].get(current, []):
                    if (owner, pin) == ("PIN", port):
                        continue
                    if owner == "PIN" and pin.startswith("scan_out"):
                        found.append(("port", pin))
                    elif pin == "SI" and owner in flop_names:
                        found.append(("flop", owner))
                    elif owner in components and BUFFERS.match(components[owner]["master"]) and pin == "A":
                        if pin_net.get((owner, "Y")):
                            nets.append(pin_net[(owner, "Y")])
            if len(found) != 1:
                misses.append(f"the chain from {port} reaches {len(found)} scan inputs or ports after {len(chain)} flops")
                break
            kind, owner = found[0]
            if kind == "port":
                end = owner
                break
            if owner in seen:
                misses.append(f"{owner} is in the chains of {seen[owner]} and {port}")
                break
            seen[owner] = port
            chain.append(owner)
            net = pin_net.get((owner, "QN"))
        if end is None:
            misses.append(f"the chain from {port} does not reach a scan_out port")
        else:
            expected = port.replace("scan_in", "scan_out")
            if end != expected:
                misses.append(f"the chain from {port} ends at {end}, not {expected}")
        lengths.append(len(chain))
        domains = {clock_root(design, pin_net, components, flop) for flop in chain}
        if len(domains) > 1:
            misses.append(f"the chain from {port} mixes clocks {sorted(str(d) for d in domains)}")
    left = [f["name"] for f in flops if f["name"] not in seen]
    if left:
        misses.append(f"{len(left)} scan flops are on no chain, first {left[0]}")
    check.item("scan chains", not misses,
               f"{len(scan_ins)} chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops", misses)
    print("     note: whether a chain ends on a synchronizer's first stage is not checked here")


def clock_root(design, pin_net, components, flop):
    """The port that clocks a flop, through buffers, inverters and clock gates."""
    owner, pin = flop, "CLK"
    for _ in range(100):
        net = pin_net.get((owner, pin))
        if net is None:
            return None
        drivers = [(o, p) for o, p in design["nets"].get(net, [])
                   if o == "PIN" or p in ("Y", "GCLK")]
        if not drivers:
            return None
        owner, out = drivers[0]
        if owner == "PIN":
            return out
        master = components[owner]["master"]
        pin = "CLK" if master.startswith("ICG") else "A"
    return None


if __name__ == "__main__":
    sys.exit(main())
