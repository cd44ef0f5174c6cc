#!/usr/bin/env python3
"""Derive the pin plan's test cases from the partitions' LEF abstracts.

Each case is a copy of the two LEF files with one edit, written at test time
to OUT/lpm_fe.lef and OUT/lpm_stage.lef, with OUT/expect holding the exit
status that scripts/pin_plan.py must give, then the texts its output must
hold, one a line.
The edit must apply exactly once, or this script stops with status 2, so that
no case passes for want of its fault.
"""
import argparse
import os
import re
import sys

M4_TRACK = 0.048
M6_TRACK = 0.064

# name: (file, edit, pin, argument, expected status, texts the output must hold)
CASES = {
    # the same files, rewritten by this script: must pass
    "control": ("stage", "none", None, None, 0, ["pin plan holds"]),
    # one front end lane-out pin a track up: the ring hop into stage 0 breaks
    "shift_lane_out": ("fe", "shift", "lane_out[300]", M4_TRACK, 1,
                       ["lpm_fe lane_out[300] at y =", "against lpm_stage ring_in[300]",
                        "(-1 M4 tracks)", "FAIL ring, front end to stage 0"]),
    # one stage return input a track up: the stage-to-stage return hop breaks
    "shift_ret_in": ("stage", "shift", "ret_in[500]", M6_TRACK, 1,
                     ["lpm_stage ret_out[500] at y =", "against lpm_stage ret_in[500]",
                      "(+1 M6 tracks)", "FAIL return, stage to previous stage"]),
    # half a track up: off the grid, at the tolerance
    "half_track": ("fe", "shift", "lane_out[40]", M4_TRACK / 2, 1,
                   ["lane_out[40] at y =", "is off the M4 tracks"]),
    # the stage's top ring-out bit is gone
    "missing_ring_out": ("stage", "delete", "ring_out[671]", None, 1,
                         ["lpm_stage: ring_out[671] is missing (driving side)"]),
    # a front end return input is gone
    "missing_ret_in": ("fe", "delete", "ret_in[0]", None, 1,
                       ["lpm_fe: ret_in[0] is missing (receiving side)"]),
    # a ring input on M5 instead of M4
    "wrong_layer": ("stage", "layer", "ring_in[10]", "M5", 1,
                    ["lpm_stage: ring_in[10] has no M4 shape on the west edge"]),
    # a lane-out pin 0.3 um inside the east edge
    "off_edge": ("fe", "inward", "lane_out[20]", 0.3, 1,
                 ["lpm_fe: lane_out[20] has no M4 shape on the east edge"]),
    # the stage file cut inside a pin
    "truncated": ("stage", "truncate", "ring_in[100]", None, 2,
                  ["check cannot run", "cannot parse: file ends"]),
    # a statement the reader does not know, inside a pin
    "unknown_statement": ("stage", "insert", "ring_out[5]", "POLYGON 0 0 0.3 0 0.3 0.024 ;", 2,
                          ["check cannot run", "POLYGON in PIN ring_out[5] is not supported"]),
    # an empty front end file
    "empty": ("fe", "empty", None, None, 2, ["check cannot run", "lpm_fe.lef is empty"]),
}


def fail(message):
    print(f"derive: {message}", file=sys.stderr)
    sys.exit(2)


def pin_lines(lines, pin):
    start = [i for i, line in enumerate(lines) if line.split() == ["PIN", pin]]
    end = [i for i, line in enumerate(lines) if line.split() == ["END", pin]]
    if len(start) != 1 or len(end) != 1 or end[0] < start[0]:
        fail(f"PIN {pin} not found exactly once")
    return start[0], end[0]


def edit_rects(lines, first, last, change):
    edited = 0
    for i in range(first, last):
        words = lines[i].split()
        if words and words[0] == "RECT":
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            x1, y1, x2, y2 = change(x1, y1, x2, y2)
            lines[i] = "        RECT  " + " ".join(f"{round(v, 4)!r}" for v in (x1, y1, x2, y2)) + " ;"
            edited += 1
    if edited != 1:
        fail(f"{edited} RECT lines in the pin, 1 expected")


def size_of(lines):
    for line in lines:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            return float(match.group(1)), float(match.group(2))
    fail("no SIZE")


def derive(lines, edit, pin, argument):
    if edit == "none":
        return lines
    if edit == "empty":
        return []
    first, last = pin_lines(lines, pin)
    if edit == "shift":
        edit_rects(lines, first, last, lambda x1, y1, x2, y2: (x1, y1 + argument, x2, y2 + argument))
    elif edit == "inward":
        width = size_of(lines)[0]
        edit_rects(lines, first, last, lambda x1, y1, x2, y2: (
            x1 - argument if x2 >= width - 1e-4 else x1 + argument, y1,
            x2 - argument if x2 >= width - 1e-4 else x2 + argument, y2))
    elif edit == "delete":
        del lines[first:last + 1]
    elif edit == "layer":
        layers = [i for i in range(first, last) if lines[i].split()[:1] == ["LAYER"]]
        if len(layers) != 1:
            fail(f"{len(layers)} LAYER lines in PIN {pin}, 1 expected")
        lines[layers[0]] = f"      LAYER {argument} ;"
    elif edit == "truncate":
        return lines[:first + 4]
    elif edit == "insert":
        lines.insert(last - 1, "        " + argument)
    else:
        fail(f"unknown edit {edit}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--case", required=True, choices=sorted(CASES))
    parser.add_argument("--fe", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    target, edit, pin, argument, status, texts = CASES[args.case]
    sources = {"fe": args.fe, "stage": args.stage}
    os.makedirs(args.out, exist_ok=True)
    for key, name in (("fe", "lpm_fe.lef"), ("stage", "lpm_stage.lef")):
        try:
            with open(sources[key]) as stream:
                lines = stream.read().splitlines()
        except OSError as error:
            fail(f"cannot read {sources[key]}: {error.strerror}")
        if not lines:
            fail(f"{sources[key]} is empty; no case can be derived from it")
        if key == target:
            before = list(lines)
            lines = derive(lines, edit, pin, argument)
            if edit != "none" and lines == before:
                fail(f"case {args.case} changed nothing")
        with open(os.path.join(args.out, name), "w") as stream:
            stream.write("\n".join(lines) + ("\n" if lines else ""))
    with open(os.path.join(args.out, "expect"), "w") as stream:
        stream.write(f"{status}\n" + "".join(f"{text}\n" for text in texts))
    return 0


if __name__ == "__main__":
    sys.exit(main())
