#!/usr/bin/env python3
"""Static IR-drop map of both supply rails, from the sign-off's drop analysis.

Reads NET.voltage.csv for VDD and VSS from the sign-off's ir folder (one line
per supply pin: instance, terminal, layer, x and y in um, voltage), takes the
worst drop in each square bin and writes one PNG with VDD on the left and VSS
on the right, on one colour scale from no drop (dark blue) through green and
yellow to the larger of the two worst drops (red). A grey bin has no supply
pin. The scale's figures and the worst drop of each rail are printed, for the
caption. Written without an imaging library: the machine has none.

A missing file, a short or unparsed line, a voltage outside the supply range
or an empty rail is an error, never an empty map.

usage: drop_map.py IR_DIR SUPPLY_V OUT.png [BIN_UM]
"""

import csv
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def fail(message):
    sys.exit(f"drop_map: {message}")


def read_rail(path, net, supply):
    """Supply pins of one rail as (x, y, drop in volts)."""
    try:
        handle = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    points = []
    with handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header != HEADER:
            fail(f"{path}: header {header} is not {HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                fail(f"{path}:{number}: {len(row)} fields, not {len(HEADER)}")
            if row[1] != net:
                fail(f"{path}:{number}: terminal {row[1]}, not {net}")
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                fail(f"{path}:{number}: unparsed line {row}")
            if not -0.1 * supply <= volts <= 1.1 * supply:
                fail(f"{path}:{number}: {volts} V is outside the supply range")
            drop = supply - volts if net == "VDD" else volts
            points.append((x, y, drop))
    if not points:
        fail(f"{path}: no supply pin")
    return points


def colour(fraction):
    """Blue, cyan, green, yellow, red, for 0 to 1."""
    stops = [(0, 0, 96), (0, 160, 255), (0, 200, 0), (255, 230, 0), (230, 0, 0)]
    fraction = min(max(fraction, 0.0), 1.0) * (len(stops) - 1)
    low = min(int(fraction), len(stops) - 2)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(stops[low], stops[low + 1]))


def write_png(path, width, height, pixels):
    """pixels: rows of (r, g, b), top row first."""
    raw = b"".join(b"\x00" + bytes(c for pixel in row for c in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__.strip().splitlines()[-1])
    ir_dir, out = sys.argv[1], sys.argv[3]
    try:
        supply = float(sys.argv[2])
        size = float(sys.argv[4]) if len(sys.argv) == 5 else 2.0
    except ValueError:
        fail("supply and bin size are numbers")
    rails = {net: read_rail(f"{ir_dir}/{net}.voltage.csv", net, supply) for net in ("VDD", "VSS")}
    xs = [x for points in rails.values() for x, _, _ in points]
    ys = [y for points in rails.values() for _, y, _ in points]
    columns = int(max(xs) / size) + 1
    lines = int(max(ys) / size) + 1
    top = max(drop for points in rails.values() for _, _, drop in points)
    if top <= 0:
        fail("no drop on either rail")
    scale = 3  # pixels a bin
    gap = 8
    panels = []
    for net in ("VDD", "VSS"):
        worst = [[None] * columns for _ in range(lines)]
        for x, y, drop in rails[net]:
            i, j = int(y / size), int(x / size)
            if worst[i][j] is None or drop > worst[i][j]:
                worst[i][j] = drop
        panels.append(worst)
        peak = max(drop for _, _, drop in rails[net])
        print(f"{net}: worst drop {peak * 1000:.2f} mV ({100 * peak / supply:.2f}% of {supply} V) over {len(rails[net])} supply pins")
    print(f"scale: 0 mV (dark blue) to {top * 1000:.2f} mV (red), bins of {size} um, grey without a supply pin")
    width = 2 * columns * scale + gap
    pixels = []
    for i in reversed(range(lines)):
        row = []
        for number, worst in enumerate(panels):
            if number:
                row.extend([(255, 255, 255)] * gap)
            for j in range(columns):
                drop = worst[i][j]
                pixel = (160, 160, 160) if drop is None else colour(drop / top)
                row.extend([pixel] * scale)
        for _ in range(scale):
            pixels.append(row)
    write_png(out, width, len(pixels), pixels)
    print(f"wrote {out}: {width} x {len(pixels)} pixels")


if __name__ == "__main__":
    main()
