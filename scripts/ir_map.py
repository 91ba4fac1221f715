#!/usr/bin/env python3
"""Small PNG map of the static drop that sign-off's ir check wrote for one rail (NET.voltage.csv)."""

import argparse
import csv
import struct
import sys
import zlib

# Drop colour scale: white at no drop, through yellow and orange, to dark red at the limit
SCALE = [(255, 255, 255), (255, 237, 160), (254, 178, 76), (240, 59, 32), (128, 0, 38)]


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(SCALE) - 1)
    low = int(fraction)
    high = min(low + 1, len(SCALE) - 1)
    part = fraction - low
    return tuple(round(a + (b - a) * part) for a, b in zip(SCALE[low], SCALE[high]))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages", help="NET.voltage.csv of sign-off's ir check")
    parser.add_argument("--supply", type=float, required=True, help="rail voltage (V)")
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, so drop is the voltage itself")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--limit-pct", type=float, default=2.0, help="drop drawn darkest")
    parser.add_argument("--width", type=int, default=450)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    height = round(args.width * args.die[1] / args.die[0])
    worst = [[0.0] * args.width for _ in range(height)]
    points = 0
    with open(args.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            x = float(row["X location"])
            y = float(row["Y location"])
            voltage = float(row["Voltage"])
            drop = voltage if args.ground else args.supply - voltage
            column = min(int(x / args.die[0] * args.width), args.width - 1)
            line = min(int((args.die[1] - y) / args.die[1] * height), height - 1)
            worst[line][column] = max(worst[line][column], drop)
            points += 1
    if not points:
        sys.exit(f"{args.voltages} holds no voltage")

    limit = args.limit_pct / 100.0 * args.supply
    raw = b"".join(b"\x00" + bytes(value for drop in line for value in colour(drop / limit)) for line in worst)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", args.width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(args.out, "wb") as handle:
        handle.write(png)
    peak = max(max(line) for line in worst)
    print(f"wrote {args.out} ({args.width} x {height}) from {points} pins, worst drop {peak * 1000:.1f} mV "
          f"({peak / args.supply * 100:.2f}%)")


if __name__ == "__main__":
    main()
