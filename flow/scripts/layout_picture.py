#!/usr/bin/env python3
# Layout picture of the placed block, colored by unit (PNG, standard library only)
import struct
import sys
import zlib

COLORS = {
    "u_ingest": (70, 130, 180),
    "u_transform": (230, 140, 30),
    "u_detector": (60, 160, 60),
    "u_doppler": (150, 80, 170),
    "u_report": (200, 40, 70),
    "u_sequencer": (150, 110, 50),
    "u_ring": (30, 170, 170),
    "buffer": (200, 175, 120),
    "logic": (160, 160, 160),
    "clock": (20, 20, 20),
    "other": (90, 90, 90),
    "spare": (255, 0, 255),
}

# Buffers first and the clock tree last, so that neither hides a unit.  Spare
# cells are drawn after the macros, grown by SPARE_GROW_DBU and outlined,
# because a group is only a few um of one row and would vanish among the units.
ORDER = ["buffer", "logic", "other"] + [unit for unit in COLORS if unit.startswith("u_")] + ["clock"]
SPARE_GROW_DBU = 700


def main(dump, png, pixels_per_um=4.0):
    lines = [line.split() for line in open(dump)]
    die = [int(v) for v in lines[0][1:5]]
    dbu = 1000.0
    width = int((die[2] - die[0]) / dbu * pixels_per_um) + 1
    height = int((die[3] - die[1]) / dbu * pixels_per_um) + 1
    image = [[(255, 255, 255)] * width for _ in range(height)]

    def paint(box, color, outline=False):
        x0 = int((box[0] - die[0]) / dbu * pixels_per_um)
        y0 = int((box[1] - die[1]) / dbu * pixels_per_um)
        x1 = max(x0 + 1, int((box[2] - die[0]) / dbu * pixels_per_um))
        y1 = max(y0 + 1, int((box[3] - die[1]) / dbu * pixels_per_um))
        for y in range(max(0, y0), min(height, y1)):
            row = image[height - 1 - y]
            for x in range(max(0, x0), min(width, x1)):
                if not outline or y in (y0, y1 - 1) or x in (x0, x1 - 1):
                    row[x] = color

    macros = []
    cells = {kind: [] for kind in ORDER + ["spare"]}
    for kind, *values in lines[1:]:
        box = [int(v) for v in values[:4]]
        if kind == "macro":
            macros.append(box)
        elif kind == "pin":
            continue
        else:
            cells[kind if kind in COLORS else "other"].append(box)
    for kind in ORDER:
        for box in cells[kind]:
            paint(box, COLORS[kind])
    for box in macros:
        paint(box, (255, 225, 225))
        paint(box, (180, 0, 0), outline=True)
    grown = [[box[0] - SPARE_GROW_DBU, box[1] - SPARE_GROW_DBU, box[2] + SPARE_GROW_DBU, box[3] + SPARE_GROW_DBU]
             for box in cells["spare"]]
    for box in grown:
        paint(box, (0, 0, 0), outline=True)
    for box in grown:
        paint([box[0] + 300, box[1] + 300, box[2] - 300, box[3] - 300], COLORS["spare"])
    for kind, *values in lines[1:]:
        if kind == "pin":
            box = [int(v) for v in values[:4]]
            paint([box[0] - 600, box[1] - 600, box[2] + 600, box[3] + 600], (0, 0, 255))

    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in image)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(png, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2], float(sys.argv[3]) if len(sys.argv) > 3 else 4.0)
