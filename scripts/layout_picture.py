#!/usr/bin/env python3
"""Draws a placed or routed block from its DEF as a PNG, optionally with a
second block beside it at its own scale.

Macros and hardened blocks are dark, standard cells take the colour of the
unit they belong to (the first part of their instance name), pins are red.
Fill cells are left out.
"""
import argparse
import collections
import struct
import sys
import zlib

sys.path.insert(0, __import__("os").path.dirname(__file__))
import defread  # noqa: E402

PALETTE = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40), (148, 103, 189),
           (140, 86, 75), (227, 119, 194), (188, 189, 34), (23, 190, 207), (174, 199, 232),
           (255, 187, 120), (152, 223, 138), (255, 152, 150), (197, 176, 213), (196, 156, 148)]
BACKGROUND = (255, 255, 255)
CORE = (236, 236, 236)
MACRO = (40, 40, 70)
TAP = (200, 200, 200)
PIN = (220, 0, 0)


def unit_of(name):
    name = defread.plain(name)
    for separator in ("/", "."):
        if separator in name:
            return name.split(separator)[0]
    return "(top)"


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def draw(def_file, cells, width):
    design = defread.read_def(defread.expand(def_file))
    x0, y0, x1, y1 = design["die"]
    scale = width / (x1 - x0)
    height = max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour):
        left = max(0, int((box[0] - x0) * scale))
        right = min(width, max(left + 1, int((box[2] - x0) * scale + 0.5)))
        top = max(0, int((y1 - box[3]) * scale))
        bottom = min(height, max(top + 1, int((y1 - box[1]) * scale + 0.5)))
        line = bytes(colour) * (right - left)
        for y in range(top, bottom):
            start = (y * width + left) * 3
            pixels[start:start + len(line)] = line

    fill(defread.core_box(design, cells), CORE)
    components = defread.need(design, "COMPONENTS").values()
    units = collections.Counter(unit_of(c["name"]) for c in components
                                if (cells[c["master"]]["class"] or "").startswith("CORE"))
    colours = {unit: PALETTE[index % len(PALETTE)] for index, (unit, _) in enumerate(units.most_common())}
    blocks = []
    for component in components:
        if component["x"] is None:
            continue
        kind = cells[component["master"]]["class"] or ""
        box = defread.footprint(component, cells)
        if kind.startswith("BLOCK"):
            blocks.append(box)
        elif "SPACER" in kind:
            continue
        elif "WELLTAP" in kind:
            fill(box, TAP)
        else:
            fill(box, colours.get(unit_of(component["name"]), TAP))
    for box in blocks:
        fill(box, MACRO)
    for pin in defread.need(design, "PINS").values():
        if pin["places"] and pin["use"] not in ("POWER", "GROUND"):
            x, y = pin["places"][0]
            reach = 1.5 / scale
            fill((x - reach, y - reach, x + reach, y + reach), PIN)
    print(f"{def_file}: {width} x {height} px, {len(blocks)} macros or blocks, "
          f"units by colour: " + ", ".join(f"{unit} {count}" for unit, count in units.most_common(8)))
    return pixels, width, height


# Pictures side by side, top-aligned, with a gap between them
def join(pictures, gap):
    width = sum(picture[1] for picture in pictures) + gap * (len(pictures) - 1)
    height = max(picture[2] for picture in pictures)
    pixels = bytearray(BACKGROUND * (width * height))
    left = 0
    for part, part_width, part_height in pictures:
        for y in range(part_height):
            start = (y * width + left) * 3
            pixels[start:start + part_width * 3] = part[y * part_width * 3:(y + 1) * part_width * 3]
        left += part_width + gap
    return pixels, width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=600)
    parser.add_argument("--beside", help="a second DEF, drawn to the right of the first")
    parser.add_argument("--beside-width", type=int, default=300)
    args = parser.parse_args()

    cells = defread.read_lef([defread.expand(path) for path in args.lef])
    pictures = [draw(args.def_file, cells, args.width)]
    if args.beside:
        pictures.append(draw(args.beside, cells, args.beside_width))
    pixels, width, height = join(pictures, 12)
    write_png(args.picture, pixels, width, height)
    print(f"wrote {args.picture}: {width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
