#!/usr/bin/env python3
# ============================================================================
# views_pins.py  Pin and supply tables of the integration notes
# ============================================================================
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("west", "east", "south", "north")


def fail(detail):
    print(f"FAIL  pins: {detail}")
    sys.exit(1)


# ---------------------------------------------------------------- layout
def read_pins(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with path.open() as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("PINS "):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                header = re.match(r"\s*- (\S+) \+ NET \S+ .*DIRECTION (\w+).*USE (\w+)", line)
                shape = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                placed = re.match(r"\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if header:
                    current = {"name": header.group(1).replace("\\", ""), "direction": header.group(2).lower(),
                               "use": header.group(3), "shapes": []}
                    pins.append(current)
                elif shape and current:
                    current["shapes"].append((shape.group(1), *(int(value) for value in shape.group(2, 3, 4, 5))))
                elif placed and current:
                    if placed.group(3) != "N":
                        fail(f"{current['name']} is placed {placed.group(3)}, only N is read")
                    current["origin"] = (int(placed.group(1)), int(placed.group(2)))
    if units is None or die is None or len(die) != 4:
        fail(f"{path} has no units or die area")
    if not pins:
        fail(f"{path} has no PINS section")
    return units, die, pins


def side_of(pin, die):
    x, y = pin["origin"]
    layer, left, bottom, right, top = pin["shapes"][0]
    touching = [side for side, at_edge in zip(SIDES, (
        x + left <= die[0], x + right >= die[2], y + bottom <= die[1], y + top >= die[3])) if at_edge]
    if len(touching) != 1:
        fail(f"{pin['name']} at ({x}, {y}) touches {len(touching)} die edges")
    return touching[0]


# ---------------------------------------------------------------- tables
def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def signal_table(units, die, pins):
    groups = defaultdict(list)
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if "origin" not in pin or not pin["shapes"]:
            fail(f"{pin['name']} has no placed shape")
        groups[re.sub(r"\[\d+\]$", "", pin["name"])].append(pin)

    rows = []
    for name, members in groups.items():
        sides = {side_of(pin, die) for pin in members}
        layers = sorted({pin["shapes"][0][0] for pin in members})
        directions = {pin["direction"] for pin in members}
        if len(sides) != 1 or len(directions) != 1:
            fail(f"{name} spreads over sides {sorted(sides)} or directions {sorted(directions)}")
        side = sides.pop()
        axis = 1 if side in ("west", "east") else 0
        positions = sorted(pin["origin"][axis] / units for pin in members)
        span = f"{positions[0]:.3f}" if len(positions) == 1 else f"{positions[0]:.3f} to {positions[-1]:.3f}"
        direction = {"input": "in", "output": "out"}.get(directions.pop(), "inout")
        rows.append((SIDES.index(side), positions[0],
                     [name, direction, len(members), side, ", ".join(layers), ("y " if axis else "x ") + span]))
    rows.sort(key=lambda row: (row[0], row[1]))
    return simple_table(["Port", "Dir", "Width", "Side", "Layer", "Position (um)"], [row[2] for row in rows])


def supply_table(units, die, pins):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        x, y = pin["origin"]
        layers = sorted({shape[0] for shape in pin["shapes"]})
        widths = sorted({(shape[3] - shape[1]) / units for shape in pin["shapes"]})
        centres = sorted((x + (shape[1] + shape[3]) / 2) / units for shape in pin["shapes"])
        pitches = sorted({round(second - first, 3) for first, second in zip(centres, centres[1:])})
        bottom = min(y + shape[2] for shape in pin["shapes"]) / units
        top = max(y + shape[4] for shape in pin["shapes"]) / units
        rows.append([pin["name"], pin["use"].lower(), ", ".join(layers), len(pin["shapes"]),
                     ", ".join(f"{width:.3f}" for width in widths),
                     ", ".join(f"{pitch:.3f}" for pitch in pitches) or "-",
                     f"{centres[0]:.3f} to {centres[-1]:.3f}", f"{bottom:.3f} to {top:.3f}"])
    if len(rows) != 2:
        fail(f"{len(rows)} supply pins, not VDD and VSS")
    return simple_table(["Net", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Strap x (um)", "Strap y (um)"],
                        rows)


# ---------------------------------------------------------------- document
def replace_block(text, name, lines):
    begin = f".. begin {name}, written by scripts/views_pins.py"
    end = f".. end {name}"
    pattern = re.compile(rf"^{re.escape(begin)}.*?$.*?^{re.escape(end)}$", flags=re.S | re.M)
    if len(pattern.findall(text)) != 1:
        fail(f"the document needs one pair of markers '{begin}' and '{end}'")
    return pattern.sub(lambda match: "\n".join([begin, ""] + lines + ["", end]), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", type=Path, required=True)
    parser.add_argument("--doc", type=Path, required=True)
    arguments = parser.parse_args()
    if not arguments.layout.is_file():
        fail(f"{arguments.layout} is missing")

    units, die, pins = read_pins(arguments.layout)
    text = arguments.doc.read_text()
    text = replace_block(text, "pin table", signal_table(units, die, pins))
    text = replace_block(text, "supply table", supply_table(units, die, pins))
    arguments.doc.write_text(text)
    print(f"PASS  pins: {len(pins)} pins of {arguments.layout} written into {arguments.doc}")


if __name__ == "__main__":
    main()
