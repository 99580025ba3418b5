#!/usr/bin/env python3
"""Copy a DEF with one macro moved, the bad input of the macro placement check."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("destination")
    parser.add_argument("--name", required=True, help="instance name as the DEF writes it")
    parser.add_argument("--dy", type=int, required=True, help="move up by this many database units")
    args = parser.parse_args()
    with open(args.source) as source:
        text = source.read()
    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.name) + r"\s+\S+\s+\+\s+FIXED\s+\(\s*-?\d+\s+)(-?\d+)", re.M)
    moved, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + args.dy), text)
    if count != 1:
        sys.exit(f"move_macro: {args.name} found {count} times in {args.source}")
    with open(args.destination, "w") as destination:
        destination.write(moved)
    print(f"move_macro: {args.name} moved up by {args.dy} units")


if __name__ == "__main__":
    main()
