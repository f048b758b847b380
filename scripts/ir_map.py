#!/usr/bin/env python3
# ============================================================================
# ir_map.py    Static IR drop heat map of one rail
# ============================================================================

import argparse
import csv
import re
import struct
import zlib

import numpy as np

# ----------------------------------------------------------------------------
# Layout outline
# ----------------------------------------------------------------------------

def read_outline(def_path):
    """Die box and every macro's box from a DEF, in um."""
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    # A rectangle or the points of a polygon, such as the top's L
    statement = re.search(r"DIEAREA([^;]*);", text).group(1)
    points = [(float(x) / units, float(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
    die = [min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points), max(y for _, y in points)]

    macros = []
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+\S+\s+(fakeregfile_\w+)[^;]*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", components):
        macros.append((match.group(1), float(match.group(2)) / units, float(match.group(3)) / units, match.group(4)))
    return die, macros, units


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for match in re.finditer(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes

# ----------------------------------------------------------------------------
# Drop grid
# ----------------------------------------------------------------------------

def drop_grid(csv_path, net, supply, die, bin_um):
    xs, ys, drops = [], [], []
    with open(csv_path) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            drops.append(supply - volts if net != "VSS" else volts)
    xs, ys, drops = np.array(xs), np.array(ys), 100.0 * np.array(drops) / supply

    columns = int(np.ceil((die[2] - die[0]) / bin_um))
    rows = int(np.ceil((die[3] - die[1]) / bin_um))
    column = np.clip(((xs - die[0]) / bin_um).astype(int), 0, columns - 1)
    # A quarter-bin shift keeps both rails' rows off the bin edges
    row = np.clip(((ys - die[1]) / bin_um + 0.25).astype(int), 0, rows - 1)
    flat = np.full(rows * columns, -np.inf)
    np.maximum.at(flat, row * columns + column, drops)
    grid = flat.reshape(rows, columns)
    grid[np.isinf(grid)] = np.nan

    # Rails that fall on a bin edge leave empty bins between full ones
    above = np.vstack([grid[1:], np.full((1, columns), np.nan)])
    below = np.vstack([np.full((1, columns), np.nan), grid[:-1]])
    gaps = np.isnan(grid) & ~np.isnan(above) & ~np.isnan(below)
    grid[gaps] = np.fmax(above, below)[gaps]

    worst = int(np.argmax(drops))
    return grid, (xs[worst], ys[worst], drops[worst])

# ----------------------------------------------------------------------------
# Colours and lettering
# ----------------------------------------------------------------------------

# Dark blue through red to pale yellow
ANCHORS = [(0.0, (20, 20, 90)), (0.25, (40, 90, 200)), (0.5, (60, 190, 120)),
           (0.7, (240, 200, 40)), (0.85, (235, 90, 30)), (1.0, (255, 245, 210))]

PAPER = 253
EMPTY = 254
INK = 255

# 3x5 glyphs, one row a digit, bits left to right
GLYPHS = {
    "0": [7, 5, 5, 5, 7], "1": [2, 6, 2, 2, 7], "2": [7, 1, 7, 4, 7],
    "3": [7, 1, 7, 1, 7], "4": [5, 5, 7, 1, 1], "5": [7, 4, 7, 1, 7], "6": [7, 4, 7, 5, 7],
    "7": [7, 1, 1, 2, 2], "8": [7, 5, 7, 5, 7], "9": [7, 5, 7, 1, 7], ".": [0, 0, 0, 0, 2],
    "%": [5, 1, 2, 4, 5], " ": [0, 0, 0, 0, 0], "-": [0, 0, 7, 0, 0], "_": [0, 0, 0, 0, 7],
    "A": [2, 5, 7, 5, 5], "B": [6, 5, 6, 5, 6], "C": [7, 4, 4, 4, 7], "D": [6, 5, 5, 5, 6],
    "E": [7, 4, 6, 4, 7], "F": [7, 4, 6, 4, 4], "G": [7, 4, 5, 5, 7], "H": [5, 5, 7, 5, 5],
    "I": [7, 2, 2, 2, 7], "K": [5, 5, 6, 5, 5], "L": [4, 4, 4, 4, 7], "M": [5, 7, 7, 5, 5],
    "N": [6, 5, 5, 5, 5], "O": [7, 5, 5, 5, 7], "P": [7, 5, 7, 4, 4], "R": [6, 5, 6, 5, 5],
    "S": [7, 4, 7, 1, 7], "T": [7, 2, 2, 2, 2], "U": [5, 5, 5, 5, 7], "V": [5, 5, 5, 5, 2],
    "W": [5, 5, 7, 7, 5], "X": [5, 5, 2, 5, 5], "Y": [5, 5, 2, 2, 2],
}


def palette():
    colours = []
    for index in range(254):
        value = min(index / 252.0, 1.0)
        for (low, low_rgb), (high, high_rgb) in zip(ANCHORS, ANCHORS[1:]):
            if value <= high:
                share = (value - low) / (high - low)
                colours.append(tuple(round(a + share * (b - a)) for a, b in zip(low_rgb, high_rgb)))
                break
    colours[PAPER] = (255, 255, 255)
    return colours + [(150, 150, 150), (0, 0, 0)]


def write_text(image, x, y, text, scale):
    for character in text.upper():
        glyph = GLYPHS.get(character, GLYPHS[" "])
        for row, bits in enumerate(glyph):
            for column in range(3):
                if bits & (4 >> column):
                    image[y + row * scale:y + (row + 1) * scale, x + column * scale:x + (column + 1) * scale] = INK
        x += 4 * scale

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

def write_png(path, image, colours, notes):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in colours)))
        for key, value in notes.items():
            handle.write(chunk(b"tEXt", key.encode() + b"\x00" + value.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))

# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Draw a rail's static IR drop over the layout outline.")
    parser.add_argument("voltage_csv", help="NET.voltage.csv of a sign-off ir run")
    parser.add_argument("--def", dest="def_path", required=True, help="layout DEF for the outline")
    parser.add_argument("--lef", action="append", default=[], help="macro LEF for macro sizes")
    parser.add_argument("--net", required=True)
    parser.add_argument("--supply", type=float, default=0.7, help="supply in V")
    parser.add_argument("--limit", type=float, default=0.4, help="drop limit in percent, marked on the scale")
    parser.add_argument("--scale", type=float, default=1.0, help="drop in percent at the top of the scale")
    parser.add_argument("--bin", type=float, default=0.54, help="bin size in um")
    parser.add_argument("--pixels", type=int, default=3, help="pixels per bin")
    parser.add_argument("--run", required=True, help="run name written on the map")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, macros, units = read_outline(args.def_path)
    sizes = macro_sizes(args.lef)
    grid, worst = drop_grid(args.voltage_csv, args.net, args.supply, die, args.bin)

    # Drop bins to palette, north up
    levels = np.clip(np.nan_to_num(grid, nan=0.0) / args.scale, 0.0, 1.0)
    indices = np.where(np.isnan(grid), EMPTY, np.round(levels * 252)).astype(np.uint8)[::-1]
    field = np.kron(indices, np.ones((args.pixels, args.pixels), dtype=np.uint8))
    px_per_um = args.pixels / args.bin

    def to_pixel(x, y):
        return int(round((x - die[0]) * px_per_um)), field.shape[0] - 1 - int(round((y - die[1]) * px_per_um))

    # Macro outlines
    for master, x, y, orient in macros:
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, top = to_pixel(x, y + height)
        right, bottom = to_pixel(x + width, y)
        field[top:bottom + 1, [left, min(right, field.shape[1] - 1)]] = INK
        field[[top, min(bottom, field.shape[0] - 1)], left:right + 1] = INK

    # Worst point
    x, y = to_pixel(worst[0], worst[1])
    field[max(y - 6, 0):y + 7, x] = INK
    field[y, max(x - 6, 0):x + 7] = INK

    # Frame with lettering and scale bar on the right
    margin = 8
    text_scale = 2
    bar_width = 16
    panel = 150
    height = field.shape[0] + 2 * margin + 40
    width = field.shape[1] + 2 * margin + panel
    image = np.full((height, width), PAPER, dtype=np.uint8)
    image[margin + 40:margin + 40 + field.shape[0], margin:margin + field.shape[1]] = field
    image[margin + 39, margin - 1:margin + field.shape[1] + 1] = INK
    image[margin + 40 + field.shape[0], margin - 1:margin + field.shape[1] + 1] = INK
    image[margin + 39:margin + 41 + field.shape[0], [margin - 1, margin + field.shape[1]]] = INK

    write_text(image, margin, margin, f"{args.net} {args.run}", text_scale)
    write_text(image, margin, margin + 14, f"MAX {worst[2]:.3f}% AT {worst[0]:.1f} {worst[1]:.1f}", text_scale)

    bar_left = margin + field.shape[1] + 20
    bar_top = margin + 40
    bar_height = field.shape[0]
    for row in range(bar_height):
        image[bar_top + row, bar_left:bar_left + bar_width] = round((1 - row / (bar_height - 1)) * 252)
    for value in np.arange(0.0, args.scale + 1e-9, args.scale / 5):
        row = bar_top + round((1 - value / args.scale) * (bar_height - 1))
        image[row, bar_left + bar_width:bar_left + bar_width + 4] = INK
        write_text(image, bar_left + bar_width + 8, row - 5, f"{value:.1f}%", text_scale)
    row = bar_top + round((1 - args.limit / args.scale) * (bar_height - 1))
    image[row - 1:row + 2, bar_left - 4:bar_left + bar_width + 4] = INK
    write_text(image, bar_left - 4, row + 8, "LIMIT", text_scale)

    notes = {"Title": f"{args.net} static IR drop, {args.run}",
             "Source": args.voltage_csv,
             "Software": "scripts/ir_map.py",
             "Comment": f"worst {worst[2]:.3f}% at ({worst[0]:.2f}, {worst[1]:.2f}) um; "
                        f"scale 0 to {args.scale}% of {args.supply} V; macros grey"}
    write_png(args.out, image, palette(), notes)
    print(f"{args.net}: worst {worst[2]:.3f}% at ({worst[0]:.2f}, {worst[1]:.2f}), {args.out}")


if __name__ == "__main__":
    main()
