#!/usr/bin/env python3
"""Halve a PPM picture of the layout and write it as a PNG with a small palette, for the documents."""

import struct
import sys
import zlib

import numpy as np

LEVELS = 6


def read_ppm(path):
    data = open(path, "rb").read()
    fields = data.split(maxsplit=4)
    if fields[0] != b"P6" or int(fields[3]) != 255:
        raise SystemExit(f"{path}: not an 8-bit binary PPM")
    width, height = int(fields[1]), int(fields[2])
    pixels = np.frombuffer(fields[4], dtype=np.uint8, count=width * height * 3)
    return pixels.reshape(height, width, 3)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    source, target = sys.argv[1:3]
    image = read_ppm(source).astype(np.float32)
    height, width = (size // 2 * 2 for size in image.shape[:2])
    half = image[:height, :width].reshape(height // 2, 2, width // 2, 2, 3).mean(axis=(1, 3))

    # Each channel is rounded to a few levels, so that a palette of LEVELS cubed colours holds the picture.
    steps = np.rint(half / 255 * (LEVELS - 1)).astype(np.uint8)
    index = (steps[..., 0] * LEVELS + steps[..., 1]) * LEVELS + steps[..., 2]
    levels = np.rint(np.arange(LEVELS) * 255 / (LEVELS - 1)).astype(np.uint8)
    palette = np.array([[red, green, blue] for red in levels for green in levels for blue in levels], np.uint8)

    rows = np.hstack([np.zeros((index.shape[0], 1), np.uint8), index.astype(np.uint8)])
    header = struct.pack(">IIBBBBB", index.shape[1], index.shape[0], 8, 3, 0, 0, 0)
    with open(target, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", header))
        png.write(chunk(b"PLTE", palette.tobytes()))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)))
        png.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
