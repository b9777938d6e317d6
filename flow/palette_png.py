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


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: palette_png.py PICTURE.ppm PICTURE.png COMMENT")
    write_png(sys.argv[2], read_ppm(sys.argv[1]), sys.argv[3])
