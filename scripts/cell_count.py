#!/usr/bin/env python3
import re
import sys

if len(sys.argv) != 2:
    sys.exit("cell_count: usage: cell_count.py SYNTH_STAT")
try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"cell_count: {error}")

# yosys stat: "COUNT AREA cells", then one line a cell type
total = re.search(r"^\s*(\d+)\s+\S+\s+cells$", text, re.M)
types = [row for row in re.findall(r"^\s*(\d+)\s+(\d[\d.E+-]*)\s+(\w+)$", text, re.M)
         if row[2] != "cells"]
area = re.search(r"Chip area for module .*?: ([\d.]+)", text)
if not total or not types or not area:
    sys.exit(f"cell_count: no cell table in {sys.argv[1]}")

macros = {name: int(count) for count, _, name in types if "_ASAP7_" not in name}
cell_area = sum(float(area) for count, area, name in types if name not in macros)
flops = sum(int(count) for count, _, name in types if name.startswith(("DFF", "SDF")))
gates = sum(int(count) for count, _, name in types if name.startswith("ICG"))
cells = int(total.group(1)) - sum(macros.values())
if cells <= 0:
    sys.exit("cell_count: no standard cell")
print(f"standard_cells {cells}")
print(f"flops {flops}")
print(f"clock_gates {gates}")
for name, count in sorted(macros.items()):
    print(f"macro {name} {count}")
print(f"standard_cell_area_um2 {cell_area:.1f}")
print(f"macro_area_um2 {float(area.group(1)) - cell_area:.1f}")
