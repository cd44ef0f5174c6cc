#!/usr/bin/env python3
"""Diagnostic of run eco-1, not a check: the nets whose routing differs
between two DEF files of one design, counted twice: as written, and with
the TAPER marks ignored (the same shapes).

    wire_diff.py start.def final.def
"""
import re
import sys


def nets(path):
    text = open(path).read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    found = {}
    for block in text[start:end].split(";"):
        match = re.search(r"^\s*-\s+(\S+)", block, re.M)
        if match:
            found[match.group(1)] = block.strip()
    if not found:
        sys.exit(f"wire_diff: no net in {path}")
    return found


before, after = nets(sys.argv[1]), nets(sys.argv[2])
changed = [name for name in after if name in before and before[name] != after[name]]
shapes = [name for name in changed if before[name].replace(" TAPER", "") != after[name].replace(" TAPER", "")]
new = [name for name in after if name not in before]
gone = [name for name in before if name not in after]
print(f"nets {len(before)} -> {len(after)}: new {len(new)}, gone {len(gone)}")
print(f"routing differs as written: {len(changed)}; with TAPER ignored: {len(shapes)}")
for name in shapes:
    print(f"  shapes differ: {name}")
for name in new:
    print(f"  new: {name}")
