#!/usr/bin/env python3
"""Print one entry of the design file for make: a list as words, anything else as it stands.

The design file is design.json, or the one that DESIGN_FILE names.
"""
import json
import os
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: design.py KEY[.KEY...]")
    path = os.environ.get("DESIGN_FILE") or "design.json"
    try:
        with open(path) as source:
            value = json.load(source)
    except OSError as error:
        sys.exit(f"design.py: {error}")
    for key in sys.argv[1].split("."):
        if not isinstance(value, dict) or value.get(key) is None:
            sys.exit(f"design.py: {path} has no {sys.argv[1]}")
        value = value[key]
    print(" ".join(value) if isinstance(value, list) else value)


if __name__ == "__main__":
    main()
