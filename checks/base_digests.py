#!/usr/bin/env python3
"""Compare a revision's build and sources with the digests of its release build."""
import argparse
import fnmatch
import hashlib
import json
import multiprocessing
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
BYTE_FILES = ["6_final.def", "6_final.v", "scan_chains.tsv"]
GDS_FILE = "6_final.gds"

# Committed files that make each level's results
# The Makefile and tools/*.mk are left out: they are make glue, which the later revisions' targets
# must edit, and the files that they hand to the level's steps are recorded here. Scripts that
# only judge a result (cell mix, scan shift, checks/) are left out too. A new file in a closed
# folder fails, because make takes rtl/models/*.sv, constraints/*, eco/rtl/*.patch and
# eco/tb/*.patch by wildcard. The bench's test cases that the design file names are closed folders
# as well. Elsewhere a new file passes, since a new hook is read only once config.mk names it.
# The bench's own sources (the testbench, its patches and the design file's bench section) make no
# layout result, and release 1.2 split their long tests into parts, so they are recorded as bench
# items: a change there is listed, and fails nothing.
LEVELS = {
    "rmsc": {
        "name": "base",
        "digests": "signoff/base_1.0.digests",
        "options": "--record",
        "origin": "from the build of release {release} of rmsc, a clean clone at commit {commit} with its complete build",
        "results": "pnr/results/asap7/rmsc/base",
        "design": "design.json",
        "closed": ["rtl", "tb", "constraints"],
        "bench": ["tb/rmsc_tb.sv", "tb/README.rst"],
        "patterns": ["flow/*.tcl", "flow/*.mk", "flow/*.py", "tools/synth.tcl",
                     "signoff/rmsc.toml", "signoff/rmsc.limits.toml",
                     "scripts/design.py", "scripts/run_bench.py", "scripts/def_to_verilog.tcl"],
    },

    # The final is the base's sources with the patches of eco/ applied to a copy, so both are
    # recorded. The base's design file and sign-off configuration are not the final's.
    "rmsc_final": {
        "name": "final",
        "digests": "signoff/final_1.1.digests",
        "options": "--level rmsc_final --record",
        "origin": "from the release {release} build, commit {commit}",
        "results": "pnr_final/results/asap7/rmsc/base",
        "design": "design_final.json",
        "closed": ["rtl", "tb", "constraints", "eco/rtl", "eco/tb"],
        "bench": ["tb/rmsc_tb.sv", "tb/README.rst", "eco/tb/*.patch"],
        "patterns": ["flow/*.tcl", "flow/*.mk", "flow/*.py", "flow/final/*",
                     "tools/synth.tcl", "signoff/rmsc_final.toml", "signoff/rmsc_final.limits.toml",
                     "scripts/design.py", "scripts/run_bench.py", "scripts/def_to_verilog.tcl",
                     "scripts/apply_eco.sh"],
    },

    # The metal-only stage starts from the final's routed block, which its make target rebuilds
    # first, so the final's layout inputs and design file are recorded beside the stage's own.
    "rmsc_final_m1": {
        "name": "metal-only",
        "digests": "signoff/final_m1_1.2.digests",
        "options": "--level rmsc_final_m1 --record",
        "origin": "from the release {release} build of rmsc_final_m1, commit {commit}",
        "results": "pnr_final_m1/results/asap7/rmsc/base",
        "design": "design_final_m1.json",
        "start_designs": ["design_final.json"],
        "closed": ["rtl", "tb", "constraints", "eco/rtl", "eco/tb", "eco/rtl_m1", "eco/tb_m1"],
        "bench": ["tb/rmsc_tb.sv", "tb/README.rst", "eco/tb/*.patch", "eco/tb_m1/*.patch"],
        "patterns": ["flow/*.tcl", "flow/*.mk", "flow/*.py", "flow/final/*", "flow/final_m1/*",
                     "tools/synth.tcl", "signoff/rmsc_final_m1.toml", "signoff/rmsc_final_m1.limits.toml",
                     "scripts/design.py", "scripts/run_bench.py", "scripts/def_to_verilog.tcl",
                     "scripts/apply_eco.sh", "scripts/apply_patches.sh", "scripts/stage_inputs.py"],
    },
}
SKIPPED = re.compile(r"(^|/)__pycache__(/|$)|\.pyc$")

DEF_SECTION = re.compile(r"^([A-Z]+)\s+\d+\s*;\s*$")
DEF_STATEMENTS = ("DIEAREA", "ROW", "TRACKS", "GCELLGRID")


def sha256_file(path):
    digest = hashlib.sha256()
    size = 0
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
            size += len(block)
    return size, digest.hexdigest()


# Sources

def bench_cases(root, design_file):
    with open(root / design_file) as source:
        design = json.load(source)
    cases = set()
    for plusargs in design["bench"]["plusargs"]:
        for word in plusargs.split():
            if word.startswith("+test="):
                cases.update(re.sub(r"_part\d+$", "", name) for name in word[len("+test="):].split(","))
    if not cases:
        raise ValueError(f"{design_file} names no bench test")
    return sorted(f"tests/cases/{case}" for case in cases)


def design_items(root, design_file):
    """The design file less its bench section, and the bench section alone."""
    with open(root / design_file) as source:
        design = json.load(source)
    bench = design.pop("bench")
    text = lambda value: json.dumps(value, sort_keys=True, separators=(",", ":")).encode()
    return {f"design {design_file} less bench": "sha256 " + hashlib.sha256(text(design)).hexdigest(),
            f"bench {design_file} bench section": "sha256 " + hashlib.sha256(text(bench)).hexdigest()}


def level_design_items(root, level):
    items = {}
    for design_file in [level["design"]] + level.get("start_designs", []):
        items.update(design_items(root, design_file))
    return items


def is_bench(name, level):
    return any(fnmatch.fnmatch(name, pattern) for pattern in level["bench"])


def folder_files(root, folder):
    found = []
    for directory, folders, files in os.walk(root / folder):
        folders[:] = [name for name in folders if not SKIPPED.search(name)]
        for name in files:
            relative = (Path(directory) / name).relative_to(root).as_posix()
            if not SKIPPED.search(relative):
                found.append(relative)
    return sorted(found)


def record_sources(root, level):
    listed = subprocess.run(["git", "-C", str(root), "ls-files", "-z"], check=True,
                            capture_output=True, text=True).stdout
    tracked = sorted(name for name in listed.split("\0") if name)
    folders = level["closed"] + bench_cases(root, level["design"])
    items = {}
    for folder in folders:
        files = [name for name in tracked if name.startswith(folder + "/")]
        if not files:
            raise ValueError(f"no committed file under {folder}/")
        if folder_files(root, folder) != files:
            raise ValueError(f"{folder}/ holds files that are not committed")
        items[f"folder {folder}"] = f"{len(files)} files"
        for name in files:
            kind = "bench" if is_bench(name, level) else "source"
            items[f"{kind} {name}"] = "sha256 " + sha256_file(root / name)[1]
    items.update(level_design_items(root, level))
    for pattern in level["patterns"]:
        folder = Path(pattern).parent
        files = [name for name in tracked if Path(name).parent == folder and fnmatch.fnmatch(name, pattern)]
        if not files:
            raise ValueError(f"no committed file matches {pattern}")
        for name in files:
            items[f"source {name}"] = "sha256 " + sha256_file(root / name)[1]
    return items


def check_sources(root, recorded, release, level):
    results = []
    sources = {key.split(" ", 1)[1] for key in recorded if key.startswith(("source ", "bench "))}
    designs = level_design_items(root, level)
    for key, value in recorded.items():
        if key in designs:
            current = designs[key]
            results.append((key, None if current == value else f"{short(current)} against {release}'s {short(value)}"))
        elif key.startswith(("source ", "bench ")):
            path = root / key.split(" ", 1)[1]
            if not path.is_file():
                results.append((key, f"missing, {release} has {short(value)}"))
                continue
            current = "sha256 " + sha256_file(path)[1]
            results.append((key, None if current == value else f"{short(current)} against {release}'s {short(value)}"))
        elif key.startswith("folder "):
            folder = key[len("folder "):]
            files = folder_files(root, folder)
            extra = [name for name in files if name not in sources]
            fault = None
            if extra:
                fault = f"not in {release}: " + " ".join(extra[:5]) + (f" and {len(extra) - 5} more" if len(extra) > 5 else "")
            elif f"{len(files)} files" != value:
                fault = f"{len(files)} files against {release}'s {value}"
            results.append((key, fault))
    return results


# Byte digests of the DEF, netlist and chain listing, and the DEF by section

def def_sections(path):
    digests = {}
    group = None
    section = None
    with open(path, "rb") as source:
        for raw in source:
            line = raw.decode("latin-1").rstrip("\n")
            if section:
                digests[section].update(raw)
                if line.strip() == f"END {section}":
                    section = None
                continue
            match = DEF_SECTION.match(line)
            if match:
                section = match.group(1)
                if section in digests:
                    raise ValueError(f"{path}: section {section} twice")
                digests[section] = hashlib.sha256(raw)
                continue
            if line[:1] not in ("", " ", "\t", ")"):
                word = line.split()[0]
                group = word if word in DEF_STATEMENTS else "header"
            digests.setdefault(group or "header", hashlib.sha256()).update(raw)
    if section:
        raise ValueError(f"{path}: section {section} has no END")
    if "COMPONENTS" not in digests or "NETS" not in digests:
        raise ValueError(f"{path}: no COMPONENTS or NETS section")
    return {name: "sha256 " + digest.hexdigest() for name, digest in digests.items()}


def byte_items(path):
    size, digest = sha256_file(path)
    if size == 0:
        raise ValueError(f"{path} is empty")
    items = {f"{path.name} bytes": f"{size} bytes sha256 {digest}"}
    if path.suffix == ".def":
        for section, value in def_sections(path).items():
            items[f"{path.name} {section}"] = value
    return items


# GDS by content
# The stream writer stamps dates into the library and every cell record, so the file's bytes
# differ from build to build. Each layer and datatype of the flattened top cell is merged, and the
# merged polygons and the texts are digested in sorted order. The top's name, the database unit
# and the cell names are items of their own.

LAYOUT = None


def layer_digest(index):
    import klayout.db as db
    info = LAYOUT.get_info(index)
    top = LAYOUT.top_cell()
    region = db.Region(top.begin_shapes_rec(index))
    merged = region.merged()
    texts = db.Texts(top.begin_shapes_rec(index))
    digest = hashlib.sha256()
    for polygon in sorted(str(polygon) for polygon in merged.each()):
        digest.update(b"P" + polygon.encode() + b"\n")
    for text in sorted(str(text) for text in texts.each()):
        digest.update(b"T" + text.encode() + b"\n")
    value = (f"{region.count()} shapes {merged.count()} merged {texts.count()} texts "
             f"sha256 {digest.hexdigest()}")
    return f"{info.layer}/{info.datatype}", value


def gds_items(path, jobs):
    global LAYOUT
    import klayout.db as db
    if not path.is_file():
        raise FileNotFoundError(f"no GDS {path}")
    LAYOUT = db.Layout()
    LAYOUT.read(str(path))
    tops = [cell.name for cell in LAYOUT.top_cells()]
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells ({' '.join(tops)})")
    names = sorted(cell.name for cell in LAYOUT.each_cell())
    items = {
        f"{GDS_FILE} top": tops[0],
        f"{GDS_FILE} dbu": f"{LAYOUT.dbu:.9g}",
        f"{GDS_FILE} cells": f"{len(names)} cells sha256 "
                             + hashlib.sha256("\n".join(names).encode()).hexdigest(),
    }

    # Largest layers first, one process a layer
    # The processes are forked after the read, so each shares the loaded layout.
    LAYOUT.update()
    sizes = {index: sum(cell.shapes(index).size() for cell in LAYOUT.each_cell())
             for index in LAYOUT.layer_indexes()}
    order = sorted(sizes, key=lambda index: -sizes[index])
    with multiprocessing.get_context("fork").Pool(max(1, jobs)) as pool:
        layers = dict(pool.imap_unordered(layer_digest, order))
    LAYOUT = None
    if len(layers) != len(order):
        raise ValueError(f"{path} has a layer and datatype twice")
    for layer in sorted(layers, key=lambda name: tuple(int(number) for number in name.split("/"))):
        items[f"{GDS_FILE} layer {layer}"] = layers[layer]
    return items


# Digest file

def read_digests(path, level):
    items = {}
    with open(path) as source:
        lines = source.read().splitlines()
    generator = f"# Generated by checks/base_digests.py {level['options']} from "
    release = re.search(r" release (\S+) ", lines[0]) if lines else None
    if not lines or not lines[0].startswith(generator) or not release:
        raise ValueError(f"{path} does not start with its generator's line for {level['name']}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        key, separator, value = line.partition("\t")
        if not separator or not key or not value or key in items:
            raise ValueError(f"{path}:{number}: cannot read '{line[:80]}'")
        items[key] = value
    if not items:
        raise ValueError(f"{path} records nothing")
    return items, release.group(1)


def write_digests(path, items, root, release, level):
    commit = subprocess.run(["git", "-C", str(root), "rev-parse", "--short", "HEAD"], check=True,
                            capture_output=True, text=True).stdout.strip()
    origin = level["origin"].format(release=release, commit=commit)
    lines = [f"# Generated by checks/base_digests.py {level['options']} {origin}",
             "# Each line is an item, a tab and its value. The Makefile and tools/*.mk are make glue, "
             "not recorded."]
    lines += [f"{key}\t{value}" for key, value in items.items()]
    handle, temporary = tempfile.mkstemp(dir=path.parent, prefix=path.name + ".")
    with os.fdopen(handle, "w") as destination:
        destination.write("\n".join(lines) + "\n")
    os.chmod(temporary, 0o644)
    os.replace(temporary, path)


def short(value):
    return re.sub(r"\b([0-9a-f]{16})[0-9a-f]{48}\b", r"\1", value)


def compare(recorded, current, errors, release):
    results = []
    told = {}
    for key in recorded:
        if key in current:
            same = current[key] == recorded[key]
            results.append((key, None if same else f"{short(current[key])} against {release}'s {short(recorded[key])}"))
            continue
        prefix = next((prefix for prefix in errors if key.startswith(prefix)), None)
        if prefix is None:
            results.append((key, "missing from the build"))
        elif prefix in told:
            results.append((key, f"not read, as {told[prefix]} says"))
        else:
            told[prefix] = key
            results.append((key, errors[prefix]))
    for key in current:
        if key not in recorded:
            results.append((key, f"not in {release}: {short(current[key])}"))
    return results


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, default=Path("."), help="repository whose sources are compared")
    parser.add_argument("--build", type=Path, help="build folder (ROOT/build by default)")
    parser.add_argument("--level", choices=sorted(LEVELS), default="rmsc", help="revision to compare")
    parser.add_argument("--digests", type=Path, help="recorded digests (the level's file in signoff/ by default)")
    parser.add_argument("--jobs", type=int, default=4, help="processes for the GDS layers")
    parser.add_argument("--record", action="store_true", help="write the digests from a clean release clone")
    parser.add_argument("--release", help="release name for the record's first line")
    args = parser.parse_args()
    level = LEVELS[args.level]
    verdict = level["name"].upper() + " DIGESTS"
    try:
        return run(args, level, verdict)
    except Exception as error:
        print(f"FAIL  base_digests: {type(error).__name__}: {error}")
        print(f"{verdict} FAIL: 1 differences")
        return 1


def run(args, level, verdict):
    root = args.root.resolve()
    results = (args.build or root / "build") / level["results"]
    digests = args.digests or REPOSITORY / level["digests"]

    if args.record:
        if not args.release:
            sys.exit("base_digests: --record needs --release")
        dirty = subprocess.run(["git", "-C", str(root), "status", "--porcelain"], check=True,
                               capture_output=True, text=True).stdout
        if dirty.strip():
            sys.exit(f"base_digests: {root} is not a clean clone:\n{dirty}")
        items = record_sources(root, level)
        for name in BYTE_FILES:
            items.update(byte_items(results / name))
        items.update(gds_items(results / GDS_FILE, args.jobs))
        write_digests(digests, items, root, args.release, level)
        print(f"base_digests: {len(items)} items from {root} written to {digests}")
        return 0

    recorded, release = read_digests(digests, level)
    current = {}
    errors = {}
    for name in BYTE_FILES + [GDS_FILE]:
        try:
            if name == GDS_FILE:
                current.update(gds_items(results / name, args.jobs))
            else:
                current.update(byte_items(results / name))
        except Exception as error:
            errors[f"{name} "] = f"{type(error).__name__}: {error}"
    source_kinds = ("source ", "folder ", "design ", "bench ")
    checked = check_sources(root, {key: value for key, value in recorded.items()
                                   if key.startswith(source_kinds)}, release, level)
    checked += compare({key: value for key, value in recorded.items()
                        if not key.startswith(source_kinds)}, current, errors, release)

    faults = 0
    changed = 0
    for key, fault in checked:
        if fault and key.startswith("bench "):
            changed += 1
            print(f"BENCH {key}: {fault}")
        elif fault:
            faults += 1
            print(f"FAIL  {key}: {fault}")
        else:
            print(f"PASS  {key}")
    if faults or not checked:
        print(f"{verdict} FAIL: {faults} differences")
        return 1
    print(f"{verdict} PASS" + (f" ({changed} bench sources changed since {release}, no layout input)" if changed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
