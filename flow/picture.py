import struct
import sys
import zlib

import numpy
import odb

database_path, image_path = sys.argv[1:3]
block_paths = sys.argv[3:]

path_starts = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
               odb.dbWireDecoder.VWIRE)
sram_masters = ("fakeram", "fakeregfile")


def read_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def box_corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def as_boxes(items):
    return numpy.array(items, dtype=float).reshape(-1, 4)


# cells, macros and routed segments of one level, in its own coordinates
def read_shapes(block):
    shapes = {"cells": [], "srams": [], "blocks": [], "signal": [], "clock": [], "block clock": []}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() and master.getName().startswith(sram_masters):
            shapes["srams"].append(box_corners(inst.getBBox()))
        elif master.isBlock():
            shapes["blocks"].append(inst)
        elif master.getType() not in ("CORE_SPACER", "CORE_WELLTAP"):
            shapes["cells"].append(box_corners(inst.getBBox()))

    decoder = odb.dbWireDecoder()
    for net in block.getNets():
        kind = net.getSigType()
        wire = net.getWire()
        if kind in ("POWER", "GROUND") or wire is None:
            continue
        segments = shapes["clock" if kind == "CLOCK" else "signal"]
        decoder.begin(wire)
        last = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in path_starts:
                last = None
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                point = decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()
                if last is not None and (point[0], point[1]) != last:
                    segments.append((last[0], last[1], point[0], point[1]))
                last = (point[0], point[1])

    for name in ("cells", "srams", "signal", "clock", "block clock"):
        shapes[name] = as_boxes(shapes[name])
    return shapes


top = read_block(database_path)
units = top.getDb().getTech().getDbUnitsPerMicron()
shapes = read_shapes(top)
die = top.getDieArea()
outline_points = [(point.getX(), point.getY()) for point in top.getDieAreaPolygon().getPoints()]
block_boxes = as_boxes([box_corners(inst.getBBox()) for inst in shapes["blocks"]])

# Hardened blocks are drawn from their own routed databases where given, so that
# the picture shows the whole chip. Rotated instances are refused.
for path in block_paths:
    block = read_block(path)
    inner = read_shapes(block)
    origin = block.getDieArea()
    for inst in shapes["blocks"]:
        if inst.getMaster().getName() != block.getName():
            continue
        orient = inst.getOrient()
        if orient not in ("R0", "MX", "MY", "R180"):
            sys.exit(f"{inst.getName()}: orientation {orient} is not drawn")
        box = inst.getBBox()
        flip_x = orient in ("MY", "R180")
        flip_y = orient in ("MX", "R180")
        for name in ("cells", "srams", "signal", "clock"):
            items = inner[name].copy()
            x = items[:, 0::2] - origin.xMin()
            y = items[:, 1::2] - origin.yMin()
            items[:, 0::2] = box.xMax() - x if flip_x else box.xMin() + x
            items[:, 1::2] = box.yMax() - y if flip_y else box.yMin() + y
            if name in ("cells", "srams"):
                items = numpy.column_stack([numpy.minimum(items[:, 0], items[:, 2]),
                                            numpy.minimum(items[:, 1], items[:, 3]),
                                            numpy.maximum(items[:, 0], items[:, 2]),
                                            numpy.maximum(items[:, 1], items[:, 3])])
            if name == "clock":
                name = "block clock"
            shapes[name] = numpy.vstack([shapes[name], items])

# picture frame
width = 900
margin = 12
key_height = 34
scale = (width - 2 * margin) / die.dx()
height = int(round(die.dy() * scale)) + 2 * margin + key_height


def to_pixels(x, y):
    column = margin + (numpy.asarray(x, dtype=float) - die.xMin()) * scale
    row = margin + (die.yMax() - numpy.asarray(y, dtype=float)) * scale
    return column, row


def box_pixels(boxes):
    left, top = to_pixels(boxes[:, 0], boxes[:, 3])
    right, bottom = to_pixels(boxes[:, 2], boxes[:, 1])
    return numpy.column_stack([left, top, right, bottom]).round().astype(int)


def colour(code):
    return numpy.array([int(code[index:index + 2], 16) for index in (1, 3, 5)], dtype=float) / 255


def outline(image, left, top, right, bottom, rgb, thickness):
    image[top:top + thickness, left:right] = rgb
    image[bottom - thickness:bottom, left:right] = rgb
    image[top:bottom, left:left + thickness] = rgb
    image[top:bottom, right - thickness:right] = rgb


def sample(segments, step):
    lengths = numpy.abs(segments[:, 2] - segments[:, 0]) + numpy.abs(segments[:, 3] - segments[:, 1])
    counts = numpy.maximum(numpy.ceil(lengths / step), 1).astype(int)
    owner = numpy.repeat(numpy.arange(len(segments)), counts)
    offset = numpy.arange(counts.sum()) - numpy.repeat(numpy.cumsum(counts) - counts, counts)
    fraction = (offset + 0.5) / counts[owner]
    x = segments[owner, 0] + (segments[owner, 2] - segments[owner, 0]) * fraction
    y = segments[owner, 1] + (segments[owner, 3] - segments[owner, 1]) * fraction
    return x, y, (lengths / counts)[owner]


background = colour("#ffffff")
die_fill = colour("#f4f4f4")
cell_fill = colour("#c4c4c4")
sram_fill = colour("#e4d9ee")
sram_edge = colour("#7b1fa2")
block_fill = colour("#e3efe3")
block_edge = colour("#1b7a35")
clock_wire = colour("#0038ff")
block_clock_wire = colour("#8aa2ff")
die_edge = colour("#404040")

# signal wire length per tile area in um per um2, in bands of 10 from white to dark red
density_edges = numpy.array([1.0, 10.0, 20.0, 30.0, 40.0, 50.0])
density_colours = numpy.array([colour(code) for code in
                               ("#ffffff", "#fff3b0", "#ffd966", "#ffa640", "#f26b2e", "#d7301f", "#8c0d0d")])

image = numpy.empty((height, width, 3))
image[:] = background

# die fill, even-odd test against the vertical edges of the outline
columns, rows = numpy.meshgrid(numpy.arange(width) + 0.5, numpy.arange(height) + 0.5)
pixel_x = die.xMin() + (columns - margin) / scale
pixel_y = die.yMax() - (rows - margin) / scale
inside = numpy.zeros((height, width), dtype=bool)
for (x0, y0), (x1, y1) in zip(outline_points, outline_points[1:] + outline_points[:1]):
    if x0 == x1 and y0 != y1:
        inside ^= (pixel_x < x0) & (pixel_y >= min(y0, y1)) & (pixel_y < max(y0, y1))
image[inside] = die_fill

# hardened blocks not given a database keep a flat fill
for left, top, right, bottom in box_pixels(block_boxes):
    image[top:bottom, left:right] = die_fill if block_paths else block_fill
for left, top, right, bottom in box_pixels(shapes["srams"]):
    image[top:bottom, left:right] = sram_fill

# Standard cells are drawn by area coverage on a grid four times finer than the
# picture. Coverage is doubled, because a row of the sparse top is thinner than a pixel.
fine = 4
left, top = to_pixels(shapes["cells"][:, 0], shapes["cells"][:, 3])
right, bottom = to_pixels(shapes["cells"][:, 2], shapes["cells"][:, 1])
left, right = numpy.rint(left * fine).astype(int), numpy.rint(right * fine).astype(int)
top, bottom = numpy.rint(top * fine).astype(int), numpy.rint(bottom * fine).astype(int)
edges = numpy.zeros((height * fine + 1, width * fine + 1))
numpy.add.at(edges, (top, left), 1)
numpy.add.at(edges, (top, right), -1)
numpy.add.at(edges, (bottom, left), -1)
numpy.add.at(edges, (bottom, right), 1)
covered = numpy.minimum(edges.cumsum(axis=0).cumsum(axis=1)[:-1, :-1], 1)
coverage = covered.reshape(height, fine, width, fine).mean(axis=(1, 3))[:, :, None]
coverage = numpy.rint(numpy.minimum(coverage * 2, 1) * 4) / 4
image = image * (1 - coverage) + cell_fill * coverage

# signal routing density per tile of 8 by 8 pixels
tile = 8
tile_rows = -(-height // tile)
tile_columns = -(-width // tile)
x, y, lengths = sample(shapes["signal"], tile / scale / 4)
column, row = to_pixels(x, y)
index = (row // tile).astype(int) * tile_columns + (column // tile).astype(int)
length = numpy.bincount(index, weights=lengths / units, minlength=tile_rows * tile_columns)
tile_area = (tile / scale / units) ** 2
density = (length / tile_area).reshape(tile_rows, tile_columns)
density = numpy.repeat(numpy.repeat(density, tile, axis=0), tile, axis=1)[:height, :width]
tint = density_colours[numpy.digitize(density, density_edges)]
image = numpy.where(inside[:, :, None], image * tint, image)

# macro and block outlines
for left, top, right, bottom in box_pixels(shapes["srams"]):
    outline(image, left, top, right, bottom, sram_edge, 2)
for left, top, right, bottom in box_pixels(block_boxes):
    outline(image, left, top, right, bottom, block_edge, 3)

# clock wires on top, lighter inside the hardened blocks
for name, rgb in (("block clock", block_clock_wire), ("clock", clock_wire)):
    x, y, lengths = sample(shapes[name], 0.4 / scale)
    column, row = to_pixels(x, y)
    image[row.astype(int), column.astype(int)] = rgb

# die outline
for (x0, y0), (x1, y1) in zip(outline_points, outline_points[1:] + outline_points[:1]):
    x, y, lengths = sample(as_boxes([(x0, y0, x1, y1)]), 0.4 / scale)
    column, row = to_pixels(x, y)
    column = numpy.clip(column.astype(int), 0, width - 1)
    row = numpy.clip(row.astype(int), 0, height - 1)
    image[row, column] = die_edge
    image[numpy.minimum(row + 1, height - 1), numpy.minimum(column + 1, width - 1)] = die_edge

# key along the bottom: cells, density steps, clock, SRAM, block
key = [(cell_fill, None)]
key += [(density_colours[step] * cell_fill, None) for step in range(1, len(density_colours))]
key.append((clock_wire, None))
if block_paths:
    key.append((block_clock_wire, None))
key.append((sram_fill, sram_edge))
if len(block_boxes):
    key.append((die_fill if block_paths else block_fill, block_edge))
key_top = height - key_height + 8
left = margin
for fill, edge in key:
    image[key_top:key_top + 18, left:left + 26] = fill
    outline(image, left, key_top, left + 26, key_top + 18, die_edge if edge is None else edge,
            1 if edge is None else 2)
    left += 32

# Colours are quantized above (cell coverage in quarters, density in bands),
# so an eight-bit palette holds them and the file stays small.
pixels = numpy.clip(numpy.rint(image * 255), 0, 255).astype(numpy.uint8)
palette, indices = numpy.unique(pixels.reshape(-1, 3), axis=0, return_inverse=True)
if len(palette) > 256:
    sys.exit(f"{len(palette)} colours do not fit a palette")
indices = indices.astype(numpy.uint8).reshape(height, width)
raw = b"".join(b"\x00" + indices[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


with open(image_path, "wb") as stream:
    stream.write(b"\x89PNG\r\n\x1a\n")
    stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
    stream.write(chunk(b"PLTE", palette.tobytes()))
    stream.write(chunk(b"tEXt", b"Software\0flow/picture.py"))
    stream.write(chunk(b"tEXt", b"Comment\0" + " ".join(sys.argv[1:2] + block_paths).encode()))
    stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    stream.write(chunk(b"IEND", b""))
print(f"{image_path}: {width} x {height} pixels, tile {tile / scale / units:.2f} um, "
      f"{len(shapes['signal'])} signal and {len(shapes['clock']) + len(shapes['block clock'])} clock segments, "
      f"peak density {density.max():.1f} um/um2, {len(palette)} colours")
