# ----------------------------------------------------------------------------
# congestion_picture.py : global-route usage per gcell as a PNG
# ----------------------------------------------------------------------------
# Run as: python3 scripts/congestion_picture.py [BUILD] [PNG]
# after scripts/read_ports.tcl, which writes the segments and the layout.
import os
import struct
import sys
import zlib

build = sys.argv[1] if len(sys.argv) > 1 else os.environ.get("BUILD", "build")
png_file = sys.argv[2] if len(sys.argv) > 2 else os.path.join(build, "own", "congestion.png")
work = os.path.join(build, "own", "read_ports")

# Tracks per gcell side over pitch, less the global-route stage's reserves
# (flow/grt.tcl).
PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
RESERVE = {"Metal2": 0.65, "Metal3": 0.50, "Metal4": 0.15, "Metal5": 0.15}
GCELL = 7200


def fail(message):
    print("FAIL  congestion_picture: " + message)
    sys.exit(1)


# ============================================================================
# Inputs
# ============================================================================
for name in ("grt.segments", "grt.layout"):
    if not os.path.isfile(os.path.join(work, name)):
        fail("missing input " + os.path.join(work, name))

layout = {"macro": []}
with open(os.path.join(work, "grt.layout")) as handle:
    for line in handle:
        words = line.split()
        if words[0] == "macro":
            layout["macro"].append([int(word) for word in words[1:]])
        elif words[0] == "line_buffer":
            layout["line_buffer"] = [int(word) for word in words[2:]]
        else:
            layout[words[0]] = [int(word) for word in words[1:]]
dbu = layout["dbu"][0]
die = layout["die"]
columns = die[2] // GCELL + 1
rows = die[3] // GCELL + 1

# Wires crossing each gcell, by layer.
usage = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH}
with open(os.path.join(work, "grt.segments")) as handle:
    for line in handle:
        words = line.split()
        if len(words) != 6 or words[2] != words[5] or words[2] not in PITCH:
            continue
        x1, y1, x2, y2 = (int(words[index]) // GCELL for index in (0, 1, 3, 4))
        grid = usage[words[2]]
        for row in range(min(y1, y2), max(y1, y2) + 1):
            for column in range(min(x1, x2), max(x1, x2) + 1):
                grid[row][column] += 1

capacity = {layer: GCELL / dbu / PITCH[layer] * (1 - RESERVE[layer]) for layer in PITCH}
total_capacity = sum(capacity.values())


# ============================================================================
# Usage of a region
# ============================================================================
def region_usage(box, layer):
    x1, y1, x2, y2 = (value // GCELL for value in box)
    cells = [usage[layer][row][column] for row in range(y1, y2 + 1) for column in range(x1, x2 + 1)]
    return sum(cells) / len(cells) / capacity[layer]


print("%-8s %10s %12s" % ("layer", "die, %", "line buffer, %"))
for layer in PITCH:
    print("%-8s %10.1f %12.1f" % (layer, 100 * region_usage(die, layer), 100 * region_usage(layout["line_buffer"], layer)))

# ============================================================================
# Picture
# ============================================================================
# Usage of Metal2 to Metal5 together against their derated tracks, white at
# zero to red at 100%, black above. Macros are grey, the line buffer flops'
# bounding box is outlined in blue.
SCALE = 3
width, height = columns * SCALE, rows * SCALE
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def colour(value):
    if value > 1.0:
        return (0, 0, 0)
    level = int(255 * (1 - value))
    return (255, level, level)


for row in range(rows):
    for column in range(columns):
        value = sum(usage[layer][row][column] for layer in PITCH) / total_capacity
        for y in range(SCALE):
            for x in range(SCALE):
                pixels[(rows - 1 - row) * SCALE + y][column * SCALE + x] = colour(value)


def outline(box, rgb, thickness):
    x1, y1, x2, y2 = (value * SCALE // GCELL for value in box)
    for step in range(thickness):
        for x in range(max(x1, 0), min(x2, width - 1) + 1):
            for y in (y1 + step, y2 - step):
                if 0 <= y < height:
                    pixels[height - 1 - y][x] = rgb
        for y in range(max(y1, 0), min(y2, height - 1) + 1):
            for x in (x1 + step, x2 - step):
                if 0 <= x < width:
                    pixels[height - 1 - y][x] = rgb


for macro in layout["macro"]:
    outline(macro, (128, 128, 128), 2)
outline(layout["line_buffer"], (0, 0, 255), 2)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print("wrote %s (%d x %d)" % (png_file, width, height))
