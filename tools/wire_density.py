# Signal wire density of a routed database, drawn as a PNG heat map of 2 um tiles.
# Usage: openroad -python -exit tools/wire_density.py DB PNG
import struct
import sys
import zlib

import odb

TILE_UM = 2.0


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def colour(value):
    # Black through blue, green and yellow to red as the density rises to 1.
    value = max(0.0, min(1.0, value))
    stops = [(0.0, (0, 0, 0)), (0.25, (0, 0, 200)), (0.5, (0, 180, 0)), (0.75, (230, 220, 0)), (1.0, (230, 0, 0))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            share = (value - low) / (high - low)
            return [int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb)]
    return list(stops[-1][1])


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
tile = int(TILE_UM * dbu)
columns = die.dx() // tile + 1
tile_rows = die.dy() // tile + 1
length = [[0.0] * columns for _ in range(tile_rows)]

# WIRE LENGTH PER TILE
# Each routed segment adds its length to the tile of its centre, summed over M2 to M7.
segments = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    # The Python binding has no shape iterator, so the wire is walked path by path.
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            box = shape.getBox()
            x = (box.xMin() + box.xMax()) // 2 - die.xMin()
            y = (box.yMin() + box.yMax()) // 2 - die.yMin()
            length[y // tile][x // tile] += max(box.dx(), box.dy()) / dbu
            segments += 1
if segments == 0:
    sys.exit("no routed signal wires in " + sys.argv[1])

# One tile holds TILE_UM of track on each of the 6 layers at about a 0.045 um pitch.
capacity = 6 * TILE_UM * TILE_UM / 0.045
image_rows = []
for row in reversed(length):
    pixels = []
    for value in row:
        pixels.extend(colour(value / capacity))
    image_rows.append(pixels)
write_png(sys.argv[2], columns, tile_rows, image_rows)
peak = max(max(row) for row in length) / capacity
print(f"{segments} segments, {columns} x {tile_rows} tiles of {TILE_UM} um, peak density {peak:.2f} of the tracks")
