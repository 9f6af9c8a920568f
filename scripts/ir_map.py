#!/usr/bin/env python3
# ============================================================================
# ir_map.py  Picture of a static IR drop map
# ============================================================================
import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy as np

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M9\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
LEF_MACRO = re.compile(r"^\s*MACRO\s+(\S+)")
LEF_SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")

# Rows of a 5x7 font, most significant bit on the left
FONT = {
    "0": "0E 11 13 15 19 11 0E", "1": "04 0C 04 04 04 04 0E", "2": "0E 11 01 02 04 08 1F",
    "3": "1F 02 04 02 01 11 0E", "4": "02 06 0A 12 1F 02 02", "5": "1F 10 1E 01 01 11 0E",
    "6": "06 08 10 1E 11 11 0E", "7": "1F 01 02 04 08 08 08", "8": "0E 11 11 0E 11 11 0E",
    "9": "0E 11 11 0F 01 02 0C", "A": "0E 11 11 11 1F 11 11", "B": "1E 11 11 1E 11 11 1E",
    "C": "0E 11 10 10 10 11 0E", "D": "1C 12 11 11 11 12 1C", "E": "1F 10 10 1E 10 10 1F",
    "F": "1F 10 10 1E 10 10 10", "G": "0E 11 10 17 11 11 0F", "H": "11 11 11 1F 11 11 11",
    "I": "0E 04 04 04 04 04 0E", "J": "07 02 02 02 02 12 0C", "K": "11 12 14 18 14 12 11",
    "L": "10 10 10 10 10 10 1F", "M": "11 1B 15 15 11 11 11", "N": "11 11 19 15 13 11 11",
    "O": "0E 11 11 11 11 11 0E", "P": "1E 11 11 1E 10 10 10", "Q": "0E 11 11 11 15 12 0D",
    "R": "1E 11 11 1E 14 12 11", "S": "0F 10 10 0E 01 01 1E", "T": "1F 04 04 04 04 04 04",
    "U": "11 11 11 11 11 11 0E", "V": "11 11 11 11 11 0A 04", "W": "11 11 11 15 15 15 0A",
    "X": "11 11 0A 04 0A 11 11", "Y": "11 11 11 0A 04 04 04", "Z": "1F 01 02 04 08 10 1F",
    ".": "00 00 00 00 00 0C 0C", "%": "18 19 02 04 08 13 03", "-": "00 00 00 1F 00 00 00",
    ":": "00 0C 0C 00 0C 0C 00", "(": "02 04 08 08 08 04 02", ")": "08 04 02 02 02 04 08",
    ",": "00 00 00 00 0C 04 08", "/": "00 01 02 04 08 10 00", "_": "00 00 00 00 00 00 1F",
    " ": "00 00 00 00 00 00 00",
}

# Anchors of a dark-to-bright colour scale
SCALE = np.array([
    [0.00, 0, 0, 4], [0.25, 87, 16, 110], [0.50, 188, 55, 84],
    [0.75, 249, 142, 9], [1.00, 252, 255, 164],
])

EMPTY = (48, 48, 48)
BACKGROUND = (255, 255, 255)
INK = (0, 0, 0)
OUTLINE = (200, 200, 200)
MARK = (0, 200, 255)


class MapError(Exception):
    pass


# ---------------------------------------------------------------- inputs
def read_voltages(path):
    if not os.path.isfile(path):
        raise MapError(f"{path} does not exist")
    names, xs, ys, volts = [], [], [], []
    net = None
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [field.strip() for field in header[:6]] != \
                ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise MapError(f"{path}: not a voltage file of the power grid analysis")
        for number, row in enumerate(reader, start=2):
            try:
                names.append(row[0].replace("\\", ""))
                net = net or row[1]
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                volts.append(float(row[5]))
            except (IndexError, ValueError):
                raise MapError(f"{path}:{number}: cannot read '{','.join(row)}'")
    if not volts:
        raise MapError(f"{path} holds no voltages")
    return net, names, np.array(xs), np.array(ys), np.array(volts)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MapError(f"{path} does not exist")
        macro = None
        with open(path) as stream:
            for line in stream:
                match = LEF_MACRO.match(line)
                if match:
                    macro = match.group(1)
                match = LEF_SIZE.match(line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path, sizes, net):
    """Die box, macro boxes and the M9 straps of the net, in um."""
    if not os.path.isfile(path):
        raise MapError(f"{path} does not exist")
    units, die, macros, straps = None, None, {}, []
    section, current = None, None
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = [value / units for value in numbers[:4]]
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("SPECIALNETS"):
                section = "specialnets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = COMPONENT.match(line)
                if match and match.group(2) in sizes:
                    width, height = sizes[match.group(2)]
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    macros[match.group(1).replace("\\", "")] = (x, y, x + width, y + height)
            elif section == "specialnets":
                start = re.match(r"^\s*-\s+(\S+)", line)
                if start:
                    current = start.group(1)
                match = STRIPE.search(line)
                if match and current == net:
                    half = int(match.group(1)) / 2
                    x0, x1 = int(match.group(2)), match.group(4)
                    if x1 == "*" or int(x1) == x0:
                        straps.append(((x0 - half) / units, (x0 + half) / units))
    if units is None or die is None:
        raise MapError(f"{path}: no UNITS or DIEAREA")
    return die, macros, straps


# ---------------------------------------------------------------- drawing
def colour(values):
    values = np.clip(values, 0.0, 1.0)
    channels = [np.interp(values, SCALE[:, 0], SCALE[:, index]) for index in (1, 2, 3)]
    return np.stack(channels, axis=-1).astype(np.uint8)


def text(image, x, y, string, size=2, ink=INK):
    for character in string.upper():
        rows = FONT.get(character)
        if rows is None:
            raise MapError(f"no glyph for '{character}'")
        for row, bits in enumerate(int(value, 16) for value in rows.split()):
            for column in range(5):
                if bits & (0x10 >> column):
                    top, left = y + row * size, x + column * size
                    image[max(top, 0):top + size, max(left, 0):left + size] = ink
        x += 6 * size
    return x


def text_width(string, size=2):
    return 6 * size * len(string)


def ring(image, cx, cy, radius, width, ink):
    rows, columns = np.ogrid[:image.shape[0], :image.shape[1]]
    distance = np.sqrt((rows - cy) ** 2 + (columns - cx) ** 2)
    image[(distance >= radius - width / 2) & (distance <= radius + width / 2)] = ink


def write_png(path, image, notes):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    for key, value in notes.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\x00" + value.encode("latin-1", "replace"))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    with open(path, "wb") as stream:
        stream.write(data)


# ---------------------------------------------------------------- map
def draw(args):
    net, names, xs, ys, volts = read_voltages(args.voltage)
    drops = np.abs(volts - args.supply) * 1e3
    sizes = read_lef_sizes(args.lef)
    die, macros, straps = read_def(args.layout, sizes, net) if args.layout else (None, {}, [])
    if die is None:
        die = [0.0, 0.0, float(xs.max()), float(ys.max())]

    pixel = args.pixel
    width = int(np.ceil((die[2] - die[0]) / pixel))
    height = int(np.ceil((die[3] - die[1]) / pixel))
    top_scale = args.max_mv or float(np.ceil(drops.max()))

    # worst drop of each pixel
    grid = np.full((height, width), -np.inf)
    columns = np.clip(((xs - die[0]) / pixel).astype(int), 0, width - 1)
    rows = np.clip(height - 1 - ((ys - die[1]) / pixel).astype(int), 0, height - 1)
    np.maximum.at(grid, (rows, columns), drops)

    # a cell wider than a pixel leaves gaps east of its origin in the row
    filled = np.isfinite(grid)
    last = np.where(filled, np.arange(width)[None, :], 0)
    np.maximum.accumulate(last, axis=1, out=last)
    gap = ~filled & (np.arange(width)[None, :] - last <= args.fill / pixel) & filled[np.arange(height)[:, None], last]
    grid[gap] = grid[np.arange(height)[:, None], last][gap]

    # pixel rows that fall between two cell rows take the row above
    for row in range(1, height):
        empty = ~np.isfinite(grid[row])
        grid[row, empty] = grid[row - 1, empty]

    # macros take the drop of their pins over the whole outline
    drop_of = dict(zip(names, drops))
    boxes = []
    for name, (x0, y0, x1, y1) in macros.items():
        c0, c1 = int((x0 - die[0]) / pixel), int(np.ceil((x1 - die[0]) / pixel))
        r0, r1 = height - int(np.ceil((y1 - die[1]) / pixel)), height - int((y0 - die[1]) / pixel)
        if name in drop_of:
            grid[r0:r1, c0:c1] = drop_of[name]
        boxes.append((r0, r1, c0, c1))

    plot = colour(grid / top_scale)
    plot[~np.isfinite(grid)] = EMPTY
    for r0, r1, c0, c1 in boxes:
        plot[r0, c0:c1] = plot[r1 - 1, c0:c1] = OUTLINE
        plot[r0:r1, c0] = plot[r0:r1, c1 - 1] = OUTLINE

    # frame with title, axes, strap ticks and scale
    left, top, right, bottom = 48, 44, 150, 40
    image = np.full((top + height + bottom, left + width + right, 3), BACKGROUND, dtype=np.uint8)
    image[top:top + height, left:left + width] = plot
    text(image, left, 8, args.title)
    for start, end in straps:
        c0 = left + int((start - die[0]) / pixel)
        c1 = left + int(np.ceil((end - die[0]) / pixel))
        image[top - 8:top - 2, c0:c1] = MARK
        image[top + height + 2:top + height + 8, c0:c1] = MARK
    for micron in range(0, int(die[2]) + 1, 50):
        column = left + int((micron - die[0]) / pixel)
        image[top + height + 8:top + height + 14, column] = INK
        label = str(micron)
        text(image, column - text_width(label, 1) // 2, top + height + 17, label, size=1)
    for micron in range(0, int(die[3]) + 1, 50):
        row = top + height - 1 - int((micron - die[1]) / pixel)
        image[row, left - 6:left] = INK
        label = str(micron)
        text(image, left - 8 - text_width(label, 1), row - 3, label, size=1)
    text(image, left + width - text_width("UM", 1), top + height + 28, "UM", size=1)
    if straps:
        legend = f"{net} M9 straps above and below the map"
        image[top + height + 28:top + height + 35, left:left + 10] = MARK
        text(image, left + 14, top + height + 28, legend, size=1)

    bar_left = left + width + 20
    ramp = np.linspace(1.0, 0.0, height)[:, None].repeat(16, axis=1)
    image[top:top + height, bar_left:bar_left + 16] = colour(ramp)
    step = 5 if top_scale > 10 else 1
    for millivolts in range(0, int(top_scale) + 1, step):
        row = top + int((1.0 - millivolts / top_scale) * (height - 1))
        image[row, bar_left + 16:bar_left + 22] = INK
        text(image, bar_left + 26, row - 7, str(millivolts))
    text(image, bar_left, top + height + 8, "MV")

    # the worst point
    worst = int(np.argmax(drops))
    peak_x = left + int((xs[worst] - die[0]) / pixel)
    peak_y = top + height - 1 - int((ys[worst] - die[1]) / pixel)
    ring(image, peak_x, peak_y, 10, 3, MARK)
    label = f"{drops[worst]:.1f} MV ({xs[worst]:.1f}, {ys[worst]:.1f})"
    label_x = min(peak_x + 14, left + width - text_width(label))
    label_x = label_x if label_x > peak_x + 12 else peak_x - 14 - text_width(label)
    label_y = peak_y - 24 if peak_y - 24 > top else peak_y + 14
    image[label_y - 2:label_y + 16, label_x - 2:label_x + text_width(label)] = BACKGROUND
    text(image, label_x, label_y, label)

    write_png(args.output, image, {
        "Title": args.title,
        "Source": os.path.abspath(args.voltage),
        "Comment": f"{net} worst drop {drops[worst]:.2f} mV at {names[worst]} "
                   f"({xs[worst]:.3f}, {ys[worst]:.3f}); scale 0 to {top_scale:g} mV",
    })
    print(f"{args.output}: {net} worst {drops[worst]:.2f} mV at {names[worst]} "
          f"({xs[worst]:.3f}, {ys[worst]:.3f}), {len(macros)} macros, {len(straps)} M9 straps")


def main():
    parser = argparse.ArgumentParser(description="Picture of a static IR drop map")
    parser.add_argument("voltage", help="voltage file of the power grid analysis (NET.voltage.csv)")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--supply", type=float, required=True, help="voltage of the net's source, V")
    parser.add_argument("--layout", help="DEF whose macros and M9 straps are drawn")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files with the macros' sizes")
    parser.add_argument("--title", default="", help="line above the map")
    parser.add_argument("--pixel", type=float, default=0.5, help="um a pixel")
    parser.add_argument("--fill", type=float, default=2.0, help="um east of a cell origin that take its drop")
    parser.add_argument("--max-mv", type=float, help="top of the colour scale, mV")
    args = parser.parse_args()
    try:
        draw(args)
    except MapError as error:
        sys.exit(f"FAIL  ir map: {error}")


if __name__ == "__main__":
    main()
