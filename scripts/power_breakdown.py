#!/usr/bin/env python3
"""Power of a sign-off run by the sign-off's groups, by unit, kind and threshold voltage, and per SRAM."""

import argparse
import csv
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw", "workload_ns",
           "workload_energy_nj"]
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TIE)")
THRESHOLDS = [("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")]
SCAN_PINS = ("SI", "SE")
CONTROL_PINS = ("ce_in", "we_in")
TOLERANCE_MW = 0.005


class Missing(Exception):
    pass


def fail(message):
    print(f"power_breakdown: {message}", file=sys.stderr)
    sys.exit(1)


# Inputs

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Missing(f"cannot read {path}: {error}") from None
    figures = report.get("figures", {})
    absent = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if absent:
        raise Missing(f"{path} has no figure {', '.join(absent)}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") is None:
        raise Missing(f"{path} has no power check")
    return report, figures, power


def read_power_log(folder):
    path = folder / "power" / "power.log"
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}") from None
    pins = re.search(r"^PINS (\d+)$", text, re.M)
    if "SCRIPT FINISHED" not in text or not pins:
        raise Missing(f"{path} did not finish (no PINS count or SCRIPT FINISHED)")
    return int(pins.group(1))


def read_instances(path):
    instances = {}
    try:
        with open(path, newline="") as source:
            rows = csv.reader(source, delimiter="\t")
            if next(rows, None) != COLUMNS:
                raise Missing(f"{path}: the header is not {' '.join(COLUMNS)}")
            for number, row in enumerate(rows, start=2):
                try:
                    if len(row) != len(COLUMNS):
                        raise ValueError
                    values = [float(value) * 1e3 for value in row[2:]]
                except ValueError:
                    raise Missing(f"{path}:{number}: cannot read '{' '.join(row)[:80]}'") from None
                if abs(sum(values[:3]) - values[3]) > 1e-6 * abs(values[3]) + 1e-12:
                    raise Missing(f"{path}:{number}: the total is not the sum of its parts")
                instances[row[0]] = (row[1], values)
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}") from None
    if not instances:
        raise Missing(f"{path} lists no instance")
    return instances


def read_groups(path):
    groups = {}
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}") from None
    if "SCRIPT FINISHED" not in text:
        raise Missing(f"{path} did not finish")
    for group, name in re.findall(r"^GROUP (clock|sequential) (.+)$", text, re.M):
        groups.setdefault(name, group)
    if not groups:
        raise Missing(f"{path} names no clock or sequential instance")
    return groups


def read_fixed(config, design_file, root):
    try:
        with open(config, "rb") as source:
            settings = tomllib.load(source)
        if Path(settings.get("design", "")).name != design_file.name:
            raise Missing(f"{config} is for design {settings.get('design')}, not {design_file.name}")
        included = settings.get("include", [])
        for name in [included] if isinstance(included, str) else included:
            with open(root / name, "rb") as source:
                part = tomllib.load(source)
            settings.setdefault("power", {}).update(part.get("power", {}))
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Missing(f"cannot read the sign-off configuration: {error}") from None
    return settings.get("power", {}).get("macro_mw", {})


def library_paths(folder):
    path = folder / "power" / "power.tcl"
    try:
        line = re.search(r"^set ::so::libs \[list (.*)\]$", path.read_text(), re.M)
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}") from None
    if not line:
        raise Missing(f"{path} lists no Liberty files")
    return [Path(name) for name in re.findall(r'"([^"]+)"', line.group(1))]


def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


def liberty_groups(text):
    """Nested groups of a Liberty file as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{'
                       r'|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                       r'|(\w+)\s*\(([^)]*)\)\s*;?'
                       r'|(\}))')
    top = ("", "", {}, [])
    stack, position = [top], 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            if text[position:].strip():
                raise Missing(f"cannot read Liberty near '{text[position:position + 60].strip()}'")
            break
        position = match.end()
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack[-1][2][match.group(3)] = match.group(4).strip('"')
        elif match.group(5):
            stack[-1][2][match.group(5)] = match.group(6)
        else:
            stack.pop()
    return top


def energy_values(group):
    values = []
    for kind, _, attributes, _ in group[3]:
        if kind in ("rise_power", "fall_power"):
            values.append((kind, [float(v) for v in re.findall(r"-?[\d.]+(?:e-?\d+)?", attributes["values"])]))
    return values


def read_macro_views(paths, cells):
    """Input-pin energies of each macro cell, in pJ, and whether a 'when' conditions them."""
    views = {}
    for path in paths:
        with open_text(path) as source:
            top = liberty_groups(source.read())
        for library in top[3]:
            units = library[2]
            load = re.match(r"\s*([\d.]+)\s*,\s*(\w+)", units.get("capacitive_load_unit", ""))
            volts = re.match(r"\s*1\s*(m?)V", units.get("voltage_unit", ""))
            leakage = re.match(r"\s*1\s*([pnum])W", units.get("leakage_power_unit", ""))
            if not load or not volts or not leakage:
                raise Missing(f"{path}: no capacitive_load_unit, voltage_unit or leakage_power_unit")
            farad = float(load.group(1)) * {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}[load.group(2).lower()]
            scale = farad * (1e-3 if volts.group(1) else 1.0) ** 2 / 1e-12
            milliwatt = {"p": 1e-9, "n": 1e-6, "u": 1e-3, "m": 1.0}[leakage.group(1)]
            for cell in library[3]:
                if cell[0] != "cell" or cell[1] not in cells:
                    continue
                pins = {}
                for pin in cell[3]:
                    if pin[0] not in ("pin", "bus") or pin[2].get("direction") != "input":
                        continue
                    powers = [group for group in pin[3] if group[0] == "internal_power"]
                    if not powers:
                        continue
                    # Rise and fall energies are averaged, and groups under a 'when' weighted as if their
                    # conditions shared the time, as the timer does for input pins.
                    energies, spread = {True: [], False: []}, 0.0
                    for group in powers:
                        flat = [value * scale for _, values in energy_values(group) for value in values]
                        if not flat:
                            raise Missing(f"{path}: {cell[1]}/{pin[1]} has an internal_power without tables")
                        energies["when" in group[2]].append(sum(flat) / len(flat))
                        spread = max(spread, max(flat) - min(flat))
                    conditioned = energies[True]
                    energy = sum(energies[False]) + (sum(conditioned) / len(conditioned) if conditioned else 0.0)
                    pins[pin[1]] = {"kind": pin[0], "energy": energy, "spread": spread,
                                    "when": [group[2].get("when") for group in powers],
                                    "clock": pin[2].get("clock") == "true",
                                    "leakage": float(cell[2].get("cell_leakage_power", "nan")) * milliwatt}
                views[cell[1]] = pins
    absent = sorted(set(cells) - set(views))
    if absent:
        raise Missing(f"no Liberty view of {', '.join(absent)} in {', '.join(map(str, paths))}")
    return views


def read_activity(path, instances):
    wanted = set(instances)
    line = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    try:
        with open(path) as source:
            for text in source:
                match = line.match(text)
                if not match:
                    continue
                name = match.group(1).replace("\\", "")
                owner, _, pin = name.rpartition(".")
                pin = re.sub(r"\[\d+\]$", "", pin)
                if owner in wanted:
                    activity.setdefault((owner, pin), []).append((float(match.group(2)), float(match.group(3))))
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}") from None
    return activity


def read_bench_run(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}") from None
    clocks = {name: (float(period), int(cycles))
              for name, period, cycles in re.findall(r"^SIGNOFF clock (\S+) (\S+) (\d+)$", text, re.M)}
    if not clocks or "BENCH PASS" not in text:
        raise Missing(f"{path} names no clock or did not pass")
    return clocks


# Units from the netlist

def output_pins(paths):
    outputs = defaultdict(set)
    item = re.compile(r'\b(cell|pin)\s*\(\s*"?([\w\[\]]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    for path in paths:
        cell = pin = None
        with open_text(path) as source:
            for match in item.finditer(source.read()):
                if match.group(1) == "cell":
                    cell, pin = match.group(2), None
                elif match.group(1) == "pin":
                    pin = match.group(2)
                elif pin and cell and match.group(3) == "output":
                    outputs[cell].add(pin)
    return outputs


def read_netlist(path):
    cells, nets = {}, defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Missing(f"cannot read {path}: {error}") from None
    body = text.split(");", 1)[1] if ");" in text else ""
    for part in body.split(";"):
        part = part.strip()
        if not part or part.split(None, 1)[0] in ("input", "output", "wire", "inout", "assign", "endmodule"):
            continue
        match = statement.match(part)
        if not match:
            raise Missing(f"{path}: cannot read '{part[:80]}'")
        name = match.group(2).lstrip("\\")
        cells[name] = match.group(1)
        for pin, net in connection.findall(match.group(3)):
            nets[net.strip().lstrip("\\")].append((name, pin))
    if not cells:
        raise Missing(f"{path} has no instance")
    return cells, nets


def attribute(units, cells, nets, outputs, pending):
    """Each cell without a unit takes the commonest unit among the cells it drives, then among its drivers."""
    loads, drivers = defaultdict(list), defaultdict(list)
    for connections in nets.values():
        sources = [owner for owner, pin in connections if pin in outputs.get(cells.get(owner), ())]
        sinks = [owner for owner, pin in connections
                 if owner in cells and pin not in outputs.get(cells[owner], ()) and pin not in SCAN_PINS]
        for source in sources:
            loads[source].extend(sinks)
            for sink in sinks:
                drivers[sink].append(source)
    pending = set(pending)
    for neighbours in (loads, drivers):
        while pending:
            found = {}
            for name in pending:
                votes = Counter(units[n] for n in neighbours[name] if n in units)
                if votes:
                    found[name] = min(votes, key=lambda unit: (-votes[unit], unit))
            if not found:
                break
            units.update(found)
            pending -= set(found)
    return pending


# Tables

def table(title, headers, rows, note=None):
    cells = [headers] + [[text if isinstance(text, str) else f"{text:.3f}" for text in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("~" * len(title))
    print()
    print(rule)
    for index, row in enumerate(cells):
        print("  ".join(text.ljust(width) if i == 0 else text.rjust(width)
                        for i, (text, width) in enumerate(zip(row, widths))).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()
    if note:
        print(note)
        print()


def percent(part, whole):
    return f"{100 * part / whole:.1f} %" if whole else "n/a"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="the sign-off's output folder of one level (report.json, power/)")
    parser.add_argument("design", type=Path, help="the level's design file")
    parser.add_argument("--netlist", type=Path, help="the routed netlist, to give synthesis and repair cells a unit")
    parser.add_argument("--config", type=Path, help="the level's sign-off configuration"
                        " (default: signoff/NAME.toml beside the design file)")
    options = parser.parse_args()
    checks = []

    def check(name, value, reference, tolerance=TOLERANCE_MW):
        checks.append((name, value, reference, abs(value - reference) <= tolerance))

    try:
        design = json.loads(options.design.read_text())
        macro_cells = design["macros"]
        clocks = {clock["port"]: clock["period_ns"] for clock in design["clocks"]}
        report, figures, power_check = read_report(options.signoff)
        pins = read_power_log(options.signoff)
        instances = read_instances(options.signoff / "power" / "instances.tsv")
        groups = read_groups(options.signoff / "power" / "clocks.log")
        root = options.design.resolve().parent
        config = options.config or root / "signoff" / f"{report['name']}.toml"
        fixed_mw = read_fixed(config, options.design, root)
        macro_libraries = sorted((options.signoff / "power").glob("*.lib"))
        views = read_macro_views(macro_libraries, macro_cells)
        macros = sorted(name for name, (cell, _) in instances.items() if cell in macro_cells)
        activity = read_activity(options.signoff / "activity" / "activity.tcl", macros)
        bench = read_bench_run(options.signoff / "activity" / "run.log")
        netlist = read_netlist(options.netlist) if options.netlist else None
        if netlist:
            libraries = [path for path in library_paths(options.signoff) if path.parent.name != "power"]
            outputs = output_pins(libraries + macro_libraries)
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the inputs: {error!r}")
    except Missing as error:
        fail(str(error))
    if not macros:
        fail(f"no instance of {', '.join(macro_cells)} in instances.tsv")
    unfixed = sorted({instances[name][0] for name in macros} - set(fixed_mw))
    if unfixed:
        fail(f"{config} sets no power.macro_mw for {', '.join(unfixed)}")
    annotated = re.search(r"of (\d+) pins", next((item["text"] for item in power_check.get("items", [])
                                                  if item.get("name") == "annotated"), ""))
    if not annotated:
        fail("the power check has no 'annotated' item")

    total_item = next((item["text"] for item in power_check.get("items", []) if item.get("name") == "total"), "")
    print(f"Sign-off {report['name']} ({report.get('verdict')}), version {report.get('version')}: {total_item}")
    print()

    # Sign-off's groups
    fixed_total = sum(fixed_mw[instances[name][0]] for name in macros)
    rows = [
        ["internal", figures["internal_power_mw"]],
        ["switching", figures["switching_power_mw"]],
        ["leakage", figures["leakage_power_mw"]],
        ["fixed SRAM figure (total less the three above)", figures["power_mw"] - figures["internal_power_mw"]
         - figures["switching_power_mw"] - figures["leakage_power_mw"]],
        ["clock network", figures["clock_power_mw"]],
        ["sequential", figures["sequential_power_mw"]],
        ["combinational", figures["combinational_power_mw"]],
        ["macro", figures["macro_power_mw"]],
        ["pad", figures["pad_power_mw"]],
        ["total", figures["power_mw"]],
    ]
    table("Sign-off power groups", ["group", "mW"], rows,
          f"Internal, switching and leakage are the timer's own and leave out the fixed SRAM figure, which the"
          f" macro group holds. The workload ran {figures['workload_ns']:.1f} ns and drew"
          f" {figures['workload_energy_nj']:.1f} nJ, with activity on {pins} pins.")
    check("clock + sequential + combinational + macro + pad = total", sum(row[1] for row in rows[4:9]),
          figures["power_mw"])
    check("fixed SRAM figure = power.macro_mw x macros", rows[3][1], fixed_total)
    check("pins with activity in power.log = annotated pins", pins, int(annotated.group(1)), 0)

    # Units and kinds
    units = {}
    for name, (cell, _) in instances.items():
        if cell in macro_cells:
            units[name] = "SRAM macros"
        elif groups.get(name) == "clock":
            units[name] = "clock tree (buffers and gates)"
        elif PHYSICAL.match(cell) and not name.startswith("spare_"):
            units[name] = "fill, tap, decap and tie"
        elif name.startswith("spare_"):
            units[name] = "spare cells"
        elif "." in name:
            units[name] = name.split(".", 1)[0]
    loose = [name for name in instances if name not in units]
    method = "no unit"
    if netlist:
        cells, nets = netlist
        absent = [name for name in loose if name not in cells]
        if absent:
            fail(f"{len(absent)} instances of instances.tsv are not in {options.netlist}: {', '.join(absent[:3])}")
        known = {name: name.split(".", 1)[0] for name in instances if "." in name}
        left = attribute(known, cells, nets, outputs, loose)
        units.update({name: known[name] for name in loose if name in known})
        loose = sorted(left)
        method = "no unit found"
    for name in loose:
        units[name] = f"synthesis and repair cells, {method}"

    def summed(key):
        sums = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
        for name, (cell, values) in instances.items():
            entry = sums[key(name, cell)]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += values[index]
        return sums

    def kind(name, cell):
        if cell in macro_cells:
            return "SRAM macros"
        if groups.get(name) == "clock":
            return "clock gates" if cell.startswith("ICG") else "clock tree buffers and inverters"
        if groups.get(name) == "sequential":
            return "flip-flops"
        return "tie, fill, tap and decap" if PHYSICAL.match(cell) else "other logic"

    headers = ["", "cells", "internal mW", "switching mW", "leakage mW", "total mW"]
    by_unit = summed(lambda name, cell: units[name])
    order = sorted(by_unit, key=lambda unit: (unit == "SRAM macros", -by_unit[unit][4]))
    rows = [[unit, str(by_unit[unit][0])] + by_unit[unit][1:] for unit in order]
    timer = [sum(values[index] for _, values in instances.values()) for index in range(4)]
    rows.append(["all instances", str(len(instances))] + timer)
    rows.append(["fixed SRAM figure", str(len(macros)), "", "", "", fixed_total])
    rows.append(["total", "", "", "", "", timer[3] + fixed_total])
    note = ("Units are the first level of the instance name. SRAMs, clock buffers and gates, spare cells and physical"
            " cells are rows of their own whatever their names.")
    if netlist:
        note += (" Cells that synthesis or repair left without a hierarchical name take the commonest unit of"
                 f" the cells they drive, else of their drivers, in {options.netlist.name}.")
    table("Power by unit", headers, rows, note)
    check("instances: internal = sign-off internal", timer[0], figures["internal_power_mw"])
    check("instances: switching = sign-off switching", timer[1], figures["switching_power_mw"])
    check("instances: leakage = sign-off leakage", timer[2], figures["leakage_power_mw"])
    check("units + fixed SRAM figure = sign-off total", timer[3] + fixed_total, figures["power_mw"])

    by_kind = summed(kind)
    order = ["SRAM macros", "clock tree buffers and inverters", "clock gates", "flip-flops", "other logic",
             "tie, fill, tap and decap"]
    rows = [[name, str(by_kind[name][0])] + by_kind[name][1:] for name in order if name in by_kind]
    rows.append(["all instances", str(len(instances))] + timer)
    rows.append(["fixed SRAM figure", str(len(macros)), "", "", "", fixed_total])
    rows.append(["total", "", "", "", "", timer[3] + fixed_total])
    table("Power by kind", headers, rows,
          "Kinds follow the sign-off's own grouping (power/clocks.log): clock cells drive a clock, flip-flops are"
          " its registers less the SRAMs, and all else is logic or physical cells.")
    check("clock buffers + gates = sign-off clock group",
          by_kind["clock tree buffers and inverters"][4] + by_kind["clock gates"][4], figures["clock_power_mw"])
    check("flip-flops = sign-off sequential group", by_kind["flip-flops"][4], figures["sequential_power_mw"])
    check("other logic + physical cells = sign-off combinational group",
          by_kind["other logic"][4] + by_kind["tie, fill, tap and decap"][4], figures["combinational_power_mw"])
    check("SRAM macros + fixed figure = sign-off macro group", by_kind["SRAM macros"][4] + fixed_total,
          figures["macro_power_mw"])

    # Clock gating
    if netlist:
        cells, nets = netlist
        driver_of = {}
        for net, connections in nets.items():
            for owner, pin in connections:
                if pin in outputs.get(cells.get(owner), ()):
                    driver_of[net] = owner
        inputs_of = defaultdict(dict)
        for net, connections in nets.items():
            for owner, pin in connections:
                if pin not in outputs.get(cells.get(owner), ()):
                    inputs_of[owner][pin] = net

        def gated(name, pin):
            """Whether a clock gate lies above this cell's clock or input pin."""
            for _ in range(64):
                net = inputs_of[name].get(pin)
                name = driver_of.get(net)
                if name is None:
                    return False
                if cells[name].startswith("ICG"):
                    return True
                pin = "A"
            fail(f"no end to the clock path above {name}")

        def gating(name, cell):
            if cell in macro_cells:
                return "SRAM macros"
            if groups.get(name) == "clock":
                if cell.startswith("ICG"):
                    return "clock gates"
                return "clock buffers below a gate" if gated(name, "A") else "clock buffers of the free tree"
            if groups.get(name) == "sequential":
                return "flip-flops behind a gate" if gated(name, "CLK") else "flip-flops on the free tree"
            return "logic and physical cells"

        by_gating = summed(gating)
        order = ["clock buffers of the free tree", "clock gates", "clock buffers below a gate",
                 "flip-flops on the free tree", "flip-flops behind a gate", "logic and physical cells", "SRAM macros"]
        rows = [[name, str(by_gating[name][0])] + by_gating[name][1:] for name in order if name in by_gating]
        rows.append(["all instances", str(len(instances))] + timer)
        table("Power by clock gating", headers, rows,
              "The free tree is the part of the clock tree that no clock gate drives. A cell is behind a gate"
              f" where a clock gate lies on the path up from its clock or input pin in {options.netlist.name}.")
        check("clock gating groups = instances", sum(entry[4] for entry in by_gating.values()), timer[3])

    # Threshold voltages
    def threshold(name, cell):
        if cell in macro_cells:
            return "SRAM macros"
        return next((label for suffix, label in THRESHOLDS if cell.endswith(suffix)), "other")

    by_threshold = summed(threshold)
    rows = [[label, str(by_threshold[label][0]), by_threshold[label][3], percent(by_threshold[label][3], timer[2])]
            for label in ["LVT", "RVT", "SLVT", "other", "SRAM macros"] if label != "other" or label in by_threshold]
    rows.append(["all instances", str(len(instances)), timer[2], "100.0 %"])
    table("Leakage by threshold voltage", ["", "cells", "leakage mW", "share"], rows,
          "The threshold voltage is the cell name's suffix (_L, _R, _SL).")
    check("leakage by threshold voltage = sign-off leakage", sum(entry[3] for entry in by_threshold.values()),
          figures["leakage_power_mw"])

    # SRAMs
    rows, unmatched, bus_note = [], [], {}
    for name in macros:
        cell, values = instances[name]
        pins = views[cell]
        clock_pins = [pin for pin, view in pins.items() if view["clock"]]
        if len(clock_pins) != 1 or (name, clock_pins[0]) not in activity:
            fail(f"{name}: no single clock pin with activity ({', '.join(clock_pins) or 'none'})")
        clock_pin = clock_pins[0]
        clock_mw = pins[clock_pin]["energy"] * activity[(name, clock_pin)][0][0] * 1e-9

        def liberty_mw(selection):
            total = 0.0
            for pin in selection:
                if (name, pin) not in activity:
                    fail(f"{name}: no activity for pin {pin}")
                total += pins[pin]["energy"] * sum(density for density, _ in activity[(name, pin)]) * 1e-9
            return total

        control = liberty_mw([pin for pin in pins if pin in CONTROL_PINS])
        buses = liberty_mw([pin for pin in pins if pins[pin]["kind"] == "bus"])
        others = values[0] - clock_mw
        if abs(others - control) <= 0.01 * max(control, 1e-6):
            charged = "control pins only"
        elif abs(others - control - buses) <= 0.01 * (control + buses):
            charged = "all input pins"
        else:
            unmatched.append(name)
            charged = "unmatched"
        bus_note[name] = (charged, buses)
        rows.append([name.split(".u_sram")[0].split(".u_dir_sram")[0], cell, clock_mw, others, values[1],
                     values[2], values[3], fixed_mw[cell], values[3] + fixed_mw[cell]])
    sums = [sum(row[index] for row in rows) for index in range(2, 9)]
    rows.append(["all SRAMs", str(len(macros))] + sums)
    table("Power per SRAM", ["", "cell", "clock pin mW", "other pins mW", "read data mW", "leakage mW",
                             "timer mW", "fixed mW", "sign-off mW"], rows,
          "The clock pin column is the Liberty energy of the clock pin times its activity. Other pins is the rest"
          " of the timer's internal power, and read data the switching power of the rd_out nets. The fixed"
          " column is power.macro_mw, which the sign-off adds on top of the timer's figure.")
    charged = Counter(entry[0] for entry in bus_note.values())
    listed = ", ".join(f"{label} on {count}" for label, count in charged.items())
    print(f"Other pins against the Liberty energies times activity: {listed} of {len(macros)} SRAMs.")
    if charged.get("control pins only"):
        listed = ", ".join(f"{bus_note[name][1]:.4f}" for name in macros)
        print(f"The timer charges ce_in and we_in only. The address and data buses would add {listed} mW by"
              " their Liberty energies and activity.")
    print()
    checks.append(("SRAM other pins explained by the Liberty energies", len(unmatched), 0, not unmatched))
    check("SRAMs + fixed figure = sign-off macro group", sums[6], figures["macro_power_mw"])

    # Clock-pin charge
    clock_ns = clocks.get("clk")
    if clock_ns is None:
        fail(f"{options.design} has no clock clk")
    rows = []
    for cell in macro_cells:
        pin = next(pin for pin, view in views[cell].items() if view["clock"])
        view = views[cell]
        count = sum(instances[name][0] == cell for name in macros)
        per_edge = view[pin]["energy"]
        per_macro = 2 * per_edge / clock_ns
        rows.append([cell, str(count), "every edge" if not any(view[pin]["when"]) else "when " + " / ".join(
            filter(None, view[pin]["when"])), per_edge, 2 * per_edge, per_macro, count * per_macro,
            view[pin]["leakage"]])
        if view[pin]["spread"]:
            print(f"note: {cell}'s clock pin energy depends on the clock slew; the table's mean is taken")
    everything = sum(row[6] for row in rows)
    table(f"SRAM clock-pin energy at {clock_ns:g} ns ({1 / clock_ns:.3f} GHz)",
          ["cell", "count", "charged", "pJ per edge", "pJ per cycle", "mW each", "mW all", "leakage mW each"], rows,
          f"All SRAMs' clock pins draw {everything:.3f} mW, {percent(everything, figures['power_mw'])} of the"
          f" sign-off total of {figures['power_mw']:.3f} mW and {percent(everything, timer[3])} of the timer's"
          f" {timer[3]:.3f} mW.")

    # Selection on the workload
    period, cycles = bench.get("clk", (None, None))
    if period is None:
        fail("the activity run names no clk")
    rows = []
    for name in macros:
        if (name, "ce_in") not in activity or (name, "we_in") not in activity:
            fail(f"{name}: no activity for ce_in or we_in")
        enabled = activity[(name, "ce_in")][0][1]
        writing = activity[(name, "we_in")][0][1]
        if writing > enabled:
            fail(f"{name}: we_in is high longer than ce_in, so reads cannot be told from writes")
        rows.append([name.split(".u_sram")[0].split(".u_dir_sram")[0], percent(enabled - writing, 1),
                     percent(writing, 1), percent(1 - enabled, 1),
                     f"{round((enabled - writing) * cycles)} / {round(writing * cycles)} / {cycles}"])
    table("SRAM selection on the workload", ["", "read", "write", "neither", "cycles read / write / all"], rows,
          f"From the duty of ce_in and we_in in the sign-off's own activity run ({cycles} cycles of clk at"
          f" {period:g} ns). A cycle with ce_in high is a write when we_in is high and a read otherwise, and"
          " we_in is taken to be high only with ce_in.")

    # Checks
    print("Checks")
    print("~~~~~~")
    print()
    for name, value, reference, passed in checks:
        shown = [f"{number}" if isinstance(number, int) else f"{number:.3f}" for number in (value, reference)]
        print(f"- {'pass' if passed else 'FAIL'}: {name} ({shown[0]} against {shown[1]})")
    print()
    failed = [name for name, _, _, passed in checks if not passed]
    if failed:
        fail(f"{len(failed)} checks failed: {'; '.join(failed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
