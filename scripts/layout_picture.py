"""Draws a small PNG of a level from the shapes that layout_shapes.tcl lists.

python layout_picture.py SHAPES PNG [MASTER=SHAPES ...]: each MASTER=SHAPES
draws that partition's own shapes inside every instance of it."""
import struct
import sys
import zlib

import numpy as np

shapes_path, picture_path = sys.argv[1:3]
partitions = dict(argument.split("=", 1) for argument in sys.argv[3:])
largest_px = 800

def read_shapes(path, dx=0.0, dy=0.0):
    found = []
    for line in open(path):
        kind, *fields = line.split()
        x0, y0, x1, y1 = (float(value) for value in fields[:4])
        found.append((kind, x0 + dx, y0 + dy, x1 + dx, y1 + dy, *fields[4:]))
    return found


shapes = read_shapes(shapes_path)
for shape in list(shapes):
    if shape[0] == "macro" and len(shape) > 5 and shape[5] in partitions:
        inner = read_shapes(partitions[shape[5]], shape[1], shape[2])
        shapes.remove(shape)
        shapes += [("partition", *shape[1:5])]
        shapes += [("inner_" + item[0], *item[1:]) for item in inner if item[0] in ("cell", "macro", "blockage")]
die = next(shape for shape in shapes if shape[0] == "die")
scale = (largest_px - 1) / max(die[3] - die[1], die[4] - die[2])
width_px = int((die[3] - die[1]) * scale) + 1
height_px = int((die[4] - die[2]) * scale) + 1

# Cell density, the partitions' cells in grey and the top's own in green
def cell_density(kind):
    density = np.zeros((height_px, width_px))
    for shape_kind, x0, y0, x1, y1, *_ in shapes:
        if shape_kind == kind:
            column, row = int((x0 + x1) / 2 * scale), int((y0 + y1) / 2 * scale)
            density[min(row, height_px - 1), min(column, width_px - 1)] += (x1 - x0) * (y1 - y0) * scale * scale
    # Spread each cell's area over a few pixels, so the shade reads as density
    radius = 3
    padded = np.pad(density, radius)
    summed = padded.cumsum(0).cumsum(1)
    summed = np.pad(summed, ((1, 0), (1, 0)))
    window = 2 * radius + 1
    density = (summed[window:, window:] - summed[:-window, window:] - summed[window:, :-window]
               + summed[:-window, :-window]) / window ** 2
    # A few levels keep the file small
    return np.round(np.clip(density, 0, 1) * 6) / 6


image = np.full((height_px, width_px, 3), 255, dtype=np.uint8)
inner = cell_density("inner_cell")
own = cell_density("cell")
image[:] = (255 - inner * 170).astype(np.uint8)[:, :, None]
own_pixels = own > 0
image[own_pixels] = np.stack([255 - own * 200, 255 - own * 60, 255 - own * 200], axis=-1)[own_pixels].astype(np.uint8)


def fill(box, colour, frame_only=False):
    x0, y0, x1, y1 = (int(value * scale) for value in box)
    x1, y1 = min(x1, width_px - 1), min(y1, height_px - 1)
    if frame_only:
        image[y0:y1 + 1, [x0, x1]] = colour
        image[[y0, y1], x0:x1 + 1] = colour
    else:
        image[y0:y1 + 1, x0:x1 + 1] = colour


def fill_frame(box, colour, thickness):
    for step in range(thickness):
        x0, y0, x1, y1 = (int(value * scale) for value in box)
        fill((x0 / scale + step / scale, y0 / scale + step / scale, x1 / scale - step / scale, y1 / scale - step / scale),
             colour, frame_only=True)


# Keep-outs in yellow, the partitions' macros in blue, the top's own macros in
# purple, pins in red and the partition outlines in dark red
colours = {"inner_blockage": (250, 225, 140), "blockage": (250, 225, 140), "inner_macro": (70, 110, 190),
           "macro": (150, 60, 170), "pin": (200, 30, 30)}
for kind in colours:
    for shape in shapes:
        if shape[0] == kind:
            fill(shape[1:5], colours[kind])
for kind in ("core", "die"):
    for shape in shapes:
        if shape[0] == kind:
            fill(shape[1:5], (40, 40, 40), frame_only=True)
for shape in shapes:
    if shape[0] == "partition":
        fill_frame(shape[1:5], (150, 20, 20), 2)
image = image[::-1]

# PNG writer
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height_px))


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


with open(picture_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width_px, height_px, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    picture.write(chunk(b"IEND", b""))
