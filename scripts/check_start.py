#!/usr/bin/env python3
"""Compare a level's rebuilt start databases with their recorded hashes.

    check_start.py --hashes flow/release-1.0.sha1 --build build/flow LEVEL VARIANT

The hash list has one line a database: LEVEL VARIANT DATABASE SHA1, the
first twelve hex digits of the file's SHA-1; '#' starts a comment. Every
database that the list names for LEVEL and VARIANT must exist under
BUILD/LEVEL/results/asap7/LEVEL/VARIANT and match. Exit status 1 on a
mismatch, a missing file, an unparsed line or a level and variant that the
list does not name, so that an ECO round never starts from a database that
was not signed off.
"""
import argparse
import hashlib
import re
import sys
from pathlib import Path

LINE = re.compile(r"^(\S+)\s+(\S+)\s+(\S+)\s+([0-9a-f]{12})$")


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


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--hashes", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("level")
    parser.add_argument("variant")
    args = parser.parse_args()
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
    for level, variant, database, recorded in wanted:
        path = results / f"{database}.odb"
        if not path.is_file():
            print(f"check_start: {level} {variant} {database}: {path} missing", file=sys.stderr)
            failed = True
            continue
        found = sha1_prefix(path)
        state = "equal" if found == recorded else "DIFFERS"
        print(f"check_start: {level} {variant} {database:<10} {found} recorded {recorded} {state}")
        failed |= found != recorded
    if failed:
        print(f"check_start: {args.level} {args.variant} is not the database that was signed off",
              file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
