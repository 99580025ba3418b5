#!/usr/bin/env python3
"""Small-signal VDD-to-VSS capacitance of the ASAP7 decap cells, simulated from the kit's netlists."""
import argparse
import os
import re
import shutil
import subprocess
import sys

CELLS = ("DECAPx1_ASAP7_75t_L", "DECAPx2_ASAP7_75t_L", "DECAPx4_ASAP7_75t_L",
         "DECAPx6_ASAP7_75t_L", "DECAPx10_ASAP7_75t_L")
CORNERS = ("TT", "SS", "FF")
EPSILON_0 = 8.854e-12
RAMP_SLOPE = 1e7
GATE_MARGIN = 0.005
SHORT_OHMS = 1e-3
REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def fail(message):
    sys.exit(f"decap_capacitance: {message}")


def number(text):
    scale = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3}
    found = re.fullmatch(r"([-+]?[0-9.]+(?:e[-+]?\d+)?)([fpnum]?)", text.strip().lower())
    if not found:
        fail(f"cannot read the number {text!r}")
    return float(found.group(1)) * scale.get(found.group(2), 1.0)


def logical_lines(lines):
    joined = []
    for line in lines:
        line = line.rstrip("\n")
        if line.startswith("+"):
            if not joined:
                fail(f"continuation line without a start: {line!r}")
            joined[-1] += " " + line[1:]
        else:
            joined.append(line)
    return joined


def subckt_blocks(path, wanted):
    """The .subckt blocks whose name is matched by wanted(name), as lists of logical lines."""
    with open(path) as source:
        lines = logical_lines(source)
    blocks = {}
    name = None
    for line in lines:
        words = line.split()
        if words and words[0].lower() == ".subckt":
            name = words[1] if wanted(words[1]) else None
            if name:
                blocks[name] = []
        if name:
            blocks[name].append(line)
        if words and words[0].lower() == ".ends":
            name = None
    return blocks


# Schematic netlist
def schematic_devices(cdl, cell):
    blocks = subckt_blocks(cdl, lambda name: name == cell)
    if cell not in blocks:
        fail(f"{cell} is not in {cdl}")
    header, *body, _ = blocks[cell]
    ports = header.split()[2:]
    devices = []
    for line in body:
        words = line.split()
        if not words or line.startswith("*"):
            continue
        parameters = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
        if (not words[0].upper().startswith("M") or len(words) != 9 or
                set(parameters) != {"w", "l", "nfin"} or words[5] not in ("nmos_lvt", "pmos_lvt")):
            fail(f"{cell}: unexpected line in {cdl}: {line!r}")
        devices.append({"name": words[0], "drain": words[1], "gate": words[2], "source": words[3],
                        "bulk": words[4], "model": words[5], "l": number(parameters["l"]),
                        "nfin": int(parameters["nfin"])})
    if not devices:
        fail(f"{cell} has no transistors in {cdl}")
    return ports, devices


def gate_ties(cell, devices):
    """Name the device that holds each gate at its rail, and refuse a cell that is not the cross-coupled pair."""
    rail = {"nmos_lvt": "VDD", "pmos_lvt": "VSS"}
    own = {"nmos_lvt": "VSS", "pmos_lvt": "VDD"}
    ties = []
    for device in devices:
        drivers = [other for other in devices if other is not device and other["model"] != device["model"]
                   and device["gate"] in (other["drain"], other["source"])
                   and own[other["model"]] in (other["drain"], other["source"])]
        if not drivers or rail[device["model"]] != own[drivers[0]["model"]]:
            fail(f"{cell}: gate {device['gate']} of {device['name']} is not tied to {rail[device['model']]} "
                 "through the other device")
        ties.append(f"{device['name']} ({device['model']}) gate {device['gate']} held at "
                    f"{rail[device['model']]} by {drivers[0]['name']}")
    return ties


def schematic_subckt(cell, ports, devices):
    lines = [f".subckt {cell} {' '.join(ports)}"]
    for device in devices:
        lines.append(f"N{device['name']} {device['drain']} {device['gate']} {device['source']} {device['bulk']} "
                     f"{device['model']} l={device['l']:.4g} nfin={device['nfin']}")
    lines.append(".ends")
    gates = {f"x1.{device['gate'].lower()}": device["model"] for device in devices}
    return lines, gates


# Extracted netlist
def extracted_subckt(spice, cell):
    """The kit's extracted cell and its parasitic subcircuits, rewritten for the simulator."""
    blocks = subckt_blocks(spice, lambda name: name == cell or name.startswith(f"PM_{cell}%"))
    if cell not in blocks:
        fail(f"{cell} is not in {spice}")
    lines = []
    gates = {}
    fins = 0
    for name in sorted(blocks, key=lambda name: name == cell):
        for line in blocks[name]:
            # The extractor's $X, $Y, $layer annotations trail every element, so cut them off.
            line = re.sub(r"\s\$.*$", "", line).strip()
            words = line.split()
            if not words or words[0].startswith("*"):
                continue
            kind = words[0][0].lower()
            if words[0].lower() in (".subckt", ".ends"):
                lines.append(line.replace("%", "_"))
            elif kind == "m" and len(words) == 9 and words[5] in ("nmos_lvt", "pmos_lvt"):
                parameters = dict(word.lower().split("=", 1) for word in words[6:] if "=" in word)
                if set(parameters) != {"l", "w", "nfin"}:
                    fail(f"{cell}: unexpected transistor line in {spice}: {line!r}")
                # BSIM-CMG instances take no width, and the simulator's OSDI devices must start with N.
                lines.append(f"N{words[0]} {' '.join(words[1:6])} l={parameters['l']} nfin={parameters['nfin']}")
                gates[f"x1.{words[2].lower()}"] = words[5]
                fins += int(parameters["nfin"])
            elif kind in "rc" and len(words) == 4:
                value = number(words[3])
                # The extractor's 10 micro-ohm joins stall the operating point at FF, so floor them at 1 milli-ohm.
                if kind == "r" and value < SHORT_OHMS:
                    line = f"{' '.join(words[:3])} {SHORT_OHMS:g}"
                lines.append(line)
            elif kind == "x" and len(words) >= 3:
                lines.append(line.replace("%", "_"))
            else:
                fail(f"{cell}: unexpected line in {spice}: {line!r}")
    if not gates:
        fail(f"{cell} has no transistors in {spice}")
    ports = blocks[cell][0].split()[2:]
    return lines, ports, gates, fins


# Model card
def model_parameters(path, model):
    with open(path) as source:
        text = source.read()
    found = re.search(r"^\.model\s+" + model + r"\s+\S+(.*?)(?=^\.model|\Z)", text, re.S | re.M | re.I)
    if not found:
        fail(f"{path} has no model {model}")
    pairs = dict(re.findall(r"(\w+)\s*=\s*(\S+)", found.group(1).lower()))
    missing = [key for key in ("eot", "epsrox", "hfin", "tfin", "xl") if key not in pairs]
    if missing:
        fail(f"{path}: model {model} lacks {', '.join(missing)}")
    return {key: number(value) for key, value in pairs.items() if key in ("eot", "epsrox", "hfin", "tfin", "xl")}


def oxide_estimate(devices, models):
    """Oxide capacitance over the fin's gated perimeter (two sides and top), no overlap or fringe."""
    total = 0.0
    for device in devices:
        card = models[device["model"]]
        area = (2 * card["hfin"] + card["tfin"]) * (device["l"] + card["xl"])
        total += device["nfin"] * EPSILON_0 * card["epsrox"] / card["eot"] * area
    return total


# Cell sizes
def cell_sizes(lef, cells):
    with open(lef) as source:
        text = source.read()
    sizes = {}
    for cell in cells:
        found = re.search(r"^MACRO\s+" + re.escape(cell) + r"\s*$.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.S | re.M)
        if not found:
            fail(f"{cell} has no SIZE in {lef}")
        sizes[cell] = (float(found.group(1)), float(found.group(2)))
    return sizes


# Deck and run
def write_deck(path, title, model_file, subckt, cell, ports, gates, vdd, frequency):
    nodes = {"VDD": "vdd", "VSS": "0"}
    if sorted(port.upper() for port in ports) != ["VDD", "VSS"]:
        fail(f"{title}: ports {ports} are not VDD and VSS")
    ramp = f"pwl(0 {vdd} 1n {vdd} 2n {vdd + RAMP_SLOPE * 1e-9:.4f} 3n {vdd + RAMP_SLOPE * 1e-9:.4f})"
    lines = [f"* {title}", f".include {model_file}", *subckt,
             f"X1 {' '.join(nodes[port.upper()] for port in ports)} {cell}",
             f"Vsupply vdd 0 dc {vdd} ac 1 {ramp}",
             ".control", "op"]
    for index, node in enumerate(sorted(gates)):
        lines += [f"let gate{index} = v({node})", f"echo RESULT gate:{node}:{gates[node]} $&gate{index}"]
    for label, hertz in (("ac", frequency), ("ac_low", frequency / 10)):
        lines += [f"ac lin 1 {hertz:g} {hertz:g}",
                  "let admittance = -i(vsupply) / v(vdd)",
                  f"let cap = imag(admittance) / (2 * pi * {hertz:g})",
                  "let esr = real(1 / admittance)",
                  f"echo RESULT cap_{label} $&cap", f"echo RESULT esr_{label} $&esr"]
    lines += ["tran 1p 3n 0 10p",
              "meas tran flat avg i(vsupply) from=0.5n to=0.9n",
              "meas tran rising avg i(vsupply) from=1.3n to=1.7n",
              f"let cap = (flat - rising) / {RAMP_SLOPE:g}",
              "echo RESULT cap_tran $&cap",
              ".endc", ".end"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def simulate(path, gates, vdd):
    log = path[:-3] + ".log"
    try:
        with open(log, "w") as out:
            done = subprocess.run(["ngspice", "-b", os.path.basename(path)], cwd=os.path.dirname(path),
                                  stdout=out, stderr=subprocess.STDOUT, timeout=120,
                                  env=dict(os.environ, OMP_NUM_THREADS="1"))
    except subprocess.TimeoutExpired:
        fail(f"{path}: the simulator timed out, see {log}")
    with open(log) as source:
        text = source.read()
    if done.returncode != 0:
        fail(f"{path}: the simulator ended with code {done.returncode}, see {log}")
    trouble = re.search(r"^.*(error|unknown parameter|singular|timestep too small|no convergence|interrupted).*$",
                        text, re.M | re.I)
    if trouble:
        fail(f"{path}: {trouble.group(0).strip()!r}, see {log}")
    results = {}
    for line in text.splitlines():
        if line.startswith("RESULT"):
            words = line.split()
            if len(words) != 3 or words[1] in results:
                fail(f"{path}: unparsed result line {line!r}")
            try:
                results[words[1]] = float(words[2])
            except ValueError:
                fail(f"{path}: unparsed result line {line!r}")
    expected = {"cap_ac", "esr_ac", "cap_ac_low", "esr_ac_low", "cap_tran"}
    expected |= {f"gate:{node}:{model}" for node, model in gates.items()}
    if set(results) != expected:
        fail(f"{path}: results missing {sorted(expected - set(results))}, unexpected {sorted(set(results) - expected)}")

    # A decap holds its nmos gates at VDD and its pmos gates at VSS, and no other state is the one we size for.
    for node, model in gates.items():
        level = results[f"gate:{node}:{model}"]
        target = vdd if model.startswith("nmos") else 0.0
        if abs(level - target) > GATE_MARGIN:
            fail(f"{path}: {model} gate {node} settles at {level:.4f} V, not {target} V")
    for other in ("cap_ac_low", "cap_tran"):
        if abs(results[other] / results["cap_ac"] - 1) > 0.05:
            fail(f"{path}: {other} {results[other]:.4e} F differs from cap_ac {results['cap_ac']:.4e} F by over 5%")
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cells", nargs="+", default=list(CELLS))
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    parser.add_argument("--vdd", type=float, default=0.7)
    parser.add_argument("--frequency", type=float, default=1e9)
    parser.add_argument("--work", default="/tmp/decap_capacitance", help="deck folder, outside the repository")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef"))
    parser.add_argument("--out", default=os.path.join(REPO, "flow/final/decap_capacitance.tsv"))
    options = parser.parse_args()

    # Kit files
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    cdl = os.path.join(pdk, "asap7/netlist/asap7sc7p5t_28_L.cdl")
    spice = os.path.join(pdk, "asap7/netlist/asap7sc7p5t_28_L.sp")
    osdi = os.path.join(pdk, "asap7/models/osdi/bsimcmg.osdi")
    model_files = {corner: os.path.join(pdk, f"asap7/models/ngspice/7nm_{corner}.pm") for corner in options.corners}
    for path in (cdl, spice, osdi, options.lef, *model_files.values()):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    if not shutil.which("ngspice"):
        fail("ngspice is not on the PATH")
    work = os.path.abspath(options.work)
    if os.path.commonpath([work, REPO]) == REPO:
        fail(f"the deck folder {work} is inside the repository")
    os.makedirs(work, exist_ok=True)
    with open(os.path.join(work, ".spiceinit"), "w") as out:
        out.write(f"osdi {osdi}\n")

    # Netlists
    netlists = {}
    for cell in options.cells:
        ports, devices = schematic_devices(cdl, cell)
        for tie in gate_ties(cell, devices):
            print(f"{cell}: {tie}")
        schematic, schematic_gates = schematic_subckt(cell, ports, devices)
        extracted, extracted_ports, extracted_gates, extracted_fins = extracted_subckt(spice, cell)
        fins = sum(device["nfin"] for device in devices)
        if extracted_fins != fins:
            fail(f"{cell}: the extracted netlist has {extracted_fins} fins, the schematic {fins}")
        netlists[cell] = (ports, devices, schematic, schematic_gates, extracted, extracted_ports, extracted_gates, fins)
    sizes = cell_sizes(options.lef, options.cells)

    # Simulation
    rows = []
    for cell in options.cells:
        ports, devices, schematic, schematic_gates, extracted, extracted_ports, extracted_gates, fins = netlists[cell]
        width, height = sizes[cell]
        for corner in options.corners:
            models = {name: model_parameters(model_files[corner], name) for name in ("nmos_lvt", "pmos_lvt")}
            found = {}
            for view, subckt, view_ports, gates in (("schematic", schematic, ports, schematic_gates),
                                                    ("extracted", extracted, extracted_ports, extracted_gates)):
                path = os.path.join(work, f"{cell}_{view}_{corner}.sp")
                write_deck(path, f"{cell} {view} netlist, {corner} models, VDD-VSS capacitance at {options.vdd} V",
                           model_files[corner], subckt, cell, view_ports, gates, options.vdd, options.frequency)
                found[view] = simulate(path, gates, options.vdd)
            estimate = oxide_estimate(devices, models)
            ratio = found["schematic"]["cap_ac"] / estimate
            if not 0.5 <= ratio <= 2.0:
                fail(f"{cell} {corner}: simulated {found['schematic']['cap_ac']:.4e} F is {ratio:.2f} times "
                     f"the oxide estimate {estimate:.4e} F")
            area = width * height
            rows.append((cell, corner, f"{width:g}", f"{area:.4f}", str(fins),
                         f"{found['schematic']['cap_ac'] * 1e15:.3f}", f"{found['extracted']['cap_ac'] * 1e15:.3f}",
                         f"{found['schematic']['cap_ac'] * 1e15 / area:.2f}",
                         f"{found['extracted']['cap_ac'] * 1e15 / area:.2f}",
                         f"{estimate * 1e15:.3f}", f"{ratio:.2f}",
                         f"{found['extracted']['esr_ac']:.0f}"))
            print(f"{cell} {corner}: schematic {found['schematic']['cap_ac'] * 1e15:.3f} fF, "
                  f"extracted {found['extracted']['cap_ac'] * 1e15:.3f} fF, oxide estimate {estimate * 1e15:.3f} fF")

    # Table
    header = ("cell", "corner", "width_um", "area_um2", "fins", "c_schematic_ff", "c_extracted_ff",
              "schematic_ff_per_um2", "extracted_ff_per_um2", "oxide_estimate_ff", "schematic_to_estimate",
              "extracted_esr_ohm")
    with open(options.out, "w") as out:
        out.write(f"# Generated by scripts/decap_capacitance.py. Estimates at {options.vdd} V, "
                  f"{options.frequency / 1e9:g} GHz and 27 C, without layout parasitics in the schematic columns. "
                  "The extracted columns add the cell's own extracted RC but no rails, routing or package.\n")
        out.write("\t".join(header) + "\n")
        for row in rows:
            out.write("\t".join(row) + "\n")
    print(f"wrote {options.out} ({len(rows)} rows)")


if __name__ == "__main__":
    main()
