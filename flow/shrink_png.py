#!/usr/bin/env python3
"""usage: shrink_png.py INPUT OUTPUT [MARKS]

Halves an 8-bit RGB or RGBA PNG in each direction by averaging 2 x 2 pixels.
The GUI leaves out cells smaller than a pixel, so the layout picture is drawn
at 0.25 um a pixel and shrunk to 0.5 um. MARKS lists boxes as "x0 y0 x1 y1"
in pixels of INPUT, which are outlined in magenta before the shrink.
"""
import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    position = 8
    header = None
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace != 0:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if color == 2 else 4
    raw = numpy.frombuffer(zlib.decompress(compressed), dtype=numpy.uint8)
    stride = width * channels
    rows = raw.reshape(height, stride + 1)
    image = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        kind = rows[y, 0]
        line = rows[y, 1:].astype(numpy.int32)
        if kind == 1:
            line = line.reshape(width, channels)
            line = (numpy.cumsum(line, axis=0) % 256).reshape(stride)
        elif kind == 2:
            line = (line + previous) % 256
        elif kind in (3, 4):
            out = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = out[x - channels] if x >= channels else 0
                up = previous[x]
                if kind == 3:
                    predictor = (left + up) // 2
                else:
                    corner = previous[x - channels] if x >= channels else 0
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                out[x] = (line[x] + predictor) % 256
            line = out
        elif kind != 0:
            sys.exit(f"{path}: unknown row filter {kind}")
        image[y] = line
        previous = line
    return image.reshape(height, width, channels)


def write_png(path, image):
    height, width, channels = image.shape
    rows = numpy.zeros((height, width * channels + 1), dtype=numpy.uint8)
    rows[:, 1:] = image.reshape(height, width * channels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    color = 2 if channels == 3 else 6
    with open(path, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, color, 0, 0, 0)))
        output.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        output.write(chunk(b"IEND", b""))


def outline(image, marks):
    height, width, channels = image.shape
    colour = [255, 0, 255, 255][:channels]
    for number, line in enumerate(open(marks), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"{marks}:{number}: expected x0 y0 x1 y1")
        x0, y0, x1, y1 = (int(round(float(field))) for field in fields)
        x0, x1 = max(0, min(x0, x1)), min(width - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(height - 1, max(y0, y1))
        for thickness in range(3):
            image[y0 + thickness, x0:x1 + 1] = colour
            image[y1 - thickness, x0:x1 + 1] = colour
            image[y0:y1 + 1, x0 + thickness] = colour
            image[y0:y1 + 1, x1 - thickness] = colour


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    image = read_png(sys.argv[1])
    if len(sys.argv) == 4:
        outline(image, sys.argv[3])
    height, width, channels = image.shape
    image = image[:height // 2 * 2, :width // 2 * 2]
    small = image.reshape(height // 2, 2, width // 2, 2, channels).mean(axis=(1, 3))
    write_png(sys.argv[2], numpy.rint(small).astype(numpy.uint8))


if __name__ == "__main__":
    main()
