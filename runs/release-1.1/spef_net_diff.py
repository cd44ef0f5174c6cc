#!/usr/bin/env python3
"""Diagnostic of run release-1.1: which nets' extracted capacitance differs
between two SPEF files of one block (here the top's 6_final.spef of t11 and
of t12, the flow's own extraction), and, for the nets named with --net, the
ground and coupling parts and the neighbours that couple most.

  spef_net_diff.py OLD.spef NEW.spef [--net NAME ...] [--top N]

Prints the count of nets whose total differs by more than 0.1 aF, the N
largest differences, and the split of each named net; exits 1 on an
unreadable file or a named net missing from either file.
"""
import argparse
import re
import sys


def load(path):
    names, nets, current, part = {}, {}, None, None
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                words = line.split()
                current = words[1]
                nets[current] = {"total": float(words[2]), "cap": [], "res": []}
                part = None
                continue
            if current is None:
                match = re.match(r"^\*(\d+) (\S+)$", line)
                if match:
                    names["*" + match.group(1)] = match.group(2)
                continue
            if line.startswith("*CAP"):
                part = "cap"
            elif line.startswith("*RES"):
                part = "res"
            elif line.startswith("*CONN"):
                part = None
            elif line.startswith("*END"):
                current = None
            elif part and line.strip():
                nets[current][part].append(line.split()[1:])
    if not nets:
        sys.exit(f"spef_net_diff: no *D_NET in {path}")
    return {names.get(key, key): (value, names) for key, value in nets.items()}


def split(entry):
    net, names = entry
    ground = sum(float(words[-1]) for words in net["cap"] if len(words) == 2)
    neighbours = {}
    for words in net["cap"]:
        if len(words) == 3:
            other = words[1].split(":")[0]
            other = names.get(other, other)
            neighbours[other] = neighbours.get(other, 0.0) + float(words[2])
    return ground, neighbours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("--net", nargs="*", default=[])
    parser.add_argument("--top", type=int, default=10)
    args = parser.parse_args()
    old, new = load(args.old), load(args.new)
    differ = []
    for name, (net, _) in old.items():
        if name not in new:
            differ.append((name, net["total"], None))
        elif abs(new[name][0]["total"] - net["total"]) > 1e-4 * 1e-3:
            differ.append((name, net["total"], new[name][0]["total"]))
    print(f"nets {len(old)} -> {len(new)}; total capacitance differs on {len(differ)}")
    differ.sort(key=lambda row: -abs((row[2] or 0.0) - row[1]))
    for name, before, after in differ[:args.top]:
        shown = "gone" if after is None else f"{after * 1e3:.2f} fF"
        print(f"  {name:32s} {before * 1e3:7.2f} fF -> {shown}")
    for name in args.net:
        for label, spef in (("old", old), ("new", new)):
            if name not in spef:
                sys.exit(f"spef_net_diff: no net {name} in the {label} file")
            ground, neighbours = split(spef[name])
            coupling = sum(neighbours.values())
            first = sorted(neighbours.items(), key=lambda item: -item[1])[:3]
            listed = ", ".join(f"{other} {value * 1e3:.2f}" for other, value in first)
            print(f"{label} {name}: ground {ground * 1e3:.2f} fF, coupling {coupling * 1e3:.2f} fF "
                  f"(most: {listed})")


if __name__ == "__main__":
    main()
