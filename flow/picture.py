# ----------------------------------------------------------------------------
# picture.py
# Placement density picture of a database
# ----------------------------------------------------------------------------

# Usage: openroad -python flow/picture.py DATABASE PICTURE.png
#
# Cells are grey by local density, macros blue, keep-outs outlined green, and
# pins coloured by interface (host red, cipher blue, AXI4-Lite yellow, scan
# magenta, others green). The GUI's image export does not run without a
# display here, so the PNG is written directly.

import struct
import sys
import zlib

import numpy
import odb

PIXEL = 540
SCALE = 2
MACRO = (90, 90, 140)
KEEPOUT = (0, 160, 0)
PIN_COLOURS = {"host": (255, 80, 80), "ciph": (80, 160, 255), "axil": (255, 200, 0), "scan": (200, 0, 200)}
OTHER_PIN = (0, 255, 0)


def png_chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def write_png(path, image):
    rows = b"".join(b"\x00" + row.tobytes() for row in image)
    header = struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(png_chunk(b"IHDR", header))
        file.write(png_chunk(b"IDAT", zlib.compress(rows)))
        file.write(png_chunk(b"IEND", b""))


database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
die = block.getDieArea()
width = die.dx() // PIXEL + 1
height = die.dy() // PIXEL + 1
image = numpy.zeros((height, width, 3), dtype=numpy.uint8)
density = numpy.zeros((height, width))

# Cells and macros
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        image[box.yMin() // PIXEL:box.yMax() // PIXEL, box.xMin() // PIXEL:box.xMax() // PIXEL] = MACRO
    elif master.getType() == "CORE":
        area = (box.xMax() - box.xMin()) * (box.yMax() - box.yMin())
        density[box.yMin() // PIXEL, box.xMin() // PIXEL] += area / (PIXEL * PIXEL)

grey = (numpy.clip(density, 0, 1) * 255).astype(numpy.uint8)
empty = image.sum(axis=2) == 0
for channel in range(3):
    image[..., channel] = numpy.where(empty, grey, image[..., channel])

# Keep-outs
for blockage in block.getBlockages():
    box = blockage.getBBox()
    image[box.yMin() // PIXEL:box.yMax() // PIXEL, box.xMin() // PIXEL] = KEEPOUT
    image[box.yMin() // PIXEL:box.yMax() // PIXEL, box.xMax() // PIXEL - 1] = KEEPOUT

# Pins
for bterm in block.getBTerms():
    colour = PIN_COLOURS.get(bterm.getName()[:4], OTHER_PIN)
    for bpin in bterm.getBPins():
        box = bpin.getBBox()
        image[min(box.yMin() // PIXEL, height - 1), min(box.xMin() // PIXEL, width - 1)] = colour

image = numpy.repeat(numpy.repeat(image[::-1], SCALE, 0), SCALE, 1)
write_png(sys.argv[2], image)
