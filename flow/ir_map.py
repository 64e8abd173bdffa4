import argparse
import csv
import struct
import sys
import zlib

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True)
parser.add_argument("--voltage", required=True)
parser.add_argument("--rail", required=True, choices=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--scale-mv", type=float, required=True)
parser.add_argument("--pixel-um", type=float, default=0.6)
parser.add_argument("--out", required=True)
parser.add_argument("--excerpt")
parser.add_argument("--current")
parser.add_argument("--worst", type=int, default=8)
parser.add_argument("--label", help="name of the run in the excerpt's first line")
args = parser.parse_args()


def fail(message):
    print(f"ir map: FAIL, {message}")
    sys.exit(1)


database = odb.dbDatabase.create()
if odb.read_db(database, args.db) is None:
    fail(f"cannot read {args.db}")
block = database.getChip().getBlock()
units = block.getDbUnitsPerMicron()
die = block.getDieArea()
width_um = die.xMax() / units
height_um = die.yMax() / units

# die outline, and the boxes of partitions and macros
outline = [(point.getX() / units, point.getY() / units) for point in block.getDieAreaPolygon().getPoints()]
blocks = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        box = inst.getBBox()
        blocks.append((inst.getName(), master.getName(),
                       box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units))
if not blocks:
    fail(f"{args.db} holds no macro or partition")

# drop at every terminal of the rail
drops = []
with open(args.voltage) as stream:
    reader = csv.reader(stream)
    header = next(reader, None)
    if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        fail(f"{args.voltage} has an unknown header {header}")
    for number, row in enumerate(reader, start=2):
        try:
            name, terminal, layer, x, y, volts = row
            x, y, volts = float(x), float(y), float(volts)
        except ValueError:
            fail(f"cannot read line {number} of {args.voltage}")
        if terminal != args.rail:
            continue
        drop = args.supply - volts if args.rail == "VDD" else volts
        drops.append((drop, name, x, y))
if not drops:
    fail(f"{args.voltage} has no {args.rail} terminal")

# raster: worst drop in each pixel, grown by one pixel to close the gaps
columns = int(width_um / args.pixel_um) + 1
rows = int(height_um / args.pixel_um) + 1
grid = numpy.full((rows, columns), -1.0)
for drop, name, x, y in drops:
    column = min(columns - 1, int(x / args.pixel_um))
    row = min(rows - 1, int(y / args.pixel_um))
    grid[row, column] = max(grid[row, column], drop * 1e3)
grown = grid.copy()
for dy in (-1, 0, 1):
    for dx in (-1, 0, 1):
        grown = numpy.maximum(grown, numpy.roll(numpy.roll(grid, dy, axis=0), dx, axis=1))
grid = grown


def inside(x, y):
    inside = False
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (x1 - x0) * (y - y0) / (y1 - y0):
            inside = not inside
    return inside


# colour ramp from blue at no drop to red at the scale's top
ramp = numpy.array([[40, 40, 160], [30, 140, 220], [40, 190, 90], [240, 220, 40], [230, 120, 30], [200, 20, 20]], float)


def colour(values):
    position = numpy.clip(values / args.scale_mv, 0, 1) * (len(ramp) - 1)
    low = numpy.floor(position).astype(int)
    high = numpy.minimum(low + 1, len(ramp) - 1)
    share = (position - low)[..., None]
    return ramp[low] * (1 - share) + ramp[high] * share


image = numpy.full((rows, columns, 3), 255.0)
centres_x = (numpy.arange(columns) + 0.5) * args.pixel_um
for row in range(rows):
    y = (row + 0.5) * args.pixel_um
    for column in range(columns):
        if inside(centres_x[column], y):
            image[row, column] = (225, 225, 225)

# A partition or macro is one node in the sign-off's analysis, so its box
# takes the colour of its own terminal. Sinks inside it are drawn over that.
block_drops = {}
for drop, name, x, y in drops:
    block_drops[name] = max(block_drops.get(name, -1.0), drop * 1e3)
for name, master, x0, y0, x1, y1 in blocks:
    if name in block_drops:
        row0, row1 = int(y0 / args.pixel_um), int(y1 / args.pixel_um)
        column0, column1 = int(x0 / args.pixel_um), int(x1 / args.pixel_um)
        image[row0:row1, column0:column1] = colour(numpy.array(block_drops[name]))
block_names = {name for name, *rest in blocks}
for drop, name, x, y in drops:
    if name in block_names:
        column, row = min(columns - 1, int(x / args.pixel_um)), min(rows - 1, int(y / args.pixel_um))
        grid[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = -1.0
mask = grid >= 0
image[mask] = colour(grid[mask])


def to_pixel(x, y):
    return min(columns - 1, max(0, int(x / args.pixel_um))), min(rows - 1, max(0, int(y / args.pixel_um)))


def line(x0, y0, x1, y1, rgb):
    (c0, r0), (c1, r1) = to_pixel(x0, y0), to_pixel(x1, y1)
    steps = max(abs(c1 - c0), abs(r1 - r0), 1)
    for step in range(steps + 1):
        image[r0 + (r1 - r0) * step // steps, c0 + (c1 - c0) * step // steps] = rgb


for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
    line(x0, y0, x1, y1, (0, 0, 0))
for name, master, x0, y0, x1, y1 in blocks:
    for a, b in (((x0, y0), (x1, y0)), ((x1, y0), (x1, y1)), ((x1, y1), (x0, y1)), ((x0, y1), (x0, y0))):
        line(*a, *b, (0, 0, 0))

# colour key along the bottom right, no drop at its left end
key_width = columns // 4
key = numpy.linspace(0, args.scale_mv, key_width)
key_rows = colour(key)
image = numpy.concatenate([image[::-1], numpy.full((12, columns, 3), 255.0)], axis=0)
image[-8:-2, columns - key_width - 4:columns - 4] = key_rows[None, :, :]


def write_png(path, pixels):
    pixels = pixels.astype(numpy.uint8)
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


write_png(args.out, image)
worst = max(drops)
print(f"ir map: {args.out}, {args.rail} worst {worst[0] * 1e3:.2f} mV at {worst[1]} ({worst[2]:.2f}, {worst[3]:.2f}), "
      f"key 0 to {args.scale_mv:g} mV, {args.pixel_um} um a pixel")

# excerpt: the worst terminals, and the current in the M6 segments that
# leave each partition's node
if args.excerpt:
    lines = [f"{args.rail} drop, {args.label or args.voltage}", "(generated by flow/ir_map.py)", "", "worst terminals:",
             f"{'instance':<44} {'x um':>9} {'y um':>9} {'mV':>7} {'%':>7}"]
    seen = set()
    for drop, name, x, y in sorted(drops, reverse=True):
        if name in seen:
            continue
        seen.add(name)
        lines.append(f"{name:<44} {x:9.3f} {y:9.3f} {drop * 1e3:7.2f} {drop / args.supply * 100:7.3f}")
        if len(seen) == args.worst:
            break
    if args.current:
        nodes = {}
        for name, master, x0, y0, x1, y1 in blocks:
            if master == "hpcd_part":
                nodes[name] = ((x0 + x1) / 2, y0, y1)
        totals = {name: [0.0, 0, 0.0, 0.0] for name in nodes}
        with open(args.current) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if header is None or len(header) != 7:
                fail(f"{args.current} has an unknown header {header}")
            for row in reader:
                if row[0] != "M6" or row[3] != "M6":
                    continue
                x0, y0, x1, y1, amps = float(row[1]), float(row[2]), float(row[4]), float(row[5]), float(row[6])
                for name, (centre, bottom, top) in nodes.items():
                    if bottom <= y0 <= top and (abs(x0 - centre) < 0.002 or abs(x1 - centre) < 0.002):
                        total = totals[name]
                        total[0] += amps
                        total[1] += 1
                        total[2] = max(total[2], abs(x1 - x0))
                        if abs(x1 - x0) <= 1.0:
                            total[3] += amps
        lines += ["", "M6 segments that leave each partition's centre line:",
                  f"{'partition':<10} {'x um':>9} {'segments':>9} {'sum mA':>8} {'within 1 um':>12} {'longest um':>11}"]
        for name in sorted(nodes):
            total = totals[name]
            lines.append(f"{name:<10} {nodes[name][0]:9.3f} {total[1]:9d} {total[0] * 1e3:8.2f} {total[3] * 1e3:9.2f} mA {total[2]:11.3f}")
    with open(args.excerpt, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
