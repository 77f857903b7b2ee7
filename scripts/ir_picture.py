"""Draws a small PNG of the static drop on one supply net, from the voltage
table that sign-off's ir check leaves (NET.voltage.csv).

python ir_picture.py PNG LIMIT_MV CSV [CSV ...]: one map a table, stacked top
to bottom at the same scale, each pixel the worst drop under it. Drops run
from white (none) through yellow to red at LIMIT_MV, and black above it."""
import csv
import struct
import sys
import zlib

import numpy as np

picture_path, limit_mv, *tables = sys.argv[1:]
limit_mv = float(limit_mv)
um_per_px = 1.0
gap_px = 6

maps = []
for table in tables:
    points = [(float(row["X location"]), float(row["Y location"]), 1000 * float(row["Voltage"]))
              for row in csv.DictReader(open(table))]
    xs, ys, drops = (np.array(values) for values in zip(*points))
    # A ground net rises where a supply net falls.
    if drops.mean() > 100:
        drops = drops.max() - drops
    width_px = int(xs.max() / um_per_px) + 2
    height_px = int(ys.max() / um_per_px) + 2
    worst = np.full((height_px, width_px), -1.0)
    np.maximum.at(worst, ((ys / um_per_px).astype(int), (xs / um_per_px).astype(int)), drops)
    maps.append(worst[::-1])

width_px = max(worst.shape[1] for worst in maps)
image = np.full((sum(worst.shape[0] for worst in maps) + gap_px * (len(maps) - 1), width_px, 3), 255,
                dtype=np.uint8)
top = 0
for worst in maps:
    height_px = worst.shape[0]
    share = np.clip(worst / limit_mv, 0, 1)
    # Ten colour steps keep the file small
    share = np.round(share * 10) / 10
    tile = np.stack([np.full_like(share, 255), 255 * (1 - share), 255 * np.clip(1 - 2 * share, 0, 1)], axis=2)
    tile[worst < 0] = (235, 235, 235)
    tile[worst > limit_mv] = (0, 0, 0)
    image[top:top + height_px, :worst.shape[1]] = tile.astype(np.uint8)
    top += height_px + gap_px

# PNG writer
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(image.shape[0]))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
