# ------------------------------------------------------------------
# palette_png.py  Layout picture from PPM to a small PNG
# ------------------------------------------------------------------

import struct
import sys
import zlib

import numpy


def read_ppm(path):
    with open(path, "rb") as stream:
        data = stream.read()
    fields = []
    position = 0
    while len(fields) < 4:
        while data[position:position + 1].isspace():
            position += 1
        end = position
        while not data[end:end + 1].isspace():
            end += 1
        fields.append(data[position:end])
        position = end
    if fields[0] != b"P6" or fields[3] != b"255":
        sys.exit(f"{path}: not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = numpy.frombuffer(data, numpy.uint8, width * height * 3, position + 1)
    return pixels.reshape(height, width, 3)


def chunk(kind, body):
    return (struct.pack(">I", len(body)) + kind + body
            + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF))


# Colours are cut to 3 bits of red and green and 2 of blue, so that one
# byte indexes each pixel.
def write_png(path, pixels, comment):
    height, width, _ = pixels.shape
    index = ((pixels[:, :, 0] >> 5) << 5) | ((pixels[:, :, 1] >> 5) << 2) | (pixels[:, :, 2] >> 6)
    levels = numpy.arange(256, dtype=numpy.uint16)
    palette = numpy.stack([(levels >> 5) * 255 // 7, ((levels >> 2) & 7) * 255 // 7,
                           (levels & 3) * 255 // 3], axis=1).astype(numpy.uint8)
    rows = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), index.astype(numpy.uint8)], axis=1)
    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", header))
        stream.write(chunk(b"PLTE", palette.tobytes()))
        stream.write(chunk(b"tEXt", b"Comment\0" + comment.encode("latin-1")))
        stream.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        stream.write(chunk(b"IEND", b""))


# Outlines of marked boxes: spare clusters in white, used spares in red.
# Boxes are given in um, on a picture that spans the area line exactly.
MARK_COLOURS = {"cluster": (255, 255, 255), "used": (255, 0, 0)}


def draw_marks(pixels, path):
    pixels = pixels.copy()
    height, width, _ = pixels.shape
    area = None
    for line in open(path):
        fields = line.split()
        if fields and fields[0] == "area":
            area = [float(value) for value in fields[1:5]]
    if area is None:
        sys.exit(f"{path}: no area line")
    left, bottom, right, top = area

    def column(x):
        return min(width - 1, max(0, int(round((x - left) / (right - left) * (width - 1)))))

    def row(y):
        return min(height - 1, max(0, int(round((top - y) / (top - bottom) * (height - 1)))))

    order = sorted((line.split() for line in open(path)), key=lambda fields: fields[0] == "used")
    for fields in order:
        if not fields or fields[0] not in MARK_COLOURS:
            continue
        x0, y0, x1, y1 = (float(value) for value in fields[1:5])
        colour = MARK_COLOURS[fields[0]]
        grow = 2 if fields[0] == "cluster" else 1
        c0, c1 = column(x0) - grow, column(x1) + grow
        r0, r1 = row(y1) - grow, row(y0) + grow
        c0, r0 = max(c0, 0), max(r0, 0)
        c1, r1 = min(c1, width - 1), min(r1, height - 1)
        pixels[r0:r1 + 1, [c0, c1]] = colour
        pixels[[r0, r1], c0:c1 + 1] = colour
        if fields[0] == "used":
            pixels[r0:r1 + 1, c0:c1 + 1] = colour
    return pixels


if __name__ == "__main__":
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: palette_png.py PICTURE.ppm PICTURE.png COMMENT [MARKS]")
    picture = read_ppm(sys.argv[1])
    if len(sys.argv) == 5:
        picture = draw_marks(picture, sys.argv[4])
    write_png(sys.argv[2], picture, sys.argv[3])
