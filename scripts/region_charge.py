#!/usr/bin/env python3
"""Power and charge per clock cycle of each floorplan region, from the sign-off's per-instance power."""

import argparse
import csv
import glob
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import floorplan_check  # noqa: E402
from floorplan_check import Unreadable, numbers, overlap, tcl_split  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FILLERS = re.compile(r"^(FILLER|DECAP)")
DECAPS = re.compile(r"^DECAP")
# Cells that pass a clock on: buffers, inverters and clock gates
CLOCK_PASSING = re.compile(r"^(BUF|INV|HB|CKINV|ICG)\w*_ASAP7")
OUTSIDE = "outside regions"
MACROS = "SRAM macros"


def read_power(path):
    power = {}
    with open(path, newline="") as source:
        rows = csv.reader(source, delimiter="\t")
        if next(rows, None) != COLUMNS:
            raise Unreadable(f"{path}: the header is not {' '.join(COLUMNS)}")
        for number, row in enumerate(rows, start=2):
            try:
                if len(row) != len(COLUMNS):
                    raise ValueError
                internal, switching, leakage, total = map(float, row[2:])
            except ValueError:
                raise Unreadable(f"{path}:{number}: cannot read '{' '.join(row)[:80]}'") from None
            power[row[0]] = {"cell": row[1], "dynamic": internal + switching, "leakage": leakage, "total": total}
    if not power:
        raise Unreadable(f"{path}: no instances")
    return power


def read_lef(paths):
    """Sizes, classes and output pins of the masters, and the sizes of the row sites."""
    masters = floorplan_check.read_lef_masters(paths)
    outputs, sites = defaultdict(set), {}
    for path in paths:
        macro = pin = site = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "SITE":
                    site = words[1]
                elif site and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[0] == "END":
                    site = None
                elif words[0] == "MACRO":
                    macro, pin = words[1], None
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None if words[1] == pin else pin
                    macro = None if words[1] == macro else macro
    return masters, outputs, sites


def read_rows(path, sites):
    rows = []
    pattern = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", re.M)
    with open(path) as source:
        text = source.read()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M).group(1))
    for site, x, y, across, up in pattern.findall(text):
        if site not in sites:
            raise Unreadable(f"{path}: the rows' site {site} is in no LEF file given")
        x, y = int(x) / dbu, int(y) / dbu
        rows.append((x, y, x + int(across) * sites[site][0], y + int(up) * sites[site][1]))
    if not rows:
        raise Unreadable(f"{path}: no ROW statements")
    return rows


def clock_networks(design, masters, outputs, clocks):
    """Cells of each clock's tree, traced from its port through buffers, inverters and clock gates,
    and the registers and macros that the tree ends on."""
    pins_of = defaultdict(dict)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN":
                pins_of[owner][pin] = net
    networks = {}
    for clock in clocks:
        if clock not in design["nets"]:
            raise Unreadable(f"the DEF has no net {clock}")
        tree, sinks, other = set(), set(), set()
        frontier, seen = [clock], {clock}
        while frontier:
            net = frontier.pop()
            for owner, pin in design["nets"][net]:
                if owner == "PIN":
                    continue
                master = design["components"][owner]["master"]
                if pin in outputs.get(master, ()):
                    continue
                if CLOCK_PASSING.match(master):
                    tree.add(owner)
                    for out in outputs.get(master, ()):
                        onward = pins_of[owner].get(out)
                        if onward and onward not in seen:
                            seen.add(onward)
                            frontier.append(onward)
                elif masters[master]["class"].startswith("BLOCK") or pin in ("CLK", "clk"):
                    sinks.add(owner)
                else:
                    other.add(owner)
        networks[clock] = {"tree": tree, "sinks": sinks, "other": other}
    return networks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="instances.tsv of the sign-off's power run")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--params", default="flow/floorplan_params.tcl", help="the floorplan's region file")
    parser.add_argument("--lef", action="append", default=[],
                        help="technology, cell and macro LEF files (default: the kit's in $FLOW_HOME)")
    parser.add_argument("--limits", help="the sign-off's limits file, for the macro power it adds (power.macro_mw)")
    parser.add_argument("--vdd", type=float, default=0.7, help="supply for the charge, V")
    parser.add_argument("--clock", default="clk:1.06", help="main clock net and its frequency in GHz")
    parser.add_argument("--slow-clock", default="pclk:0.2", help="second clock net and its frequency in GHz")
    options = parser.parse_args()

    clock, clock_ghz = options.clock.split(":")
    slow, slow_ghz = options.slow_clock.split(":")
    clock_ghz, slow_ghz = float(clock_ghz), float(slow_ghz)
    lefs = options.lef or sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                        "platforms", "asap7", "lef", "*.lef")))
    try:
        power = read_power(options.power)
        masters, outputs, sites = read_lef(lefs)
        params = floorplan_check.read_params(options.params)
        regions = [(r[0], [numbers(tcl_split(b)) for b in tcl_split(r[3])])
                   for r in map(tcl_split, tcl_split(params["regions"]))]
        design = floorplan_check.read_def(options.def_file)
        rows = read_rows(options.def_file, sites)
        added = {}
        if options.limits:
            with open(options.limits, "rb") as source:
                added = tomllib.load(source).get("power", {}).get("macro_mw", {})
            if not added:
                raise Unreadable(f"{options.limits} sets no power.macro_mw")
    except KeyError as error:
        print(f"region_charge: {options.params} sets no floorplan({error.args[0]})")
        return 1
    except (OSError, Unreadable, ValueError, IndexError, tomllib.TOMLDecodeError) as error:
        print(f"region_charge: cannot read the inputs: {error}")
        return 1

    # Every instance of the power table must be a placed component, and the reverse
    components = {name.replace("\\", ""): (name, c) for name, c in design["components"].items()}
    missing = sorted(set(power) - set(components))
    unpowered = sorted(set(components) - set(power))
    unknown = sorted({c["master"] for _, c in components.values() if c["master"] not in masters})
    unplaced = sorted(name for name, (_, c) in components.items() if not c["placed"])
    for problem, names in (("instances of the power table not in the DEF", missing),
                           ("components of the DEF not in the power table", unpowered),
                           ("masters missing from the LEF files", unknown), ("unplaced components", unplaced)):
        if names:
            print(f"region_charge: {len(names)} {problem}: {', '.join(names[:5])}")
            return 1
    try:
        networks = clock_networks(design, masters, outputs, (clock, slow))
    except Unreadable as error:
        print(f"region_charge: {error}")
        return 1
    tree = {name.replace("\\", ""): net for net in (clock, slow) for name in networks[net]["tree"]}
    slow_cells = {name.replace("\\", "") for name in networks[slow]["tree"] | networks[slow]["sinks"]}

    # Sums by region
    names = [name for name, _ in regions] + [OUTSIDE, MACROS]
    sums = {name: defaultdict(float) for name in names}
    for plain, (name, component) in components.items():
        master = masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        if master["class"].startswith("BLOCK"):
            where = MACROS
        else:
            middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
            where = next((region for region, boxes in regions
                          if any(b[0] <= middle[0] < b[2] and b[1] <= middle[1] < b[3] for b in boxes)), OUTSIDE)
        entry, figures = sums[where], power[plain]
        entry["total"] += figures["total"]
        entry["dynamic"] += figures["dynamic"]
        entry["leakage"] += figures["leakage"]
        if FILLERS.match(component["master"]):
            if DECAPS.match(component["master"]):
                entry["decap_area"] += width * height
        else:
            entry["cells"] += 1
            entry["cell_area"] += width * height
        if plain in tree:
            entry[f"tree_{tree[plain]}"] += figures["total"]
        if plain in slow_cells:
            entry["slow_dynamic"] += figures["dynamic"]
            entry["slow_total"] += figures["total"]
    for region, boxes in regions:
        sums[region]["row_area"] = sum(overlap(row, box) for row in rows for box in boxes)
    inside = [box for _, boxes in regions for box in boxes]
    sums[OUTSIDE]["row_area"] = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows) - sum(
        overlap(row, box) for row in rows for box in inside)

    # Table
    def charge(watts, ghz):
        return watts / (options.vdd * ghz * 1e9) * 1e12
    print(f"region_charge: {options.power} on {options.def_file}")
    print(f"charge per cycle Q = dynamic power / ({options.vdd:g} V x {clock_ghz:g} GHz) for {clock},"
          f" / ({options.vdd:g} V x {slow_ghz:g} GHz) for {slow}")
    header = (f"{'region':16} {'cells':>6} {'total':>8} {'dynamic':>8} {'leakage':>8} {'Q/' + clock:>8}"
              f" {clock + ' tree':>9} {'share':>6} {slow + ' part':>9} {'Q/' + slow:>8}"
              f" {'cell':>8} {'rows':>8} {'free':>8} {'decap':>7}")
    units = (f"{'':16} {'':>6} {'mW':>8} {'mW':>8} {'mW':>8} {'pC':>8} {'mW':>9} {'':>6} {'mW':>9} {'pC':>8}"
             f" {'um2':>8} {'um2':>8} {'um2':>8} {'um2':>7}")
    print(header)
    print(units)
    totals = defaultdict(float)
    for name in names:
        entry = sums[name]
        for key, value in entry.items():
            if not (name == MACROS and key == "cell_area"):
                totals[key] += value
        print(row_text(name, entry, clock, slow, charge, clock_ghz, slow_ghz, name != MACROS))
    print(row_text("block", totals, clock, slow, charge, clock_ghz, slow_ghz, True))
    print("The block's cell, row and free areas leave out the macros. Free is the rows' area less every"
          " placed cell but fill and decap cells; decap is the decap cells' area now placed.")

    # Sign-off's own figure for the macros, on top of the table's
    if added:
        count = defaultdict(int)
        for _, component in components.values():
            if component["master"] in added:
                count[component["master"]] += 1
        extra = sum(added[master] * number for master, number in count.items()) / 1e3
        listing = ", ".join(f"{number} x {master} at {added[master]:g} mW" for master, number in sorted(count.items()))
        print(f"sign-off's macro power on top of the table ({options.limits}: {listing}): {extra * 1e3:.3f} mW,"
              f" Q/{clock} {charge(extra, clock_ghz):.2f} pC if all of it is dynamic;"
              f" block total with it {(totals['total'] + extra) * 1e3:.3f} mW")

    for net in (clock, slow):
        network = networks[net]
        print(f"{net} network: {len(network['tree'])} buffers, inverters and clock gates,"
              f" {len(network['sinks'])} registers and macros, {len(network['other'])} other loads"
              f"{': ' + ', '.join(sorted(network['other'])[:5]) if network['other'] else ''}")
    named = {plain for plain in power if re.search(r"clkbuf|clkload|clock_buffer", plain)
             or power[plain]["cell"].startswith("ICG")}
    print(f"cross-check by name (clkbuf*, clkload*, *clock_buffer*, ICG*): {len(named)} cells,"
          f" {len(named - set(tree))} of them off the traced trees, {len(set(tree) - named)} traced cells"
          f" not named so")
    return 0


def row_text(name, entry, clock, slow, charge, clock_ghz, slow_ghz, areas):
    tree = entry[f"tree_{clock}"]
    share = tree / entry["total"] if entry["total"] else 0.0
    text = (f"{name:16} {int(entry['cells']):6d} {entry['total'] * 1e3:8.3f} {entry['dynamic'] * 1e3:8.3f}"
            f" {entry['leakage'] * 1e3:8.3f} {charge(entry['dynamic'], clock_ghz):8.2f} {tree * 1e3:9.3f}"
            f" {share:6.1%} {entry['slow_total'] * 1e3:9.3f} {charge(entry['slow_dynamic'], slow_ghz):8.2f}"
            f" {entry['cell_area']:8.0f}")
    if areas:
        free = entry["row_area"] - entry["cell_area"]
        text += f" {entry['row_area']:8.0f} {free:8.0f} {entry['decap_area']:7.0f}"
    else:
        text += f" {'':>8} {'':>8} {'':>7}"
    return text


if __name__ == "__main__":
    sys.exit(main())
