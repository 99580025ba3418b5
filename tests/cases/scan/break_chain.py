#!/usr/bin/env python3
"""Copy a gate netlist of rmsc with one scan chain broken, as a bad input for the scan shift simulation."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*[A-Za-z_][\w$]*\s+)(\\\S+|[A-Za-z_][\w$\[\].]*)(\s*\()(.*?)(\)\s*;)", re.M | re.S)
SCAN_INPUT = re.compile(r"\.SI\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")
DATA_INPUT = re.compile(r"\.D\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)")


def plain_name(name):
    return name[1:].replace("\\", "") if name.startswith("\\") else name.replace("\\", "")


def chain_flops(path, chain):
    flops = []
    with open(path) as listing:
        for line in listing.read().splitlines()[1:]:
            fields = line.split("\t")
            if len(fields) == 4 and fields[0] == str(chain):
                flops.append(plain_name(fields[3]))
    return flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="chain order that the stitching wrote")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=5)
    parser.add_argument("--how", choices=("swap", "cut"), default="swap",
                        help="swap the scan inputs of two flops two places apart, or cut one back to its data net")
    args = parser.parse_args()

    flops = chain_flops(args.chains, args.chain)
    if len(flops) < 8:
        sys.exit(f"break_chain: chain {args.chain} has {len(flops)} flops, too few to break in the middle")
    middle = len(flops) // 2
    targets = [flops[middle], flops[middle + 2]] if args.how == "swap" else [flops[middle]]

    with open(args.netlist) as source:
        text = source.read()
    found = {}
    for match in INSTANCE.finditer(text):
        name = plain_name(match.group(2))
        if name in targets:
            found[name] = match
    if len(found) != len(targets):
        sys.exit(f"break_chain: {sorted(set(targets) - set(found))} not found in {args.netlist}")

    nets = {}
    for name, match in found.items():
        scan_input = SCAN_INPUT.search(match.group(4))
        data_input = DATA_INPUT.search(match.group(4))
        if not scan_input or not data_input:
            sys.exit(f"break_chain: {name} has no SI or D connection")
        nets[name] = (scan_input, data_input)

    if args.how == "swap":
        first, second = targets
        replacement = {first: nets[second][0].group(1).strip(), second: nets[first][0].group(1).strip()}
    else:
        replacement = {targets[0]: nets[targets[0]][1].group(1).strip()}

    # Rewrite from the end of the file, so that earlier offsets stay valid
    pieces = []
    last = len(text)
    for name in sorted(found, key=lambda key: found[key].start(), reverse=True):
        match = found[name]
        scan_input = nets[name][0]
        start = match.start(4) + scan_input.start()
        end = match.start(4) + scan_input.end()
        net = replacement[name]
        if net.startswith("\\"):
            net += " "
        pieces.append(text[end:last])
        pieces.append(f".SI({net})")
        last = start
    pieces.append(text[:last])
    with open(args.output, "w") as out:
        out.write("".join(reversed(pieces)))
    described = " and ".join(f"{name} (position {flops.index(name)})" for name in targets)
    print(f"break_chain: chain {args.chain} of {len(flops)} flops, {args.how} at {described}, written to {args.output}")


if __name__ == "__main__":
    main()
