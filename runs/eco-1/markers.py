#!/usr/bin/env python3
"""Diagnostic of run eco-1, not a check: the detailed router's violation
report sorted by kind, layer, the marker's smaller side (nm) and whether one
of its nets carries a non-default rule.

    markers.py 5_route_drc.rpt ndr_nets.txt

ndr_nets.txt lists one net a line (the nets with a rule in the database).
"""
import re
import sys

ndr = {line.strip() for line in open(sys.argv[2]) if line.strip()}
counts = {}
for block in open(sys.argv[1]).read().split("violation type:")[1:]:
    kind = block.split("\n")[0].strip()
    nets = [name.replace("\\", "") for name in re.findall(r"net:(\S+)", block)]
    box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", block)
    if not box:
        sys.exit(f"markers: unparsed marker: {block[:80]!r}")
    x0, y0, x1, y1 = map(float, box.groups()[:4])
    side = round(min(x1 - x0, y1 - y0) * 1000)
    key = (kind, box.group(5), side, any(net in ndr for net in nets))
    counts[key] = counts.get(key, 0) + 1
print("count  kind  layer  side_nm  with_rule_net")
for key, count in sorted(counts.items(), key=lambda item: -item[1]):
    print(count, *key, sep="  ")
