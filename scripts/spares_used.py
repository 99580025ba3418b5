#!/usr/bin/env python3
"""Spare cells used by a metal-only change list and those left, by set, region, kind and clock."""
import argparse
import collections
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("listing", help="spare_cells.tsv of the start block")
    parser.add_argument("changes", help="the change list")
    parser.add_argument("--out", help="listing with a use column")
    args = parser.parse_args()

    with open(args.listing) as handle:
        spares = list(csv.DictReader(handle, delimiter="\t"))
    if not spares:
        sys.exit(f"spares_used: {args.listing} lists no spare")
    names = {row["instance"] for row in spares}

    used = collections.defaultdict(list)
    with open(args.changes) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#") or fields[0] == "net":
                continue
            if fields[0] != "pin" or len(fields) != 4:
                sys.exit(f"spares_used: {args.changes}:{number}: unreadable row")
            if fields[1].startswith("spare_"):
                if fields[1] not in names:
                    sys.exit(f"spares_used: {args.changes}:{number}: {fields[1]} is no spare of the listing")
                used[fields[1]].append(fields[2])

    counts = collections.Counter()
    for row in spares:
        kind = "flop" if row["cell"].startswith("SDF") else ("tie" if row["cell"].startswith("TIE") else "gate")
        row["use"] = "used" if row["instance"] in used else ("tie" if kind == "tie" else "left")
        clock = f" {row['clock']}" if kind == "flop" else ""
        counts[(row["region"], f"{kind}{clock}", row["use"])] += 1

    print("spares_used: region, kind, used, left")
    for region, kind in sorted({(key[0], key[1]) for key in counts if key[1] != "tie"}):
        print(f"spares_used: {region}, {kind}s, {counts[(region, kind, 'used')]} used, "
              f"{counts[(region, kind, 'left')]} left")
    sets = collections.defaultdict(list)
    for row in spares:
        if row["use"] == "used":
            sets[row["set"]].append(row["instance"][len("spare_" + row["set"]) + 1:])
    for name in sorted(sets):
        print(f"spares_used: set {name}: {', '.join(sorted(sets[name]))}")
    total = sum(value for key, value in counts.items() if key[2] == "used")
    print(f"spares_used: {total} cells used, {sum(v for k, v in counts.items() if k[2] == 'left')} left")

    if args.out:
        with open(args.out, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(spares[0].keys()), delimiter="\t", lineterminator="\n")
            writer.writeheader()
            writer.writerows(spares)


if __name__ == "__main__":
    main()
