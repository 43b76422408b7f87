#!/usr/bin/env python3
"""Rewrite an RGBA layout picture as an indexed PNG, which is several times smaller."""
import struct
import sys
import zlib

import numpy as np


def chunks(data):
    position = 8
    while position < len(data):
        (length,) = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        yield kind, data[position + 8:position + 8 + length]
        position += 12 + length


def read_rgba(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    compressed = b""
    for kind, body in chunks(data):
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or colour not in (2, 6) or interlace:
        sys.exit(f"{path}: expected 8-bit RGB or RGBA without interlace")
    channels = 4 if colour == 6 else 3
    stride = width * channels
    raw = np.frombuffer(zlib.decompress(compressed), dtype=np.uint8).reshape(height, stride + 1)
    pixels = np.zeros((height, stride), dtype=np.int32)
    previous = np.zeros(stride, dtype=np.int32)
    for row in range(height):
        kind = raw[row, 0]
        line = raw[row, 1:].astype(np.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 0xFF
        else:
            current = np.zeros(stride, dtype=np.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                up = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    predictor = left
                elif kind == 3:
                    predictor = (left + up) // 2
                else:
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    predictor = (left, up, corner)[distances.index(min(distances))]
                current[x] = (line[x] + predictor) & 0xFF
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3].astype(np.uint8)


def write_indexed(path, rgb, levels, comment):
    # Each channel is rounded to a few levels, so the palette stays under 256 colours
    step = 255 / (levels - 1)
    quantized = (np.rint(rgb / step) * step).astype(np.uint8)
    flat = quantized.reshape(-1, 3)
    palette, index = np.unique(flat, axis=0, return_inverse=True)
    if len(palette) > 256:
        sys.exit(f"{len(palette)} colours after rounding; use fewer levels")
    height, width = rgb.shape[:2]
    rows = index.reshape(height, width).astype(np.uint8)
    raw = b"".join(b"\x00" + rows[row].tobytes() for row in range(height))

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", palette.astype(np.uint8).tobytes()))
        if comment:
            out.write(chunk(b"tEXt", b"Comment\x00" + comment.encode("latin-1")))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: png_palette.py IN.png OUT.png [COMMENT]")
    write_indexed(sys.argv[2], read_rgba(sys.argv[1]), 6, sys.argv[3] if len(sys.argv) == 4 else "")
