#!/usr/bin/env python3
"""Bad copies of the metal-only change list, one for each way the stage must stop.

Each case gets CASE.tsv (the list), CASE.move (a pin move outside the list, or nothing) and
CASE.expect (a line that the stage's log must hold).
"""
import argparse
from pathlib import Path


def rows(text):
    return [line.split() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("changes", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    table = rows(args.changes.read_text())
    declared = {row[1] for row in table if row[0] == "net"}
    pins = [row for row in table if row[0] == "pin"]
    on_old_net = next((row for row in pins if row[3] not in declared), None)
    if not pins or on_old_net is None:
        raise SystemExit("bad_lists: the list needs a pin row onto an existing net")

    def write(case, table, move, expect):
        (args.out / f"{case}.tsv").write_text("".join("\t".join(row) + "\n" for row in table))
        (args.out / f"{case}.move").write_text(move)
        (args.out / f"{case}.expect").write_text(expect)

    first = pins[0]
    changed = [row if row is not first else ["pin", first[1] + "_missing", first[2], first[3]] for row in table]
    write("missing_instance", changed, "", f"no instance {first[1]}_missing")

    changed = [row if row is not first else ["pin", first[1], "ZN9", first[3]] for row in table]
    write("missing_pin", changed, "", f"has no pin ZN9")

    changed = [row if row is not on_old_net else ["pin", on_old_net[1], on_old_net[2], "rmsc_missing_net"]
               for row in table]
    write("missing_net", changed, "", "no net rmsc_missing_net, and none declared")

    # An unused spare flop's data pin moved onto its own output net
    used = {row[1] for row in pins}
    flop = next(f"spare_middle_{n}_flop_0" for n in range(20) if f"spare_middle_{n}_flop_0" not in used)
    write("unlisted_move", table, f"{flop} D {flop}_unlisted",
          f"{flop}/D moved from net")


if __name__ == "__main__":
    main()
