#!/usr/bin/env python3
"""Judges the logs of the testbench's runs in four states: one line per run and a verdict."""
import argparse
import json
import os
import re
import shlex
import sys

STATUS = re.compile(r"^exit (\d+) milliseconds (\d+)$")
DISPLAY = re.compile(r'\$display\(\s*"((?:[^"\\]|\\.)*)"')
INCLUDE = re.compile(r'^\s*`include\s+"([^"]+)"', re.M)
FORMAT = re.compile(r"%(?:\d*\.\d+|\d+)?([a-zA-Z%])")
FIELDS = {"d": r"-?\d+", "h": r"[0-9a-fA-FxXzZ]+", "x": r"[0-9a-fA-FxXzZ]+", "b": r"[01xXzZ]+",
          "f": r"-?[\d.]+(?:e[-+]?\d+)?", "t": r"\d+", "s": r".*", "%": "%"}

# bench lines that judge the run
HEADER = re.compile(r"^case (\S+): \d+ segments, \d+ input beats, \d+ output beats, \d+ taps$")
SUMMARY = re.compile(r"^(\d+) checks, (\d+) errors, (\d+) output beats, (\d+) tap words$")
BENCH_ERROR = re.compile(r"^ERROR [-\d.]+ ns: (.*)$")
UNKNOWN_WORD = re.compile(r"\bunknown\b|\bX on\b", re.I)
VALUE = re.compile(r"\b[0-9a-fA-FxXzZ]{4,}\b")


class Unusable(Exception):
    pass


def reports_unknown(message):
    """A message that names an unknown value, or prints a value with X or Z digits."""
    if UNKNOWN_WORD.search(message):
        return True
    for value in VALUE.findall(message):
        digits = value.lower()
        if re.search(r"[xz]", digits) and (re.search(r"\d", digits) or not re.search(r"[a-f]", digits)):
            return True
    return False


def load_runs(path, split=False):
    """Each bench run as its log's name, its plusargs and the tests it runs in order.

    With split, a run that lists several tests becomes one run per test, named after the run
    and the test's place in its list, so that the long lists simulate side by side.
    """
    try:
        with open(path) as source:
            design = json.load(source)
        plusargs = design["bench"]["plusargs"]
        period = design["clocks"][0]["period_ns"]
    except (OSError, ValueError, KeyError, IndexError, TypeError) as error:
        raise Unusable(f"{path}: no bench runs or clock period ({error})")
    if not plusargs:
        raise Unusable(f"{path}: the bench has no runs")
    runs = []
    for index, words in enumerate(plusargs):
        tests = [word.split("=", 1)[1] for word in shlex.split(words) if word.startswith("+test=")]
        if len(tests) != 1 or not re.fullmatch(r"\w+(,\w+)*", tests[0]):
            raise Unusable(f"{path}: the run '{words}' does not name its tests")
        names = tests[0].split(",")
        if not split or len(names) == 1:
            runs.append((f"run{index:02d}", f"{words} +period_ns={period}", names))
            continue
        for place, test in enumerate(names):
            single = re.sub(r"\+test=\S+", f"+test={test}", words)
            runs.append((f"run{index:02d}-{place}", f"{single} +period_ns={period}", [test]))
    return runs


def bench_texts(paths):
    """The text of each bench file and of every file that it includes, each once.

    An included file is looked for beside the file that includes it, as the simulator's file list
    gives no include folders for the bench. One that cannot be read makes the runs unjudgeable.
    """
    texts = []
    seen = set()
    pending = list(paths)
    while pending:
        path = pending.pop(0)
        key = os.path.realpath(path)
        if key in seen:
            continue
        seen.add(key)
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            raise Unusable(f"cannot read the bench: {error}")
        texts.append(text)
        for name in INCLUDE.findall(text):
            pending.append(os.path.join(os.path.dirname(path), name))
    return texts


def bench_lines(paths):
    """Each $display format of the bench as a pattern, so that every other line stands out."""
    patterns = []
    for text in bench_texts(paths):
        for literal in DISPLAY.findall(text):
            literal = literal.encode().decode("unicode_escape")
            parts = FORMAT.split(literal)
            pattern = "".join(re.escape(part) if index % 2 == 0 else FIELDS.get(part.lower(), ".*")
                              for index, part in enumerate(parts))
            patterns.append(re.compile(f"^{pattern}$"))
    if not patterns:
        raise Unusable(f"no $display in the bench files {' '.join(paths)}")
    return patterns


def judge(tests, log_path, status_path, patterns, error_lines, other_lines):
    """Faults of one run and its time in seconds."""
    faults = []
    unknowns = 0
    try:
        with open(status_path) as source:
            status_text = source.read().strip()
    except OSError:
        return ["no status file: the run did not end"], None
    status = STATUS.match(status_text)
    if not status:
        return [f"status unreadable: {status_text[:60]!r}"], None
    code, seconds = int(status.group(1)), int(status.group(2)) / 1000.0
    if code == 124:
        faults.append("timed out")
    elif code == 137:
        faults.append("killed, by the time-out or for memory (exit 137)")
    elif code > 128:
        faults.append(f"crashed (signal {code - 128})")
    elif code:
        faults.append(f"exit {code}")

    try:
        with open(log_path, errors="replace") as source:
            lines = source.read().splitlines()
    except OSError:
        return faults + ["no log"], seconds

    headers = []
    summary = None
    verdict = None
    errors = reports = 0
    unparsed = []
    for number, text in enumerate(lines, start=1):
        text = text.rstrip()
        if not text.strip():
            continue
        report = next((match for match in (form.match(text) for form in error_lines) if match), None)
        if report:
            reports += 1
            if reports_unknown(report.group(report.lastindex or 0)):
                unknowns += 1
            continue
        if any(form.match(text) for form in other_lines):
            continue
        if not any(pattern.match(text) for pattern in patterns):
            unparsed.append((number, text))
            continue
        if HEADER.match(text):
            headers.append(HEADER.match(text).group(1))
        elif SUMMARY.match(text):
            summary = SUMMARY.match(text)
        elif text == "BENCH PASS":
            verdict = "pass"
        elif text.startswith("BENCH FAIL"):
            verdict = "fail"
        elif BENCH_ERROR.match(text):
            errors += 1
            if reports_unknown(BENCH_ERROR.match(text).group(1)):
                unknowns += 1

    if unparsed:
        number, text = unparsed[0]
        faults.append(f"{len(unparsed)} unparsed lines, first at line {number}: {text[:80]!r}")
    if not headers:
        faults.append("no case line: the bench did not start")
    elif headers != tests[:len(headers)]:
        faults.append(f"the log has the cases {','.join(headers)}")
    elif len(headers) < len(tests) and verdict == "pass":
        faults.append(f"BENCH PASS after {len(headers)} of {len(tests)} tests")
    if unknowns:
        faults.append(f"{unknowns} X reports")
    if errors or reports:
        faults.append(f"{errors} bench errors, {reports} simulator errors")
    if verdict is None:
        faults.append("no BENCH PASS or BENCH FAIL line")
    elif verdict == "fail":
        faults.append("BENCH FAIL")
    elif summary is None:
        faults.append("BENCH PASS without a closing count")
    elif int(summary.group(2)) or errors or reports:
        faults.append("BENCH PASS beside errors")
    return faults, seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default=os.environ.get("DESIGN_FILE") or "design.json")
    parser.add_argument("--out", help="folder with NAME.log and NAME.status of each run")
    parser.add_argument("--bench", nargs="+", help="bench sources, for the lines they print")
    parser.add_argument("--error-line", action="append", default=[],
                        help="pattern of a simulator line that reports an error; its last group is the message")
    parser.add_argument("--other-line", action="append", default=[],
                        help="pattern of a harmless simulator line (warnings, notes, the place of a report)")
    parser.add_argument("--list", action="store_true", help="print each run's name and plusargs, tab between")
    parser.add_argument("--split", action="store_true", help="one run per test of each run's list")
    args = parser.parse_args()

    try:
        runs = load_runs(args.design, args.split)
        if args.list:
            for name, plusargs, _ in runs:
                print(f"{name}\t{plusargs}")
            return 0
        if not args.out or not args.bench:
            raise Unusable("--out and --bench are needed to judge the runs")
        patterns = bench_lines(args.bench)
        error_lines = [re.compile(pattern) for pattern in args.error_line]
        other_lines = [re.compile(pattern) for pattern in args.other_line]
    except re.error as error:
        print(f"fourstate_check: a line pattern does not compile: {error}")
        print("FOURSTATE FAIL: the runs cannot be judged")
        return 1
    except Unusable as error:
        print(f"fourstate_check: {error}")
        print("FOURSTATE FAIL: the runs cannot be judged")
        return 1

    failed = 0
    total_seconds = 0.0
    for name, plusargs, tests in runs:
        faults, seconds = judge(tests, os.path.join(args.out, f"{name}.log"),
                                          os.path.join(args.out, f"{name}.status"), patterns,
                                          error_lines, other_lines)
        took = "-" if seconds is None else f"{seconds:.1f} s"
        total_seconds += seconds or 0.0
        failed += bool(faults)
        print(f"{'FAIL' if faults else 'PASS'}  {name}  {took:>8}  {plusargs.split(' +period_ns=')[0]}"
              f"{'  ' + '; '.join(faults) if faults else ''}")
    verdict = "FOURSTATE FAIL" if failed else "FOURSTATE PASS"
    print(f"{verdict}: {len(runs) - failed} of {len(runs)} runs pass ({total_seconds:.0f} s of runs, {args.out})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
