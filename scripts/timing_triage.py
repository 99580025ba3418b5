#!/usr/bin/env python3
"""Sort the violations and near paths of OpenSTA path reports by class, unit and corner."""
import argparse
import csv
import fnmatch
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

# Clock periods in ps, as the constraints of each mode set them
PERIODS = {
    "func": {"clk": 943, "pclk": 5000},
    "shift": {"clk": 10000, "pclk": 10000},
}
NEAR_SHARE = 0.05

# Units by instance prefix
# The netlist is flat, and the first level of each name (with the generate scope of the banks) is
# the unit. Synthesis leaves its clock gates and the router its port buffers at the top level.
# u_fcs stands in the final revision only.
UNITS = [
    (r"u_axis_in", "input stage"),
    (r"u_line_ctrl", "line control"),
    (r"g_bank\[\d+\][./]u_bank", "line bank"),
    (r"u_window", "window former"),
    (r"u_pd", "corrector"),
    (r"u_gradient", "gradient unit"),
    (r"u_direction", "direction choice"),
    (r"u_interp", "interpolator"),
    (r"u_fcs", "false-color suppression"),
    (r"u_axis_out", "output stage"),
    (r"u_regs", "register bank"),
    (r"u_cdc", "crossings"),
    (r"u_rst_core|u_rst_apb", "reset synchronizers"),
]
UNIT_PATTERNS = [(re.compile(rf"^(?:{prefix})(?:[./]|$)"), unit) for prefix, unit in UNITS]
HIERARCHY = re.compile(r"^[ug]_\w+(\[\d+\])?[./]")

# The flow names its corners by role
FLOW_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}

MACRO_CELLS = {"fakeram_256x128", "fakeram_256x64"}
SCAN_PINS = {"SE", "SI"}
SCAN_PORTS = re.compile(r"^scan_(en|in|out)(\[\d+\])?$")

CLASSES = [
    "scan",
    "crossing",
    "port",
    "SRAM read",
    "SRAM address and write",
    "between units",
    "inside a unit",
]
CHECKS = {"max": "setup", "min": "hold"}

# Report lines
NUMBER = r"-?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?:\s+\((.*)\))?\s*$")
POINT_KIND = re.compile(r"^\s+\((.*)\)\s*$")
HEADER = re.compile(r"^(Path Group|Path Type|Corner|Scene): (.*?)\s*$")
COLUMNS = re.compile(r"^\s*(Fanout\s+)?(Cap\s+)?(Slew\s+)?Delay\s+Time\s+Description\s*$")
RULE = re.compile(r"^\s*-{10,}\s*$")
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)*)(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^()\s]+)\)$")
SLACK = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)\s*$")
CLOCK_EDGE = re.compile(r"^clock (\S+) \((rise|fall) edge\)$")
KNOWN_STEPS = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)"
    r"|clock \(input port clock\) \((rise|fall) edge\)"
    r"|clock network delay( \((ideal|propagated)\))?"
    r"|clock source latency"
    r"|clock reconvergence pessimism"
    r"|(inter-)?clock uncertainty"
    r"|open edge (uncertainty|CRPR|arrival time)"
    r"|(input|output) external delay"
    r"|library \w+ time"
    r"|clock gating (setup|hold)( time)?"
    r"|data check (setup|hold)( time)?"
    r"|(max|min)_delay"
    r"|time borrowed from endpoint|time given to startpoint|actual time borrow|max time borrow"
    r"|data (arrival|required) time)$"
)
NO_PATHS = re.compile(r"^\s*No paths (found|in path group)\b")
ORPHAN = re.compile(r"^(Endpoint|Path Group|Path Type): |\sslack \((MET|VIOLATED)\)\s*$|\sdata arrival time\s*$")
END_TABLE = re.compile(r"^(max|min)_delay/(setup|hold) group ")


class ReportError(Exception):
    def __init__(self, path, line, message):
        super().__init__(f"{path}:{line}: {message}")


@dataclass
class TimingPath:
    source: Path
    line: int
    start: str = ""
    end: str = ""
    launch: str | None = None
    capture: str | None = None
    group: str = ""
    kind: str = ""
    corner: str | None = None
    pins: list = field(default_factory=list)
    arrival_done: bool = False
    capture_edges: list = field(default_factory=list)
    uncertainties: list = field(default_factory=list)
    bound: float | None = None
    slack: float | None = None


def clock_of(kind):
    found = re.search(r"clocked by (\S+)", kind or "")
    return found.group(1).rstrip("'") if found else None


def plain(name):
    return name.replace("\\", "")


# Reading one report

def read_report(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise ReportError(path, 0, f"cannot read: {error.strerror}")
    if not text.strip():
        raise ReportError(path, 1, "empty report")

    paths = []
    current = None
    last_point = None
    says_none = False
    end_tables = 0
    for number, line in enumerate(text.splitlines(), 1):
        point = POINT.match(line)
        if point and point.group(1) == "Startpoint":
            if current:
                raise ReportError(path, current.line, "path block ends without a slack line")
            current = TimingPath(path, number, start=plain(point.group(2)), launch=clock_of(point.group(3)))
            last_point = "start" if point.group(3) is None else None
            continue

        if current is None:
            if NO_PATHS.match(line):
                says_none = True
            elif END_TABLE.match(line):
                end_tables += 1
            elif ORPHAN.search(line):
                raise ReportError(path, number, "path line outside a path block")
            continue

        if last_point:
            kind = POINT_KIND.match(line)
            if not kind:
                raise ReportError(path, number, f"no kind given for the {last_point} point")
            if last_point == "start":
                current.launch = clock_of(kind.group(1))
            else:
                current.capture = clock_of(kind.group(1))
            last_point = None
            continue
        if point:
            if current.end:
                raise ReportError(path, number, "second end point in one path block")
            current.end = plain(point.group(2))
            current.capture = clock_of(point.group(3))
            last_point = "end" if point.group(3) is None else None
            continue

        header = HEADER.match(line)
        if header:
            name, value = header.groups()
            if name == "Path Group":
                current.group = value
            elif name == "Path Type":
                if value not in CHECKS:
                    raise ReportError(path, number, f"unknown path type {value!r}")
                current.kind = value
            else:
                current.corner = value
            continue
        if not line.strip() or RULE.match(line) or COLUMNS.match(line):
            continue

        slack = SLACK.match(line)
        if slack:
            current.slack = float(slack.group(1))
            paths.append(finish_path(current))
            current = None
            continue

        read_row(current, line, number)

    if current:
        raise ReportError(path, current.line, "path block ends without a slack line (the report stops inside it)")
    if not paths and not says_none:
        raise ReportError(path, 1, "no path blocks, and the report does not say that it has no paths")
    return paths, end_tables


def read_row(current, line, number):
    row = ROW.match(line)
    if not row:
        raise ReportError(current.source, number, f"unparsed line in a path block: {line.strip()!r}")
    values = [float(value) for value in row.group(1).split()]
    edge, description = row.group(2), row.group(3)

    pin = PIN.match(description)
    if pin and edge:
        if not current.arrival_done:
            current.pins.append((plain(pin.group(1)), pin.group(2)))
        return
    if pin and pin.group(2) == "net":
        return
    if not KNOWN_STEPS.match(description) or not values:
        raise ReportError(current.source, number, f"unparsed line in a path block: {line.strip()!r}")

    if description == "data arrival time":
        current.arrival_done = True
    elif not current.arrival_done:
        return
    elif CLOCK_EDGE.match(description):
        current.capture_edges.append((CLOCK_EDGE.match(description).group(1), values[-1]))
    elif description in ("clock uncertainty", "inter-clock uncertainty") and len(values) >= 2:
        current.uncertainties.append(values[-2])
    elif description == "max_delay" and current.bound is None:
        current.bound = values[-1]


def finish_path(current):
    where = (current.source, current.line)
    if not current.end:
        raise ReportError(*where, "path block has no end point")
    if not current.kind or not current.group:
        raise ReportError(*where, "path block has no path group or path type")
    if not current.arrival_done or not current.pins:
        raise ReportError(*where, "path block has no data path")

    def at(point, name):
        return name == point or name.startswith(point + "/")

    starts = [index for index, (name, _) in enumerate(current.pins) if at(current.start, name)]
    if not starts:
        raise ReportError(*where, f"start point {current.start} is not on the path")
    current.pins = current.pins[starts[0]:]
    if not at(current.end, current.pins[-1][0]):
        raise ReportError(*where, f"path does not end at its end point {current.end}")
    return current


# Units of time

def report_unit(paths, mode, source, given):
    votes = set()
    for timing_path in paths:
        for clock, time in timing_path.capture_edges:
            period = PERIODS[mode].get(clock)
            if not period or time == 0:
                continue
            if abs(time - period) < 0.01 * period:
                votes.add("ps")
            elif abs(time * 1000 - period) < 0.01 * period:
                votes.add("ns")
        # Every uncertainty in the constraints is 8 ps or more, so a value below one is in ns.
        for value in timing_path.uncertainties:
            if value:
                votes.add("ns" if abs(value) < 1 else "ps")
    if given and votes - {given}:
        raise ReportError(source, 1, f"the report's clock edges and uncertainty are not in {given}")
    if given:
        return given
    if len(votes) != 1:
        found = "conflicting" if votes else "no"
        raise ReportError(source, 1, f"{found} evidence of the time unit (clock edges, uncertainty); give --unit")
    return votes.pop()


# Sorting

def unit_of(name, is_port):
    if is_port:
        return "port"
    for pattern, unit in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    if HIERARCHY.match(name):
        return None
    return "top level"


def classify(timing_path, mode, start_unit, end_unit):
    pin_names = [name.rsplit("/", 1)[-1] for name, cell in timing_path.pins if cell not in ("in", "out")]
    ports = [name for name, cell in timing_path.pins if cell in ("in", "out")]
    if mode == "shift" or SCAN_PINS & set(pin_names) or any(SCAN_PORTS.match(port) for port in ports):
        return "scan"
    if timing_path.launch and timing_path.capture and timing_path.launch != timing_path.capture:
        return "crossing"
    if "port" in (start_unit, end_unit):
        return "port"
    if timing_path.pins[0][1] in MACRO_CELLS:
        return "SRAM read"
    if timing_path.pins[-1][1] in MACRO_CELLS:
        return "SRAM address and write"
    if start_unit != end_unit:
        return "between units"
    return "inside a unit"


def near_margin(timing_path, mode, scale):
    if timing_path.bound is not None:
        period = timing_path.bound * scale
    else:
        clock = timing_path.capture or timing_path.launch
        if clock is None:
            raise ReportError(timing_path.source, timing_path.line, "path has no clock and no bound")
        if clock not in PERIODS[mode]:
            raise ReportError(timing_path.source, timing_path.line, f"clock {clock} has no period in mode {mode}")
        period = PERIODS[mode][clock]
    return round(NEAR_SHARE * period)


@dataclass
class Entry:
    mode: str
    corner: str
    check: str
    slack: float
    margin: int
    path_class: str
    start_unit: str
    end_unit: str
    start: str
    end: str


def entries_of(paths, mode, corner, check, unit, source):
    scale = 1000.0 if unit == "ns" else 1.0
    found = []
    for timing_path in paths:
        where = (timing_path.source, timing_path.line)
        path_check = CHECKS[timing_path.kind]
        if check and check != path_check:
            raise ReportError(*where, f"path is a {path_check} path in a report given as {check}")
        path_corner = FLOW_CORNERS.get(timing_path.corner, timing_path.corner)
        if corner and path_corner and corner != path_corner:
            raise ReportError(*where, f"path is of corner {path_corner} in a report given as {corner}")
        path_corner = path_corner or corner
        if not path_corner:
            raise ReportError(*where, "path names no corner; give --corner")

        start_pin = timing_path.pins[0]
        end_pin = timing_path.pins[-1]
        start_unit = unit_of(timing_path.start, start_pin[1] == "in")
        end_unit = unit_of(timing_path.end, end_pin[1] == "out")
        for name, path_unit in ((timing_path.start, start_unit), (timing_path.end, end_unit)):
            if path_unit is None:
                raise ReportError(*where, f"{name} is in no unit of the mapping table")

        found.append(Entry(
            mode, path_corner, path_check, timing_path.slack * scale, near_margin(timing_path, mode, scale),
            classify(timing_path, mode, start_unit, end_unit), start_unit, end_unit,
            timing_path.start, timing_path.end))
    return found


# Inputs

def signoff_reports(folder):
    timing = folder / "timing"
    if not timing.is_dir():
        raise ReportError(timing, 0, "no timing folder in the sign-off run")
    reports = []
    for mode_folder in sorted(timing.iterdir()):
        if not mode_folder.is_dir():
            continue
        if mode_folder.name not in PERIODS:
            raise ReportError(mode_folder, 0, f"mode {mode_folder.name} has no clock periods here")
        corners = sorted(entry for entry in mode_folder.iterdir() if entry.is_dir())
        if not corners:
            raise ReportError(mode_folder, 0, "mode folder holds no corner")
        for corner_folder in corners:
            for check in ("setup", "hold"):
                report = corner_folder / f"{check}.rpt"
                if not report.is_file():
                    raise ReportError(report, 0, "report missing from the sign-off run")
                reports.append((report, mode_folder.name, corner_folder.name, check))
    if not reports:
        raise ReportError(timing, 0, "no mode folders in the sign-off run")
    return reports


def collect(reports, unit_given, keep):
    chosen = {}
    totals = {}
    for report, mode, corner, check in reports:
        paths, end_tables = read_report(report)
        unit = report_unit(paths, mode, report, unit_given) if paths else None
        entries = entries_of(paths, mode, corner, check, unit, report)
        read = f"{len(paths)} paths in {unit}" if paths else "no paths, as the report says"
        note = f", {end_tables} endpoint tables passed over" if end_tables else ""
        print(f"timing_triage: {report}: {read}{note}", file=sys.stderr)
        for entry in entries:
            label = f"{entry.mode}/{entry.corner}/{entry.check}"
            if keep and not any(fnmatch.fnmatch(label, pattern) for pattern in keep):
                continue
            key = (entry.mode, entry.corner, entry.check, entry.start, entry.end)
            if key not in chosen or entry.slack < chosen[key].slack:
                chosen[key] = entry
        labels = {(entry.mode, entry.corner, entry.check) for entry in entries}
        if not paths and mode and corner and check:
            labels.add((mode, corner, check))
        for label in labels:
            if not keep or any(fnmatch.fnmatch("/".join(label), pattern) for pattern in keep):
                totals.setdefault(label, set()).add(str(report))
    return list(chosen.values()), totals


# Tables

MODE_ORDER = list(PERIODS)
CORNER_ORDER = ["SS", "TT", "FF"]


def scenario_order(mode, corner, check):
    return (
        MODE_ORDER.index(mode) if mode in MODE_ORDER else len(MODE_ORDER), mode,
        ["setup", "hold"].index(check),
        CORNER_ORDER.index(corner) if corner in CORNER_ORDER else len(CORNER_ORDER), corner,
    )


def summary_rows(entries, totals):
    rows = []
    for mode, corner, check in sorted(totals, key=lambda label: scenario_order(*label)):
        group = [entry for entry in entries if (entry.mode, entry.corner, entry.check) == (mode, corner, check)]
        worst = f"{min(entry.slack for entry in group):.1f}" if group else "none"
        violations = sum(entry.slack < 0 for entry in group)
        near = sum(0 <= entry.slack < entry.margin for entry in group)
        margins = ", ".join(str(margin) for margin in sorted({entry.margin for entry in group}))
        rows.append([mode, corner, check, str(len(group)), worst, str(violations), str(near), margins])
    return rows


def triage_rows(entries, by_class, worst_groups):
    groups = {}
    for entry in entries:
        if entry.slack >= entry.margin:
            continue
        units = ("all", "all") if by_class else (entry.start_unit, entry.end_unit)
        key = (entry.mode, entry.corner, entry.check, entry.path_class, *units)
        groups.setdefault(key, []).append(entry)

    def worst_of(key):
        return min(entry.slack for entry in groups[key])

    left_out = 0
    if worst_groups:
        kept = {}
        for key in sorted(groups, key=worst_of):
            kept.setdefault(key[:3], [])
            if len(kept[key[:3]]) < worst_groups:
                kept[key[:3]].append(key)
            else:
                left_out += 1
        groups = {key: groups[key] for keys in kept.values() for key in keys}

    def order(key):
        return (*scenario_order(key[0], key[1], key[2]), CLASSES.index(key[3]), worst_of(key))

    rows = []
    for key in sorted(groups, key=order):
        group = groups[key]
        worst = min(group, key=lambda entry: entry.slack)
        violations = sum(entry.slack < 0 for entry in group)
        rows.append([*key, str(violations), str(len(group) - violations), f"{worst.slack:.1f}", worst.end])
    return rows, left_out


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


SUMMARY_HEADER = ["Mode", "Corner", "Check", "Distinct paths", "Worst slack (ps)", "Violations", "Near", "Margin (ps)"]
TRIAGE_HEADER = ["Mode", "Corner", "Check", "Class", "Start unit", "End unit", "Violations", "Near",
                 "Worst slack (ps)", "Worst end point"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*", type=Path, help="report_checks text in full format")
    parser.add_argument("--signoff", type=Path, help="sign-off run folder; reads timing/MODE/CORNER/{setup,hold}.rpt")
    parser.add_argument("--mode", choices=sorted(PERIODS), help="mode of the reports given by name")
    parser.add_argument("--corner", help="corner of the reports given by name, where their paths name none")
    parser.add_argument("--check", choices=["setup", "hold"], help="check of the reports given by name")
    parser.add_argument("--unit", choices=["ns", "ps"], help="time unit of reports that do not show it")
    parser.add_argument("--keep", action="append", default=[], help="only MODE/CORNER/CHECK matching this pattern")
    parser.add_argument("--by-class", action="store_true", help="group by class alone, not by start and end unit")
    parser.add_argument("--worst", type=int, metavar="N", help="only the N worst groups of each mode, corner and check")
    parser.add_argument("--csv", type=Path, help="also write the triage table here")
    options = parser.parse_args()

    if not options.reports and not options.signoff:
        parser.error("give report files or --signoff")
    if options.reports and not options.mode:
        parser.error("reports given by name need --mode")

    try:
        reports = signoff_reports(options.signoff) if options.signoff else []
        reports += [(report, options.mode, options.corner, options.check) for report in options.reports]
        entries, totals = collect(reports, options.unit, options.keep)
    except ReportError as error:
        print(f"timing_triage: {error}", file=sys.stderr)
        return 1

    # Output
    print(list_table("Paths read", SUMMARY_HEADER, summary_rows(entries, totals)))
    print()
    rows, left_out = triage_rows(entries, options.by_class, options.worst)
    if rows:
        print(list_table("Violations and near paths", TRIAGE_HEADER, rows))
    else:
        print("No violations and no near paths.")
    if left_out:
        print(f"\n{left_out} groups with more slack are left out.")
    if options.csv:
        with open(options.csv, "w", newline="") as output:
            writer = csv.writer(output)
            writer.writerow(TRIAGE_HEADER)
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
