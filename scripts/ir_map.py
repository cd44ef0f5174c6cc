"""Static IR drop map of one supply net, as a PNG.

Reads a sign-off run's ir/NET.voltage.csv (instance, terminal, layer, x and y
in um, voltage in V, one row a cell pin) and paints each cell pin's drop on a
grid of PIXEL um: the supply less the voltage for a power net, the voltage
for a ground net. A pixel shows the largest drop of the pins in it; one with
no pin is black. The colour runs from blue (no drop) through green and
yellow to red at FULL_SCALE percent of the supply (default 3, the
specification's limit), and stays red beyond it. The figures printed are
the worst drop and where it is.

    python3 scripts/ir_map.py CSV NET SUPPLY_V OUT.png [--pixel 1.0] [--full-scale 3] [--zoom 1]

--zoom repeats each pixel that many times in x and y, for a readable size.
--block REGEX draws the pins of instances whose name matches (a hardened
block, which the drop analysis sees as one pin) as squares of 9 pixels.

NET is VDD or VSS (its kind is taken from the name: VSS and GND are ground).
The script fails on a missing or empty file, a header other than the one
above, a row it cannot read, or a drop below zero by more than 1 mV.
"""
import argparse
import re
import csv
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    sys.exit(f"ir_map: {message}")


def read(path, ground, supply):
    points = []
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [field.strip() for field in header] != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path}:{number}: {len(row)} fields, {len(HEADER)} expected")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: cannot read {row}")
            drop = volts if ground else supply - volts
            if drop < -0.001:
                fail(f"{path}:{number}: drop {drop * 1000:.2f} mV below zero")
            points.append((x, y, max(drop, 0.0), row[0]))
    if not points:
        fail(f"{path}: no pin")
    return points


def colour(fraction):
    """Blue, cyan, green, yellow, red as the fraction goes from 0 to 1."""
    stops = [(0.0, (20, 40, 160)), (0.25, (0, 170, 220)), (0.5, (40, 200, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3])
                   for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("csv")
    parser.add_argument("net")
    parser.add_argument("supply", type=float)
    parser.add_argument("out")
    parser.add_argument("--pixel", type=float, default=1.0)
    parser.add_argument("--full-scale", type=float, default=3.0)
    parser.add_argument("--zoom", type=int, default=1)
    parser.add_argument("--block", default="")
    args = parser.parse_args()
    if args.supply <= 0 or args.pixel <= 0 or args.full_scale <= 0 or args.zoom < 1:
        fail("supply, pixel, full scale and zoom must be positive")
    ground = args.net.upper() in ("VSS", "GND")
    points = read(args.csv, ground, args.supply)
    x0 = min(p[0] for p in points)
    y0 = min(p[1] for p in points)
    width = int((max(p[0] for p in points) - x0) / args.pixel) + 1
    height = int((max(p[1] for p in points) - y0) / args.pixel) + 1
    if width * height > 4_000_000:
        fail(f"{width} x {height} pixels: choose a larger --pixel")
    worst = [0.0] * (width * height)
    seen = [False] * (width * height)
    block = re.compile(args.block) if args.block else None
    for x, y, drop, name in points:
        column = int((x - x0) / args.pixel)
        row = height - 1 - int((y - y0) / args.pixel)
        reach = 4 if block is not None and block.fullmatch(name) else 0
        for r in range(max(row - reach, 0), min(row + reach, height - 1) + 1):
            for c in range(max(column - reach, 0), min(column + reach, width - 1) + 1):
                index = r * width + c
                seen[index] = True
                worst[index] = max(worst[index], drop)
    full = args.supply * args.full_scale / 100.0
    pixels = bytearray(width * height * 3)
    for index in range(width * height):
        if seen[index]:
            pixels[index * 3:index * 3 + 3] = bytes(colour(worst[index] / full))
    grid = f"{width} x {height} pixels of {args.pixel} um"
    if args.zoom > 1:
        zoomed = bytearray()
        for row in range(height):
            line = bytearray()
            for column in range(width):
                line += pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] * args.zoom
            zoomed += line * args.zoom
        pixels, width, height = zoomed, width * args.zoom, height * args.zoom
    write_png(args.out, width, height, pixels)
    x, y, drop, _ = max(points, key=lambda point: point[2])
    print(f"ir_map: {args.net} worst drop {drop * 1000:.2f} mV ({100 * drop / args.supply:.2f}% "
          f"of {args.supply} V) at ({x:.1f}, {y:.1f}) um; {len(points)} pins; "
          f"{grid}, red at {args.full_scale}%; "
          f"written by scripts/ir_map.py to {args.out}")


if __name__ == "__main__":
    main()
