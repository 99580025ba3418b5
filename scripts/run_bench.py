#!/usr/bin/env python3
"""Run every run of the testbench that the design file lists, in Verilator or in another simulator.

The design file is design.json, or the one that DESIGN_FILE names.
"""
import argparse
import json
import os
import shlex
import subprocess
import sys
import time


def load_design():
    path = os.environ.get("DESIGN_FILE") or "design.json"
    try:
        with open(path) as source:
            design = json.load(source)
    except OSError as error:
        sys.exit(f"run_bench: {error}")
    bench = design.get("bench")
    if not bench or not bench.get("top") or not bench.get("plusargs"):
        sys.exit(f"run_bench: {path} has no bench with a top and runs")
    missing = [name for name in design["files"] + bench["files"] if not os.path.isfile(name)]
    if missing:
        sys.exit(f"run_bench: missing {' '.join(missing)}")
    return design, bench


def sources(design, bench, models):
    words = []
    for folder in (design.get("inc") or []) + (bench.get("inc") or []):
        words.append(f"+incdir+{folder}")
    for name, value in {**(design.get("defines") or {}), **(bench.get("defines") or {})}.items():
        words.append(f"+define+{name}={value}")
    return words + design["files"] + models + bench["files"]


def judge(name, result, seconds, log_path):
    # Verilator ends a run with its own report, on lines that begin with "- ".
    lines = [line.strip() for line in result.stdout.splitlines() if line.strip() and not line.startswith("- ")]
    with open(log_path, "w") as log:
        log.write(result.stdout)
    faults = []
    if result.returncode == 124:
        faults.append("timed out")
    elif result.returncode:
        faults.append(f"exit {result.returncode}")
    if not lines or lines[-1] != "BENCH PASS":
        faults.append("last line is not BENCH PASS")
    if any("BENCH FAIL" in line or "%Error" in line or "$error" in line for line in lines):
        faults.append("an error was printed")
    for line in lines:
        if line.startswith("FIGURE "):
            print(f"       {line}")
    verdict = "FAIL" if faults else "PASS"
    print(f"{verdict}  {name}  {seconds:.1f} s  {'; '.join(faults)}  ({log_path})")
    return not faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--models", nargs="*", default=[], help="simulation models of kit cells and macros")
    parser.add_argument("--command", help="a simulator that builds and runs at once: {top}, {filelist}, {plusargs}")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each build and run")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    design, bench = load_design()
    os.makedirs(args.out, exist_ok=True)
    period = design["clocks"][0]["period_ns"]
    files = sources(design, bench, args.models)
    timescale = bench.get("timescale") or design.get("timescale") or "1ns/1ps"

    if not args.command:
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--timescale", timescale, "--top-module", bench["top"], "-j", str(args.threads),
                 "-Mdir", os.path.join(args.out, "obj"), "-o", "bench"] + files
        started = time.time()
        result = subprocess.run(build, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=args.timeout * 4)
        with open(os.path.join(args.out, "build.log"), "w") as log:
            log.write(result.stdout)
        if result.returncode:
            print(result.stdout[-3000:])
            sys.exit(f"run_bench: the build failed after {time.time() - started:.0f} s")
    else:
        filelist = os.path.join(args.out, "files.f")
        with open(filelist, "w") as listing:
            listing.write("\n".join(files) + "\n")

    passed = 0
    for index, plusargs in enumerate(bench["plusargs"]):
        words = shlex.split(plusargs) + [f"+period_ns={period}"]
        name = ",".join(word.lstrip("+") for word in shlex.split(plusargs))
        if args.command:
            command = shlex.split(args.command.format(top=bench["top"], filelist=filelist,
                                                      plusargs=" ".join(shlex.quote(w) for w in words)))
        else:
            command = [os.path.join(args.out, "obj", "bench")] + words
        started = time.time()
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired as expired:
            output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
            result = subprocess.CompletedProcess(command, 124, output)
        passed += judge(name, result, time.time() - started, os.path.join(args.out, f"run{index}.log"))

    total = len(bench["plusargs"])
    print(f"BENCH RUNS {passed} of {total} passed")
    sys.exit(0 if passed == total else 1)


if __name__ == "__main__":
    main()
