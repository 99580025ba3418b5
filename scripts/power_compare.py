#!/usr/bin/env python3
"""Two levels' power breakdowns (scripts/power_breakdown.py) side by side, group for group."""

import argparse
import subprocess
import sys
from pathlib import Path

TABLES = ["Sign-off power groups", "Power by kind", "Power by clock gating"]


def breakdown(folder, design, netlist):
    command = [sys.executable, str(Path(__file__).with_name("power_breakdown.py")), str(folder), str(design),
               "--netlist", str(netlist)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"power_compare: the breakdown of {folder} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return result.stdout


def read_tables(text, source):
    """Each wanted table's rows as name -> total mW (the last column)."""
    tables = {}
    lines = text.splitlines()
    for index, line in enumerate(lines):
        if line not in TABLES:
            continue
        rules = [number for number in range(index + 1, min(index + 60, len(lines)))
                 if lines[number].startswith("==")]
        if len(rules) < 3:
            sys.exit(f"power_compare: table '{line}' of {source} has no body")
        rule = lines[rules[0]]
        starts = [position for position, char in enumerate(rule) if char == "=" and (position == 0 or rule[position - 1] == " ")]
        rows = {}
        for row in lines[rules[1] + 1:rules[2]]:
            name = row[:starts[1]].strip()
            value = row[starts[-1]:].strip()
            if not name or not value:
                continue
            try:
                rows[name] = float(value)
            except ValueError:
                sys.exit(f"power_compare: unreadable row in '{line}' of {source}: {row}")
        tables[line] = rows
    missing = [name for name in TABLES if name not in tables]
    if missing:
        sys.exit(f"power_compare: {source} lacks {', '.join(missing)}")
    return tables


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    for side in ("before", "after"):
        parser.add_argument(f"--{side}", nargs=4, required=True, metavar=("LABEL", "SIGNOFF", "DESIGN", "NETLIST"),
                            help="a level's label, sign-off folder, design file and routed netlist")
    options = parser.parse_args()
    sides = []
    for label, folder, design, netlist in (options.before, options.after):
        sides.append((label, read_tables(breakdown(folder, design, netlist), folder)))
    (first, before), (second, after) = sides
    for title in TABLES:
        names = list(before[title]) + [name for name in after[title] if name not in before[title]]
        rows = [(name, before[title].get(name), after[title].get(name)) for name in names]
        width = max(len(name) for name in names + ["group"])
        rule = "  ".join(["=" * width] + ["=" * 10] * 3)
        print(title)
        print("~" * len(title))
        print()
        print(rule)
        print(f"{'group, mW':<{width}}  {first:>10}  {second:>10}  {'change':>10}")
        print(rule)
        for name, old, new in rows:
            cells = [f"{value:10.3f}" if value is not None else " " * 10 for value in (old, new)]
            change = f"{new - old:+10.3f}" if old is not None and new is not None else " " * 10
            print(f"{name:<{width}}  {cells[0]}  {cells[1]}  {change}")
        print(rule)
        print()


if __name__ == "__main__":
    main()
