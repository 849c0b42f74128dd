# Congestion map of a global route

import re
import struct
import sys
import zlib

import numpy as np

guide_path, def_path, png_path = sys.argv[1:4]
lef_paths = sys.argv[4:]
reserve = 0.25

# Read the layers' direction and pitch, and the blocks' sizes
pitches = {}
directions = {}
sizes = {}
for path in lef_paths:
    text = open(path).read()
    for name, body in re.findall(r"^LAYER\s+(M\d)\s*\n(.*?)^END\s+\1", text, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.MULTILINE)
        if direction and pitch:
            directions[name] = direction.group(1)
            pitches[name] = float(pitch.group(1))
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.MULTILINE | re.DOTALL):
        sizes[name] = (float(width), float(height))

# Read the die and the placed blocks
design = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [int(value) for value in re.findall(r"-?\d+", design.split("DIEAREA")[1].split(";")[0])]
blocks = []
components = design.split("\nCOMPONENTS")[1].split("END COMPONENTS")[0]
for master, x, y, orient in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        blocks.append((int(x), int(y), int(int(x) + width * units), int(int(y) + height * units)))

# Count the guides that pass each gcell, by direction
# A gcell is the smallest guide box.
boxes = []
for line in open(guide_path):
    fields = line.split()
    if len(fields) == 5 and fields[4] in directions:
        boxes.append((int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3]), fields[4]))
if not boxes:
    raise SystemExit("congestion map: no guides in %s" % guide_path)
gcell = min(min(x1 - x0, y1 - y0) for x0, y0, x1, y1, layer in boxes if x1 > x0 and y1 > y0)
columns = (die[2] - die[0]) // gcell + 1
rows = (die[3] - die[1]) // gcell + 1
use = {"HORIZONTAL": np.zeros((rows, columns)), "VERTICAL": np.zeros((rows, columns))}
for x0, y0, x1, y1, layer in boxes:
    if layer == "M1":
        continue
    use[directions[layer]][(y0 - die[1]) // gcell:(y1 - die[1]) // gcell, (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] += 1

# Compare with the tracks that the router may fill
capacity = {"HORIZONTAL": 0.0, "VERTICAL": 0.0}
for layer, direction in directions.items():
    if layer != "M1":
        capacity[direction] += gcell / units / pitches[layer] * (1 - reserve)
ratio = np.maximum(use["HORIZONTAL"] / capacity["HORIZONTAL"], use["VERTICAL"] / capacity["VERTICAL"])

# Draw use from blue (empty) through green to red (full), blocks in grey, full gcells in white
blocked = np.zeros((rows, columns), bool)
for x0, y0, x1, y1 in blocks:
    blocked[(y0 - die[1]) // gcell:(y1 - die[1]) // gcell, (x0 - die[0]) // gcell:(x1 - die[0]) // gcell] = True
level = np.clip(ratio, 0, 1)
image = np.zeros((rows, columns, 3), np.uint8)
image[..., 0] = (255 * level).astype(np.uint8)
image[..., 1] = (204 * (1 - abs(level - 0.5) * 2)).astype(np.uint8)
image[..., 2] = (255 * (1 - level)).astype(np.uint8)
image[blocked & (ratio < 0.05)] = (70, 70, 70)
image[ratio >= 1.0] = (255, 255, 255)
image = image[::-1].repeat(2, 0).repeat(2, 1)

# Write the picture as a PNG
def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + row.tobytes() for row in image)
header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
with open(png_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
print("congestion map: %d x %d gcells of %.2f um, %d at or over 100%%, %d over 80%%, worst %.0f%%" % (
    columns, rows, gcell / units, int((ratio >= 1).sum()), int((ratio >= 0.8).sum()), 100 * ratio.max()))
