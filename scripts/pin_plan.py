#!/usr/bin/env python3
"""Check the partitions' pin plan on their LEF abstracts.

The row is the front end and stages 0 to 3, west to east, all R0 and on one
y (Top-level floorplan, Outline). Each hop between neighbours is a straight
wire across a channel, so a pin and its partner on the facing edge must sit
on the same track:

  ring    lane_out[i]  front end east, M4  ->  ring_in[i]  stage west, M4
          ring_out[i]  stage east, M4      ->  ring_in[i]  stage west, M4
  return  ret_out[i]   stage west, M6      ->  ret_in[i]   front end east, M6
          ret_out[i]   stage west, M6      ->  ret_in[i]   stage east, M6

All four stages are one abstract, so a stage's east pins are checked against
its own west pins. Stage 3's U-turn from ring_out to its own ret_in runs in
the top's east margin and is no straight hop; it is not checked here. Every
bit of RING_W (Aoudad-LPM package) must be present on both sides, on the
planned layer, on the planned edge (west: x = 0, east: x = the SIZE width,
both within half a database unit) and on a track of that layer.

Tolerance: two pin centres match when they differ by less than half a track
pitch of their layer (M4 0.024 um, M6 0.032 um with the platform's tracks),
i.e. when the same track is the nearest to both. At half a pitch or more the
nearest tracks differ and the hop wire would need a jog. The pitches and
offsets are read from the platform's track file.

Exit status: 0 when the plan holds, 1 when it is violated (a mismatch, a
missing pin, a wrong layer or edge, an off-track pin), 2 when the check
cannot run (a missing, empty or unparsed file, no macro of the expected
name, no RING_W). --table FILE writes the pin plan of each partition edge
as reStructuredText, whether the check passes or not, with its verdict.
"""
import argparse
import ast
import os
import re
import statistics
import sys
import textwrap

PROG = "pin_plan"


class CannotRun(Exception):
    """The check cannot run: exit 2."""


# LEF READER
# Only what a macro abstract holds: header statements, UNITS, MACRO with
# SIZE, ORIGIN, PIN/PORT with LAYER and RECT, OBS. A statement it does not
# know is an error, never skipped.
def tokenize(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    tokens = []
    for number, line in enumerate(text.splitlines(), 1):
        for match in re.finditer(r'"[^"]*"|#.*|[^\s"]+', line):
            token = match.group(0)
            if token.startswith("#"):
                break
            tokens.append((token, number))
    if not tokens:
        raise CannotRun(f"{path} is empty")
    return tokens


class Reader:
    def __init__(self, path):
        self.path = path
        self.tokens = tokenize(path)
        self.position = 0

    def fail(self, message, line=None):
        if line is None:
            line = self.tokens[min(self.position, len(self.tokens) - 1)][1]
        raise CannotRun(f"{self.path}:{line}: cannot parse: {message}")

    def at_end(self):
        return self.position >= len(self.tokens)

    def next(self, what="a token"):
        if self.at_end():
            self.fail(f"file ends where {what} was expected")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def statement(self, first):
        """Tokens after first up to the closing ';'."""
        words = []
        while True:
            token, line = self.next(f"';' to close {first}")
            if token == ";":
                return words
            if token in ("END", "PIN", "PORT", "MACRO", "OBS"):
                self.fail(f"{first} statement is not closed by ';' before {token}", line)
            words.append(token)

    def number(self, token, line):
        try:
            return float(token)
        except ValueError:
            self.fail(f"'{token}' is not a number", line)

    def skip_block(self, name):
        """Skip to END name (UNITS sections and the like keep the ';' rule)."""
        while True:
            token, line = self.next(f"END {name}")
            if token == "END":
                closing, _ = self.next(f"END {name}")
                if closing == name:
                    return

    def read(self):
        macros = {}
        dbu = None
        while not self.at_end():
            token, line = self.next()
            if token in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE",
                         "NOWIREEXTENSIONATPIN", "MANUFACTURINGGRID", "CLEARANCEMEASURE"):
                self.statement(token)
            elif token == "UNITS":
                while True:
                    word, word_line = self.next("END UNITS")
                    if word == "END":
                        closing, _ = self.next("END UNITS")
                        if closing != "UNITS":
                            self.fail(f"END {closing} inside UNITS", word_line)
                        break
                    words = self.statement(word)
                    if word == "DATABASE":
                        if len(words) != 2 or words[0] != "MICRONS":
                            self.fail("DATABASE MICRONS n ; expected", word_line)
                        dbu = self.number(words[1], word_line)
            elif token == "PROPERTYDEFINITIONS":
                self.skip_block("PROPERTYDEFINITIONS")
            elif token == "MACRO":
                name, _ = self.next("a macro name")
                macros[name] = self.read_macro(name, line)
            elif token == "END":
                closing, _ = self.next("END LIBRARY")
                if closing != "LIBRARY":
                    self.fail(f"END {closing} outside any block", line)
                if not self.at_end():
                    self.fail("text after END LIBRARY", self.tokens[self.position][1])
            else:
                self.fail(f"unknown statement {token}", line)
        if not macros:
            raise CannotRun(f"{self.path}: no MACRO")
        return macros, dbu or 1000.0

    def read_macro(self, name, macro_line):
        macro = {"name": name, "size": None, "origin": (0.0, 0.0), "pins": {}, "line": macro_line}
        while True:
            token, line = self.next(f"END {name}")
            if token in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "SOURCE", "EEQ",
                         "LEQ", "FIXEDMASK"):
                self.statement(token)
            elif token == "SIZE":
                words = self.statement(token)
                if len(words) != 3 or words[1] != "BY":
                    self.fail("SIZE w BY h ; expected", line)
                macro["size"] = (self.number(words[0], line), self.number(words[2], line))
            elif token == "ORIGIN":
                words = self.statement(token)
                if len(words) != 2:
                    self.fail("ORIGIN x y ; expected", line)
                macro["origin"] = (self.number(words[0], line), self.number(words[1], line))
            elif token == "PIN":
                pin_name, _ = self.next("a pin name")
                if pin_name in macro["pins"]:
                    self.fail(f"pin {pin_name} given twice", line)
                macro["pins"][pin_name] = self.read_pin(pin_name, line)
            elif token in ("OBS", "DENSITY"):
                self.skip_statements(token)
            elif token == "END":
                closing, _ = self.next(f"END {name}")
                if closing != name:
                    self.fail(f"END {closing} closes MACRO {name}", line)
                if macro["size"] is None:
                    self.fail(f"MACRO {name} has no SIZE", macro_line)
                # Geometry is given relative to ORIGIN; move it to the
                # placement origin
                dx, dy = macro["origin"]
                for pin in macro["pins"].values():
                    pin["shapes"] = [(layer, x1 + dx, y1 + dy, x2 + dx, y2 + dy)
                                     for layer, x1, y1, x2, y2 in pin["shapes"]]
                return macro
            else:
                self.fail(f"unknown statement {token} in MACRO {name}", line)

    def skip_statements(self, block):
        """Statements closed by ';' up to a bare END (OBS, DENSITY)."""
        while True:
            token, line = self.next(f"END of {block}")
            if token == "END":
                return
            self.statement(token)

    def read_pin(self, name, pin_line):
        pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": [], "line": pin_line}
        while True:
            token, line = self.next(f"END {name}")
            if token == "DIRECTION":
                pin["direction"] = " ".join(self.statement(token))
            elif token == "USE":
                pin["use"] = " ".join(self.statement(token))
            elif token in ("SHAPE", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY",
                           "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY") or \
                    token.startswith("ANTENNA"):
                self.statement(token)
            elif token == "PORT":
                pin["shapes"].extend(self.read_port(name))
            elif token == "END":
                closing, _ = self.next(f"END {name}")
                if closing != name:
                    self.fail(f"END {closing} closes PIN {name}", line)
                return pin
            else:
                self.fail(f"unknown statement {token} in PIN {name}", line)

    def read_port(self, pin_name):
        shapes = []
        layer = None
        while True:
            token, line = self.next(f"END of a PORT of {pin_name}")
            if token == "END":
                return shapes
            words = self.statement(token)
            if token == "LAYER":
                if not words:
                    self.fail("LAYER without a name", line)
                layer = words[0]
            elif token in ("CLASS", "WIDTH"):
                pass
            elif token == "RECT":
                if words and words[0] == "MASK":
                    words = words[2:]
                if len(words) != 4:
                    self.fail(f"RECT of {pin_name} needs four numbers", line)
                if layer is None:
                    self.fail(f"RECT of {pin_name} before any LAYER", line)
                x1, y1, x2, y2 = (self.number(word, line) for word in words)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            else:
                # POLYGON, PATH, VIA, ITERATE: shapes this check cannot place
                self.fail(f"{token} in PIN {pin_name} is not supported", line)


def read_macro(path, expected):
    macros, dbu = Reader(path).read()
    if expected not in macros:
        raise CannotRun(f"{path}: no MACRO {expected} (found {', '.join(sorted(macros))})")
    macro = macros[expected]
    macro["path"] = path
    macro["dbu"] = dbu
    return macro


# TRACKS AND BUS WIDTH
def read_tracks(path, layers):
    """y offset and pitch of each horizontal layer from the platform's make_tracks file."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read the track file {path}: {error.strerror}")
    tracks = {}
    for line in text.splitlines():
        words = line.split()
        if len(words) < 2 or words[0] != "make_tracks":
            continue
        options = dict(zip(words[2::2], words[3::2]))
        try:
            tracks[words[1]] = (float(options["-y_offset"]), float(options["-y_pitch"]))
        except (KeyError, ValueError):
            raise CannotRun(f"{path}: cannot read the y offset and pitch of {words[1]}: {line.strip()}")
    for layer in layers:
        if layer not in tracks:
            raise CannotRun(f"{path}: no make_tracks line for {layer}")
    return tracks


def ring_width(path):
    """RING_W of the package, from its integer localparams."""
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CannotRun(f"cannot read the package {path}: {error.strerror}")
    text = re.sub(r"//.*", "", text)
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        try:
            values[name] = evaluate(ast.parse(expression.strip(), mode="eval").body, values)
        except (SyntaxError, KeyError, ValueError):
            continue
    if "RING_W" not in values or values["RING_W"] <= 0:
        raise CannotRun(f"{path}: cannot evaluate RING_W")
    return values["RING_W"]


def evaluate(node, values):
    if isinstance(node, ast.Constant) and isinstance(node.value, int):
        return node.value
    if isinstance(node, ast.Name):
        return values[node.id]
    if isinstance(node, ast.BinOp):
        left, right = evaluate(node.left, values), evaluate(node.right, values)
        operations = {ast.Add: lambda: left + right, ast.Sub: lambda: left - right,
                      ast.Mult: lambda: left * right, ast.Div: lambda: left // right}
        if type(node.op) in operations:
            return operations[type(node.op)]()
    raise ValueError("not an integer expression")


# PINS
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def edges_of(shape, macro):
    _, x1, y1, x2, y2 = shape
    width, height = macro["size"]
    eps = 0.5 / macro["dbu"]
    edges = []
    if x1 <= eps:
        edges.append("west")
    if x2 >= width - eps:
        edges.append("east")
    if y1 <= eps:
        edges.append("south")
    if y2 >= height - eps:
        edges.append("north")
    return edges


def describe(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1:g} {y1:g} {x2:g} {y2:g})"


def edge_group(macro, base, edge, layer, tracks, faults):
    """y centre of each bit of a bus on one edge and layer, by bit index."""
    eps = 0.5 / macro["dbu"]
    offset, pitch = tracks[layer]
    found = {}
    for name, pin in macro["pins"].items():
        match = BIT.match(name)
        if name == base:
            faults.append(f"{macro['name']}: {name} is a scalar pin, a bus was expected")
            continue
        if not match or match.group(1) != base:
            continue
        bit = int(match.group(2))
        placed = [shape for shape in pin["shapes"]
                  if shape[0] == layer and edge in edges_of(shape, macro)]
        if not placed:
            shapes = ", ".join(describe(shape) for shape in pin["shapes"]) or "no shape"
            faults.append(f"{macro['name']}: {name} has no {layer} shape on the {edge} edge "
                          f"({shapes})")
            continue
        centres = sorted({round((shape[2] + shape[4]) / 2, 6) for shape in placed})
        if len(centres) > 1:
            faults.append(f"{macro['name']}: {name} has {len(centres)} {layer} shapes on the "
                          f"{edge} edge at different y ({', '.join(f'{c:.3f}' for c in centres)})")
            continue
        centre = centres[0]
        steps = (centre - offset) / pitch
        if abs(steps - round(steps)) * pitch > eps:
            faults.append(f"{macro['name']}: {name} at y = {centre:.4f} is off the {layer} "
                          f"tracks ({offset:g} + k x {pitch:g} um)")
            continue
        found[bit] = centre
    return found


def check_hop(hop, macros, tracks, bits, faults):
    """Compare the driving and receiving pins of one hop, bit by bit."""
    (from_macro, from_bus, from_edge), (to_macro, to_bus, to_edge), layer = \
        hop["from"], hop["to"], hop["layer"]
    own = []
    source = edge_group(macros[from_macro], from_bus, from_edge, layer, tracks, own)
    target = edge_group(macros[to_macro], to_bus, to_edge, layer, tracks, own)
    tolerance = tracks[layer][1] / 2
    for found, side, macro, bus in ((source, "driving", from_macro, from_bus),
                                    (target, "receiving", to_macro, to_bus)):
        for bit in range(bits):
            if bit not in found and not any(f"{macro}: {bus}[{bit}] " in fault for fault in own):
                own.append(f"{macro}: {bus}[{bit}] is missing ({side} side)")
        for bit in sorted(found):
            if bit >= bits:
                own.append(f"{macro}: {bus}[{bit}] is beyond RING_W = {bits}")
    worst = 0.0
    for bit in range(bits):
        if bit in source and bit in target:
            offset = target[bit] - source[bit]
            worst = max(worst, abs(offset))
            if abs(offset) >= tolerance - 1e-9:
                own.append(f"{from_macro} {from_bus}[{bit}] at y = {source[bit]:.3f} against "
                           f"{to_macro} {to_bus}[{bit}] at y = {target[bit]:.3f}: "
                           f"{offset:+.3f} um ({offset / tracks[layer][1]:+g} {layer} tracks)")
    faults.extend(own)
    pairs = sum(1 for bit in range(bits) if bit in source and bit in target)
    return {"pairs": pairs, "worst": worst, "tolerance": tolerance, "faults": len(own)}


HOPS = [
    {"name": "ring, front end to stage 0",
     "from": ("lpm_fe", "lane_out", "east"), "to": ("lpm_stage", "ring_in", "west"),
     "layer": "M4"},
    {"name": "ring, stage to next stage",
     "from": ("lpm_stage", "ring_out", "east"), "to": ("lpm_stage", "ring_in", "west"),
     "layer": "M4"},
    {"name": "return, stage 0 to front end",
     "from": ("lpm_stage", "ret_out", "west"), "to": ("lpm_fe", "ret_in", "east"),
     "layer": "M6"},
    {"name": "return, stage to previous stage",
     "from": ("lpm_stage", "ret_out", "west"), "to": ("lpm_stage", "ret_in", "east"),
     "layer": "M6"},
]


# TABLE
def plan_rows(macro):
    """One row per edge and pin group of the signal pins."""
    groups = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = BIT.match(name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        edged = [(edge, shape) for shape in pin["shapes"] for edge in edges_of(shape, macro)]
        edge, shape = edged[0] if edged else ("inside", pin["shapes"][0] if pin["shapes"] else None)
        if shape is None:
            edge = "no shape"
        groups.setdefault((edge, base), []).append((bit, shape, pin["direction"]))
    rows = []
    for (edge, base), members in groups.items():
        members.sort()
        layers = sorted({shape[0] for _, shape, _ in members if shape})
        along_y = edge in ("west", "east", "inside")
        positions = [((shape[2] + shape[4]) / 2 if along_y else (shape[1] + shape[3]) / 2)
                     for _, shape, _ in members if shape]
        steps = [b - a for a, b in zip(positions, positions[1:])]
        if not steps:
            order, pitch = "-", "-"
        else:
            order = ("ascending" if all(s > 0 for s in steps) else
                     "descending" if all(s < 0 for s in steps) else "mixed")
            sizes = [abs(s) for s in steps]
            pitch = (f"{min(sizes):.3f} / {statistics.median(sizes):.3f} / {max(sizes):.3f}")
        span = spans(positions)
        directions = sorted({d.split()[0].lower() for _, _, d in members if d})
        rows.append({"edge": edge, "group": base, "count": len(members),
                     "bits": f"[{members[-1][0]}:{members[0][0]}]" if len(members) > 1 else "",
                     "layer": ", ".join(layers), "pitch": pitch, "order": order, "span": span,
                     "axis": "y" if along_y else "x", "direction": "/".join(directions),
                     "start": min(positions) if positions else 0.0})
    edge_order = {"west": 0, "east": 1, "south": 2, "north": 3, "inside": 4, "no shape": 5}
    rows.sort(key=lambda row: (edge_order[row["edge"]], row["start"], row["group"]))
    return rows


def spans(positions):
    """Least to greatest, in pieces where a step exceeds ten typical steps."""
    if not positions:
        return "-"
    ordered = sorted(positions)
    if len(ordered) == 1:
        return f"{ordered[0]:.3f}"
    typical = statistics.median(b - a for a, b in zip(ordered, ordered[1:]))
    pieces = [[ordered[0], ordered[0]]]
    for position in ordered[1:]:
        if position - pieces[-1][1] > 10 * typical:
            pieces.append([position, position])
        else:
            pieces[-1][1] = position
    return " and ".join(f"{low:.3f} to {high:.3f}" if high > low else f"{low:.3f}"
                        for low, high in pieces)


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(w) for w in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    lines.append("")
    return lines


def write_table(path, macros, hop_results, verdict, args, bits):
    run = f" of run {args.run}" if args.run else " (run not named)"
    lines = [
        ".. Generated by scripts/pin_plan.py; do not edit.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        f"Generated by ``scripts/pin_plan.py`` from ``{args.fe}`` and ``{args.stage}``{run}, "
        f"with the track pitches of the platform's track file. Check: {verdict}",
        "",
        f"Hop pins, bit by bit (RING_W = {bits}); a pair matches when its y centres differ by "
        "less than half a track pitch of its layer:",
        "",
    ]
    hop_rows = []
    for hop, result in zip(HOPS, hop_results):
        (fm, fb, fe), (tm, tb, te) = hop["from"], hop["to"]
        hop_rows.append([hop["name"], f"``{fm}`` ``{fb}`` ({fe})", f"``{tm}`` ``{tb}`` ({te})",
                         hop["layer"], str(result["pairs"]), f"{result['worst']:.3f}",
                         f"< {result['tolerance']:.3f}", str(result["faults"])])
    lines += list_table("Hop pins", ["hop", "driving pins", "receiving pins", "layer",
                                     "pairs", "largest offset (um)", "tolerance (um)", "faults"],
                        hop_rows)
    lines += ["Pin groups of each partition edge. Positions are y on the west and east edges and "
              "x on the south edge, in um from the partition's lower left corner; the pitch is "
              "the spacing of adjacent bits (least / typical / largest), the order that of the "
              "positions as the bit index rises, and the span runs from the least to the "
              "greatest position, in pieces where the bus has a gap.", ""]
    for key in ("lpm_fe", "lpm_stage"):
        macro = macros[key]
        width, height = macro["size"]
        rows = [[row["edge"], f"``{row['group']}{row['bits']}``", row["direction"], row["layer"],
                 str(row["count"]), row["pitch"], row["order"],
                 f"{row['axis']} = {row['span']}"] for row in plan_rows(macro)]
        lines += list_table(f"``{key}`` ({width:g} x {height:g} um)",
                            ["edge", "pin group", "direction", "layer", "count",
                             "pitch (um)", "order", "span (um)"], rows,
                            [8, 18, 8, 6, 6, 16, 10, 18])
    # Wrap the paragraphs; table lines start with blanks or '.. '
    lines = [textwrap.fill(line, 79, break_long_words=False, break_on_hyphens=False)
             if line and not line.startswith((" ", "..")) else line for line in lines]
    directory = os.path.dirname(path)
    try:
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(path, "w") as stream:
            stream.write("\n".join(lines))
    except OSError as error:
        raise CannotRun(f"cannot write {path}: {error.strerror}")


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--fe", required=True, help="LEF abstract of lpm_fe")
    parser.add_argument("--stage", required=True, help="LEF abstract of lpm_stage")
    parser.add_argument("--tracks", default=os.path.join(
        flow_home, "platforms", "asap7", "openRoad", "make_tracks.tcl"),
        help="the platform's make_tracks file (track offsets and pitches)")
    parser.add_argument("--package", default=os.path.join(root, "rtl", "lpm_pkg.sv"),
                        help="the package that gives RING_W")
    parser.add_argument("--table", help="write the pin plan as reStructuredText here")
    parser.add_argument("--run", default="", help="name of the run that wrote the LEF files")
    parser.add_argument("--title", default="Pin plan tables", help="the table document's title")
    parser.add_argument("--max-lines", type=int, default=25,
                        help="faults printed at most (all are counted)")
    args = parser.parse_args()

    try:
        tracks = read_tracks(args.tracks, ("M4", "M6"))
        bits = ring_width(args.package)
        macros = {"lpm_fe": read_macro(args.fe, "lpm_fe"),
                  "lpm_stage": read_macro(args.stage, "lpm_stage")}
        for macro in macros.values():
            print(f"{PROG}: {macro['path']}: MACRO {macro['name']} {macro['size'][0]:g} x "
                  f"{macro['size'][1]:g} um, {len(macro['pins'])} pins")
        faults = []
        results = []
        for hop in HOPS:
            before = len(faults)
            result = check_hop(hop, macros, tracks, bits, faults)
            results.append(result)
            (fm, fb, fe), (tm, tb, te) = hop["from"], hop["to"]
            status = "ok  " if not result["faults"] else "FAIL"
            print(f"{status} {hop['name']}: {fm} {fb} ({fe}) -> {tm} {tb} ({te}) on "
                  f"{hop['layer']}: {result['pairs']} of {bits} pairs, largest offset "
                  f"{result['worst']:.3f} um (tolerance < {result['tolerance']:.3f} um), "
                  f"{plural(result['faults'], 'fault')}")
            for fault in faults[before:before + args.max_lines]:
                print(f"     {fault}")
            if result["faults"] > args.max_lines:
                print(f"     ... and {result['faults'] - args.max_lines} more")
        verdict = ("passed: every hop pin faces its partner on the same track."
                   if not faults else f"FAILED with {plural(len(faults), 'fault')}.")
        if args.table:
            write_table(args.table, macros, results, verdict, args, bits)
            print(f"{PROG}: wrote {args.table}")
    except CannotRun as error:
        print(f"{PROG}: check cannot run: {error}", file=sys.stderr)
        return 2
    if faults:
        print(f"{PROG}: pin plan violated: {plural(len(faults), 'fault')}", file=sys.stderr)
        return 1
    print(f"{PROG}: pin plan holds: {len(HOPS)} hops, {bits} bits each")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:  # a crash is no verdict on the plan
        print(f"{PROG}: check cannot run: internal error: {error!r}", file=sys.stderr)
        status = 2
    sys.exit(status)
