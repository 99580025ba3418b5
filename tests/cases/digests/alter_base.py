#!/usr/bin/env python3
"""Changed copies of the base's routed DEF and GDS, the bad inputs of the digest check."""
import argparse
import re
import sys


def move(args):
    pattern = re.compile(r"^(\s*-\s+" + re.escape(args.name) + r"\s+\S+\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)")
    found = 0
    in_components = False
    with open(args.source) as source, open(args.destination, "w") as destination:
        for line in source:
            if line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                line, count = pattern.subn(lambda match: match.group(1) + str(int(match.group(2)) + args.dx), line)
                found += count
            destination.write(line)
    if found != 1:
        sys.exit(f"alter_base: {args.name} placed {found} times in {args.source}")
    print(f"alter_base: {args.name} moved right by {args.dx} units")


def add_box(args):
    import klayout.db as db
    layout = db.Layout()
    layout.read(args.source)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"alter_base: {args.source} has {len(tops)} top cells")
    layer, datatype = (int(number) for number in args.layer.split("/"))
    left, bottom, right, top = args.box
    box = db.DBox(left, bottom, right, top)
    tops[0].shapes(layout.layer(layer, datatype)).insert(box)
    layout.write(args.destination)
    print(f"alter_base: box {box} added on {args.layer} of {tops[0].name}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    moving = commands.add_parser("move", help="move one component of a DEF")
    moving.add_argument("source")
    moving.add_argument("destination")
    moving.add_argument("--name", required=True, help="instance name as the DEF writes it")
    moving.add_argument("--dx", type=int, required=True, help="move right by this many database units")
    adding = commands.add_parser("add-box", help="add one box to the top cell of a GDS")
    adding.add_argument("source")
    adding.add_argument("destination")
    adding.add_argument("--layer", required=True, help="layer/datatype")
    adding.add_argument("--box", type=float, nargs=4, required=True, metavar=("LEFT", "BOTTOM", "RIGHT", "TOP"),
                        help="corners in um")
    args = parser.parse_args()
    if args.command == "move":
        move(args)
    else:
        add_box(args)


if __name__ == "__main__":
    main()
