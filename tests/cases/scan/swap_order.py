#!/usr/bin/env python3
"""Copy a chain order of rmsc with two neighbouring flops of one chain swapped, as a bad input for the scan
shift simulation."""
import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chains", help="chain order that the stitching wrote")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    args = parser.parse_args()

    with open(args.chains) as listing:
        lines = listing.read().splitlines()
    rows = [number for number, line in enumerate(lines[1:], start=1) if line.split("\t")[0] == str(args.chain)]
    if len(rows) < 8:
        sys.exit(f"swap_order: chain {args.chain} has {len(rows)} flops, too few to swap in the middle")

    # Only the flop names trade places, so the positions still count up from 0
    first, second = rows[len(rows) // 2], rows[len(rows) // 2 + 1]
    head = lines[first].split("\t")
    tail = lines[second].split("\t")
    if len(head) != 4 or len(tail) != 4:
        sys.exit(f"swap_order: {args.chains} lines {first + 1} and {second + 1} cannot be read")
    head[3], tail[3] = tail[3], head[3]
    lines[first] = "\t".join(head)
    lines[second] = "\t".join(tail)

    with open(args.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"swap_order: chain {args.chain} of {len(rows)} flops, {tail[3]} (position {head[2]}) and {head[3]}"
          f" (position {tail[2]}) swapped, written to {args.output}")


if __name__ == "__main__":
    main()
