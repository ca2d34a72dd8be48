#!/usr/bin/env python3
import struct
import sys
import zlib

SIZE = 1000
BACKGROUND = (24, 24, 28)
CORE = (48, 48, 56)
MACRO = (90, 110, 150)
PAD = (150, 150, 150)
BLOCKAGE = (80, 60, 40)
REGION = (255, 0, 255)
OUTLINE = (235, 235, 235)
SLOT = (255, 255, 255)
PALETTE = [
    ("red", (230, 60, 50)), ("orange", (245, 150, 40)), ("yellow", (240, 225, 70)), ("light green", (140, 215, 90)),
    ("dark green", (40, 130, 50)), ("teal", (40, 170, 160)), ("cyan", (120, 235, 240)), ("blue", (60, 110, 240)),
    ("violet", (160, 100, 230)), ("pink", (240, 130, 200)), ("brown", (150, 95, 50)), ("grey", (170, 170, 170)),
    ("peach", (255, 200, 150)), ("olive", (150, 150, 40)), ("maroon", (130, 20, 60)), ("navy", (30, 40, 130)),
]


def png(path, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", SIZE, SIZE, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(listing, path):
    records = [line.split() for line in open(listing) if line.strip()]
    die = float(next(record[3] for record in records if record[0] == "die"))
    scale = SIZE / die
    pixels = [bytearray(BACKGROUND * SIZE) for _ in range(SIZE)]

    def fill(box, colour):
        x1, y1, x2, y2 = (float(value) * scale for value in box)
        left, right = int(x1), max(int(x1) + 1, int(x2))
        top, bottom = SIZE - max(int(y1) + 1, int(y2)), SIZE - int(y1)
        for row in range(max(top, 0), min(bottom, SIZE)):
            for column in range(max(left, 0), min(right, SIZE)):
                pixels[row][3 * column:3 * column + 3] = bytes(colour)

    # Each unit takes a colour of its own, in name order.
    names = sorted({record[5] for record in records if record[0] == "cell"})
    if len(names) > len(PALETTE):
        sys.exit(f"picture: {len(names)} units and only {len(PALETTE)} colours")
    units = {name: PALETTE[index] for index, name in enumerate(names)}

    order = {"core": 0, "blockage": 1, "macro": 2, "pad": 3, "cell": 4}
    for record in sorted(records, key=lambda record: order.get(record[0], 5)):
        kind = record[0]
        if kind == "core":
            fill(record[1:5], CORE)
        elif kind == "blockage":
            fill(record[1:5], BLOCKAGE)
        elif kind == "macro":
            fill(record[1:5], MACRO)
        elif kind == "pad":
            fill(record[1:5], PAD)
        elif kind == "cell":
            fill(record[1:5], units[record[5]][1])

    def outline(box, colour, dash=0):
        x1, y1, x2, y2 = (float(value) for value in box)
        step = dash / scale if dash else 0
        for edge in ((x1, y1, x2, y1), (x1, y2, x2, y2), (x1, y1, x1, y2), (x2, y1, x2, y2)):
            if not step:
                fill((edge[0], edge[1], edge[2] + 1 / scale, edge[3] + 1 / scale), colour)
                continue
            length = max(edge[2] - edge[0], edge[3] - edge[1])
            start = 0.0
            while start < length:
                end = min(start + step, length)
                if edge[0] == edge[2]:
                    piece = (edge[0], edge[1] + start, edge[0] + 2 / scale, edge[1] + end)
                else:
                    piece = (edge[0] + start, edge[1], edge[0] + end, edge[1] + 2 / scale)
                fill(piece, colour)
                start += 2 * step

    # Macros, fences and the array slot are drawn as outlines over the cells.
    for record in records:
        if record[0] == "macro":
            outline(record[1:5], OUTLINE)
        elif record[0] == "region":
            outline(record[1:5], REGION)
        elif record[0] == "slot":
            outline(record[1:5], SLOT, dash=6)

    png(path, pixels)
    for unit, (name, colour) in sorted(units.items()):
        print(f"{unit}: {name}, rgb{colour}")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
