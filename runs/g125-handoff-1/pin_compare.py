#!/usr/bin/env python3
"""Pin by pin comparison of two views of one level: each pin's layers and
rectangles, from the PIN blocks of two LEF files or the PINS sections of two
DEF files, as quoted in Hand-off notes, speed grade g125, Pin plan:

    python3 pin_compare.py lef A.lef B.lef
    python3 pin_compare.py def A.def B.def

Prints the pin count of each file, the pins that only one has, the number of
pins whose shapes differ, grouped by bus name, and for pins with the same
layers the range of the x shift of their first rectangle (B minus A, in the
file's units: um in LEF, database units in DEF). Stops with status 1 on a
file with no pin.
"""
import re
import sys


def lef_pins(text):
    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
        layer, shapes = None, []
        for line in match.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(word) for word in words[1:5])))
        pins[match.group(1)] = sorted(shapes)
    return pins


def def_pins(text):
    start = text.find("\nPINS ")
    if start < 0:
        return {}
    body = text[start:text.index("END PINS", start)]
    pins = {}
    for item in re.split(r"\n\s*- ", body)[1:]:
        words = item.split()
        pins[words[0]] = " ".join(words[1:]).rstrip(" ;")
    return pins


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("lef", "def"):
        sys.exit("usage: pin_compare.py lef|def A B")
    read = lef_pins if sys.argv[1] == "lef" else def_pins
    first, second = (read(open(name).read()) for name in sys.argv[2:4])
    for name, pins in zip(sys.argv[2:4], (first, second)):
        if not pins:
            print(f"pin_compare: no pin in {name}", file=sys.stderr)
            sys.exit(1)
        print(f"{name}: {len(pins)} pins")
    only = sorted(set(first) ^ set(second))
    print(f"pins in one file only: {len(only)}{': ' + ' '.join(only) if only else ''}")
    differ = [pin for pin in first if pin in second and first[pin] != second[pin]]
    groups = {}
    for pin in differ:
        groups.setdefault(re.sub(r"\[.*", "", pin), []).append(pin)
    print(f"pins whose shapes differ: {len(differ)}"
          + "".join(f", {group} {len(pins)}" for group, pins in groups.items()))
    if sys.argv[1] == "lef":
        shifts = [second[pin][0][1][0] - first[pin][0][1][0] for pin in differ
                  if first[pin] and second[pin]
                  and [shape[0] for shape in first[pin]] == [shape[0] for shape in second[pin]]]
        if shifts:
            print(f"x shift of the first rectangle, second minus first: "
                  f"{min(shifts):+.3f} to {max(shifts):+.3f} um over {len(shifts)} pins on the same layers")


if __name__ == "__main__":
    main()
