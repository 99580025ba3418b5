#!/usr/bin/env python3
"""Count the cells of a flat ASAP7 netlist by kind and threshold flavour, and hold the SLVT share to a limit."""
import argparse
import collections
import fnmatch
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.M)


def cells_of(path, top):
    with open(path) as source:
        text = source.read()
    found = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\b(.*?)\bendmodule", text, re.S)
    if not found:
        sys.exit(f"cell_mix: {path} has no module {top}")
    return [(cell, name) for cell, name in INSTANCE.findall(found.group(1)) if cell not in ("module", "wire", "assign")]


def kind(cell):
    if cell.startswith(("DFF", "SDF")):
        return "flip-flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    if cell.startswith("TIE"):
        return "ties"
    if cell.startswith(PHYSICAL):
        return "taps, fill and decap"
    if "_ASAP7_" not in cell:
        return "macros"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", default="rmsc")
    parser.add_argument("--max-slvt-pct", type=float, help="fail above this share of SLVT standard cells")
    parser.add_argument("--refuse", action="append", default=[], help="cell pattern that must not appear")
    parser.add_argument("--units", action="append", default=[], help="instance prefix to count registers under")
    args = parser.parse_args()

    cells = cells_of(args.netlist, args.top)
    if not cells:
        sys.exit(f"cell_mix: no instances in {args.netlist}")
    kinds = collections.Counter(kind(cell) for cell, _ in cells)
    standard = [cell for cell, _ in cells if kind(cell) not in ("macros", "taps, fill and decap")]
    flavours = collections.Counter(FLAVOURS.get(cell.rsplit("_", 1)[-1], "other") for cell in standard)

    print(f"{'cells':24s} {len(cells):8d}")
    for name, count in sorted(kinds.items()):
        print(f"  {name:22s} {count:8d}")
    print(f"{'standard cells':24s} {len(standard):8d}  (no taps, fill, decap or macros)")
    for name, count in sorted(flavours.items()):
        print(f"  {name:22s} {count:8d}  {100.0 * count / len(standard):5.1f}%")
    flops = collections.Counter(cell for cell, _ in cells if kind(cell) == "flip-flops")
    for cell, count in sorted(flops.items()):
        print(f"  {cell:30s} {count:8d}")
    for unit in args.units:
        registers = sum(1 for cell, name in cells if kind(cell) == "flip-flops" and name.lstrip("\\").startswith(unit + "."))
        print(f"  registers in {unit:17s} {registers:8d}")

    faults = []
    slvt = 100.0 * flavours["SLVT"] / len(standard)
    if args.max_slvt_pct is not None and slvt > args.max_slvt_pct:
        faults.append(f"SLVT is {slvt:.1f}% of the standard cells, above {args.max_slvt_pct:g}%")
    for pattern in args.refuse:
        hits = sorted({cell for cell, _ in cells if fnmatch.fnmatch(cell, pattern)})
        if hits:
            faults.append(f"{' '.join(hits)} must not appear")
    for fault in faults:
        print(f"cell_mix: {fault}")
    print(f"CELL MIX {'FAIL' if faults else 'PASS'}: {len(standard)} standard cells, SLVT {slvt:.1f}%")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
