#!/usr/bin/env python3
"""Bad case for the equivalence of two netlists: a copy whose port buffer inverts."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--port", required=True)
    args = parser.parse_args()

    text = open(args.netlist).read()

    # The buffer whose output is the port's own net
    buffer = re.compile(r"^( *)BUF(x\d+f?)_ASAP7_75t_(L|SL|R) (\S+) \(\.A\(([^)]*)\),\s*\.Y\(" +
                        re.escape(args.port) + r"\)\);", re.MULTILINE)
    found = buffer.findall(text)
    if len(found) != 1:
        sys.exit(f"invert_port: {len(found)} buffers drive port {args.port}, not one")
    _, size, vt, name, _ = found[0]
    text = buffer.sub(lambda match: match.group(0).replace(f"BUF{size}_", "INVx2_", 1), text)
    open(args.out, "w").write(text)
    print(f"invert_port: {name} on {args.port} is now INVx2_ASAP7_75t_{vt}")


if __name__ == "__main__":
    main()
