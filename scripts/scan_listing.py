#!/usr/bin/env python3
"""Print the chain order listing whose chains match the scan links traced in a gate netlist of rmsc."""
import argparse
import re
import sys

from scan_shift import CHAINS, INSTANCE, SCAN_FLOP, Failure, plain_name, read_chains

LINK_CELL = re.compile(r"^(BUFx|HB\dx|INVx|CKINVDCx)\w*_ASAP7_75t_")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^\s=]+)\s*=\s*(\\\S+\s|[^\s;]+)\s*;", re.M)
PORT_BIT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


def read_links(path):
    """The scan input net of every scan flop, the driver of every net that a flop, buffer or inverter
    drives, and the nets that assign statements join."""
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Failure(f"cannot read the netlist: {error}")
    top = re.search(r"^\s*module\s+rmsc\s*\(", text, re.M)
    if not top:
        raise Failure(f"{path} has no module rmsc")
    body = text[top.end():text.find("endmodule", top.end())]

    scan_inputs = {}
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "wire", "inout"):
            continue
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if SCAN_FLOP.match(master):
            flop = plain_name(name)
            if not connections.get("SI"):
                raise Failure(f"the scan flop {flop} has no SI connection")
            scan_inputs[flop] = connections["SI"]
            output, driver = connections.get("QN"), ("flop", flop)
        elif LINK_CELL.match(master):
            output, driver = connections.get("Y"), ("cell", plain_name(name), connections.get("A"))
            if output and not driver[2]:
                raise Failure(f"the {master} cell {driver[1]} has no input connection")
        else:
            continue
        if not output:
            continue
        if output in drivers:
            raise Failure(f"the net {output} is driven by both {drivers[output][1]} and {driver[1]}")
        drivers[output] = driver
    if not scan_inputs:
        raise Failure(f"{path}: no scan flops in module rmsc")
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(body)}
    return scan_inputs, drivers, aliases


def source_of(net, drivers, aliases):
    """Follow a net back through assign statements, buffers and inverters to a scan flop or a
    scan_in port."""
    seen = set()
    while net not in seen:
        seen.add(net)
        port = PORT_BIT.match(net)
        if port and port.group(1) == "in":
            return ("port", int(port.group(2)))
        if net in aliases:
            net = aliases[net]
            continue
        driver = drivers.get(net)
        if driver is None:
            return ("net", net)
        if driver[0] == "flop":
            return driver
        net = driver[2]
    return ("loop", net)


def describe(source):
    kind, name = source
    return {"port": f"scan_in[{name}]", "flop": f"the scan flop {name}",
            "net": f"the net {name}, which no scan flop, buffer, inverter or scan_in port drives",
            "loop": f"a loop of buffers through the net {name}"}[kind]


def trace(path):
    """The netlist's chains, each from its scan_in port to its scan_out port."""
    scan_inputs, drivers, aliases = read_links(path)

    following = {}
    for flop, net in scan_inputs.items():
        source = source_of(net, drivers, aliases)
        if source[0] not in ("port", "flop"):
            raise Failure(f"the scan input of {flop} comes from {describe(source)}")
        if source in following:
            raise Failure(f"{describe(source)} drives the scan inputs of both {following[source]} and {flop}")
        following[source] = flop

    chains = {}
    for chain in range(CHAINS):
        order = []
        link = ("port", chain)
        while link in following:
            order.append(following[link])
            link = ("flop", order[-1])
        chains[chain] = order
        end = source_of(f"scan_out[{chain}]", drivers, aliases)
        if end != link:
            raise Failure(f"scan_out[{chain}] comes from {describe(end)}, not from the end of chain {chain}"
                          f" ({describe(link)})")

    stray = sorted(set(scan_inputs) - {flop for order in chains.values() for flop in order})
    if stray:
        raise Failure(f"{len(stray)} scan flops are on no chain from scan_in[0] to scan_in[{CHAINS - 1}],"
                      f" first {stray[:3]}")
    return chains, len(scan_inputs)


def differences(traced, listed):
    notes = []
    for chain in range(CHAINS):
        netlist, listing = traced[chain], listed[chain]
        if netlist == listing:
            continue
        wrong = [position for position in range(min(len(netlist), len(listing)))
                 if netlist[position] != listing[position]]
        note = f"chain {chain}: {len(wrong)} of {len(netlist)} positions differ"
        if len(netlist) != len(listing):
            note += f", and the listing has {len(listing)} flops"
        if wrong:
            first = wrong[0]
            note += f", first position {first} (netlist {netlist[first]}, listing {listing[first]})"
        notes.append(note)
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="gate netlist of rmsc with stitched chains")
    parser.add_argument("listings", nargs="+", help="chain order listings, tried in this order")
    args = parser.parse_args()

    try:
        traced, flops = trace(args.netlist)
        listed = {path: read_chains(path)[0] for path in args.listings}
    except Failure as failure:
        print(f"scan_listing: {failure}", file=sys.stderr)
        return 1

    mismatches = {path: differences(traced, chains) for path, chains in listed.items()}
    for path in args.listings:
        if mismatches[path]:
            count = len(mismatches[path])
            print(f"scan_listing: {path} differs in {count} chain{'s' if count > 1 else ''}", file=sys.stderr)
        else:
            print(f"scan_listing: {args.netlist} follows {path} ({CHAINS} chains, {flops} flops)", file=sys.stderr)
            print(path)
            return 0

    print(f"scan_listing: no listing matches the scan links of {args.netlist}", file=sys.stderr)
    for path in args.listings:
        print(f"scan_listing: {path}:", file=sys.stderr)
        for note in mismatches[path]:
            print(f"  {note}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
