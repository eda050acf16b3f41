# ==============================================================================
# heatmap_image.py  Heat map of global-route usage as a picture
# ==============================================================================

# Each gcell of the routing heat map takes a colour from blue (empty)
# through green to red (full), and white above 100%.

import csv
import struct
import sys
import zlib

source, target = sys.argv[1], sys.argv[2]
cells = []
with open(source) as table:
    for row in csv.DictReader(table):
        cells.append((float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"]), float(row["value (%)"])))
if not cells:
    sys.exit(f"{source}: no gcell")

# The heat map's bins differ in size, so they are drawn into a grid of
# pixels 4 um square.
pixel = 4.0
columns = int(max(c[2] for c in cells) / pixel) + 1
rows = int(max(c[3] for c in cells) / pixel) + 1
grid = [[0.0] * columns for _ in range(rows)]
for x0, y0, x1, y1, value in cells:
    for row in range(int(y0 / pixel + 0.5), min(rows, int(y1 / pixel + 0.5))):
        for column in range(int(x0 / pixel + 0.5), min(columns, int(x1 / pixel + 0.5))):
            grid[row][column] = value

def colour(value):
    if value > 100.0:
        return (255, 255, 255)
    level = value / 100.0
    return (int(255 * level), int(255 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))

lines = []
for row in reversed(range(rows)):
    lines.append(b"\x00" + b"".join(bytes(colour(grid[row][column])) for column in range(columns)))

def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

with open(target, "wb") as image:
    image.write(b"\x89PNG\r\n\x1a\n")
    image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0)))
    image.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
    image.write(chunk(b"IEND", b""))
over = sum(1 for c in cells if c[4] > 100.0)
print(f"{len(cells)} gcells, highest usage {max(c[4] for c in cells):.0f}%, {over} over 100%")
