#!/usr/bin/env python3
"""Compare every macro's name, origin, orientation and status in a DEF with the base's."""
import argparse
import fnmatch
import re
import sys

COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:.*?\+\s+(FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?",
    re.S,
)


def macros(path, patterns):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        sys.exit(f"macro_check: {error}")
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end or end.start() < start.end():
        sys.exit(f"macro_check: {path} has no COMPONENTS section")
    found = {}
    count = 0
    for statement in text[start.end():end.start()].split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            sys.exit(f"macro_check: {path}: cannot read the component '{statement[:80]}'")
        count += 1
        name, master, status, x, y, orient = match.groups()
        if not any(fnmatch.fnmatch(master, pattern) for pattern in patterns):
            continue
        if status is None:
            sys.exit(f"macro_check: {path}: macro {name} has no placement")
        found[name.replace("\\", "")] = (master, status, int(x), int(y), orient)
    if count != int(start.group(1)):
        sys.exit(f"macro_check: {path}: {count} components read, the section declares {start.group(1)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="the base revision's DEF")
    parser.add_argument("--def", dest="layout", required=True, help="the DEF to compare")
    parser.add_argument("--macro", action="append", default=None,
                        help="master name pattern of a macro (default fakeram_*)")
    parser.add_argument("--expect", type=int, default=9, help="number of macros in the block")
    args = parser.parse_args()
    patterns = args.macro or ["fakeram_*"]

    base = macros(args.base, patterns)
    layout = macros(args.layout, patterns)
    faults = []
    if len(base) != args.expect:
        faults.append(f"the base has {len(base)} macros, the block has {args.expect}")
    for name in sorted(set(base) | set(layout)):
        if name not in layout:
            faults.append(f"{name}: missing")
        elif name not in base:
            faults.append(f"{name}: not in the base")
        elif base[name] != layout[name]:
            faults.append(f"{name}: {' '.join(map(str, layout[name]))} against the base's "
                          f"{' '.join(map(str, base[name]))}")
        elif layout[name][1] != "FIXED":
            faults.append(f"{name}: {layout[name][1]}, not FIXED")
        else:
            master, status, x, y, orient = layout[name]
            print(f"{name}: {master} {status} ({x} {y}) {orient}, as in the base")
    if faults:
        for fault in faults:
            print(f"macro_check: {fault}")
        print(f"MACRO CHECK FAILED: {len(faults)} differences")
        sys.exit(1)
    print(f"MACRO CHECK PASSED: {len(layout)} macros at the base's places and orientations")


if __name__ == "__main__":
    main()
