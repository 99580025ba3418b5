#!/usr/bin/env python3
"""Bad inputs for the floorplan check, made from a placed DEF: each must fail."""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks", "floorplan_check.py")


def moved_macro(text):
    """The first line SRAM two microns east of its slot."""
    pattern = re.compile(r"(- \S+ fakeram_256x128 .*?\+ (?:FIXED|PLACED|COVER) \( )(\d+) (\d+)( \) )", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("bad_inputs: no line SRAM in the DEF")
    x = int(match.group(2)) + 2000
    return text[:match.start(2)] + str(x) + text[match.end(2):]


def moved_pin(text):
    """s_axis_tvalid from the gap in the wall to the south edge, on M5."""
    pattern = re.compile(r"(- s_axis_tvalid .*?\+ LAYER )M4 \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)"
                         r"(\s*\+ (?:FIXED|PLACED) \( )\d+ \d+( \) \S+)", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("bad_inputs: no s_axis_tvalid pin on M4 in the DEF")
    replacement = match.group(1) + "M5 ( -12 -100 ) ( 12 100 )" + match.group(2) + "140016 100" + match.group(3)
    return text[:match.start()] + replacement + text[match.end():]


def cut_short(text):
    """The DEF ends inside its components."""
    return text[:text.index("END COMPONENTS")]


CASES = [
    ("macro moved", moved_macro, ["FAIL macros"]),
    ("pin moved", moved_pin, ["FAIL pin sides"]),
    ("file cut short", cut_short, ["FAIL cannot read the inputs"]),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="a placed DEF that passes the check")
    parser.add_argument("--params", default="flow/floorplan_params.tcl")
    parser.add_argument("--settings", default="flow/config.mk")
    options = parser.parse_args()
    with open(options.def_file) as source:
        good = source.read()

    def check(path):
        return subprocess.run([sys.executable, CHECK, "--def", path, "--params", options.params,
                               "--settings", options.settings], capture_output=True, text=True)

    # Each case must turn an item that passes on the placed DEF into a failure
    base = check(options.def_file).stdout
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, change, expected in CASES:
            path = os.path.join(folder, name.replace(" ", "_") + ".def")
            with open(path, "w") as out:
                out.write(change(good))
            result = check(path)
            missing = [line for line in expected if line not in result.stdout]
            missing += [line for line in expected if line.startswith("FAIL ") and line in base]
            if result.returncode == 1 and not missing:
                passed += 1
                lines = [line for line in result.stdout.splitlines()
                         if line.startswith(tuple(expected)) or line.startswith("     ")]
                print(f"PASS {name}: the check failed as it must")
                for line in lines[:4]:
                    print(f"     {line}")
            else:
                failed += 1
                print(f"FAIL {name}: exit {result.returncode}; not failed, or failed already on the"
                      f" placed DEF: {missing}")
                print(result.stdout[-2000:])
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
