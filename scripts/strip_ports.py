#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports turned into internal wires and its pinless cells left out."""
import argparse
import fnmatch
import re
import sys


def drop_cells(body, patterns):
    """Leave out instances of the named masters (taps, fill), which must have no pin connected."""
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[\w$\[\].]+)\s*\((.*?)\)\s*;[^\n]*\n", re.M | re.S)

    def keep(match):
        if not any(fnmatch.fnmatch(match.group(1), pattern) for pattern in patterns):
            return match.group(0)
        if match.group(3).strip():
            sys.exit(f"strip_ports: {match.group(2)} ({match.group(1)}) has connected pins")
        return ""
    return instance.sub(keep, body)


def strip(text, top, ports, patterns):
    header = re.search(r"\bmodule\s+\\?" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        sys.exit(f"strip_ports: no module {top}")
    start, end = header.span()
    body_end = text.find("endmodule", end)
    if body_end < 0:
        sys.exit(f"strip_ports: module {top} has no end")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"strip_ports: {top} has no port {', '.join(missing)}")
    new_header = f"module {top}({', '.join(name for name in names if name not in ports)});"

    body = text[end:body_end]
    for port in ports:
        name = re.escape(port)
        output = re.compile(r"^\s*output\s+(?:wire\s+)?(\[[^\]]+\]\s*)?" + name + r"\s*;[^\n]*\n", re.M)
        found = output.findall(body)
        if len(found) != 1:
            sys.exit(f"strip_ports: {len(found)} output declarations of {port} in {top}")
        body = output.sub("", body)
        wire = re.compile(r"^\s*wire\s+(\[[^\]]+\]\s*)?" + name + r"\s*;", re.M)
        if not wire.search(body):
            body = f"\n  wire {found[0]}{port};" + body
    if patterns:
        body = drop_cells(body, patterns)
    return text[:start] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("--drop-cell", action="append", default=[], help="master pattern of pinless cells")
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    with open(args.output, "w") as result:
        result.write(strip(text, args.top, args.port, args.drop_cell))


if __name__ == "__main__":
    main()
