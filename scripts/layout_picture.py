# Layout picture for the README: macros grey, standard-cell density in blue,
# routed wire density (where there are wires) in orange, spare gates marked in
# red and spare flip-flops in magenta
# Usage: python3 layout_picture.py BOXES.txt OUT.png [WIDTH]
import struct
import sys
import zlib

boxes_file, out_png = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 720

records = [line.split() for line in open(boxes_file)]
die = next([float(v) for v in r[1:]] for r in records if r[0] == "die")
scale = width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))

cell_area = [[0.0] * width for _ in range(height)]
wire_length = [[0.0] * width for _ in range(height)]
macro = [[False] * width for _ in range(height)]
marks = []


def cover(grid, x0, y0, x1, y1, value=None):
    px0 = max(0, int((x0 - die[0]) * scale))
    px1 = min(width - 1, int((x1 - die[0]) * scale))
    py0 = max(0, int((die[3] - y1) * scale))
    py1 = min(height - 1, int((die[3] - y0) * scale))
    share = (x1 - x0) * (y1 - y0) * scale * scale / ((px1 - px0 + 1) * (py1 - py0 + 1))
    for py in range(py0, py1 + 1):
        row = grid[py]
        for px in range(px0, px1 + 1):
            row[px] = value if value is not None else row[px] + share


for kind, *values in records:
    if kind == "die":
        continue
    x0, y0, x1, y1 = (float(v) for v in values[:4])
    if kind == "macro":
        cover(macro, x0, y0, x1, y1, True)
    elif kind in ("cell", "spare_gate", "spare_flop"):
        cover(cell_area, x0, y0, x1, y1)
        if kind != "cell":
            colour = (220, 0, 0) if kind == "spare_gate" else (200, 0, 200)
            marks.append((int(((x0 + x1) / 2 - die[0]) * scale), int((die[3] - (y0 + y1) / 2) * scale), colour))
    elif kind == "wire":
        # A net's half-perimeter spread over the box of its cells
        area = max(1.0, (x1 - x0) * (y1 - y0))
        length_share = ((x1 - x0) + (y1 - y0)) / area
        px0 = max(0, int((x0 - die[0]) * scale))
        px1 = min(width - 1, int((x1 - die[0]) * scale))
        py0 = max(0, int((die[3] - y1) * scale))
        py1 = min(height - 1, int((die[3] - y0) * scale))
        for py in range(py0, py1 + 1):
            for px in range(px0, px1 + 1):
                wire_length[py][px] += length_share / (scale * scale)

rows = []
for py in range(height):
    row = bytearray([0])
    for px in range(width):
        if macro[py][px]:
            pixel = (150, 150, 150)
        else:
            density = min(1.0, cell_area[py][px])
            wires = min(1.0, wire_length[py][px] / 40.0)
            pixel = (int(255 - 200 * density), int(255 - 150 * density), 255)
            if wires > 0.0:
                pixel = tuple(int(p * (1 - 0.6 * wires) + o * 0.6 * wires) for p, o in zip(pixel, (230, 120, 20)))
        if px in (0, width - 1) or py in (0, height - 1):
            pixel = (0, 0, 0)
        row += bytes(pixel)
    rows.append(row)

for mark_x, mark_y, colour in marks:
    for py in range(max(1, mark_y - 1), min(height - 1, mark_y + 2)):
        for px in range(max(1, mark_x - 1), min(width - 1, mark_x + 2)):
            rows[py][1 + 3 * px:4 + 3 * px] = bytes(colour)
rows = [bytes(row) for row in rows]


def chunk(tag, data):
    return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(b"".join(rows), 9)) + chunk(b"IEND", b"")
open(out_png, "wb").write(png)
print(f"wrote {out_png}, {width} x {height}")
