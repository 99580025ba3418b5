#!/usr/bin/env python3
"""Digests of a stage's inputs, so that the stage is redone when their content changes, not their dates.

check STAMP FILE...   exit 0 when every file exists and STAMP holds the same digests, else 1
write STAMP FILE...   record the digests
"""
import hashlib
import sys
from pathlib import Path


def digests(files):
    lines = []
    for name in files:
        path = Path(name)
        if not path.is_file():
            raise SystemExit(f"stage_inputs: no input {name}")
        digest = hashlib.sha256()
        with path.open("rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {name}\n")
    return "".join(lines)


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("check", "write"):
        raise SystemExit(__doc__)
    mode, stamp, files = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    text = digests(files)
    if mode == "write":
        stamp.write_text(text)
        return 0
    if stamp.is_file() and stamp.read_text() == text:
        print(f"stage_inputs: {stamp.name} matches its {len(files)} inputs")
        return 0
    print(f"stage_inputs: {stamp.name} is missing or its inputs changed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
