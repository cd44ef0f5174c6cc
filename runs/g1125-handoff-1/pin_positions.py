#!/usr/bin/env python3
"""Signal pins of a LEF abstract by group, as Integration notes, Physical
and Clocks give them: for each group of ports, its pin count, layers, edge
and the range of the pins' centres along the edge (um):

    python3 pin_positions.py lpm_top.lef

Groups: key0_*/key1_*, res*, hclk/hresetn/ahb_*, clk, rst_n/scan_en/
scan_in[1:0]/scan_out[1:0], scan_in[N] and scan_out[N] for N = 2 to 6 one
by one. Stops with status 1 on a file with no pin or a pin in no group.
"""
import re
import sys


def pins(text):
    found = {}
    for match in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
        if re.search(r"USE (POWER|GROUND)", match.group(2)):
            continue
        layer, rects = None, []
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, [float(word) for word in words[1:5]]))
        found[match.group(1)] = rects
    return found


def group(name):
    if re.match(r"key[01]_", name):
        return "key0_*, key1_*"
    if re.match(r"res[0-3]_", name):
        return "res0_* to res3_*"
    if name in ("hclk", "hresetn") or name.startswith("ahb_"):
        return "hclk, hresetn, ahb_*"
    if name == "clk":
        return "clk"
    match = re.match(r"scan_(in|out)\[(\d+)\]", name)
    if match and int(match.group(2)) >= 2:
        return f"scan_{match.group(1)}[{match.group(2)}]"
    if name in ("rst_n", "scan_en") or match:
        return "rst_n, scan_en, scan_*[1:0]"
    return None


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: pin_positions.py LEF")
    text = open(sys.argv[1]).read()
    die = re.search(r"\n\s*SIZE ([\d.]+) BY ([\d.]+)", text)
    width, height = float(die.group(1)), float(die.group(2))
    found = pins(text)
    if not found:
        print(f"pin_positions: no pin in {sys.argv[1]}", file=sys.stderr)
        sys.exit(1)
    groups = {}
    for name, rects in found.items():
        key = group(name)
        if key is None:
            print(f"pin_positions: pin {name} is in no group", file=sys.stderr)
            sys.exit(1)
        groups.setdefault(key, []).append((name, rects))
    print(f"{sys.argv[1]}: {len(found)} signal pins, die {width:.3f} x {height:.3f} um")
    for key, members in groups.items():
        layers, sides, along = set(), set(), []
        first = last = None
        for name, rects in members:
            layer, (x1, y1, x2, y2) = rects[0]
            layers.add(layer)
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if x1 <= 0.0:
                side, pos = "west", cy
            elif x2 >= width:
                side, pos = "east", cy
            elif y1 <= 0.0:
                side, pos = "south", cx
            else:
                side, pos = "north", cx
            sides.add(side)
            along.append((pos, name))
        along.sort()
        axis = "y" if sides <= {"west", "east"} else "x"
        print(f"{key}: {len(members)} pins, {', '.join(sorted(sides))}, {', '.join(sorted(layers))}, "
              f"{axis} = {along[0][0]:.3f} ({along[0][1]}) to {along[-1][0]:.3f} ({along[-1][1]})")


if __name__ == "__main__":
    main()
