#!/usr/bin/env python3
# ============================================================================
# png_palette.py : rewrite a layout picture as a palette PNG
# ============================================================================

import struct
import sys
import zlib


def read_png(path):
    with open(path, "rb") as source:
        data = source.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    position = 0
    for _ in range(height):
        kind = raw[position]
        line = bytearray(raw[position + 1:position + 1 + stride])
        position += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                best = (left, up, corner)[distances.index(min(distances))]
                line[index] = (line[index] + best) & 0xFF
        rows.append(bytes(line))
        previous = line
    return width, height, channels, rows


def chunk(kind, body):
    crc = zlib.crc32(kind + body) & 0xFFFFFFFF
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", crc)


# Colours are cut to 4 bits a channel, which leaves the few that the layout
# view uses. A routed view blends more of them, so it falls back to 3, 3 and
# 2 bits, which always fit a palette of 256.
MASKS = ((0xF0, 0xF0, 0xF0), (0xE0, 0xE0, 0xC0))


def index_rows(width, channels, rows, masks):
    palette = {}
    lines = []
    for row in rows:
        line = bytearray([0])
        for x in range(width):
            pixel = row[x * channels:x * channels + 3]
            key = bytes(value & mask for value, mask in zip(pixel, masks))
            if key not in palette:
                if len(palette) == 256:
                    return None, None
                palette[key] = len(palette)
            line.append(palette[key])
        lines.append(bytes(line))
    return palette, lines


def write_palette_png(path, width, height, channels, rows):
    for masks in MASKS:
        palette, lines = index_rows(width, channels, rows, masks)
        if palette is not None:
            break
    else:
        sys.exit("more than 256 colours")
    colours = b"".join(sorted(palette, key=palette.get))
    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        target.write(chunk(b"PLTE", colours))
        target.write(chunk(b"IDAT", zlib.compress(b"".join(lines), 9)))
        target.write(chunk(b"IEND", b""))


# Boxes of a .marks file beside the picture (left, top, right, bottom in
# pixels) are outlined in white, two pixels out from the box, with a black
# edge around the white so that it stands out over wiring of any colour.
# A box marked "used" is outlined in yellow instead.
def outline_marks(path, width, height, channels, rows):
    marks = path.rsplit(".", 1)[0] + ".marks"
    try:
        with open(marks) as handle:
            lines = [line.split() for line in handle if line.strip()]
    except FileNotFoundError:
        return rows
    boxes = [(tuple(int(value) for value in fields[:4]), fields[4:] == ["used"]) for fields in lines]
    rows = [bytearray(row) for row in rows]
    for grow, free, used in ((3, (0, 0, 0, 255), (0, 0, 0, 255)), (2, (255, 255, 255, 255), (255, 224, 0, 255))):
        for (left, top, right, bottom), in_use in boxes:
            colour = bytes((used if in_use else free)[:channels])
            left, top, right, bottom = left - grow, top - grow, right + grow, bottom + grow
            for y in range(max(top, 0), min(bottom, height - 1) + 1):
                for x in range(max(left, 0), min(right, width - 1) + 1):
                    if y in (top, top + 1, bottom - 1, bottom) or x in (left, left + 1, right - 1, right):
                        rows[y][x * channels:(x + 1) * channels] = colour
    return [bytes(row) for row in rows]


if __name__ == "__main__":
    width, height, channels, rows = read_png(sys.argv[1])
    rows = outline_marks(sys.argv[1], width, height, channels, rows)
    write_palette_png(sys.argv[2], width, height, channels, rows)
