#!/usr/bin/env python3
# Static drop map

import argparse
import csv
import struct
import sys
import zlib


def read_voltages(path, net, supply):
    """Drops at each node of one net's voltage file, as (x, y, drop) in um and V."""
    points = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or [name.strip() for name in header[3:6]] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"{path}: not a voltage file (header {header})")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise ValueError(f"{path}:{number}: unparsed line {row}")
            points.append((x, y, supply - volts if net == "VDD" else volts))
    if not points:
        raise ValueError(f"{path}: no nodes")
    return points


def colour(fraction):
    """Blue for no drop through green and yellow to red at the budget."""
    fraction = min(1.0, max(0.0, fraction))
    stops = [(0.0, (40, 60, 200)), (0.33, (40, 180, 90)), (0.66, (240, 210, 40)), (1.0, (215, 40, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            step = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * step) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map the worst static drop of VDD and VSS in square bins")
    parser.add_argument("--vdd", required=True, help="voltage file of VDD (Instance,Terminal,Layer,X,Y,Voltage)")
    parser.add_argument("--vss", required=True, help="voltage file of VSS")
    parser.add_argument("--supply", type=float, default=0.7, help="nominal supply in V")
    parser.add_argument("--budget", type=float, required=True, help="drop in percent of the supply drawn red")
    parser.add_argument("--floorplan", required=True, help="the level's reports/floorplan.txt, for the die size")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per bin")
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    # Read the die and both nets
    sizes = {}
    with open(args.floorplan) as handle:
        for line in handle:
            key, _, value = line.partition(" ")
            sizes[key] = value
    try:
        die = (float(sizes["die_width_um"]), float(sizes["die_height_um"]))
    except (KeyError, ValueError):
        raise ValueError(f"{args.floorplan}: no die_width_um and die_height_um")
    nets = {"VDD": read_voltages(args.vdd, "VDD", args.supply), "VSS": read_voltages(args.vss, "VSS", args.supply)}
    columns = max(1, int(die[0] / args.bin + 0.999))
    rows = max(1, int(die[1] / args.bin + 0.999))
    worst_bin = [[None] * columns for _ in range(rows)]

    # Keep the worst drop of either net in each bin
    for net, points in nets.items():
        worst = max(points, key=lambda point: point[2])
        print(f"ir_map: {net} {len(points)} nodes, worst drop {worst[2] * 1000:.2f} mV "
              f"({100 * worst[2] / args.supply:.2f}% of {args.supply:.2f} V) at ({worst[0]:.1f}, {worst[1]:.1f}) um")
        for x, y, drop in points:
            column = int(x / args.bin)
            row = int(y / args.bin)
            if not (0 <= column < columns and 0 <= row < rows):
                raise ValueError(f"{net} node at ({x}, {y}) um is outside the die {die}")
            if worst_bin[row][column] is None or drop > worst_bin[row][column]:
                worst_bin[row][column] = drop

    # Draw north up, white where a bin has no node
    budget = args.budget / 100.0 * args.supply
    pixels = []
    for row in reversed(range(rows)):
        line = []
        for column in range(columns):
            drop = worst_bin[row][column]
            rgb = (255, 255, 255) if drop is None else colour(drop / budget)
            line.extend([rgb] * args.pixels)
        pixels.extend([line] * args.pixels)
    write_png(args.png, pixels)
    print(f"ir_map: {columns} x {rows} bins of {args.bin:g} um, red at {args.budget:g}%, written {args.png}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"ir_map: {error}", file=sys.stderr)
        sys.exit(1)
