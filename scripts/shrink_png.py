#!/usr/bin/env python3
"""Writes a PNG at an integer fraction of its size (mean of each block); reads 8-bit RGB or RGBA, not interlaced."""
import argparse
import struct
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"shrink_png: {path} is not a PNG")
    position = 8
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            width, height, depth, colour, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        position += 12 + length
    if depth != 8 or colour not in (2, 6) or interlace:
        raise SystemExit(f"shrink_png: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                predictor = (left, up, corner)[distances.index(min(distances))]
                line[x] = (line[x] + predictor) & 255
            elif kind != 0:
                raise SystemExit(f"shrink_png: unknown filter {kind} in {path}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                   + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=int, default=2)
    args = parser.parse_args()
    width, height, channels, rows = read_png(args.source)
    factor = args.factor
    small_width, small_height = width // factor, height // factor
    small = []
    for y in range(small_height):
        line = bytearray()
        for x in range(small_width):
            for channel in range(3):
                total = 0
                for dy in range(factor):
                    row = rows[y * factor + dy]
                    for dx in range(factor):
                        total += row[(x * factor + dx) * channels + channel]
                line.append(total // (factor * factor))
        small.append(line)
    write_png(args.target, small_width, small_height, small)


if __name__ == "__main__":
    main()
