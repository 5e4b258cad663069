import struct
import sys
import zlib

import numpy

COLOURS = {
    "reserved": (226, 236, 246),
    "u_capture": (120, 120, 120),
    "u_history": (120, 120, 120),
    "u_window": (214, 96, 77),
    "u_transform": (244, 165, 130),
    "u_scale": (146, 197, 222),
    "u_alloc": (67, 147, 195),
    "u_quant": (33, 102, 172),
    "u_packer": (90, 174, 97),
    "u_stream": (27, 120, 55),
    "u_regs": (153, 112, 171),
    "u_clocks": (0, 0, 0),
    "other": (190, 190, 190),
    "macro": (40, 40, 40),
}

boxes_file, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
lines = [line.split() for line in open(boxes_file)]
x0, y0, x1, y1 = (int(value) for value in lines[0][1:])
scale = width / (x1 - x0)
height = int((y1 - y0) * scale)
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

# reservation first, macros last
order = {"reserved": 0, "macro": 2}
for unit, *box in sorted(lines[1:], key=lambda line: order.get(line[0], 1)):
    left, bottom, right, top = (int(value) for value in box)
    column0 = int((left - x0) * scale)
    column1 = max(column0 + 1, int((right - x0) * scale))
    row0 = height - max(1, int((top - y0) * scale))
    row1 = max(row0 + 1, height - int((bottom - y0) * scale))
    image[row0:row1, column0:column1] = COLOURS.get(unit, COLOURS["other"])

# png, eight-bit rgb
raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(picture, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        handle.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data)))
