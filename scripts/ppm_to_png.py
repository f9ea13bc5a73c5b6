#!/usr/bin/env python3
import struct
import sys
import zlib


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


def main(source, target):
    words = open(source).read().split()
    if words[0] != "P3":
        sys.exit(f"{source}: not a plain PPM file")
    width, height = int(words[1]), int(words[2])
    values = [int(word) for word in words[4:]]
    if len(values) != width * height * 3:
        sys.exit(f"{source}: {len(values)} values for {width} x {height} pixels")
    rows = b"".join(b"\0" + bytes(values[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    with open(target, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
