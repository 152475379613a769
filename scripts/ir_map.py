#!/usr/bin/env python3
import argparse
import csv
import struct
import zlib


def colour(fraction):
    if fraction > 1.0:
        return (255, 0, 255)
    stops = [(0.0, (0, 0, 160)), (0.33, (0, 160, 255)), (0.66, (255, 220, 0)), (1.0, (230, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(c for rgb in row for c in rgb) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


parser = argparse.ArgumentParser()
parser.add_argument("voltages")
parser.add_argument("png")
parser.add_argument("--supply", type=float, required=True, help="0.63 for VDD, 0 for VSS")
parser.add_argument("--limit-mv", type=float, required=True)
parser.add_argument("--um-per-pixel", type=float, default=1.0)
args = parser.parse_args()

points = []
with open(args.voltages) as source:
    for row in csv.DictReader(source):
        drop = abs(args.supply - float(row["Voltage"])) * 1000.0
        points.append((float(row["X location"]), float(row["Y location"]), drop))
if not points:
    raise SystemExit(f"FAIL no points in {args.voltages}")

width = int(max(x for x, _, _ in points) / args.um_per_pixel) + 1
height = int(max(y for _, y, _ in points) / args.um_per_pixel) + 1
worst = [[None] * width for _ in range(height)]
for x, y, drop in points:
    column = int(x / args.um_per_pixel)
    row = height - 1 - int(y / args.um_per_pixel)
    if worst[row][column] is None or drop > worst[row][column]:
        worst[row][column] = drop
pixels = [[(40, 40, 40) if value is None else colour(value / args.limit_mv) for value in row] for row in worst]
pixels += [[colour(column / (width - 1)) for column in range(width)] for _ in range(max(4, height // 40))]
write_png(args.png, width, len(pixels), pixels)
print(f"{args.png}: worst {max(d for _, _, d in points):.2f} mV over {len(points)} points, scale 0 to {args.limit_mv} mV")
