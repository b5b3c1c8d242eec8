#!/usr/bin/env python3
# ----------------------------------------------------------------------
# congestion_map.py    global route usage table to a PNG map
# ----------------------------------------------------------------------
import struct
import sys
import zlib

# Usage over capacity in steps; blocked tracks count as used
STEPS = [
    (0.50, (255, 255, 255)),
    (0.80, (200, 220, 255)),
    (0.95, (255, 220, 120)),
    (1.00, (255, 140, 40)),
    (9e9, (200, 0, 0)),
]


def colour(usage, capacity):
    if capacity == 0:
        return STEPS[-1][1] if usage else STEPS[0][1]
    ratio = usage / capacity
    for limit, rgb in STEPS:
        if ratio <= limit:
            return rgb
    return STEPS[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body))
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(table, png, width=400):
    cells = []
    with open(table) as handle:
        next(handle)
        for line in handle:
            cells.append(tuple(int(float(value)) for value in line.split()))
    die_x = max(cell[2] for cell in cells)
    die_y = max(cell[3] for cell in cells)
    height = max(1, round(width * die_y / die_x))
    scale = width / die_x
    gap = 10

    # Horizontal layers on the left, vertical on the right
    pixels = [[255, 255, 255] * (2 * width + gap) for _ in range(height)]
    over = 0
    for x0, y0, x1, y1, hu, hc, vu, vc in cells:
        if hu > hc or vu > vc:
            over += 1
        for offset, usage, capacity in ((0, hu, hc), (width + gap, vu, vc)):
            rgb = colour(usage, capacity)
            for py in range(int(y0 * scale), max(int(y0 * scale) + 1, int(y1 * scale))):
                row = pixels[height - 1 - min(py, height - 1)]
                for px in range(int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))):
                    px = offset + min(px, width - 1)
                    row[3 * px:3 * px + 3] = rgb
    write_png(png, 2 * width + gap, height, pixels)
    print(f"congestion map {png}: {len(cells)} gcells, {over} over capacity")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]) if len(sys.argv) > 3 else 400)
