#!/usr/bin/env python3
"""Compare a level's rebuilt start databases with their recorded hashes.

    check_start.py --hashes flow/release-1.0.sha1 --build build/flow LEVEL VARIANT
    check_start.py --content DATABASE.odb     prints the DEF digits to record

The hash list has one line a database: LEVEL VARIANT DATABASE SHA1
[DEF_SHA1], the first twelve hex digits of the file's SHA-1 and, where
given, of the SHA-1 of the DEF that OpenROAD writes from it
(scripts/def_content.tcl); '#' starts a comment. Every database that the
list names for LEVEL and VARIANT must exist under
BUILD/LEVEL/results/asap7/LEVEL/VARIANT and match: its file's digits, or,
where they differ and the line gives DEF digits, its DEF's. The database
also holds the detailed router's pin-access data, which the router computes
on several threads and whose order can change from one run to the next at
the same thread count while every DEF statement stays the same (run
release-1.2a: the front end's g125 from its global route on). Exit status 1
on a mismatch, a missing file, a DEF that cannot be written, an unparsed
line or a level and variant that the list does not name, so that an ECO
round never starts from a database that was not signed off.
"""
import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+([0-9a-f]{12})(?:\s+([0-9a-f]{12}))?$")
DEF_SCRIPT = Path(__file__).resolve().parent / "def_content.tcl"


def read_hashes(path):
    entries = []
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unparsed line: {raw}")
        entries.append(match.groups())
    return entries


def sha1_prefix(path):
    digest = hashlib.sha1()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def def_prefix(path):
    """The first twelve hex digits of the SHA-1 of the database's DEF; raises
    RuntimeError when OpenROAD cannot write it."""
    with tempfile.TemporaryDirectory(prefix="check_start.") as work:
        target = Path(work) / "content.def"
        environment = dict(os.environ, ODB=str(path), DEF=str(target))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                  str(DEF_SCRIPT)], env=environment, capture_output=True,
                                 text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise RuntimeError(f"openroad could not write the DEF of {path}: {error}") from error
        if run.returncode != 0 or not target.is_file() or target.stat().st_size == 0:
            tail = " ".join((run.stdout + run.stderr).split()[-30:])
            raise RuntimeError(f"openroad wrote no DEF of {path} (status {run.returncode}): {tail}")
        return sha1_prefix(target)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--content", metavar="DATABASE",
                        help="print the DEF digits of one database and stop")
    parser.add_argument("--hashes")
    parser.add_argument("--build")
    parser.add_argument("level", nargs="?")
    parser.add_argument("variant", nargs="?")
    args = parser.parse_args()
    if args.content:
        try:
            print(f"{sha1_prefix(args.content)} {def_prefix(args.content)} {args.content}")
        except (OSError, RuntimeError) as error:
            print(f"check_start: {error}", file=sys.stderr)
            return 1
        return 0
    if not (args.hashes and args.build and args.level and args.variant):
        parser.error("--hashes, --build, LEVEL and VARIANT are needed")
    try:
        entries = read_hashes(args.hashes)
    except (OSError, ValueError) as error:
        print(f"check_start: {error}", file=sys.stderr)
        return 1
    wanted = [entry for entry in entries if entry[:2] == (args.level, args.variant)]
    if not wanted:
        print(f"check_start: {args.hashes} records no database of {args.level} {args.variant}",
              file=sys.stderr)
        return 1
    results = Path(args.build) / args.level / "results" / "asap7" / args.level / args.variant
    failed = False
    for level, variant, database, recorded, recorded_def in wanted:
        path = results / f"{database}.odb"
        if not path.is_file():
            print(f"check_start: {level} {variant} {database}: {path} missing", file=sys.stderr)
            failed = True
            continue
        found = sha1_prefix(path)
        same = found == recorded
        state = "equal" if same else "DIFFERS"
        if not same and recorded_def:
            try:
                found_def = def_prefix(path)
            except RuntimeError as error:
                print(f"check_start: {error}", file=sys.stderr)
                found_def = None
            same = found_def == recorded_def
            state = (f"file differs; DEF {found_def or 'not written'} recorded {recorded_def} "
                     f"{'equal' if same else 'DIFFERS'}")
        print(f"check_start: {level} {variant} {database:<10} {found} recorded {recorded} {state}")
        failed |= not same
    if failed:
        print(f"check_start: {args.level} {args.variant} is not the database that was signed off",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
