#!/usr/bin/env python3
# ============================================================================
# placement_png.py
# Floorplan picture of a placed netlist, with regions and legend
# ============================================================================

import argparse
import importlib.util
import json
import os
import re
import struct
import zlib

# ----------------------------------------------------------------------------
# Units by top-level instance name
# ----------------------------------------------------------------------------
UNITS = [
    ("decoder", ("decoder",), (214, 39, 40)),
    ("branch_a", ("branch_a",), (31, 119, 180)),
    ("branch_b", ("branch_b",), (44, 160, 44)),
    ("llr_combiner", ("llr_combiner",), (148, 103, 189)),
    ("scheduler", ("scheduler",), (255, 127, 14)),
    ("payload_buffer", ("payload_buffer",), (140, 86, 75)),
    ("framer, announce_fifo", ("framer", "announce_fifo"), (227, 119, 194)),
    ("statistics", ("statistics",), (23, 190, 207)),
    ("capture", ("capture",), (255, 187, 120)),
    ("hyperram", ("hyperram",), (0, 0, 128)),
    ("host, board_controller", ("host", "board_controller"), (255, 215, 0)),
    ("clocks", ("clocks",), (127, 127, 127)),
]
OTHER = ("other logic", (188, 189, 34))
EMPTY = (245, 245, 245)
INK = (0, 0, 0)
PAPER = (255, 255, 255)
SCALE = 6

# ----------------------------------------------------------------------------
# 5 x 8 font for the labels, one string per row
# ----------------------------------------------------------------------------
GLYPHS = {
    "a": ".....|.....|.###.|....#|.####|#...#|.####|.....",
    "b": "#....|#....|####.|#...#|#...#|#...#|####.|.....",
    "c": ".....|.....|.###.|#....|#....|#....|.###.|.....",
    "d": "....#|....#|.####|#...#|#...#|#...#|.####|.....",
    "e": ".....|.....|.###.|#...#|#####|#....|.###.|.....",
    "f": "..##.|.#...|####.|.#...|.#...|.#...|.#...|.....",
    "g": ".....|.....|.####|#...#|#...#|.####|....#|.###.",
    "h": "#....|#....|####.|#...#|#...#|#...#|#...#|.....",
    "i": "..#..|.....|.##..|..#..|..#..|..#..|.###.|.....",
    "j": "...#.|.....|..##.|...#.|...#.|...#.|#..#.|.##..",
    "k": "#....|#....|#..#.|#.#..|##...|#.#..|#..#.|.....",
    "l": ".##..|..#..|..#..|..#..|..#..|..#..|.###.|.....",
    "m": ".....|.....|##.#.|#.#.#|#.#.#|#.#.#|#.#.#|.....",
    "n": ".....|.....|####.|#...#|#...#|#...#|#...#|.....",
    "o": ".....|.....|.###.|#...#|#...#|#...#|.###.|.....",
    "p": ".....|.....|####.|#...#|#...#|####.|#....|#....",
    "q": ".....|.....|.####|#...#|#...#|.####|....#|....#",
    "r": ".....|.....|#.##.|##..#|#....|#....|#....|.....",
    "s": ".....|.....|.####|#....|.###.|....#|####.|.....",
    "t": ".#...|.#...|####.|.#...|.#...|.#..#|..##.|.....",
    "u": ".....|.....|#...#|#...#|#...#|#..##|.##.#|.....",
    "v": ".....|.....|#...#|#...#|#...#|.#.#.|..#..|.....",
    "w": ".....|.....|#...#|#.#.#|#.#.#|#.#.#|.#.#.|.....",
    "x": ".....|.....|#...#|.#.#.|..#..|.#.#.|#...#|.....",
    "y": ".....|.....|#...#|#...#|#...#|.####|....#|.###.",
    "z": ".....|.....|#####|...#.|..#..|.#...|#####|.....",
    "0": ".###.|#...#|#..##|#.#.#|##..#|#...#|.###.|.....",
    "1": "..#..|.##..|..#..|..#..|..#..|..#..|.###.|.....",
    "2": ".###.|#...#|....#|...#.|..#..|.#...|#####|.....",
    "3": "#####|...#.|..#..|...#.|....#|#...#|.###.|.....",
    "4": "...#.|..##.|.#.#.|#..#.|#####|...#.|...#.|.....",
    "5": "#####|#....|####.|....#|....#|#...#|.###.|.....",
    "6": "..##.|.#...|#....|####.|#...#|#...#|.###.|.....",
    "7": "#####|....#|...#.|..#..|.#...|.#...|.#...|.....",
    "8": ".###.|#...#|#...#|.###.|#...#|#...#|.###.|.....",
    "9": ".###.|#...#|#...#|.####|....#|...#.|.##..|.....",
    "_": ".....|.....|.....|.....|.....|.....|.....|#####",
    ",": ".....|.....|.....|.....|.....|.##..|..#..|.#...",
    ".": ".....|.....|.....|.....|.....|.##..|.##..|.....",
    "-": ".....|.....|.....|#####|.....|.....|.....|.....",
    "(": "...#.|..#..|.#...|.#...|.#...|..#..|...#.|.....",
    ")": ".#...|..#..|...#.|...#.|...#.|..#..|.#...|.....",
    " ": ".....|.....|.....|.....|.....|.....|.....|.....",
}
FONT_SCALE = 2
ADVANCE = 6 * FONT_SCALE
LINE = 12 * FONT_SCALE


def draw_text(pixels, x, y, text, colour=INK):
    for character in text.lower():
        rows = GLYPHS[character].split("|")
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "#":
                    for dy in range(FONT_SCALE):
                        for dx in range(FONT_SCALE):
                            pixels[y + row * FONT_SCALE + dy][x + column * FONT_SCALE + dx] = colour
        x += ADVANCE


def fill(pixels, x0, y0, x1, y1, colour):
    for y in range(y0, y1):
        for x in range(x0, x1):
            pixels[y][x] = colour


def unit_colour(name):
    for _label, prefixes, colour in UNITS:
        for prefix in prefixes:
            if name.startswith(prefix + ".") or name.startswith(prefix + "_"):
                return colour
    return OTHER[1]


def load_regions(path):
    spec = importlib.util.spec_from_file_location("floorplan", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module.REGIONS


def write_png(path, pixels):
    height, width = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for colour in row for value in colour) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a placed netlist")
    parser.add_argument("netlist", help="nextpnr --write output")
    parser.add_argument("png")
    parser.add_argument("--regions", default=os.path.join(os.path.dirname(__file__), "floorplan.py"))
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    regions = load_regions(args.regions)

    # ------------------------------------------------------------------------
    # Cells per tile
    # ------------------------------------------------------------------------
    tiles = {}
    width = height = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            raise SystemExit(f"unparsed BEL {bel} of {name}")
        x, y = int(match.group(1)), int(match.group(2))
        width, height = max(width, x + 1), max(height, y + 1)
        tiles.setdefault((x, y), []).append(unit_colour(name))
    if not tiles:
        raise SystemExit("no placed cells in the netlist")
    for region, (x0, y0, x1, y1, *_rest) in regions.items():
        width, height = max(width, x1 + 1), max(height, y1 + 1)

    # ------------------------------------------------------------------------
    # Die, one square per tile in the colour of most of its cells
    # ------------------------------------------------------------------------
    entries = [(label, colour) for label, _prefixes, colour in UNITS] + [OTHER]
    die_width, die_height = width * SCALE, height * SCALE
    legend_x = die_width + 16
    legend_width = 16 + max(len(label) for label, _colour in entries + [("regions", None)]) * ADVANCE + 40
    picture_height = max(die_height, (len(entries) + 4) * LINE + 16)
    pixels = [[PAPER] * (die_width + legend_width) for _ in range(picture_height)]

    for y in range(height):
        for x in range(width):
            colours = tiles.get((x, y))
            colour = max(set(colours), key=colours.count) if colours else EMPTY
            fill(pixels, x * SCALE, y * SCALE, (x + 1) * SCALE, (y + 1) * SCALE, colour)

    # ------------------------------------------------------------------------
    # Placement regions, outlined and named
    # ------------------------------------------------------------------------
    for region, (x0, y0, x1, y1, *_rest) in regions.items():
        left, top_edge = x0 * SCALE, y0 * SCALE
        right, bottom = (x1 + 1) * SCALE - 1, (y1 + 1) * SCALE - 1
        for thickness in range(2):
            for x in range(left, right + 1):
                pixels[top_edge + thickness][x] = INK
                pixels[bottom - thickness][x] = INK
            for y in range(top_edge, bottom + 1):
                pixels[y][left + thickness] = INK
                pixels[y][right - thickness] = INK
        label_width = len(region) * ADVANCE + 4
        fill(pixels, left + 2, top_edge + 2, left + 2 + label_width, top_edge + 2 + 9 * FONT_SCALE, PAPER)
        draw_text(pixels, left + 4, top_edge + 3, region)

    # ------------------------------------------------------------------------
    # Legend
    # ------------------------------------------------------------------------
    y = 8
    draw_text(pixels, legend_x, y, "cells by unit")
    y += LINE
    for label, colour in entries:
        fill(pixels, legend_x, y, legend_x + 8 * FONT_SCALE, y + 7 * FONT_SCALE, colour)
        draw_text(pixels, legend_x + 12 * FONT_SCALE, y, label)
        y += LINE
    fill(pixels, legend_x, y, legend_x + 8 * FONT_SCALE, y + 7 * FONT_SCALE, EMPTY)
    draw_text(pixels, legend_x + 12 * FONT_SCALE, y, "empty tile")
    y += LINE
    for offset in range(2):
        for x in range(legend_x, legend_x + 8 * FONT_SCALE):
            pixels[y + 3 + offset][x] = INK
    draw_text(pixels, legend_x + 12 * FONT_SCALE, y, "region outline")

    write_png(args.png, pixels)


if __name__ == "__main__":
    main()
